# Release 3.1's own checks: those of release 3.0 on release 3.1's top, its patched RTL and release
# 3.0's constraints, with their results in BUILD/checks_r3_1. The flat skew check compares each
# SRAM's clock with release 2.0's, as release 3.0's does.
R31_CHECKS := $(R30_CHECKS)
R31_SPARE_DEFS := dfe_top_r3_1:$(R31_BUILD)/spares/dfe_top.def
R31_CHECK_VARIABLES := CHECKS=$(BUILD)/checks_r3_1 TOP_CHECK_DIR=$(R31_BUILD)/spares TOP_CHECK_STAGE=spares \
  TOP_CHECK_VIEWS=$(R31_BUILD)/views TOP_CHECK_SDC=constraints/dfe_top_r3_0 \
  TILE_CHECK_DIR=$(TILE1G_BUILD)/spares TILE_CHECK_RECORD=$(TILE1G_BUILD)/floorplan/figures.json \
  FOUR_STATE_RTL="$(dfe_top_r3_1_RTL)" IR_TILE_REPORT=build/signoff/dfe_tile_1ghz/report.json \
  IR_TOP_REPORT=build/signoff/dfe_top_r3_1/report.json RING_BUDGET_ARGS="$(TOP1G_RING_ARGS)" \
  SPARE_DEFS="$(R31_SPARE_DEFS)" RING_SKEW_LIMIT=$(TOP1G_RING_SKEW_LIMIT) \
  SRAM_REFERENCE_DIR=$(BUILD)/checks_1ghz/skew SRAM_OFFSET_LIMIT=$(R30_SRAM_OFFSET_LIMIT)

.PHONY: checks-dfe_top_r3_1
checks-dfe_top_r3_1: $(R31_BUILD)/spares/outputs.sha256 $(R31_BUILD)/gds/outputs.sha256 $(R31_SOURCE)/outputs.sha256
	test -e $(BUILD)/checks_1ghz/skew/FF.rpt || $(MAKE) --no-print-directory 1ghz-check-flat-skew
	$(MAKE) --no-print-directory $(R31_CHECK_VARIABLES) $(R31_CHECKS)
	$(MAKE) --no-print-directory check-power-breakdown POWER_LEVEL=dfe_top_r3_1
	$(MAKE) --no-print-directory check-sram-clock-edges SRAM_CLOCK_LEVEL=dfe_top_r3_1
	echo "PASS checks-dfe_top_r3_1: the own checks of release 3.1"

# one of them alone, as make r3_1-check-flat-skew
r3_1-%:
	$(MAKE) --no-print-directory $(R31_CHECK_VARIABLES) $*

# release 3.1's spare list in doc/spares, from its final layout
.PHONY: spare-lists-dfe_top_r3_1
spare-lists: spare-lists-dfe_top_r3_1
spare-lists-dfe_top_r3_1: $(R31_BUILD)/spares/outputs.sha256 scripts/spare_list.py
	mkdir -p doc/spares
	for entry in $(R31_SPARE_DEFS); do \
	  python3 scripts/spare_list.py --level $${entry%%:*} --def $${entry#*:} --source $${entry#*:} --out doc/spares/$${entry%%:*}.txt; \
	done

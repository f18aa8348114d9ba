# Release 4.0's own checks: those of release 3.0 on release 4.0's top, its patched RTL and release
# 3.0's constraints, with their results in BUILD/checks_r4_0. The flat skew check compares each
# SRAM's clock with release 2.0's, as release 3.0's does.
R40_CHECKS := $(R30_CHECKS)
R40_SPARE_DEFS := dfe_top_r4_0:$(R40_BUILD)/spares/dfe_top.def
R40_CHECK_VARIABLES := CHECKS=$(BUILD)/checks_r4_0 TOP_CHECK_DIR=$(R40_BUILD)/spares TOP_CHECK_STAGE=spares \
  TOP_CHECK_VIEWS=$(R40_BUILD)/views TOP_CHECK_SDC=constraints/dfe_top_r3_0 \
  TILE_CHECK_DIR=$(TILE1G_BUILD)/spares TILE_CHECK_RECORD=$(TILE1G_BUILD)/floorplan/figures.json \
  FOUR_STATE_RTL="$(dfe_top_r4_0_RTL)" IR_TILE_REPORT=build/signoff/dfe_tile_1ghz/report.json \
  IR_TOP_REPORT=build/signoff/dfe_top_r4_0/report.json RING_BUDGET_ARGS="$(TOP1G_RING_ARGS)" \
  SPARE_DEFS="$(R40_SPARE_DEFS)" RING_SKEW_LIMIT=$(TOP1G_RING_SKEW_LIMIT) \
  SRAM_REFERENCE_DIR=$(BUILD)/checks_1ghz/skew SRAM_OFFSET_LIMIT=$(R30_SRAM_OFFSET_LIMIT)

.PHONY: checks-dfe_top_r4_0
checks-dfe_top_r4_0: $(R40_BUILD)/spares/outputs.sha256 $(R40_BUILD)/gds/outputs.sha256 $(R40_SOURCE)/outputs.sha256
	test -e $(BUILD)/checks_1ghz/skew/FF.rpt || $(MAKE) --no-print-directory 1ghz-check-flat-skew
	$(MAKE) --no-print-directory $(R40_CHECK_VARIABLES) $(R40_CHECKS)
	$(MAKE) --no-print-directory check-power-breakdown POWER_LEVEL=dfe_top_r4_0
	$(MAKE) --no-print-directory check-sram-clock-edges SRAM_CLOCK_LEVEL=dfe_top_r4_0
	echo "PASS checks-dfe_top_r4_0: the own checks of release 4.0"

# one of them alone, as make r4_0-check-flat-skew
r4_0-%:
	$(MAKE) --no-print-directory $(R40_CHECK_VARIABLES) $*

# release 4.0's spare list in doc/spares, from its final layout
.PHONY: spare-lists-dfe_top_r4_0
spare-lists: spare-lists-dfe_top_r4_0
spare-lists-dfe_top_r4_0: $(R40_BUILD)/spares/outputs.sha256 scripts/spare_list.py
	mkdir -p doc/spares
	for entry in $(R40_SPARE_DEFS); do \
	  python3 scripts/spare_list.py --level $${entry%%:*} --def $${entry#*:} --source $${entry#*:} --out doc/spares/$${entry%%:*}.txt; \
	done

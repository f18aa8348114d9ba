# The 1.0 GHz grade's own checks: those of the releases again, on the grade's tile and top, its
# patched RTL and its constraints, with their results in BUILD/checks_1ghz. The sub-make gets the
# checks' own variables alone, so that no stage of release 1.1 or 1.2 sees the grade's files.
TOP1G_CHECKS := check-scan-dfe_tile check-scan-dfe_top check-four-state check-four-state-dfe_tile check-slvt check-ir \
  check-flat-timing check-flat-skew check-ring-budget check-spare-lists
TOP1G_SPARE_DEFS := dfe_tile_1ghz:$(TILE1G_BUILD)/spares/dfe_tile.def dfe_top_1ghz:$(TOP1G_BUILD)/spares/dfe_top.def

# The ring from tile 0's carry flops: their bound to carry_out in the tile's constraints, seven
# tiles, the top's share less its entry and 24 ps of setup must leave the clock tree's 40 ps target
# for their skew to the ring register within the 973 ps that remain after uncertainty. Seen to fail:
# make 1ghz-check-ring-budget RING_ARGS="--carry-flops 90". With the split named, the report must
# give the ring register's clock to output as well: a copy of the grade's ring report without its
# "budget register" line fails.
TOP1G_CARRY_FLOPS := $(shell sed -n 's/^set carry_flops_to_output \([0-9.]*\)$$/\1/p' constraints/dfe_tile_1ghz_func.sdc)
# the clock tree's target for the skew between tile 0's carry flops and the ring register, which
# the flat skew check holds alone. Seen to fail: TOP1G_RING_SKEW_LIMIT=10.
TOP1G_RING_SKEW_LIMIT := 40
TOP1G_RING_ARGS := --carry-flops $(TOP1G_CARRY_FLOPS) --setup 24 --period 973 --skew-target 40

TOP1G_CHECK_VARIABLES := CHECKS=$(BUILD)/checks_1ghz TOP_CHECK_DIR=$(TOP1G_BUILD)/spares TOP_CHECK_STAGE=spares \
  TOP_CHECK_VIEWS=$(TOP1G_BUILD)/views TOP_CHECK_SDC=constraints/dfe_top_1ghz \
  TILE_CHECK_DIR=$(TILE1G_BUILD)/spares TILE_CHECK_RECORD=$(TILE1G_BUILD)/floorplan/figures.json \
  FOUR_STATE_RTL="$(dfe_top_1ghz_RTL)" IR_TILE_REPORT=build/signoff/dfe_tile_1ghz/report.json \
  IR_TOP_REPORT=build/signoff/dfe_top_1ghz/report.json RING_BUDGET_ARGS="$(TOP1G_RING_ARGS)" \
  SPARE_DEFS="$(TOP1G_SPARE_DEFS)" RING_SKEW_LIMIT=$(TOP1G_RING_SKEW_LIMIT)

# check-base-layout reads no check variable and runs here, outside the sub-make
.PHONY: checks-dfe_top_1ghz
checks-dfe_top_1ghz: check-base-layout $(TOP1G_BUILD)/spares/outputs.sha256 $(TOP1G_BUILD)/gds/outputs.sha256 \
  $(TOP1G_SOURCE)/outputs.sha256
	$(MAKE) --no-print-directory $(TOP1G_CHECK_VARIABLES) $(TOP1G_CHECKS)
	echo "PASS checks-dfe_top_1ghz: the own checks of the 1.0 GHz grade"

# one of them alone, as make 1ghz-check-ring-budget
1ghz-%:
	$(MAKE) --no-print-directory $(TOP1G_CHECK_VARIABLES) $*

# the grade's spare lists in doc/spares, from its final layouts
.PHONY: spare-lists-dfe_top_1ghz
spare-lists: spare-lists-dfe_top_1ghz
spare-lists-dfe_top_1ghz: $(TILE1G_BUILD)/spares/outputs.sha256 $(TOP1G_BUILD)/spares/outputs.sha256 scripts/spare_list.py
	mkdir -p doc/spares
	for entry in $(TOP1G_SPARE_DEFS); do \
	  python3 scripts/spare_list.py --level $${entry%%:*} --def $${entry#*:} --source $${entry#*:} --out doc/spares/$${entry%%:*}.txt; \
	done

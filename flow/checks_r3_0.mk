# power of a top level's sign-off run by part, by class of the top's own cells and by module, with
# the parts held to sign-off's power_mw, into BUILD/r3_0_power. The tops of releases 3.0 and 4.0
# must have one clock gate in front of each of their nine SRAMs, release 2.0's none.
# Seen to fail on a copy of the report: POWER_FAULT=column drops the leakage column, row the tiles'
# rows, line makes one power unreadable, cell gives a logic cell an unknown name, total moves
# power_mw by 0.05 mW and file removes the instance table. POWER_GATES=9 fails on release 2.0.
POWER_LEVEL := dfe_top_r3_0
POWER_FAULT :=
POWER_GATES := $(if $(filter dfe_top_r3_0 dfe_top_r4_0,$(POWER_LEVEL)),9,0)
POWER_SOURCE := build/signoff/$(POWER_LEVEL)
POWER_COPY := $(BUILD)/r3_0_power_fault/$(POWER_LEVEL)
POWER_OUT := $(BUILD)/r3_0_power/$(POWER_LEVEL)$(if $(POWER_FAULT),_$(POWER_FAULT)).txt

power_fault_table = $(POWER_SOURCE)/power/instances.tsv > $(POWER_COPY)/power/instances.tsv
power_fault_column = awk -F '\t' -v OFS='\t' '{ print $$1, $$2, $$3, $$4, $$6 }' $(power_fault_table)
power_fault_row = awk -F '\t' '$$2 != "dfe_tile"' $(power_fault_table)
power_fault_line = awk -F '\t' -v OFS='\t' 'NR == 2 { $$3 = "unknown" } { print }' $(power_fault_table)
power_fault_cell = sed -i 's/\bOA332x1_ASAP7_75t_L\b/QA332x1_ASAP7_75t_L/' $(POWER_COPY)/power/instances.tsv \
  $(POWER_COPY)/layout/final.v
power_fault_total = python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
  report["figures"]["power_mw"] += 0.05; json.dump(report, open(path, "w"))' $(POWER_COPY)/report.json
power_fault_file = rm $(POWER_COPY)/power/instances.tsv

.PHONY: check-power-breakdown
check-power-breakdown: scripts/power_breakdown.py
	mkdir -p $(dir $(POWER_OUT))
	$(if $(POWER_FAULT),$(call power_fault_copy))
	python3 scripts/power_breakdown.py $(POWER_LEVEL) --expect-gates $(POWER_GATES) \
	  --report-dir $(if $(POWER_FAULT),$(POWER_COPY),$(POWER_SOURCE)) | tee $(POWER_OUT)

define power_fault_copy
rm -rf $(POWER_COPY)
mkdir -p $(POWER_COPY)/power $(POWER_COPY)/activity $(POWER_COPY)/layout
cp $(POWER_SOURCE)/report.json $(POWER_COPY)/
cp $(POWER_SOURCE)/power/instances.tsv $(POWER_SOURCE)/power/macro*.lib $(POWER_COPY)/power/
cp $(POWER_SOURCE)/activity/activity.tcl $(POWER_COPY)/activity/
cp $(POWER_SOURCE)/layout/final.v $(POWER_COPY)/layout/
$(or $(power_fault_$(POWER_FAULT)),echo "FAIL POWER_FAULT=$(POWER_FAULT) is not a fault of this check"; exit 1)
endef

# Release 3.0's own checks: those of the grade again on release 3.0's top, its patched RTL and its
# constraints, with their results in BUILD/checks_r3_0. Its tile is release 2.0's, which the grade's
# checks hold. The flat skew check also compares each SRAM's clock with release 2.0's at the same
# corner, from the grade's own skew reports, and holds it to at most 20 ps later at FF. Seen to
# fail: make r3_0-check-flat-skew R30_SRAM_OFFSET_LIMIT=-30.
R30_CHECKS := check-scan-dfe_top check-four-state check-slvt check-ir check-flat-timing check-flat-skew \
  check-ring-budget check-spare-lists
R30_SPARE_DEFS := dfe_top_r3_0:$(R30_BUILD)/spares/dfe_top.def
R30_SRAM_OFFSET_LIMIT := 20
R30_CHECK_VARIABLES := CHECKS=$(BUILD)/checks_r3_0 TOP_CHECK_DIR=$(R30_BUILD)/spares TOP_CHECK_STAGE=spares \
  TOP_CHECK_VIEWS=$(R30_BUILD)/views TOP_CHECK_SDC=constraints/dfe_top_r3_0 \
  TILE_CHECK_DIR=$(TILE1G_BUILD)/spares TILE_CHECK_RECORD=$(TILE1G_BUILD)/floorplan/figures.json \
  FOUR_STATE_RTL="$(dfe_top_r3_0_RTL)" IR_TILE_REPORT=build/signoff/dfe_tile_1ghz/report.json \
  IR_TOP_REPORT=build/signoff/dfe_top_r3_0/report.json RING_BUDGET_ARGS="$(TOP1G_RING_ARGS)" \
  SPARE_DEFS="$(R30_SPARE_DEFS)" RING_SKEW_LIMIT=$(TOP1G_RING_SKEW_LIMIT) \
  SRAM_REFERENCE_DIR=$(BUILD)/checks_1ghz/skew SRAM_OFFSET_LIMIT=$(R30_SRAM_OFFSET_LIMIT)

# the grade's skew reports are the reference, so its skew check runs first where they are missing
.PHONY: checks-dfe_top_r3_0
checks-dfe_top_r3_0: $(R30_BUILD)/spares/outputs.sha256 $(R30_BUILD)/gds/outputs.sha256 $(R30_SOURCE)/outputs.sha256
	test -e $(BUILD)/checks_1ghz/skew/FF.rpt || $(MAKE) --no-print-directory 1ghz-check-flat-skew
	$(MAKE) --no-print-directory $(R30_CHECK_VARIABLES) $(R30_CHECKS)
	$(MAKE) --no-print-directory check-power-breakdown
	$(MAKE) --no-print-directory check-sram-clock-edges
	echo "PASS checks-dfe_top_r3_0: the own checks of release 3.0"

# one of them alone, as make r3_0-check-flat-skew
r3_0-%:
	$(MAKE) --no-print-directory $(R30_CHECK_VARIABLES) $*

# release 3.0's spare list in doc/spares, from its final layout
.PHONY: spare-lists-dfe_top_r3_0
spare-lists: spare-lists-dfe_top_r3_0
spare-lists-dfe_top_r3_0: $(R30_BUILD)/spares/outputs.sha256 scripts/spare_list.py
	mkdir -p doc/spares
	for entry in $(R30_SPARE_DEFS); do \
	  python3 scripts/spare_list.py --level $${entry%%:*} --def $${entry#*:} --source $${entry#*:} --out doc/spares/$${entry%%:*}.txt; \
	done

# Release 3.0's gates by their macros' clock pins: every run of its bench with a probe bound into
# each SRAM model (scripts/sram_clock_probe.sv), which fails a run on a clock edge without an
# access, on a FIFO macro whose edges leave the accesses that the bench counts from the cycle
# rules or take more than one access a reset, and on any edge in test workload. The bench cannot see these at the ports, where a gate
# stuck open changes nothing. Each run must give all nine probes' counts. Seen to fail:
# SRAM_CLOCK_FAULT=open runs a copy of the RTL whose gates are held open, and every run fails.
# SRAM_CLOCK_LEVEL names the release's level, release 3.0's or release 4.0's.
SRAM_CLOCK_LEVEL := dfe_top_r3_0
SRAM_CLOCK_SOURCE := $(BUILD)/$(SRAM_CLOCK_LEVEL)/source
SRAM_CLOCK := $(BUILD)/checks_$(SRAM_CLOCK_LEVEL:dfe_top_%=%)/sram_clock
SRAM_CLOCK_FAULT :=
SRAM_CLOCK_JOBS := 4
sram_clock_open := $(SRAM_CLOCK)/open/dfe_sram_256x64.sv
sram_clock_runs = $(foreach run,$(call required_field,$(SRAM_CLOCK_LEVEL),runs),$(SRAM_CLOCK)/runs/$(run))
sram_clock_files = $(if $(filter open,$(SRAM_CLOCK_FAULT)),$(patsubst %/rtl/dfe_sram_256x64.sv,$(sram_clock_open),$(1)),$(1))
sram_clock_run = $(patsubst $(SRAM_CLOCK)/runs/%,%,$(@D))
$(SRAM_CLOCK)/runs/%/passed: $(SRAM_CLOCK_SOURCE)/outputs.sha256 scripts/sram_clock_probe.sv $$(CELL_MODELS) FORCE
	rm -rf $(@D)
	$(call run_bench_probed,$(call required_field,$(SRAM_CLOCK_LEVEL),bench_top),$(call sram_clock_files,$(call required_field,$(SRAM_CLOCK_LEVEL),files)) \
	  scripts/sram_clock_probe.sv,$(CELL_MODELS),$(call required_field,$(SRAM_CLOCK_LEVEL),plusargs,$(sram_clock_run)) \
	  +period_ns=$(call required_field,$(SRAM_CLOCK_LEVEL),period),$(@D))
	test "$$(grep -c '^PROBE .* edges [0-9]* idle ' $(@D)/sim.log)" = 9 \
	  || { echo "FAIL $(@D): $$(grep -c '^PROBE .* edges [0-9]* idle ' $(@D)/sim.log) of 9 probes reported"; exit 1; }
	! grep -q '^PROBE FAIL' $(@D)/sim.log || { grep -m 5 '^PROBE FAIL' $(@D)/sim.log; echo "FAIL $(@D)"; exit 1; }
	touch $@

.PHONY: check-sram-clock-edges sram-clock-runs
sram-clock-runs: $$(addsuffix /passed,$$(sram_clock_runs))
check-sram-clock-edges: $(SRAM_CLOCK_SOURCE)/outputs.sha256
	rm -rf $(SRAM_CLOCK)
	mkdir -p $(SRAM_CLOCK)/open
	sed 's/^    \.enable     (enable),$$/    .enable     (1'"'"'b1),/' $(SRAM_CLOCK_SOURCE)/rtl/dfe_sram_256x64.sv > $(sram_clock_open)
	! cmp -s $(SRAM_CLOCK_SOURCE)/rtl/dfe_sram_256x64.sv $(sram_clock_open) \
	  || { echo "FAIL check-sram-clock-edges: the gate's enable was not found in dfe_sram_256x64"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(SRAM_CLOCK_JOBS) sram-clock-runs > $(SRAM_CLOCK)/runs.log 2>&1 || true
	{ echo "run result seconds"; \
	  for folder in $(sram_clock_runs); do \
	    result=fail; \
	    test ! -e $$folder/passed || result=pass; \
	    echo "$${folder#$(SRAM_CLOCK)/runs/} $$result $$(cut -d ' ' -f 2 $$folder/status 2>/dev/null || echo none)"; \
	  done; } > $(SRAM_CLOCK)/results.txt
	cat $(SRAM_CLOCK)/results.txt
	! grep -q ' fail ' $(SRAM_CLOCK)/results.txt \
	  || { echo "FAIL check-sram-clock-edges: $$(grep -c ' fail ' $(SRAM_CLOCK)/results.txt) of $(words $(sram_clock_runs)) runs failed, see $(SRAM_CLOCK)/runs.log"; exit 1; }
	echo "PASS check-sram-clock-edges: every SRAM clock edge an access in $(words $(sram_clock_runs)) runs, none in the workload"

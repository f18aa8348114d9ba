include tools/random_start.mk

# The bench runs of release 1.2, the 1.0 GHz grade and releases 3.0 and 4.0, each from RANDOM_START_SEEDS random start states
# of the design's registers and memories, with the files, plusargs and clk_dsp period that sign-off
# gives them, RANDOM_START_JOBS runs at a time. The seed of the start state is the bench's seed as
# well, which draws its traffic and pclk's phase against clk_dsp. BUILD/random_start/results.txt lists every run with
# its result and seconds. Seen to fail: RANDOM_START_FAULT=revision runs a copy of each level's
# bench that expects REVISION to read 0, RANDOM_START_FAULT=module names a module that the design
# lacks as the one to start from random values, and RANDOM_START_TIMEOUT=2 ends every run early.
RANDOM_START := $(BUILD)/random_start
RANDOM_START_LEVELS := dfe_top_r1_2 dfe_top_1ghz dfe_top_r3_0 dfe_top_r4_0
RANDOM_START_SEEDS := 1 2 3
RANDOM_START_JOBS := 4
RANDOM_START_FAULT :=
random_start_source_dfe_top_r1_2 := $(BUILD)/dfe_top_r1_2/source/outputs.sha256
random_start_source_dfe_top_1ghz := $(BUILD)/dfe_top_1ghz/source/outputs.sha256
random_start_source_dfe_top_r3_0 := $(BUILD)/dfe_top_r3_0/source/outputs.sha256
random_start_source_dfe_top_r4_0 := $(BUILD)/dfe_top_r4_0/source/outputs.sha256

# A field of a level's design file: its RTL and bench files, the design's top, the bench's top, the
# first clock's period, the bench's runs, or the plusargs of run $(3). A run is named by its
# plusargs without +test=.
design_field = $(shell python3 -c 'import json, re, sys; \
  design = json.load(open(sys.argv[1])); bench = design["bench"]; \
  runs = {re.sub(r"[^\w+.-]", "_", entry.removeprefix("+test=")): entry for entry in bench["plusargs"]}; \
  fields = {"files": design["files"] + bench["files"], "top": [design["top"]], "bench_top": [bench["top"]], \
    "period": [design["clocks"][0]["period_ns"]], "runs": list(runs) if len(runs) == len(bench["plusargs"]) else [], "plusargs": [runs.get((sys.argv + [""])[3], "")]}; \
  print(*fields[sys.argv[2]])' designs/$(1).json $(2) $(3))
required_field = $(or $(call design_field,$(1),$(2),$(3)),$(error no $(strip $(2) $(3)) in designs/$(1).json))

# run folders BUILD/random_start/LEVEL/RUN/seed_SEED
random_start_runs = $(foreach level,$(RANDOM_START_LEVELS),$(foreach run,$(call required_field,$(level),runs), \
  $(foreach seed,$(RANDOM_START_SEEDS),$(RANDOM_START)/$(level)/$(run)/seed_$(seed))))
random_start_part = $(word $(1),$(subst /, ,$(patsubst $(RANDOM_START)/%,%,$(2))))

# the fault's copy of a level's bench
random_start_fault_bench = $(RANDOM_START)/$(1)/fault/dfe_tb.sv
define random_start_fault
	mkdir -p $(dir $(call random_start_fault_bench,$(1)))
	sed -E "s/(REVISION_VALUE = 32.h)[0-9A-Fa-f_]+;/\10000_0000;/" $(filter %/tb/dfe_tb.sv,$(call required_field,$(1),files)) \
	  > $(call random_start_fault_bench,$(1))
	! cmp -s $(filter %/tb/dfe_tb.sv,$(call required_field,$(1),files)) $(call random_start_fault_bench,$(1)) \
	  || { echo "FAIL check-random-start: the fault left the bench of $(1) unchanged"; exit 1; }

endef
random_start_files = $(if $(filter revision,$(RANDOM_START_FAULT)),$(patsubst %/tb/dfe_tb.sv,$(call random_start_fault_bench,$(1)),$(2)),$(2))

# one run, in the folder LEVEL/RUN/seed_SEED
random_start_level = $(call random_start_part,1,$(@D))
random_start_run = $(call random_start_part,2,$(@D))
random_start_seed = $(patsubst seed_%,%,$(call random_start_part,3,$(@D)))
random_start_bench_top = $(call required_field,$(random_start_level),bench_top)
random_start_top = $(if $(filter module,$(RANDOM_START_FAULT)),no_)$(call required_field,$(random_start_level),top)
random_start_run_files = $(call random_start_files,$(random_start_level),$(call required_field,$(random_start_level),files))
random_start_plusargs = $(call required_field,$(random_start_level),plusargs,$(random_start_run)) \
  +period_ns=$(call required_field,$(random_start_level),period) +seed=$(random_start_seed)
$(RANDOM_START)/%/passed: $$(random_start_source_$$(firstword $$(subst /, ,$$*))) $$(CELL_MODELS) FORCE
	rm -rf $(@D)
	$(call run_random_start,$(random_start_bench_top),$(random_start_run_files),$(CELL_MODELS),$(random_start_top),$(random_start_seed),$(random_start_plusargs),$(@D))
	touch $@

.PHONY: check-random-start random-start-runs
random-start-runs: $$(addsuffix /passed,$$(random_start_runs))
check-random-start: $(foreach level,$(RANDOM_START_LEVELS),$(random_start_source_$(level)))
	rm -rf $(RANDOM_START)
	mkdir -p $(RANDOM_START)
	$(if $(filter revision,$(RANDOM_START_FAULT)),$(foreach level,$(RANDOM_START_LEVELS),$(call random_start_fault,$(level))))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(RANDOM_START_JOBS) random-start-runs > $(RANDOM_START)/runs.log 2>&1 || true
	{ echo "level run seed result seconds"; \
	  for folder in $(random_start_runs); do \
	    result=fail; \
	    test ! -e $$folder/passed || result=pass; \
	    seconds=$$(cut -d ' ' -f 2 $$folder/status 2>/dev/null || echo none); \
	    echo "$${folder#$(RANDOM_START)/} $$result $$seconds" | tr / ' '; \
	  done; } > $(RANDOM_START)/results.txt
	cat $(RANDOM_START)/results.txt
	! grep -q ' fail ' $(RANDOM_START)/results.txt \
	  || { echo "FAIL check-random-start: $$(grep -c ' fail ' $(RANDOM_START)/results.txt) of $(words $(random_start_runs)) runs failed, see $(RANDOM_START)/runs.log"; exit 1; }
	echo "PASS check-random-start: $(words $(random_start_runs)) runs from a random start state"

include tools/bench_run.mk

# The 1.0 GHz grade's bench runs with pclk drifting against clk_dsp. At 1.0 ns clk_dsp and pclk at
# 5.0 ns are exactly 5:1, so a run meets the crossings between them at one phase, the one that its
# seed draws. Here a copy of the grade's bench has a pclk period of PCLK_DRIFT_NS (5.0045 ns, 199.8
# MHz, inside any tolerance of a 200 MHz bus clock): its edges move 4.5 ps against clk_dsp each
# cycle and sweep the whole clk_dsp period every 222 pclk cycles (1.1 us), many times in each run.
# Every run of the grade's design file, at each of PCLK_DRIFT_SEEDS, from reset in four states.
# BUILD/pclk_drift/results.txt lists every run with its result and seconds. Seen to fail:
# PCLK_DRIFT_FAULT=revision runs a copy that expects REVISION to read 0, and PCLK_DRIFT_NS=5.0 (no
# drift) is refused.
PCLK_DRIFT := $(BUILD)/pclk_drift
PCLK_DRIFT_LEVEL := dfe_top_1ghz
PCLK_DRIFT_NS := 5.0045
PCLK_DRIFT_SEEDS := 1 2 3 4
PCLK_DRIFT_JOBS := 4
PCLK_DRIFT_FAULT :=
pclk_drift_bench := $(PCLK_DRIFT)/dfe_tb.sv
pclk_drift_source := $(filter %/tb/dfe_tb.sv,$(call required_field,$(PCLK_DRIFT_LEVEL),files))
pclk_drift_runs = $(foreach run,$(call required_field,$(PCLK_DRIFT_LEVEL),runs), \
  $(foreach seed,$(PCLK_DRIFT_SEEDS),$(PCLK_DRIFT)/$(run)/seed_$(seed)))
pclk_drift_run = $(word 1,$(subst /, ,$(patsubst $(PCLK_DRIFT)/%,%,$(@D))))
pclk_drift_seed = $(patsubst seed_%,%,$(word 2,$(subst /, ,$(patsubst $(PCLK_DRIFT)/%,%,$(@D)))))
pclk_drift_files = $(patsubst %/tb/dfe_tb.sv,$(pclk_drift_bench),$(call required_field,$(PCLK_DRIFT_LEVEL),files))
pclk_drift_plusargs = $(call required_field,$(PCLK_DRIFT_LEVEL),plusargs,$(pclk_drift_run)) \
  +period_ns=$(call required_field,$(PCLK_DRIFT_LEVEL),period) +seed=$(pclk_drift_seed)
$(PCLK_DRIFT)/%/passed: $(pclk_drift_bench) $$(CELL_MODELS) FORCE
	rm -rf $(@D)
	$(call run_bench,$(call required_field,$(PCLK_DRIFT_LEVEL),bench_top),$(pclk_drift_files),$(CELL_MODELS),$(pclk_drift_plusargs),$(@D))
	awk '/^test .* pclk [0-9.]+ ns / { for (i = 1; i < NF; i++) if ($$i == "pclk") period = $$(i + 1) } \
	  END { exit !(period != "" && period - $(PCLK_DRIFT_NS) < 0.001 && $(PCLK_DRIFT_NS) - period < 0.001) }' $(@D)/sim.log \
	  || { echo "FAIL $(@D): the bench did not run pclk at $(PCLK_DRIFT_NS) ns"; exit 1; }
	touch $@

# the copy of the grade's bench, made before the runs
$(pclk_drift_bench): $(random_start_source_$(PCLK_DRIFT_LEVEL)) FORCE
	mkdir -p $(@D)
	awk 'BEGIN { if ($(PCLK_DRIFT_NS) == 5.0) exit 1 }' \
	  || { echo "FAIL check-pclk-drift: PCLK_DRIFT_NS=$(PCLK_DRIFT_NS) is the bench's own 5:1 period"; exit 1; }
	test "$$(grep -c '^  real pclk_period = 5\.0;$$' $(pclk_drift_source))" = 1 \
	  || { echo "FAIL check-pclk-drift: $(pclk_drift_source) does not set pclk_period to 5.0 ns in one line"; exit 1; }
	sed -E -e 's/^  real pclk_period = 5\.0;$$/  real pclk_period = $(PCLK_DRIFT_NS);/' \
	  $(if $(filter revision,$(PCLK_DRIFT_FAULT)),-e "s/(REVISION_VALUE = 32.h)[0-9A-Fa-f_]+;/\10000_0000;/") \
	  $(pclk_drift_source) > $@
	test "$$(diff $(pclk_drift_source) $@ | grep -c '^>')" = $(if $(filter revision,$(PCLK_DRIFT_FAULT)),2,1) \
	  || { echo "FAIL check-pclk-drift: the copy of the bench differs in other lines than expected"; exit 1; }

.PHONY: check-pclk-drift pclk-drift-runs
pclk-drift-runs: $$(addsuffix /passed,$$(pclk_drift_runs))
check-pclk-drift: $(random_start_source_$(PCLK_DRIFT_LEVEL))
	rm -rf $(PCLK_DRIFT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(pclk_drift_bench)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(PCLK_DRIFT_JOBS) pclk-drift-runs > $(PCLK_DRIFT)/runs.log 2>&1 || true
	{ echo "run seed result seconds"; \
	  for folder in $(pclk_drift_runs); do \
	    result=fail; \
	    test ! -e $$folder/passed || result=pass; \
	    seconds=$$(cut -d ' ' -f 2 $$folder/status 2>/dev/null || echo none); \
	    echo "$${folder#$(PCLK_DRIFT)/} $$result $$seconds" | tr / ' '; \
	  done; } > $(PCLK_DRIFT)/results.txt
	cat $(PCLK_DRIFT)/results.txt
	! grep -q ' fail ' $(PCLK_DRIFT)/results.txt \
	  || { echo "FAIL check-pclk-drift: $$(grep -c ' fail ' $(PCLK_DRIFT)/results.txt) of $(words $(pclk_drift_runs)) runs failed, see $(PCLK_DRIFT)/runs.log"; exit 1; }
	echo "PASS check-pclk-drift: $(words $(pclk_drift_runs)) runs of the bench of $(PCLK_DRIFT_LEVEL) with pclk at $(PCLK_DRIFT_NS) ns"

# the benches of releases 3.0 and 4.0 with the same drift, each in a folder of its own
.PHONY: check-pclk-drift-dfe_top_r3_0 check-pclk-drift-dfe_top_r4_0
check-pclk-drift-dfe_top_r3_0:
	$(MAKE) --no-print-directory check-pclk-drift PCLK_DRIFT_LEVEL=dfe_top_r3_0 PCLK_DRIFT=$(BUILD)/pclk_drift_r3_0
check-pclk-drift-dfe_top_r4_0:
	$(MAKE) --no-print-directory check-pclk-drift PCLK_DRIFT_LEVEL=dfe_top_r4_0 PCLK_DRIFT=$(BUILD)/pclk_drift_r4_0

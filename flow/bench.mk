include tools/random_start.mk

# Release 1.2's and the 1.0 GHz grade's bench runs, each from RANDOM_START_SEEDS random start states
# of the design's registers and memories, with the files, plusargs and clk_dsp period that sign-off
# gives them, RANDOM_START_JOBS runs at a time. BUILD/random_start/results.txt lists every run with
# its result and seconds. Seen to fail: RANDOM_START_FAULT=revision runs a copy of each level's
# bench that expects REVISION to read 0, and RANDOM_START_TIMEOUT=2 ends every run early.
RANDOM_START := $(BUILD)/random_start
RANDOM_START_LEVELS := dfe_top_r1_2 dfe_top_1ghz
RANDOM_START_SEEDS := 1 2 3
RANDOM_START_JOBS := 4
RANDOM_START_FAULT :=
random_start_source_dfe_top_r1_2 := $(BUILD)/dfe_top_r1_2/source/outputs.sha256
random_start_source_dfe_top_1ghz := $(BUILD)/dfe_top_1ghz/source/outputs.sha256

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
random_start_top = $(call required_field,$(random_start_level),top)
random_start_run_files = $(call random_start_files,$(random_start_level),$(call required_field,$(random_start_level),files))
random_start_plusargs = $(call required_field,$(random_start_level),plusargs,$(random_start_run)) \
  +period_ns=$(call required_field,$(random_start_level),period)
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

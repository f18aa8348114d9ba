# every result is rebuilt from the committed files: make all builds the tile and the top through
# routing, the ECO stage, fill and GDS, each with its checks and picture; make STAGE-LEVEL builds
# one stage
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

BUILD := build

# the flow scripts, kit and Python of the machine's installation, where the environment names none
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
CHECKS := $(BUILD)/checks
THREADS := 8
LEVELS :=

include tools/tools.mk
include flow/dfe_tile.mk
-include flow/dfe_top.mk
-include flow/dfe_tile_finish.mk
-include flow/dfe_top_r1_2.mk
-include flow/dfe_tile_1ghz.mk
-include flow/dfe_top_1ghz.mk
-include flow/dfe_top_r3_0.mk
-include flow/dfe_top_r4_0.mk

# content stamps
# Each stage of a level has a folder BUILD/LEVEL/STAGE. inputs.sha256 hashes what the stage reads
# and is rewritten only when that changes; outputs.sha256 hashes what it wrote. So a stage is redone
# when the content of its inputs changes, and never for their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS)"; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef
layout_outputs = sha256sum $(BUILD)/$*/$(1)/$($*_TOP).odb $(BUILD)/$*/$(1)/$($*_TOP).def > $@

.PHONY: FORCE
FORCE:

# synthesis
$(BUILD)/%/synth/inputs.sha256: $$($$*_RTL) $$($$*_SDC) flow/common.tcl tools/synth.tcl FORCE
	$(call stamp)
$(BUILD)/%/synth/outputs.sha256: $(BUILD)/%/synth/inputs.sha256
	$(call run_synthesis,$*)
	sha256sum $(BUILD)/$*/synth/$($*_TOP).v > $@

# floorplan: outline, pins, scan flops, taps and power grid
$(BUILD)/%/floorplan/inputs.sha256: $(BUILD)/%/synth/outputs.sha256 $$($$*_SDC) flow/common.tcl flow/%/setup.tcl flow/%/floorplan.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,$*,floorplan))
$(BUILD)/%/floorplan/outputs.sha256: $(BUILD)/%/floorplan/inputs.sha256
	$(call run_layout,$*,floorplan)
	$(call layout_outputs,floorplan)

# global placement, with the scan chains stitched by place
$(BUILD)/%/global/inputs.sha256: $(BUILD)/%/floorplan/outputs.sha256 $$($$*_SDC) flow/common.tcl flow/%/setup.tcl flow/%/global.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,$*,global))
$(BUILD)/%/global/outputs.sha256: $(BUILD)/%/global/inputs.sha256
	$(call run_layout,$*,global)
	$(call layout_outputs,global)

# repair and detailed placement
$(BUILD)/%/place/inputs.sha256: $(BUILD)/%/global/outputs.sha256 $$($$*_SDC) flow/common.tcl flow/%/setup.tcl flow/%/place.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,$*,place))
$(BUILD)/%/place/outputs.sha256: $(BUILD)/%/place/inputs.sha256
	$(call run_layout,$*,place)
	$(call layout_outputs,place)

# clock tree, and setup and hold repair behind it
$(BUILD)/%/clock/inputs.sha256: $(BUILD)/%/place/outputs.sha256 $$($$*_SDC) flow/common.tcl flow/%/setup.tcl flow/%/clock.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,$*,clock))
$(BUILD)/%/clock/outputs.sha256: $(BUILD)/%/clock/inputs.sha256
	$(call run_layout,$*,clock)
	$(call layout_outputs,clock)

# global and detailed routing, fill
$(BUILD)/%/route/inputs.sha256: $(BUILD)/%/clock/outputs.sha256 $$($$*_SDC) flow/common.tcl flow/%/setup.tcl flow/%/route.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,$*,route))
$(BUILD)/%/route/outputs.sha256: $(BUILD)/%/route/inputs.sha256
	$(call run_layout,$*,route)
	$(call layout_outputs,route)

# ECO: the routed layout timed in both modes on its extraction, repaired by sizing and buffering
$(BUILD)/%/eco/inputs.sha256: $(BUILD)/%/route/outputs.sha256 $$($$*_SDC) flow/common.tcl flow/eco.tcl flow/%/setup.tcl \
  flow/%/eco.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,$*,eco))
$(BUILD)/%/eco/outputs.sha256: $(BUILD)/%/eco/inputs.sha256
	$(call run_layout,$*,eco)
	$(call layout_outputs,eco)

# equivalence with the RTL, of the synthesized, the globally placed and the placed netlist
$(BUILD)/%/equiv_synth/inputs.sha256: $(BUILD)/%/synth/outputs.sha256 $$($$*_RTL) tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/%/equiv_synth/outputs.sha256: $(BUILD)/%/equiv_synth/inputs.sha256
	$(call run_equivalence,$*,synth)
	sha256sum $(BUILD)/$*/equiv_synth/job.yaml > $@
$(BUILD)/%/equiv_global/inputs.sha256: $(BUILD)/%/global/outputs.sha256 $$($$*_RTL) flow/netlist.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/%/equiv_global/outputs.sha256: $(BUILD)/%/equiv_global/inputs.sha256
	$(call run_equivalence,$*,global)
	sha256sum $(BUILD)/$*/equiv_global/job.yaml > $@
$(BUILD)/%/equiv_place/inputs.sha256: $(BUILD)/%/place/outputs.sha256 $$($$*_RTL) flow/netlist.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/%/equiv_place/outputs.sha256: $(BUILD)/%/equiv_place/inputs.sha256
	$(call run_equivalence,$*,place)
	sha256sum $(BUILD)/$*/equiv_place/job.yaml > $@

# floorplan and scan targets, held against a placed stage
CELL_LEFS := $(shell echo 'source flow/common.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)
check-%-global: $(BUILD)/%/global/outputs.sha256
	python3 scripts/check_floorplan.py --level $* --def $(BUILD)/$*/global/$($*_TOP).def \
	  --record $(BUILD)/$*/floorplan/figures.json --settings flow/common.tcl --lef $(CELL_LEFS)
check-%-place: $(BUILD)/%/place/outputs.sha256
	python3 scripts/check_floorplan.py --level $* --def $(BUILD)/$*/place/$($*_TOP).def \
	  --record $(BUILD)/$*/floorplan/figures.json --settings flow/common.tcl --lef $(CELL_LEFS)

# pictures of the placed layout, drawn from the DEF; the documents take one cut to 16 colours
$(BUILD)/%/picture/inputs.sha256: $(BUILD)/%/place/outputs.sha256 flow/picture.tcl FORCE
	$(call stamp)
$(BUILD)/%/picture/outputs.sha256: $(BUILD)/%/picture/inputs.sha256
	BUILD_DIR=$(BUILD)/$* TOP=$($*_TOP) STAGE=place PICTURE=$(BUILD)/$*/picture/$($*_TOP).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture/log 2>&1 \
	  || { tail -30 $(BUILD)/$*/picture/log; exit 1; }
	sha256sum $(BUILD)/$*/picture/*.png > $@
doc/images/%.png: $(BUILD)/%/picture/outputs.sha256
	mkdir -p $(@D)
	magick $(BUILD)/$*/picture/$($*_TOP).png -colors 16 -set comment "made by flow/picture.tcl, make picture-$*" \
	  -define png:exclude-chunks=date,time PNG8:$@

# sign-off's early run on the placed layout
early-%: $(BUILD)/%/place/outputs.sha256
	signoff run $($*_SIGNOFF) --early $(BUILD)/$*/place/$($*_TOP).def

# stage names per level
level_target = $(foreach level,$(LEVELS),$(eval $(1)-$(level): $(2)))
$(call level_target,synth,$(BUILD)/$$(level)/synth/outputs.sha256)
$(call level_target,floorplan,$(BUILD)/$$(level)/floorplan/outputs.sha256)
$(call level_target,global,$(BUILD)/$$(level)/global/outputs.sha256)
$(call level_target,place,$(BUILD)/$$(level)/place/outputs.sha256)
$(call level_target,clock,$(BUILD)/$$(level)/clock/outputs.sha256)
$(call level_target,route,$(BUILD)/$$(level)/route/outputs.sha256)
$(call level_target,eco,$(BUILD)/$$(level)/eco/outputs.sha256)
$(call level_target,equiv,$(foreach stage,synth global place,$(BUILD)/$$(level)/equiv_$(stage)/outputs.sha256))
$(call level_target,picture,doc/images/$$(level).png)

# continuous integration: synthesis and global placement, the equivalence check of that netlist,
# then the floorplan check
$(call level_target,ci,global-$$(level) $(BUILD)/$$(level)/equiv_global/outputs.sha256 check-$$(level)-global)

# the checks and sign-off's early run stay out of .PHONY, which would bar their pattern rules
LEVEL_TARGETS := synth floorplan global place clock route eco equiv picture ci
.PHONY: all ci $(foreach level,$(LEVELS),$(addsuffix -$(level),$(LEVEL_TARGETS)))
all: $(foreach level,$(LEVELS),eco-$(level) equiv-$(level) check-$(level)-place picture-$(level)) $(TOP_TARGETS) $(R12_TARGETS)
ci: $(foreach level,$(LEVELS),ci-$(level))

# the SRAM model's own test
SRAM_MODEL_TEST := tb/fakeram_256x64.sv tb/fakeram_256x64_tb.sv
.PHONY: sram-model-test check
sram-model-test:
	$(call run_simulation,fakeram_256x64_tb,$(SRAM_MODEL_TEST),$(BUILD)/sram_model)

# the test command of continuous integration
check:
	scripts/check.sh

# The whole sign-off from the committed files: every level built to GDS, the sign-off command on the
# 900 MHz tile and the 1.0 GHz grade's tile side by side, then on four tops side by side (release
# 1.1's, release 1.2's, the grade's and release 3.0's), whose checks of the levels read their tile's
# finished report (a run of that tile would empty it). Release 4.0's top follows alone, beside the
# project's own checks of the other releases, since a fifth top's run beside the four would come
# near the machine's memory. Its own checks come last, as they read its report. The own checks cover
# every release: the bench runs from a random start, the bench runs of the grade and of releases 3.0
# and 4.0 with a drifting pclk and the hand-off views. Each step runs whatever the one before it gave.
# signoff-verdict then gathers the verdicts in BUILD/signoff.txt and fails unless all seven are
# SIGNOFF PASS and every own check and the hand-off passed. Seen to fail: a log whose last line is
# not SIGNOFF PASS.
SIGNOFF_SUMMARY := $(BUILD)/signoff.txt
SIGNOFF_TILES := dfe_tile dfe_tile_1ghz
SIGNOFF_TOPS := dfe_top dfe_top_r1_2 dfe_top_1ghz dfe_top_r3_0
SIGNOFF_LAST := dfe_top_r4_0
SIGNOFF_LEVELS := $(SIGNOFF_TILES) $(SIGNOFF_TOPS) $(SIGNOFF_LAST)
SIGNOFF_THREADS := 5
SIGNOFF_LAST_THREADS := 8
SIGNOFF_CHECKS := checks checks-dfe_top_r1_2 checks-dfe_top_1ghz checks-dfe_top_r3_0 check-random-start check-pclk-drift \
  check-pclk-drift-dfe_top_r3_0 check-pclk-drift-dfe_top_r4_0 handoff handoff-dfe_top_1ghz handoff-dfe_top_r3_0 \
  liberty-diff-dfe_top_r3_0
SIGNOFF_LAST_CHECKS := checks-dfe_top_r4_0 handoff-dfe_top_r4_0 liberty-diff-dfe_top_r4_0
.PHONY: signoff signoff-verdict
signoff: all
	rm -f $(SIGNOFF_SUMMARY) $(BUILD)/checks.verdict $(BUILD)/checks_first.verdict
	for level in $(SIGNOFF_TILES); do \
	  { signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) > $(BUILD)/$$level/signoff.log 2>&1 || true; } & \
	done; wait
	for level in $(SIGNOFF_TOPS); do \
	  { signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) > $(BUILD)/$$level/signoff.log 2>&1 || true; } & \
	done; wait
	{ signoff run signoff/$(SIGNOFF_LAST).toml -j $(SIGNOFF_LAST_THREADS) > $(BUILD)/$(SIGNOFF_LAST)/signoff.log 2>&1 || true; } & \
	{ $(MAKE) -k $(SIGNOFF_CHECKS) > $(BUILD)/checks.log 2>&1 && echo pass > $(BUILD)/checks_first.verdict \
	  || echo fail > $(BUILD)/checks_first.verdict; } & \
	wait
	$(MAKE) -k $(SIGNOFF_LAST_CHECKS) > $(BUILD)/checks_last.log 2>&1 \
	  && grep -qx pass $(BUILD)/checks_first.verdict \
	  && echo "PASS own checks and hand-off" > $(BUILD)/checks.verdict \
	  || echo "FAIL own checks or hand-off, see $(BUILD)/checks.log and $(BUILD)/checks_last.log" > $(BUILD)/checks.verdict
	$(MAKE) signoff-verdict
signoff-verdict:
	for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: $$(tail -n 1 $(BUILD)/$$level/signoff.log)"; \
	done > $(SIGNOFF_SUMMARY)
	grep -h -e '^PASS' -e '^FAIL' $(BUILD)/checks.log $(BUILD)/checks_last.log >> $(SIGNOFF_SUMMARY) || true
	cat $(BUILD)/checks.verdict >> $(SIGNOFF_SUMMARY)
	cat $(SIGNOFF_SUMMARY)
	for level in $(SIGNOFF_LEVELS); do \
	  grep -q "^$$level: SIGNOFF PASS $$level: " $(SIGNOFF_SUMMARY) || exit 1; \
	done
	grep -q '^PASS own checks and hand-off$$' $(SIGNOFF_SUMMARY)

# trial synthesis of the tile at NTAPS 5 to 9
.PHONY: ntaps-sweep
ntaps-sweep:
	$(call run_ntaps_sweep)
-include flow/checks.mk
-include flow/bench.mk
-include flow/checks_1ghz.mk
-include flow/checks_r3_0.mk
-include flow/checks_r4_0.mk
-include flow/handoff_1ghz.mk
-include flow/handoff_r3_0.mk
-include flow/handoff_r4_0.mk

# the output FIFO's bookkeeping alone (slot queue, free map and control), for its cell count:
# the output queue and the SRAM wrappers stay black boxes
-include tools/trial.mk
FIFO_TRIAL_RTL := rtl/dfe_fifo.sv rtl/dfe_slot_queue.sv rtl/dfe_free_map.sv rtl/dfe_clock_gate.sv \
  rtl/dfe_output_queue.sv rtl/dfe_sram_256x64.sv
.PHONY: fifo-trial
fifo-trial:
	$(call run_trial_synthesis,dfe_fifo,$(FIFO_TRIAL_RTL),dfe_output_queue dfe_sram_256x64,constraints/unit_trial.sdc)
	$(call run_trial_synthesis,dfe_slot_queue,rtl/dfe_slot_queue.sv rtl/dfe_clock_gate.sv,,constraints/unit_trial.sdc)
	$(call run_trial_synthesis,dfe_free_map,rtl/dfe_free_map.sv rtl/dfe_clock_gate.sv,,constraints/unit_trial.sdc)

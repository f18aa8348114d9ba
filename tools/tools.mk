# synthesis gatesyn, layout laypnr, equivalence eqcheck; the stage rules in the Makefile call these
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

# slow-corner libraries in the order of flow/common.tcl
TOOL_LIBRARIES := $(shell echo 'source flow/common.tcl; puts [liberty_files SS]' | tclsh)

# synthesis of level $(1) into BUILD/$(1)/synth, or into BUILD/$(1)/$(2) from the RTL files $(3)
define run_synthesis
	TOP=$($(1)_TOP) RTL="$(or $(3),$($(1)_RTL))" SDC=$(firstword $($(1)_SDC)) OUT=$(BUILD)/$(1)/$(or $(2),synth) THREADS=$(THREADS) \
	  gatesyn --run-record $(BUILD)/$(1)/$(or $(2),synth)/run.json tools/synth.tcl \
	  > $(BUILD)/$(1)/$(or $(2),synth)/log 2>&1 || { tail -30 $(BUILD)/$(1)/$(or $(2),synth)/log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(BUILD)/$(1)/$(or $(2),synth)/log
endef

# layout stage $(2) of level $(1), flow/$(1)/$(2).tcl, into BUILD/$(1)/$(2). Under --no-guess a
# message stops the run unless the level's $(1)_ALLOW or the stage's $(1)_$(2)_ALLOW lets it pass,
# and tools/stage.tcl hands the stage's $(1)_$(2)_CHECKS to check_run, which end it; a stage that
# names none ends by every check that applies.
define run_layout
	BUILD_DIR=$(BUILD)/$(1) STAGE_SCRIPT=flow/$(1)/$(2).tcl STAGE_CHECKS="$($(1)_$(2)_CHECKS)" \
	  laypnr -exit -no_splash -threads $(THREADS) --no-guess $(call allow_option,$(1),$(2)) \
	  --run-record $(BUILD)/$(1)/$(2)/run.json tools/stage.tcl \
	  > $(BUILD)/$(1)/$(2)/log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2)/log; exit 1; }
	grep -h '^$(2):' $(BUILD)/$(1)/$(2)/log || true
endef
allow_codes = $(strip $($(1)_ALLOW) $($(1)_$(2)_ALLOW))
allow_option = $(if $(call allow_codes,$(1),$(2)),--allow $(subst $(space),$(comma),$(call allow_codes,$(1),$(2))))

# what a layout stage reads from this folder, and its checks and messages, for the stage's input stamp
LAYOUT_TOOL_FILES := tools/stage.tcl tools/hooks.tcl
layout_settings = checks: $($(1)_$(2)_CHECKS); allowed: $(call allow_codes,$(1),$(2))

# closing checks of the layout stages
dfe_tile_global_CHECKS := timed
dfe_tile_place_CHECKS := placement power_grid timed
dfe_tile_clock_CHECKS := placement power_grid clocked timed
dfe_tile_route_CHECKS := placement power_grid routed route_violations clocked timed
dfe_tile_eco_CHECKS := placement power_grid routed route_violations clocked timed setup hold limits
dfe_top_place_CHECKS := placement power_grid timed
dfe_top_clock_CHECKS := placement power_grid clocked timed setup hold limits
dfe_top_global_route_CHECKS := placement power_grid clocked timed setup hold limits
dfe_top_route_CHECKS := placement power_grid routed route_violations clocked timed setup hold limits
dfe_top_eco_CHECKS := placement power_grid routed route_violations clocked timed setup hold limits
dfe_top_fill_CHECKS := placement power_grid routed route_violations clocked timed setup hold limits

# messages that the layout stages may pass
# The tile's clock stage times two corners, and the run's closing checks name no corner then
# (STA-1556). Metal density is left to the deck, since no step of the router holds the LEF's
# density rules (DRT-9890).
dfe_tile_clock_ALLOW := STA-1556
dfe_tile_route_ALLOW := DRT-9890
# The ECO stage times both modes at two corners, and a mode's commands that name no scene take its
# first (STA-1556). Its repair routes again, with metal density left to the deck (DRT-9890), and
# counts antenna violations before and after, for which the kit's LEF has no rules (ANT-9700).
dfe_tile_eco_ALLOW := STA-1556 DRT-9890 ANT-9700
# The spare stage times as the ECO stage does. Its spare flops join leaves of the clock tree whose
# extracted parasitics lack them until the routed tile is extracted again (STA-3192).
dfe_tile_spares_CHECKS := placement power_grid routed route_violations clocked timed setup hold limits
dfe_tile_spares_ALLOW := STA-1556 DRT-9890 ANT-9700 STA-3192

# At the top, the tile's model has pins without arcs, because bit 0 of each correlator sum is
# constant and scan_en reaches only scan muxes (STA-9716), and pins that switch together
# (STA-3792). The kit's fast RVT XOR and XNOR views hold an arc that the slow ones lack
# (STA-1122), and the closing checks name no corner in a session of two (STA-1556).
dfe_top_ALLOW := STA-9716 STA-3792 STA-1122 STA-1556
# The hand-off's timing models leave out the top's path exceptions (the bounds of the crossings
# between pclk and clk_dsp and of the resets, and the scan ports' false paths of the functional
# mode), so their arcs can only be the tighter (LPN-0006).
dfe_top_handoff_slow_ALLOW := LPN-0006
dfe_top_handoff_fast_ALLOW := LPN-0006
# The top's routing, its ECO stage and its check after fill leave metal density to the deck too,
# and the ECO stage's repair finds no antenna rules in the kit's LEF (ANT-9700).
dfe_top_route_ALLOW := DRT-9890
dfe_top_eco_ALLOW := DRT-9890 ANT-9700
dfe_top_fill_ALLOW := DRT-9890
# The patch stage times as the ECO stage does, and its new loads join nets whose extracted
# parasitics lack them until the patched top is extracted again (STA-3192).
dfe_top_patch_CHECKS := placement power_grid routed route_violations clocked timed setup hold limits
dfe_top_patch_ALLOW := DRT-9890 ANT-9700 STA-3192

# equivalence of the netlist of stage $(2) of level $(1) with the RTL, in BUILD/$(1)/equiv_$(2).
# The job's inputs lie one folder below it and outside the build link, as the checker asks. Behind
# the synthesis the scan outputs leave both sides, and scan_en is held low.
define run_equivalence
	rm -rf $(BUILD)/$(1)/equiv_$(2)/in
	mkdir -p $(BUILD)/$(1)/equiv_$(2)/in
	gatesyn ref --top $($(1)_TOP) $(addprefix --lib ,$(TOOL_LIBRARIES)) $(if $(filter synth,$(2)),,--remove-port scan_out) \
	  --findings $(BUILD)/$(1)/equiv_$(2)/in/findings.txt -o $(BUILD)/$(1)/equiv_$(2)/in/ref.v $($(1)_RTL) \
	  > $(BUILD)/$(1)/equiv_$(2)/ref.log 2>&1 || { tail -30 $(BUILD)/$(1)/equiv_$(2)/ref.log; exit 1; }
	$(if $(filter synth,$(2)), \
	  cp $(BUILD)/$(1)/synth/$($(1)_TOP).v $(BUILD)/$(1)/equiv_$(2)/in/net.v, \
	  BUILD_DIR=$(BUILD)/$(1) TOP=$($(1)_TOP) NETLIST_STAGE=$(2) DROP_PORTS='scan_out*' \
	    NETLIST=$(BUILD)/$(1)/equiv_$(2)/in/net.v laypnr -exit -no_splash flow/netlist.tcl \
	    > $(BUILD)/$(1)/equiv_$(2)/netlist.log 2>&1 || { tail -30 $(BUILD)/$(1)/equiv_$(2)/netlist.log; exit 1; })
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv_$(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(TOOL_LIBRARIES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$($(1)_CLOCK)']"; \
	  $(if $(filter synth,$(2)),,echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; } > $(BUILD)/$(1)/equiv_$(2)/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equiv_$(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
	grep -h 'Verdict' $(BUILD)/$(1)/equiv_$(2)/eqcheck.log
endef
comma := ,
space := $() $()

# a self-checking testbench $(1) of files $(2) in the simulator, in folder $(3); its last line
# must be BENCH PASS
define run_simulation
	rm -rf $(3)
	mkdir -p $(3)
	poppy sim $(2) --top $(1) > $(3)/sim.log 2>&1 || { tail -30 $(3)/sim.log; exit 1; }
	tail -1 $(3)/sim.log | grep -qx 'BENCH PASS' || { tail -30 $(3)/sim.log; exit 1; }
	grep -c '^ok ' $(3)/sim.log
endef

# trial synthesis of the tile at each allowed NTAPS, for the choice of NTAPS: one line a value
# with cells, registers, area and the estimated worst slack, from the synthesis results
define run_ntaps_sweep
	mkdir -p $(BUILD)/ntaps
	for taps in 5 6 7 8 9; do \
	  mkdir -p $(BUILD)/ntaps/$$taps; \
	  TOP=dfe_tile RTL="$(dfe_tile_RTL)" SDC=$(firstword $(dfe_tile_SDC)) OUT=$(BUILD)/ntaps/$$taps THREADS=$(THREADS) \
	    PARAMETERS=NTAPS=$$taps BUILD_DIR=$(BUILD)/ntaps/$$taps gatesyn tools/synth.tcl \
	    > $(BUILD)/ntaps/$$taps/log 2>&1 || { tail -30 $(BUILD)/ntaps/$$taps/log; exit 1; }; \
	done
	{ echo "ntaps cells registers area_um2 worst_slack_ps"; \
	  for taps in 5 6 7 8 9; do \
	    awk -v taps=$$taps '/^cells /{c=$$2} /^registers /{r=$$2} /^area /{a=$$2} /^worst slack /{s=$$3} \
	      END {if (c == "" || r == "" || a == "" || s == "") exit 1; print taps, c, r, a, s}' \
	      $(BUILD)/ntaps/$$taps/results.rpt || { echo "no results for NTAPS $$taps" >&2; exit 1; }; \
	  done; } > $(BUILD)/ntaps/table.txt
	cat $(BUILD)/ntaps/table.txt
endef

# a self-checking testbench $(1) of files $(2) in four states, in folder $(3), with the plusargs $(4)
# and the cell models listed in file $(5), whose paths and timing checks stay off. Its last line
# must be BENCH PASS; a run past SIMULATION_TIMEOUT seconds fails.
SIMULATION_TIMEOUT := 1800
define run_check_simulation
	mkdir -p $(3)
	timeout $(SIMULATION_TIMEOUT) poppy sim --threads $(THREADS) --seed 1 -nospecify -f $(5) $(2) --top $(1) $(4) \
	  > $(3)/sim.log 2>&1 || { status=$$?; tail -30 $(3)/sim.log; echo "FAIL $(1): the simulator ended with status $$status"; exit 1; }
	tail -1 $(3)/sim.log | grep -qx 'BENCH PASS' || { tail -30 $(3)/sim.log; exit 1; }
	grep -h '^ok \|^[0-9]' $(3)/sim.log || true
endef

# Release 1.2's stages read the top's views as the top's stages do.
dfe_top_r1_2_ALLOW := $(dfe_top_ALLOW)
# Its routing leaves metal density to the deck, as the top's routing does.
dfe_top_r1_2_route_ALLOW := DRT-9890
# Its last stage times the spliced layout as release 1.1's patch stage does.
dfe_top_r1_2_final_CHECKS := placement power_grid routed route_violations clocked timed setup hold limits
dfe_top_r1_2_final_ALLOW := DRT-9890

# The 1.0 GHz grade's tile runs the tile's stages, with their closing checks and messages.
$(foreach stage,global place clock route eco spares,$(eval dfe_tile_1ghz_$(stage)_CHECKS := $(dfe_tile_$(stage)_CHECKS)))
$(foreach stage,clock route eco spares,$(eval dfe_tile_1ghz_$(stage)_ALLOW := $(dfe_tile_$(stage)_ALLOW)))
# The grade's top runs the top's stages, with their closing checks and messages, and its spare
# stage times as release 1.1's patch stage does.
dfe_top_1ghz_ALLOW := $(dfe_top_ALLOW)
$(foreach stage,place clock global_route route eco fill,$(eval dfe_top_1ghz_$(stage)_CHECKS := $(dfe_top_$(stage)_CHECKS)))
$(foreach stage,route eco fill,$(eval dfe_top_1ghz_$(stage)_ALLOW := $(dfe_top_$(stage)_ALLOW)))
dfe_top_1ghz_spares_CHECKS := $(dfe_top_patch_CHECKS)
dfe_top_1ghz_spares_ALLOW := $(dfe_top_patch_ALLOW)
# The grade's hand-off writes its timing models as release 1.2's does, at the typical corner too.
dfe_top_1ghz_handoff_slow_ALLOW := $(dfe_top_handoff_slow_ALLOW)
dfe_top_1ghz_handoff_typical_ALLOW := $(dfe_top_handoff_slow_ALLOW)
dfe_top_1ghz_handoff_fast_ALLOW := $(dfe_top_handoff_fast_ALLOW)

# release 3.0's top, as the grade's
dfe_top_r3_0_ALLOW := $(dfe_top_1ghz_ALLOW)
$(foreach stage,place clock global_route route eco fill spares,$(eval dfe_top_r3_0_$(stage)_CHECKS := $(dfe_top_1ghz_$(stage)_CHECKS)))
$(foreach stage,route eco fill spares,$(eval dfe_top_r3_0_$(stage)_ALLOW := $(dfe_top_1ghz_$(stage)_ALLOW)))

# release 3.0's hand-off, as the grade's
dfe_top_r3_0_handoff_slow_ALLOW := $(dfe_top_1ghz_handoff_slow_ALLOW)
dfe_top_r3_0_handoff_typical_ALLOW := $(dfe_top_1ghz_handoff_typical_ALLOW)
dfe_top_r3_0_handoff_fast_ALLOW := $(dfe_top_1ghz_handoff_fast_ALLOW)

# release 4.0's top and hand-off, as release 3.0's
dfe_top_r4_0_ALLOW := $(dfe_top_r3_0_ALLOW)
$(foreach stage,place clock global_route route eco fill spares,$(eval dfe_top_r4_0_$(stage)_CHECKS := $(dfe_top_r3_0_$(stage)_CHECKS)))
$(foreach stage,route eco fill spares,$(eval dfe_top_r4_0_$(stage)_ALLOW := $(dfe_top_r3_0_$(stage)_ALLOW)))
dfe_top_r4_0_handoff_slow_ALLOW := $(dfe_top_r3_0_handoff_slow_ALLOW)
dfe_top_r4_0_handoff_typical_ALLOW := $(dfe_top_r3_0_handoff_typical_ALLOW)
dfe_top_r4_0_handoff_fast_ALLOW := $(dfe_top_r3_0_handoff_fast_ALLOW)

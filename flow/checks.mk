# the project's own checks beyond sign-off, with their results in BUILD/checks; the top's are taken
# from release 1.1's last layout stage, and those of release 1.2 from its own (checks-dfe_top_r1_2)
TOP_CHECK_STAGE ?= patch
TOP_CHECK_DIR ?= $(TOP_BUILD)/$(TOP_CHECK_STAGE)
FOUR_STATE_RTL ?= $(dfe_top_RTL)

# what the checks read besides the top's layout
# A level that shares these checks sets the variables below on the command line and never the flow's
# own (TILE_BUILD, TOP_BUILD, dfe_top_SDC), which also name the stages' rules and would rebuild
# release 1.1 from the other level's files. TOP_CHECK_SDC is the constraints' name less _func.sdc or
# _shift.sdc.
TILE_CHECK_DIR := $(TILE_BUILD)/spares
TILE_CHECK_RECORD := $(TILE_BUILD)/floorplan/figures.json
TILE_CHECK_NETLIST := $(CHECKS)/netlists/dfe_tile.v
TOP_CHECK_VIEWS := $(TOP_BUILD)/views
TOP_CHECK_SDC := constraints/dfe_top
TOP_CHECK_LIBRARIES := flow/dfe_top/libraries.tcl
CHECK_LEFS := $(CELL_LEFS) $(SRAM_LEF) $(TOP_CHECK_VIEWS)/dfe_tile.lef

# the kit's cell models, which name only RVT cells, renamed once for each flavour the flow uses
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
CELL_MODELS := $(CHECKS)/models/cells.f
$(CELL_MODELS): $(addprefix $(KIT_MODELS)/,$(KIT_MODEL_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	for flavour in L SL; do \
	  for file in $(KIT_MODEL_FILES); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS)/$$file > $(@D)/$${flavour}_$$file; \
	  done; \
	done
	ls $(@D)/*.v > $@

# netlists of the tile with its spares and of the top's last stage
TOP_NETLIST := $(CHECKS)/netlists/dfe_top_$(TOP_CHECK_STAGE).v
$(TILE_CHECK_NETLIST): $(TILE_CHECK_DIR)/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(TILE_CHECK_DIR)/dfe_tile.def LEFS="$(CELL_LEFS)" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
$(HANDOFF_NETLIST): $(HANDOFF_LAYOUT)/outputs.sha256 $(TOP_CHECK_VIEWS)/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(HANDOFF_LAYOUT)/dfe_top.def LEFS="$(CHECK_LEFS)" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
$(TOP_NETLIST): $(TOP_CHECK_DIR)/outputs.sha256 $(TOP_CHECK_VIEWS)/outputs.sha256 \
  scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(TOP_CHECK_DIR)/dfe_top.def LEFS="$(CHECK_LEFS)" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }

# scan shift through every chain of a level's netlist, with scan_en high. The chains are traced
# first, and their lengths are what the simulation expects; spare flops stay out of them, tied low.
# Seen to fail: SCAN_FAULT=cut ties the first SI pin of the netlist to 0 (the trace and the
# simulation fail that chain), SCAN_FAULT=length makes the simulation expect chain 0 one flop longer
# than traced, SCAN_FAULT=spare puts the first spare flop's SE on scan_en.
SCAN_FAULT :=
scan_cut = sed -i '0,/\.SI([^)]*)/s//.SI(1\x27b0)/'
scan_spare = perl -0pi -e 's/(spare_\d+_flop_1 \(.*?\.SE\()[^)]*\)/$${1}scan_en)/s'
scan_longer = perl -pi -e 's/(chain_length_0=)(\d+)/$$1.($$2+1)/e'
scan_chains_dfe_tile := 8
scan_chains_dfe_top := 12
scan_netlist_dfe_tile := $(TILE_CHECK_NETLIST)
scan_netlist_dfe_top := $(TOP_NETLIST)
scan_files_dfe_tile := tb/scan_shift.sv tb/scan_shift_tile_tb.sv
scan_files_dfe_top := $(TILE_CHECK_NETLIST) tb/fakeram_256x64.sv tb/scan_shift.sv tb/scan_shift_top_tb.sv
define run_scan_check
	rm -rf $(CHECKS)/scan_$(1)
	mkdir -p $(CHECKS)/scan_$(1)
	cp $(scan_netlist_$(1)) $(CHECKS)/scan_$(1)/netlist.v
	$(if $(filter cut,$(SCAN_FAULT)),$(scan_cut) $(CHECKS)/scan_$(1)/netlist.v)
	$(if $(filter spare,$(SCAN_FAULT)),$(scan_spare) $(CHECKS)/scan_$(1)/netlist.v)
	python3 scripts/scan_chains.py --top $(1) --chains $(scan_chains_$(1)) --plusargs $(CHECKS)/scan_$(1)/plusargs \
	  --netlist $(CHECKS)/scan_$(1)/netlist.v $(filter %.v,$(scan_files_$(1))) | tee $(CHECKS)/scan_$(1)/trace.log \
	  || touch $(CHECKS)/scan_$(1)/broken
	$(if $(filter length,$(SCAN_FAULT)),$(scan_longer) $(CHECKS)/scan_$(1)/plusargs)
	$(call run_check_simulation,scan_shift_$(1:dfe_%=%)_tb,$(CHECKS)/scan_$(1)/netlist.v $(scan_files_$(1)),$(CHECKS)/scan_$(1),$$(cat $(CHECKS)/scan_$(1)/plusargs),$(CELL_MODELS))
	test ! -e $(CHECKS)/scan_$(1)/broken || { echo "FAIL check-scan-$(1): the trace found a broken chain"; exit 1; }
	echo "PASS check-scan-$(1)"
endef
.PHONY: check-scan-dfe_tile check-scan-dfe_top
check-scan-dfe_tile: $(TILE_CHECK_NETLIST) $(CELL_MODELS) scripts/scan_chains.py $(scan_files_dfe_tile)
	$(call run_scan_check,dfe_tile)
check-scan-dfe_top: $(TOP_NETLIST) $(CELL_MODELS) scripts/scan_chains.py $(scan_files_dfe_top)
	$(call run_scan_check,dfe_top)

# four-state simulation after both resets at their minimum length, on the top's RTL and on the
# routed tile. Seen to fail: FOUR_STATE_ARGS=+reset_ns=8 (the top) or +reset_ns=0.5 (the tile), and
# FOUR_STATE_ARGS=+inject_x on either.
FOUR_STATE_ARGS :=
.PHONY: check-four-state check-four-state-dfe_tile
check-four-state: $(FOUR_STATE_RTL) tb/fakeram_256x64.sv tb/four_state_tb.sv $(CELL_MODELS)
	rm -rf $(CHECKS)/four_state
	$(call run_check_simulation,four_state_tb,$(FOUR_STATE_RTL) tb/fakeram_256x64.sv tb/four_state_tb.sv,$(CHECKS)/four_state,$(FOUR_STATE_ARGS),$(CELL_MODELS))
	echo "PASS check-four-state"
check-four-state-dfe_tile: $(TILE_CHECK_NETLIST) tb/four_state_tile_tb.sv $(CELL_MODELS)
	rm -rf $(CHECKS)/four_state_dfe_tile
	$(call run_check_simulation,four_state_tile_tb,$(TILE_CHECK_NETLIST) tb/four_state_tile_tb.sv,$(CHECKS)/four_state_dfe_tile,$(FOUR_STATE_ARGS),$(CELL_MODELS))
	echo "PASS check-four-state-dfe_tile"

# SLVT share of each level, the tile's utilization and both outlines, from the routed tile and the
# top's last stage. Seen to fail: SLVT_ARGS=--slvt-limit 0.01.
SLVT_ARGS :=
.PHONY: check-slvt
check-slvt: $(TILE_CHECK_DIR)/outputs.sha256 $(TOP_CHECK_DIR)/outputs.sha256 scripts/slvt_share.py
	mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --tile-def $(TILE_CHECK_DIR)/dfe_tile.def \
	  --tile-record $(TILE_CHECK_RECORD) --top-def $(TOP_CHECK_DIR)/dfe_top.def \
	  --lef $(CHECK_LEFS) $(SLVT_ARGS) | tee $(CHECKS)/slvt.log

# IR drops of both levels added, from their sign-off runs, whose reports lie in sign-off's default
# folders unless named. Seen to fail: IR_TILE_REPORT naming the report of an early run, which has
# no IR figure.
IR_TILE_REPORT := build/signoff/dfe_tile/report.json
IR_TOP_REPORT := build/signoff/dfe_top/report.json
.PHONY: check-ir
check-ir: scripts/ir_budget.py
	mkdir -p $(CHECKS)
	python3 scripts/ir_budget.py $(IR_TILE_REPORT) $(IR_TOP_REPORT) | tee $(CHECKS)/ir.log

# flat timing of the routed top with the routed tile's netlist and parasitics in every instance,
# in both modes at SS and FF, each run in a session of its own. Seen to fail: FLAT_MARGIN=100 asks
# 100 ps of every slack, which the hold paths lack.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_MARGIN := 0
FLAT_TIMEOUT := 1800
.PHONY: check-flat-timing
check-flat-timing: $(TOP_NETLIST) $(TILE_CHECK_NETLIST) scripts/flat_timing.tcl $(TOP_CHECK_SDC)_func.sdc \
  $(TOP_CHECK_SDC)_shift.sdc flow/common.tcl $(TOP_CHECK_LIBRARIES)
	test -e $(TOP_CHECK_DIR)/dfe_top.spef \
	  || { echo "FAIL check-flat-timing: the top's layout $(TOP_CHECK_DIR) is not routed and has no parasitics"; exit 1; }
	rm -rf $(CHECKS)/flat
	mkdir -p $(CHECKS)/flat
	for run in $(FLAT_RUNS); do \
	  { MODE=$${run%_*} CORNER=$${run#*_} MARGIN=$(FLAT_MARGIN) SRAM_LIB=$(SRAM_LIB) \
	      SDC=$(TOP_CHECK_SDC)_$${run%_*}.sdc LIBRARIES=$(TOP_CHECK_LIBRARIES) \
	      TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_CHECK_DIR)/dfe_top.spef \
	      TILE_NETLIST=$(TILE_CHECK_NETLIST) TILE_SPEF=$(TILE_CHECK_DIR)/dfe_tile.spef \
	      REPORT=$(CHECKS)/flat/$$run.rpt timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl \
	      > $(CHECKS)/flat/$$run.log 2>&1 && echo 0 > $(CHECKS)/flat/$$run.status || echo $$? > $(CHECKS)/flat/$$run.status; } & \
	done; wait
	cat $(CHECKS)/flat/*.rpt 2>/dev/null | grep '^slack ' | tee $(CHECKS)/flat/slack.txt || true
	for run in $(FLAT_RUNS); do \
	  test "$$(cat $(CHECKS)/flat/$$run.status)" = 0 || { grep -h '^Error' $(CHECKS)/flat/$$run.log; echo "FAIL $$run"; }; \
	done | tee $(CHECKS)/flat/failed.txt
	test ! -s $(CHECKS)/flat/failed.txt || { echo "FAIL check-flat-timing"; exit 1; }
	echo "PASS check-flat-timing: setup and hold met in $(FLAT_RUNS)"

# skew and insertion delay of clk_dsp flat across the routed top and every instance of the routed
# tile, with each one's parasitics, at SS and FF, each in a session of its own: the spread of the
# clock's arrivals over every register and SRAM is held to SKEW_LIMIT, and with RING_SKEW_LIMIT set, the
# skew term of the ring's path from tile 0's carry flops to the ring register to that. Seen to fail:
# SKEW_LIMIT=10, RING_SKEW_LIMIT=10. With SRAM_REFERENCE_DIR, the skew folder of a reference layout's
# check, each SRAM's clock arrival is compared with that layout's at the same corner, and at FF the
# latest offset is held to SRAM_OFFSET_LIMIT. Seen to fail: SRAM_OFFSET_LIMIT=-30.
SKEW_CORNERS := SS FF
SKEW_LIMIT := 100
RING_SKEW_LIMIT :=
SRAM_REFERENCE_DIR :=
SRAM_OFFSET_LIMIT :=
.PHONY: check-flat-skew
check-flat-skew: $(TOP_NETLIST) $(TILE_CHECK_NETLIST) scripts/flat_skew.tcl $(TOP_CHECK_SDC)_func.sdc \
  flow/common.tcl $(TOP_CHECK_LIBRARIES)
	test -e $(TOP_CHECK_DIR)/dfe_top.spef \
	  || { echo "FAIL check-flat-skew: the top's layout $(TOP_CHECK_DIR) is not routed and has no parasitics"; exit 1; }
	rm -rf $(CHECKS)/skew
	mkdir -p $(CHECKS)/skew
	for corner in $(SKEW_CORNERS); do \
	  { CORNER=$$corner LIMIT=$(SKEW_LIMIT) RING_SKEW_LIMIT=$(RING_SKEW_LIMIT) SRAM_LIB=$(SRAM_LIB) \
	      SRAM_REFERENCE=$(if $(SRAM_REFERENCE_DIR),$(SRAM_REFERENCE_DIR)/$$corner.rpt) \
	      SRAM_OFFSET_LIMIT=$$(test $$corner != FF || echo $(SRAM_OFFSET_LIMIT)) \
	      SDC=$(TOP_CHECK_SDC)_func.sdc LIBRARIES=$(TOP_CHECK_LIBRARIES) \
	      TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_CHECK_DIR)/dfe_top.spef \
	      TILE_NETLIST=$(TILE_CHECK_NETLIST) TILE_SPEF=$(TILE_CHECK_DIR)/dfe_tile.spef \
	      REPORT=$(CHECKS)/skew/$$corner.rpt timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/flat_skew.tcl \
	      > $(CHECKS)/skew/$$corner.log 2>&1 && echo 0 > $(CHECKS)/skew/$$corner.status || echo $$? > $(CHECKS)/skew/$$corner.status; } & \
	done; wait
	for corner in $(SKEW_CORNERS); do \
	  grep -h -e '^skew' -e '^ring skew' -e '^insertion' -e '^sram offset' -e '^  ' $(CHECKS)/skew/$$corner.rpt 2>/dev/null || true; \
	done | tee $(CHECKS)/skew/summary.txt
	for corner in $(SKEW_CORNERS); do \
	  test "$$(cat $(CHECKS)/skew/$$corner.status)" = 0 || { grep -h '^Error' $(CHECKS)/skew/$$corner.log; echo "FAIL $$corner"; }; \
	done | tee $(CHECKS)/skew/failed.txt
	test ! -s $(CHECKS)/skew/failed.txt || { echo "FAIL check-flat-skew"; exit 1; }
	echo "PASS check-flat-skew: clk_dsp skew within $(SKEW_LIMIT) ps at $(SKEW_CORNERS)$(if $(RING_SKEW_LIMIT),$(comma) the ring's skew term within $(RING_SKEW_LIMIT) ps)$(if $(SRAM_OFFSET_LIMIT),$(comma) each SRAM's clock at most $(SRAM_OFFSET_LIMIT) ps later at FF than in $(SRAM_REFERENCE_DIR))"

# the ring's shares in the top's last stage against the ring budget of the specification: each
# tile's carry arc in the top's view and the top's share by segment, and with RING_BUDGET_ARGS
# naming its split, the path from tile 0's carry flops as well. Seen to fail: RING_ARGS=--tighten 10,
# which takes 10 ps off every budget.
RING_BUDGET_ARGS :=
RING_ARGS :=
.PHONY: check-ring-budget
check-ring-budget: $(TOP_CHECK_DIR)/outputs.sha256 scripts/ring_budget.py
	mkdir -p $(CHECKS)
	python3 scripts/ring_budget.py $(TOP_CHECK_DIR)/ring.rpt $(RING_BUDGET_ARGS) $(RING_ARGS) | tee $(CHECKS)/ring.log

# the spare cells of each level with their sites, listed from its final layout in doc/spares, and
# the committed lists held to the layout. Seen to fail: a committed list with one site changed.
SPARE_DEFS := dfe_tile:$(TILE_BUILD)/spares/dfe_tile.def dfe_top:$(TOP_BUILD)/patch/dfe_top.def
SPARE_STAGES := $(foreach entry,$(SPARE_DEFS),$(dir $(lastword $(subst :, ,$(entry))))outputs.sha256)
.PHONY: spare-lists check-spare-lists
spare-lists: $(SPARE_STAGES) scripts/spare_list.py
	mkdir -p doc/spares
	for entry in $(SPARE_DEFS); do \
	  python3 scripts/spare_list.py --level $${entry%%:*} --def $${entry#*:} --source $${entry#*:} --out doc/spares/$${entry%%:*}.txt; \
	done
check-spare-lists: $(SPARE_STAGES) scripts/spare_list.py
	for entry in $(SPARE_DEFS); do \
	  python3 scripts/spare_list.py --level $${entry%%:*} --def $${entry#*:} --source $${entry#*:} --check doc/spares/$${entry%%:*}.txt \
	    || exit 1; \
	done

# the rebuilt releases against their own layouts, byte for byte: release 1.0's routed tile DEF and
# the top's synthesized netlist and filled DEF, release 1.1's tile DEF with spares and the top's
# synthesized netlist and patched DEF, and release 1.2's final top DEF and GDS, each hashed from the
# release's clean-checkout build (release 1.2's from the tree's build, whose stages' outputs equal
# it, runs R10), and release 2.0's final top DEF and GDS from its clean-checkout build (runs R11,
# run 12). Seen to fail: a copy of a list with one hash changed as BASE_LAYOUT, RELEASE_LAYOUT,
# R12_LAYOUT or R20_LAYOUT.
BASE_LAYOUT := release/1.0/layout.sha256
RELEASE_LAYOUT := release/1.1/layout.sha256
R12_LAYOUT := release/1.2/layout.sha256
R20_LAYOUT := release/2.0/layout.sha256
.PHONY: check-base-layout
check-base-layout: $(TILE_BUILD)/eco/outputs.sha256 $(TOP_BUILD)/synth/outputs.sha256 $(TOP_BUILD)/fill/outputs.sha256 \
  $(TILE_BUILD)/spares/outputs.sha256 $(TOP_BUILD)/eco_synth/outputs.sha256 $(TOP_BUILD)/patch/outputs.sha256 \
  $(R12_BUILD)/final/outputs.sha256 $(R12_BUILD)/gds/outputs.sha256 $(TOP1G_BUILD)/spares/outputs.sha256 \
  $(TOP1G_BUILD)/gds/outputs.sha256
	sed 's|  |  $(BUILD)/|' $(BASE_LAYOUT) | sha256sum --check --strict \
	  || { echo "FAIL check-base-layout: the rebuilt base differs from release 1.0"; exit 1; }
	sed 's|  |  $(BUILD)/|' $(RELEASE_LAYOUT) | sha256sum --check --strict \
	  || { echo "FAIL check-base-layout: the rebuilt release 1.1 differs from its own layout"; exit 1; }
	sed 's|  |  $(BUILD)/|' $(R12_LAYOUT) | sha256sum --check --strict \
	  || { echo "FAIL check-base-layout: the rebuilt release 1.2 differs from its own layout"; exit 1; }
	sed 's|  |  $(BUILD)/|' $(R20_LAYOUT) | sha256sum --check --strict \
	  || { echo "FAIL check-base-layout: the rebuilt release 2.0 differs from its own layout"; exit 1; }
	echo "PASS check-base-layout: the rebuilt base equals release 1.0 in $$(wc -l < $(BASE_LAYOUT)) files, release 1.1 its own layout in $$(wc -l < $(RELEASE_LAYOUT)) files, release 1.2 in $$(wc -l < $(R12_LAYOUT)) files and release 2.0 in $$(wc -l < $(R20_LAYOUT)) files"

.PHONY: checks
checks: check-base-layout check-scan-dfe_tile check-scan-dfe_top check-four-state check-four-state-dfe_tile check-slvt check-ir \
  check-flat-timing check-flat-skew check-ring-budget check-spare-lists

# the hand-off's timing models against the block's own timing: every arc of the slow view at SS and
# of the fast view at FF against the routed top with every tile's netlist and the hand-off's
# parasitics, with a table by port group in BUILD/checks/handoff_timing/table.rst and every figure in
# arcs.txt. Each arc is compared at 0 ps on the inputs with the constraints' loads, and at the table
# points on either side of what the constraints give its port and clock pin: the slew of the driving
# cell at an input, measured in a session of its own, and the load at an output. An arc may be up to
# 1 ps optimistic, for the rounding of its tables. The flat side reads the constraints the views were
# written from, less the clock uncertainty, the maximum delays and the exceptions with -to or
# -through, which the models hold none of, so every port is timed against its own clock over a whole
# period. Each corner is timed in two sessions side by side. Seen to fail: HANDOFF_TIMING_FAULT=
# ldpc_valid halves that pin's arcs in a copy of the slow view, and HANDOFF_TIMING_POINT_FAULT=
# ldpc_ready takes 20 ps off that pin's table values outside the first row and column, where its
# arcs at 0 ps lie.
HANDOFF_TIMING := $(CHECKS)/handoff_timing
HANDOFF_TIMING_FAULT :=
HANDOFF_TIMING_POINT_FAULT :=
HANDOFF_TIMING_TOLERANCE := 1
handoff_timing_slow := $(if $(HANDOFF_TIMING_FAULT)$(HANDOFF_TIMING_POINT_FAULT),$(HANDOFF_TIMING),$(HANDOFF))/dfe_top_slow.lib
handoff_timing_halve = perl -pi -e '$$on = /^\s*pin\("\Q$$ENV{PIN}\E"\)/ if /^\s*pin\(/; s/-?\d+(\.\d+)?/$$&\/2/ge if $$on && /^\s*(values\(|")/'
handoff_timing_lower = perl -pi -e '$$on = /^\s*pin\("\Q$$ENV{PIN}\E"\)/ if /^\s*pin\(/; s/(?<=,)-?\d+(\.\d+)?/$$&-20/ge if $$on && /^\s*"/'
handoff_timing_session = CORNER=$${run%_*} SDC=$(HANDOFF_TIMING)/flat.sdc LIBRARIES=$(TOP_CHECK_LIBRARIES) SRAM_LIB=$(SRAM_LIB) \
  TOP_NETLIST=$(HANDOFF_NETLIST) TOP_SPEF=$(HANDOFF)/dfe_top.spef \
  TILE_NETLIST=$(TILE_CHECK_NETLIST) TILE_SPEF=$(HANDOFF)/dfe_tile.spef \
  REPORT=$(HANDOFF_TIMING)/$$run.txt timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/handoff_timing.tcl \
  > $(HANDOFF_TIMING)/$$run.log 2>&1 && echo 0 > $(HANDOFF_TIMING)/$$run.status || echo $$? > $(HANDOFF_TIMING)/$$run.status
define handoff_timing_failed
	for run in $(1); do \
	  test "$$(cat $(HANDOFF_TIMING)/$$run.status)" = 0 || { grep -h '^Error' $(HANDOFF_TIMING)/$$run.log; echo "FAIL $$run"; }; \
	done | tee $(HANDOFF_TIMING)/failed.txt
	test ! -s $(HANDOFF_TIMING)/failed.txt || { echo "FAIL check-handoff-timing: the flat timing did not run through"; exit 1; }
endef
.PHONY: check-handoff-timing
check-handoff-timing: $(HANDOFF)/outputs.sha256 $(HANDOFF_NETLIST) $(TILE_CHECK_NETLIST) scripts/handoff_timing.tcl \
  scripts/handoff_timing.py flow/common.tcl $(TOP_CHECK_LIBRARIES)
	rm -rf $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_TIMING)
	$(handoff_views_sdc) | grep -v -E -e '^set_clock_uncertainty' -e '^set_(max|min)_delay' \
	  -e '^set_(false|multicycle)_path.* -(to|through) ' > $(HANDOFF_TIMING)/flat.sdc
	grep -E '^set_(driving_cell|input_transition|drive) ' constraints/dfe_top_func.sdc > $(HANDOFF_TIMING)/drive.sdc \
	  || { echo "FAIL check-handoff-timing: the functional constraints drive no input"; exit 1; }
	$(if $(HANDOFF_TIMING_FAULT)$(HANDOFF_TIMING_POINT_FAULT),cp $(HANDOFF)/dfe_top_slow.lib $(handoff_timing_slow))
	$(if $(HANDOFF_TIMING_FAULT),PIN='$(HANDOFF_TIMING_FAULT)' $(handoff_timing_halve) $(handoff_timing_slow))
	$(if $(HANDOFF_TIMING_POINT_FAULT),PIN='$(HANDOFF_TIMING_POINT_FAULT)' $(handoff_timing_lower) $(handoff_timing_slow))
	for run in SS_slews FF_slews; do { DRIVE=$(HANDOFF_TIMING)/drive.sdc $(handoff_timing_session); } & done; wait
	$(call handoff_timing_failed,SS_slews FF_slews)
	python3 scripts/handoff_timing.py plan $(handoff_timing_slow) $(HANDOFF_TIMING)/SS_slews.txt $(HANDOFF_TIMING)/SS.plan
	python3 scripts/handoff_timing.py plan $(HANDOFF)/dfe_top_fast.lib $(HANDOFF_TIMING)/FF_slews.txt $(HANDOFF_TIMING)/FF.plan
	python3 scripts/handoff_timing.py parasitics $(HANDOFF)/dfe_top.spef $(HANDOFF_TIMING)/outputs.spef
	for run in SS_0 SS_1 FF_0 FF_1; do \
	  { PART=$${run#*_} PLAN=$(HANDOFF_TIMING)/$${run%_*}.plan PORT_SPEF=$(HANDOFF_TIMING)/outputs.spef $(handoff_timing_session); } & \
	done; wait
	$(call handoff_timing_failed,SS_0 SS_1 FF_0 FF_1)
	python3 scripts/handoff_timing.py compare \
	  --corner SS $(handoff_timing_slow) $(HANDOFF_TIMING)/SS_slews.txt $(HANDOFF_TIMING)/SS_0.txt $(HANDOFF_TIMING)/SS_1.txt \
	  --corner FF $(HANDOFF)/dfe_top_fast.lib $(HANDOFF_TIMING)/FF_slews.txt $(HANDOFF_TIMING)/FF_0.txt $(HANDOFF_TIMING)/FF_1.txt \
	  --tolerance $(HANDOFF_TIMING_TOLERANCE) --table $(HANDOFF_TIMING)/table.rst --listing $(HANDOFF_TIMING)/arcs.txt

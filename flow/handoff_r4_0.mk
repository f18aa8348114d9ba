# hand-off views of release 4.0 in build/dfe_top_r4_0/handoff, from its final top and release 2.0's
# tile, made as release 2.0's are: the GDS; the LEF; Liberty at SS, TT and FF, each written in a
# session of its own from release 4.0's functional constraints without set_driving_cell or derates;
# the netlist of the top and the tile; the SPEF of each; the SDC of both modes as the timer holds
# them; the pin order file and a table of the pins. The pin table must equal release 2.0's, which is
# release 1.2's and which flow/dfe_top_r3_0/pins.csv keeps. Seen to fail: HANDOFF40_FAULT=lef drops
# the first signal pin from the LEF, and HANDOFF40_FAULT=pins moves adc_data[0] by 1 nm in the pin
# table. The variables have names of their own, so that release 2.0's and 3.0's rules never write
# into this folder. Release 3.0's scripts write the views, so HANDOFF30_LAYOUT names the layout for
# them.
HANDOFF40 := $(R40_BUILD)/handoff
HANDOFF40_LAYOUT := $(R40_BUILD)/spares
HANDOFF40_GDS := $(R40_BUILD)/gds
HANDOFF40_CHECKS := $(BUILD)/checks_r4_0/handoff
HANDOFF40_TILE_NETLIST := $(HANDOFF40_CHECKS)/dfe_tile.v
HANDOFF40_NETLIST := $(HANDOFF40_CHECKS)/dfe_top.v
HANDOFF40_PINS := flow/dfe_top_r3_0/pins.csv
HANDOFF40_FAULT :=
HANDOFF40_CORNERS := slow typical fast
handoff40_views_sdc := grep -v -e set_driving_cell -e set_timing_derate constraints/dfe_top_r3_0_func.sdc
handoff40_libraries := $(foreach corner,$(HANDOFF40_CORNERS),$(HANDOFF40)/dfe_top_$(corner).lib)
HANDOFF40_SCRIPTS := $(addprefix flow/dfe_top_r3_0/handoff,.tcl $(addsuffix .tcl,$(addprefix _,$(HANDOFF40_CORNERS) sdc func shift))) \
  $(addprefix flow/dfe_top_r4_0/handoff_,$(addsuffix .tcl,$(HANDOFF40_CORNERS) func shift))
HANDOFF40_FILES := dfe_top.gds dfe_top.lef $(notdir $(handoff40_libraries)) dfe_top.v dfe_top.spef dfe_tile.spef \
  dfe_top_func.sdc dfe_top_shift.sdc dfe_top.pins dfe_top_pins.csv
define handoff40_newline


endef
handoff40_move_pin = perl -pi -e 's/^(adc_data\[0\],(?:[^,]*,){3})([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.001)/e'

# netlists of release 2.0's tile with its spares and of release 4.0's final top
$(HANDOFF40_TILE_NETLIST): $(TILE1G_BUILD)/spares/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(TILE1G_BUILD)/spares/dfe_tile.def LEFS="$(CELL_LEFS)" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
$(HANDOFF40_NETLIST): $(HANDOFF40_LAYOUT)/outputs.sha256 $(R40_BUILD)/views/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(HANDOFF40_LAYOUT)/dfe_top.def LEFS="$(CELL_LEFS) $(SRAM_LEF) $(R40_BUILD)/views/dfe_tile.lef" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }

$(HANDOFF40)/inputs.sha256: $(HANDOFF40_LAYOUT)/outputs.sha256 $(HANDOFF40_GDS)/outputs.sha256 \
  $(R40_BUILD)/views/outputs.sha256 $(TILE1G_BUILD)/spares/outputs.sha256 $(HANDOFF40_TILE_NETLIST) $(dfe_top_r4_0_SDC) \
  $(HANDOFF40_PINS) flow/common.tcl flow/dfe_top/libraries.tcl $(HANDOFF40_SCRIPTS) scripts/handoff_wires.py \
  scripts/handoff_pins.py $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(HANDOFF40_FAULT) $(HANDOFF40_LAYOUT) \
	  $(foreach stage,$(HANDOFF40_CORNERS) func shift,$(call layout_settings,dfe_top_r4_0,handoff_$(stage))))
$(HANDOFF40)/outputs.sha256: private export HANDOFF30_LAYOUT := $(HANDOFF40_LAYOUT)
$(HANDOFF40)/outputs.sha256: $(HANDOFF40)/inputs.sha256
	find $(HANDOFF40) -mindepth 1 ! -name inputs.sha256 -delete
	$(handoff40_views_sdc) > $(HANDOFF40)/dfe_top_views.sdc
	mkdir -p $(foreach stage,$(HANDOFF40_CORNERS) func shift,$(R40_BUILD)/handoff_$(stage))
	$(foreach corner,$(HANDOFF40_CORNERS),$(call run_layout,dfe_top_r4_0,handoff_$(corner))$(handoff40_newline))
	$(call run_layout,dfe_top_r4_0,handoff_func)
	$(call run_layout,dfe_top_r4_0,handoff_shift)
	cat $(HANDOFF40)/dfe_top_only.v $(HANDOFF40_TILE_NETLIST) > $(HANDOFF40)/dfe_top.v
	rm $(HANDOFF40)/dfe_top_only.v $(HANDOFF40)/dfe_top_views.sdc
	cp $(HANDOFF40_GDS)/dfe_top.gds $(HANDOFF40_LAYOUT)/dfe_top.spef $(HANDOFF40)/
	cp $(TILE1G_BUILD)/spares/dfe_tile.spef $(HANDOFF40)/
	python3 scripts/handoff_wires.py --spef $(HANDOFF40)/dfe_top.spef $(handoff40_libraries)
	$(if $(filter lef,$(HANDOFF40_FAULT)),perl -0pi -e 's/^  PIN (?!VDD|VSS)\S+\n.*?^  END \S+\n//ms' $(HANDOFF40)/dfe_top.lef)
	python3 scripts/handoff_pins.py --block dfe_top --def $(HANDOFF40_LAYOUT)/dfe_top.def --lef $(HANDOFF40)/dfe_top.lef \
	  --liberty $(handoff40_libraries) --netlist $(HANDOFF40)/dfe_top.v --out $(HANDOFF40)
	$(if $(filter pins,$(HANDOFF40_FAULT)),$(handoff40_move_pin) $(HANDOFF40)/dfe_top_pins.csv)
	grep -v '^#' $(HANDOFF40_PINS) | cmp -s - $(HANDOFF40)/dfe_top_pins.csv \
	  || { grep -v '^#' $(HANDOFF40_PINS) | diff - $(HANDOFF40)/dfe_top_pins.csv | head -20 || true; \
	       echo "FAIL handoff-dfe_top_r4_0: the pin table differs from release 2.0's in $(HANDOFF40_PINS)"; exit 1; }
	echo "PASS handoff-dfe_top_r4_0: the pin table equals release 2.0's in all $$(grep -vc -e '^#' -e '^name,' $(HANDOFF40_PINS)) pins"
	cd $(HANDOFF40) && sha256sum $(HANDOFF40_FILES) > $(abspath $(HANDOFF40))/manifest.sha256
	sha256sum $(HANDOFF40)/manifest.sha256 > $@

# release 4.0's timing models against its own flat timing at SS, TT and FF, as release 2.0's are
# held, with at most THREADS timing sessions side by side. The table by port group is in
# BUILD/checks_r4_0/handoff/timing/table.rst and every figure in arcs.txt. Seen to fail:
# HANDOFF40_TIMING_FAULT=ldpc_valid halves that pin's arcs in a copy of the slow view, and
# HANDOFF40_TIMING_POINT_FAULT=ldpc_ready takes 20 ps off that pin's table values outside the
# first row and column.
HANDOFF40_TIMING := $(HANDOFF40_CHECKS)/timing
HANDOFF40_TIMING_FAULT :=
HANDOFF40_TIMING_POINT_FAULT :=
HANDOFF40_TIMING_TOLERANCE := 1
HANDOFF40_TIMING_CORNERS := SS TT FF
handoff40_view_SS := slow
handoff40_view_TT := typical
handoff40_view_FF := fast
handoff40_faulty := $(HANDOFF40_TIMING_FAULT)$(HANDOFF40_TIMING_POINT_FAULT)
handoff40_view = $(if $(and $(filter SS,$(1)),$(handoff40_faulty)),$(HANDOFF40_TIMING),$(HANDOFF40))/dfe_top_$(handoff40_view_$(1)).lib
handoff40_timing_session = CORNER=$${run%_*} SDC=$(HANDOFF40_TIMING)/flat.sdc LIBRARIES=flow/dfe_top/libraries.tcl \
  SRAM_LIB=$(SRAM_LIB) TOP_NETLIST=$(HANDOFF40_NETLIST) TOP_SPEF=$(HANDOFF40)/dfe_top.spef \
  TILE_NETLIST=$(HANDOFF40_TILE_NETLIST) TILE_SPEF=$(HANDOFF40)/dfe_tile.spef \
  REPORT=$(HANDOFF40_TIMING)/$$run.txt timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/handoff_timing.tcl \
  > $(HANDOFF40_TIMING)/$$run.log 2>&1 && echo 0 > $(HANDOFF40_TIMING)/$$run.status || echo $$? > $(HANDOFF40_TIMING)/$$run.status
define handoff40_sessions
	set -- $(1); while [ $$# -gt 0 ]; do \
	  for run in "$${@:1:$(THREADS)}"; do { $(2) $(handoff40_timing_session); } & done; wait; \
	  shift $$(( $$# < $(THREADS) ? $$# : $(THREADS) )); \
	done
	for run in $(1); do \
	  test "$$(cat $(HANDOFF40_TIMING)/$$run.status)" = 0 || { grep -h '^Error' $(HANDOFF40_TIMING)/$$run.log; echo "FAIL $$run"; }; \
	done | tee $(HANDOFF40_TIMING)/failed.txt
	test ! -s $(HANDOFF40_TIMING)/failed.txt \
	  || { echo "FAIL check-handoff-timing-dfe_top_r4_0: the flat timing did not run through"; exit 1; }
endef
.PHONY: handoff-dfe_top_r4_0 check-handoff-timing-dfe_top_r4_0
check-handoff-timing-dfe_top_r4_0: $(HANDOFF40)/outputs.sha256 $(HANDOFF40_NETLIST) $(HANDOFF40_TILE_NETLIST) \
  scripts/handoff_timing.tcl scripts/handoff_timing.py flow/common.tcl flow/dfe_top/libraries.tcl
	rm -rf $(HANDOFF40_TIMING)
	mkdir -p $(HANDOFF40_TIMING)
	$(handoff40_views_sdc) | grep -v -E -e '^set_clock_uncertainty' -e '^set_(max|min)_delay' \
	  -e '^set_(false|multicycle)_path.* -(to|through) ' > $(HANDOFF40_TIMING)/flat.sdc
	grep -E '^set_(driving_cell|input_transition|drive) ' constraints/dfe_top_r3_0_func.sdc > $(HANDOFF40_TIMING)/drive.sdc \
	  || { echo "FAIL check-handoff-timing-dfe_top_r4_0: release 4.0's functional constraints drive no input"; exit 1; }
	$(if $(handoff40_faulty),cp $(HANDOFF40)/dfe_top_slow.lib $(call handoff40_view,SS))
	$(if $(HANDOFF40_TIMING_FAULT),PIN='$(HANDOFF40_TIMING_FAULT)' $(handoff_timing_halve) $(call handoff40_view,SS))
	$(if $(HANDOFF40_TIMING_POINT_FAULT),PIN='$(HANDOFF40_TIMING_POINT_FAULT)' $(handoff_timing_lower) $(call handoff40_view,SS))
	$(call handoff40_sessions,$(addsuffix _slews,$(HANDOFF40_TIMING_CORNERS)),DRIVE=$(HANDOFF40_TIMING)/drive.sdc)
	$(foreach corner,$(HANDOFF40_TIMING_CORNERS),python3 scripts/handoff_timing.py plan $(call handoff40_view,$(corner)) \
	  $(HANDOFF40_TIMING)/$(corner)_slews.txt $(HANDOFF40_TIMING)/$(corner).plan$(handoff40_newline))
	python3 scripts/handoff_timing.py parasitics $(HANDOFF40)/dfe_top.spef $(HANDOFF40_TIMING)/outputs.spef
	$(call handoff40_sessions,$(foreach corner,$(HANDOFF40_TIMING_CORNERS),$(corner)_0 $(corner)_1),PART=$${run#*_} \
	  PLAN=$(HANDOFF40_TIMING)/$${run%_*}.plan PORT_SPEF=$(HANDOFF40_TIMING)/outputs.spef)
	python3 scripts/handoff_timing.py compare \
	  $(foreach corner,$(HANDOFF40_TIMING_CORNERS),--corner $(corner) $(call handoff40_view,$(corner)) \
	    $(addprefix $(HANDOFF40_TIMING)/$(corner),_slews.txt _0.txt _1.txt)) \
	  --tolerance $(HANDOFF40_TIMING_TOLERANCE) --table $(HANDOFF40_TIMING)/table.rst --listing $(HANDOFF40_TIMING)/arcs.txt
	echo "PASS check-handoff-timing-dfe_top_r4_0: release 4.0's views at $(HANDOFF40_TIMING_CORNERS)"

handoff-dfe_top_r4_0: $(HANDOFF40)/outputs.sha256 check-handoff-timing-dfe_top_r4_0

# every arc whose tables differ between release 3.0's views and release 4.0's, at SS, TT and FF, in
# BUILD/checks_r4_0/handoff/liberty_diff.txt. An arc or pin in one view only, or a view that can't be
# read, fails. Seen to fail: HANDOFF40_DIFF_FAULT=ldpc_valid drops that pin from a copy of release
# 4.0's slow view.
HANDOFF40_DIFF := $(HANDOFF40_CHECKS)/liberty_diff.txt
HANDOFF40_DIFF_FAULT :=
handoff40_diff_view = $(if $(and $(filter slow,$(1)),$(HANDOFF40_DIFF_FAULT)),$(HANDOFF40_CHECKS)/diff_fault,$(HANDOFF40))/dfe_top_$(1).lib
handoff40_drop_pin = perl -0pi -e 's/^\s*pin\("\Q$$ENV{PIN}\E"\)\s*(\{(?:[^{}]++|(?1))*\})\n//m or die "no pin $$ENV{PIN}\n"'
.PHONY: liberty-diff-dfe_top_r4_0
liberty-diff-dfe_top_r4_0: $(HANDOFF40)/outputs.sha256 $(HANDOFF30)/outputs.sha256 scripts/liberty_diff.py
	rm -rf $(HANDOFF40_CHECKS)/diff_fault
	mkdir -p $(HANDOFF40_CHECKS)$(if $(HANDOFF40_DIFF_FAULT), $(HANDOFF40_CHECKS)/diff_fault)
	$(if $(HANDOFF40_DIFF_FAULT),cp $(HANDOFF40)/dfe_top_slow.lib $(call handoff40_diff_view,slow))
	$(if $(HANDOFF40_DIFF_FAULT),PIN='$(HANDOFF40_DIFF_FAULT)' $(handoff40_drop_pin) $(call handoff40_diff_view,slow))
	status=0; { $(foreach corner,$(HANDOFF40_CORNERS),echo $(corner); \
	  python3 scripts/liberty_diff.py --top 100000 $(HANDOFF30)/dfe_top_$(corner).lib $(call handoff40_diff_view,$(corner)) \
	    || status=1; echo;) } > $(HANDOFF40_DIFF); \
	grep -h -e ' differ$$' -e '^only in one view' -e '^FAIL' $(HANDOFF40_DIFF); \
	test $$status = 0 || { echo "FAIL liberty-diff-dfe_top_r4_0: the views do not compare arc by arc, see $(HANDOFF40_DIFF)"; exit 1; }
	echo "PASS liberty-diff-dfe_top_r4_0: the arcs that differ are listed in $(HANDOFF40_DIFF)"

# hand-off views of release 3.1 in build/dfe_top_r3_1/handoff, from its final top and release 2.0's
# tile, made as release 2.0's are: the GDS; the LEF; Liberty at SS, TT and FF, each written in a
# session of its own from release 3.1's functional constraints without set_driving_cell or derates;
# the netlist of the top and the tile; the SPEF of each; the SDC of both modes as the timer holds
# them; the pin order file and a table of the pins. The pin table must equal release 2.0's, which is
# release 1.2's and which flow/dfe_top_r3_0/pins.csv keeps. Seen to fail: HANDOFF31_FAULT=lef drops
# the first signal pin from the LEF, and HANDOFF31_FAULT=pins moves adc_data[0] by 1 nm in the pin
# table. The variables have names of their own, so that release 2.0's and 3.0's rules never write
# into this folder. Release 3.0's scripts write the views, so HANDOFF30_LAYOUT names the layout for
# them.
HANDOFF31 := $(R31_BUILD)/handoff
HANDOFF31_LAYOUT := $(R31_BUILD)/spares
HANDOFF31_GDS := $(R31_BUILD)/gds
HANDOFF31_CHECKS := $(BUILD)/checks_r3_1/handoff
HANDOFF31_TILE_NETLIST := $(HANDOFF31_CHECKS)/dfe_tile.v
HANDOFF31_NETLIST := $(HANDOFF31_CHECKS)/dfe_top.v
HANDOFF31_PINS := flow/dfe_top_r3_0/pins.csv
HANDOFF31_FAULT :=
HANDOFF31_CORNERS := slow typical fast
handoff31_views_sdc := grep -v -e set_driving_cell -e set_timing_derate constraints/dfe_top_r3_0_func.sdc
handoff31_libraries := $(foreach corner,$(HANDOFF31_CORNERS),$(HANDOFF31)/dfe_top_$(corner).lib)
HANDOFF31_SCRIPTS := $(addprefix flow/dfe_top_r3_0/handoff,.tcl $(addsuffix .tcl,$(addprefix _,$(HANDOFF31_CORNERS) sdc func shift))) \
  $(addprefix flow/dfe_top_r3_1/handoff_,$(addsuffix .tcl,$(HANDOFF31_CORNERS) func shift))
HANDOFF31_FILES := dfe_top.gds dfe_top.lef $(notdir $(handoff31_libraries)) dfe_top.v dfe_top.spef dfe_tile.spef \
  dfe_top_func.sdc dfe_top_shift.sdc dfe_top.pins dfe_top_pins.csv
define handoff31_newline


endef
handoff31_move_pin = perl -pi -e 's/^(adc_data\[0\],(?:[^,]*,){3})([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.001)/e'

# netlists of release 2.0's tile with its spares and of release 3.1's final top
$(HANDOFF31_TILE_NETLIST): $(TILE1G_BUILD)/spares/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(TILE1G_BUILD)/spares/dfe_tile.def LEFS="$(CELL_LEFS)" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
$(HANDOFF31_NETLIST): $(HANDOFF31_LAYOUT)/outputs.sha256 $(R31_BUILD)/views/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(HANDOFF31_LAYOUT)/dfe_top.def LEFS="$(CELL_LEFS) $(SRAM_LEF) $(R31_BUILD)/views/dfe_tile.lef" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }

$(HANDOFF31)/inputs.sha256: $(HANDOFF31_LAYOUT)/outputs.sha256 $(HANDOFF31_GDS)/outputs.sha256 \
  $(R31_BUILD)/views/outputs.sha256 $(TILE1G_BUILD)/spares/outputs.sha256 $(HANDOFF31_TILE_NETLIST) $(dfe_top_r3_1_SDC) \
  $(HANDOFF31_PINS) flow/common.tcl flow/dfe_top/libraries.tcl $(HANDOFF31_SCRIPTS) scripts/handoff_wires.py \
  scripts/handoff_pins.py $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(HANDOFF31_FAULT) $(HANDOFF31_LAYOUT) \
	  $(foreach stage,$(HANDOFF31_CORNERS) func shift,$(call layout_settings,dfe_top_r3_1,handoff_$(stage))))
$(HANDOFF31)/outputs.sha256: private export HANDOFF30_LAYOUT := $(HANDOFF31_LAYOUT)
$(HANDOFF31)/outputs.sha256: $(HANDOFF31)/inputs.sha256
	find $(HANDOFF31) -mindepth 1 ! -name inputs.sha256 -delete
	$(handoff31_views_sdc) > $(HANDOFF31)/dfe_top_views.sdc
	mkdir -p $(foreach stage,$(HANDOFF31_CORNERS) func shift,$(R31_BUILD)/handoff_$(stage))
	$(foreach corner,$(HANDOFF31_CORNERS),$(call run_layout,dfe_top_r3_1,handoff_$(corner))$(handoff31_newline))
	$(call run_layout,dfe_top_r3_1,handoff_func)
	$(call run_layout,dfe_top_r3_1,handoff_shift)
	cat $(HANDOFF31)/dfe_top_only.v $(HANDOFF31_TILE_NETLIST) > $(HANDOFF31)/dfe_top.v
	rm $(HANDOFF31)/dfe_top_only.v $(HANDOFF31)/dfe_top_views.sdc
	cp $(HANDOFF31_GDS)/dfe_top.gds $(HANDOFF31_LAYOUT)/dfe_top.spef $(HANDOFF31)/
	cp $(TILE1G_BUILD)/spares/dfe_tile.spef $(HANDOFF31)/
	python3 scripts/handoff_wires.py --spef $(HANDOFF31)/dfe_top.spef $(handoff31_libraries)
	$(if $(filter lef,$(HANDOFF31_FAULT)),perl -0pi -e 's/^  PIN (?!VDD|VSS)\S+\n.*?^  END \S+\n//ms' $(HANDOFF31)/dfe_top.lef)
	python3 scripts/handoff_pins.py --block dfe_top --def $(HANDOFF31_LAYOUT)/dfe_top.def --lef $(HANDOFF31)/dfe_top.lef \
	  --liberty $(handoff31_libraries) --netlist $(HANDOFF31)/dfe_top.v --out $(HANDOFF31)
	$(if $(filter pins,$(HANDOFF31_FAULT)),$(handoff31_move_pin) $(HANDOFF31)/dfe_top_pins.csv)
	grep -v '^#' $(HANDOFF31_PINS) | cmp -s - $(HANDOFF31)/dfe_top_pins.csv \
	  || { grep -v '^#' $(HANDOFF31_PINS) | diff - $(HANDOFF31)/dfe_top_pins.csv | head -20 || true; \
	       echo "FAIL handoff-dfe_top_r3_1: the pin table differs from release 2.0's in $(HANDOFF31_PINS)"; exit 1; }
	echo "PASS handoff-dfe_top_r3_1: the pin table equals release 2.0's in all $$(grep -vc -e '^#' -e '^name,' $(HANDOFF31_PINS)) pins"
	cd $(HANDOFF31) && sha256sum $(HANDOFF31_FILES) > $(abspath $(HANDOFF31))/manifest.sha256
	sha256sum $(HANDOFF31)/manifest.sha256 > $@

# release 3.1's timing models against its own flat timing at SS, TT and FF, as release 2.0's are
# held, with at most THREADS timing sessions side by side. The table by port group is in
# BUILD/checks_r3_1/handoff/timing/table.rst and every figure in arcs.txt. Seen to fail:
# HANDOFF31_TIMING_FAULT=ldpc_valid halves that pin's arcs in a copy of the slow view, and
# HANDOFF31_TIMING_POINT_FAULT=ldpc_ready takes 20 ps off that pin's table values outside the
# first row and column.
HANDOFF31_TIMING := $(HANDOFF31_CHECKS)/timing
HANDOFF31_TIMING_FAULT :=
HANDOFF31_TIMING_POINT_FAULT :=
HANDOFF31_TIMING_TOLERANCE := 1
HANDOFF31_TIMING_CORNERS := SS TT FF
handoff31_view_SS := slow
handoff31_view_TT := typical
handoff31_view_FF := fast
handoff31_faulty := $(HANDOFF31_TIMING_FAULT)$(HANDOFF31_TIMING_POINT_FAULT)
handoff31_view = $(if $(and $(filter SS,$(1)),$(handoff31_faulty)),$(HANDOFF31_TIMING),$(HANDOFF31))/dfe_top_$(handoff31_view_$(1)).lib
handoff31_timing_session = CORNER=$${run%_*} SDC=$(HANDOFF31_TIMING)/flat.sdc LIBRARIES=flow/dfe_top/libraries.tcl \
  SRAM_LIB=$(SRAM_LIB) TOP_NETLIST=$(HANDOFF31_NETLIST) TOP_SPEF=$(HANDOFF31)/dfe_top.spef \
  TILE_NETLIST=$(HANDOFF31_TILE_NETLIST) TILE_SPEF=$(HANDOFF31)/dfe_tile.spef \
  REPORT=$(HANDOFF31_TIMING)/$$run.txt timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/handoff_timing.tcl \
  > $(HANDOFF31_TIMING)/$$run.log 2>&1 && echo 0 > $(HANDOFF31_TIMING)/$$run.status || echo $$? > $(HANDOFF31_TIMING)/$$run.status
define handoff31_sessions
	set -- $(1); while [ $$# -gt 0 ]; do \
	  for run in "$${@:1:$(THREADS)}"; do { $(2) $(handoff31_timing_session); } & done; wait; \
	  shift $$(( $$# < $(THREADS) ? $$# : $(THREADS) )); \
	done
	for run in $(1); do \
	  test "$$(cat $(HANDOFF31_TIMING)/$$run.status)" = 0 || { grep -h '^Error' $(HANDOFF31_TIMING)/$$run.log; echo "FAIL $$run"; }; \
	done | tee $(HANDOFF31_TIMING)/failed.txt
	test ! -s $(HANDOFF31_TIMING)/failed.txt \
	  || { echo "FAIL check-handoff-timing-dfe_top_r3_1: the flat timing did not run through"; exit 1; }
endef
.PHONY: handoff-dfe_top_r3_1 check-handoff-timing-dfe_top_r3_1
check-handoff-timing-dfe_top_r3_1: $(HANDOFF31)/outputs.sha256 $(HANDOFF31_NETLIST) $(HANDOFF31_TILE_NETLIST) \
  scripts/handoff_timing.tcl scripts/handoff_timing.py flow/common.tcl flow/dfe_top/libraries.tcl
	rm -rf $(HANDOFF31_TIMING)
	mkdir -p $(HANDOFF31_TIMING)
	$(handoff31_views_sdc) | grep -v -E -e '^set_clock_uncertainty' -e '^set_(max|min)_delay' \
	  -e '^set_(false|multicycle)_path.* -(to|through) ' > $(HANDOFF31_TIMING)/flat.sdc
	grep -E '^set_(driving_cell|input_transition|drive) ' constraints/dfe_top_r3_0_func.sdc > $(HANDOFF31_TIMING)/drive.sdc \
	  || { echo "FAIL check-handoff-timing-dfe_top_r3_1: release 3.1's functional constraints drive no input"; exit 1; }
	$(if $(handoff31_faulty),cp $(HANDOFF31)/dfe_top_slow.lib $(call handoff31_view,SS))
	$(if $(HANDOFF31_TIMING_FAULT),PIN='$(HANDOFF31_TIMING_FAULT)' $(handoff_timing_halve) $(call handoff31_view,SS))
	$(if $(HANDOFF31_TIMING_POINT_FAULT),PIN='$(HANDOFF31_TIMING_POINT_FAULT)' $(handoff_timing_lower) $(call handoff31_view,SS))
	$(call handoff31_sessions,$(addsuffix _slews,$(HANDOFF31_TIMING_CORNERS)),DRIVE=$(HANDOFF31_TIMING)/drive.sdc)
	$(foreach corner,$(HANDOFF31_TIMING_CORNERS),python3 scripts/handoff_timing.py plan $(call handoff31_view,$(corner)) \
	  $(HANDOFF31_TIMING)/$(corner)_slews.txt $(HANDOFF31_TIMING)/$(corner).plan$(handoff31_newline))
	python3 scripts/handoff_timing.py parasitics $(HANDOFF31)/dfe_top.spef $(HANDOFF31_TIMING)/outputs.spef
	$(call handoff31_sessions,$(foreach corner,$(HANDOFF31_TIMING_CORNERS),$(corner)_0 $(corner)_1),PART=$${run#*_} \
	  PLAN=$(HANDOFF31_TIMING)/$${run%_*}.plan PORT_SPEF=$(HANDOFF31_TIMING)/outputs.spef)
	python3 scripts/handoff_timing.py compare \
	  $(foreach corner,$(HANDOFF31_TIMING_CORNERS),--corner $(corner) $(call handoff31_view,$(corner)) \
	    $(addprefix $(HANDOFF31_TIMING)/$(corner),_slews.txt _0.txt _1.txt)) \
	  --tolerance $(HANDOFF31_TIMING_TOLERANCE) --table $(HANDOFF31_TIMING)/table.rst --listing $(HANDOFF31_TIMING)/arcs.txt
	echo "PASS check-handoff-timing-dfe_top_r3_1: release 3.1's views at $(HANDOFF31_TIMING_CORNERS)"

handoff-dfe_top_r3_1: $(HANDOFF31)/outputs.sha256 check-handoff-timing-dfe_top_r3_1

# every arc whose tables differ between release 3.0's views and release 3.1's, at SS, TT and FF, in
# BUILD/checks_r3_1/handoff/liberty_diff.txt. An arc or pin in one view only, or a view that can't be
# read, fails. Seen to fail: HANDOFF31_DIFF_FAULT=ldpc_valid drops that pin from a copy of release
# 3.1's slow view.
HANDOFF31_DIFF := $(HANDOFF31_CHECKS)/liberty_diff.txt
HANDOFF31_DIFF_FAULT :=
handoff31_diff_view = $(if $(and $(filter slow,$(1)),$(HANDOFF31_DIFF_FAULT)),$(HANDOFF31_CHECKS)/diff_fault,$(HANDOFF31))/dfe_top_$(1).lib
handoff31_drop_pin = perl -0pi -e 's/^\s*pin\("\Q$$ENV{PIN}\E"\)\s*(\{(?:[^{}]++|(?1))*\})\n//m or die "no pin $$ENV{PIN}\n"'
.PHONY: liberty-diff-dfe_top_r3_1
liberty-diff-dfe_top_r3_1: $(HANDOFF31)/outputs.sha256 $(HANDOFF30)/outputs.sha256 scripts/liberty_diff.py
	rm -rf $(HANDOFF31_CHECKS)/diff_fault
	mkdir -p $(HANDOFF31_CHECKS)$(if $(HANDOFF31_DIFF_FAULT), $(HANDOFF31_CHECKS)/diff_fault)
	$(if $(HANDOFF31_DIFF_FAULT),cp $(HANDOFF31)/dfe_top_slow.lib $(call handoff31_diff_view,slow))
	$(if $(HANDOFF31_DIFF_FAULT),PIN='$(HANDOFF31_DIFF_FAULT)' $(handoff31_drop_pin) $(call handoff31_diff_view,slow))
	status=0; { $(foreach corner,$(HANDOFF31_CORNERS),echo $(corner); \
	  python3 scripts/liberty_diff.py --top 100000 $(HANDOFF30)/dfe_top_$(corner).lib $(call handoff31_diff_view,$(corner)) \
	    || status=1; echo;) } > $(HANDOFF31_DIFF); \
	grep -h -e ' differ$$' -e '^only in one view' -e '^FAIL' $(HANDOFF31_DIFF); \
	test $$status = 0 || { echo "FAIL liberty-diff-dfe_top_r3_1: the views do not compare arc by arc, see $(HANDOFF31_DIFF)"; exit 1; }
	echo "PASS liberty-diff-dfe_top_r3_1: the arcs that differ are listed in $(HANDOFF31_DIFF)"

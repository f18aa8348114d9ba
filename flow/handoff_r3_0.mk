# hand-off views of release 3.0 in build/dfe_top_r3_0/handoff, from its final top and release 2.0's
# tile, made as release 2.0's are: the GDS; the LEF; Liberty at SS, TT and FF, each written in a
# session of its own from release 3.0's functional constraints without set_driving_cell or derates;
# the netlist of the top and the tile; the SPEF of each; the SDC of both modes as the timer holds
# them; the pin order file and a table of the pins. The pin table must equal release 2.0's, which is
# release 1.2's and which flow/dfe_top_r3_0/pins.csv keeps. Seen to fail: HANDOFF30_FAULT=lef drops
# the first signal pin from the LEF, and HANDOFF30_FAULT=pins moves adc_data[0] by 1 nm in the pin
# table. The variables have names of their own, so that release 2.0's rules never write into this
# folder.
HANDOFF30 := $(R30_BUILD)/handoff
HANDOFF30_LAYOUT := $(R30_BUILD)/spares
HANDOFF30_GDS := $(R30_BUILD)/gds
HANDOFF30_CHECKS := $(BUILD)/checks_r3_0/handoff
HANDOFF30_TILE_NETLIST := $(HANDOFF30_CHECKS)/dfe_tile.v
HANDOFF30_NETLIST := $(HANDOFF30_CHECKS)/dfe_top.v
HANDOFF30_PINS := flow/dfe_top_r3_0/pins.csv
HANDOFF30_FAULT :=
HANDOFF30_CORNERS := slow typical fast
handoff30_views_sdc := grep -v -e set_driving_cell -e set_timing_derate constraints/dfe_top_r3_0_func.sdc
handoff30_libraries := $(foreach corner,$(HANDOFF30_CORNERS),$(HANDOFF30)/dfe_top_$(corner).lib)
HANDOFF30_SCRIPTS := $(addprefix flow/dfe_top_r3_0/handoff,.tcl $(addsuffix .tcl,$(addprefix _,$(HANDOFF30_CORNERS) sdc func shift)))
HANDOFF30_FILES := dfe_top.gds dfe_top.lef $(notdir $(handoff30_libraries)) dfe_top.v dfe_top.spef dfe_tile.spef \
  dfe_top_func.sdc dfe_top_shift.sdc dfe_top.pins dfe_top_pins.csv
define handoff30_newline


endef
handoff30_move_pin = perl -pi -e 's/^(adc_data\[0\],(?:[^,]*,){3})([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.001)/e'

# netlists of release 2.0's tile with its spares and of release 3.0's final top
$(HANDOFF30_TILE_NETLIST): $(TILE1G_BUILD)/spares/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(TILE1G_BUILD)/spares/dfe_tile.def LEFS="$(CELL_LEFS)" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
$(HANDOFF30_NETLIST): $(HANDOFF30_LAYOUT)/outputs.sha256 $(R30_BUILD)/views/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(HANDOFF30_LAYOUT)/dfe_top.def LEFS="$(CELL_LEFS) $(SRAM_LEF) $(R30_BUILD)/views/dfe_tile.lef" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }

$(HANDOFF30)/inputs.sha256: $(HANDOFF30_LAYOUT)/outputs.sha256 $(HANDOFF30_GDS)/outputs.sha256 \
  $(R30_BUILD)/views/outputs.sha256 $(TILE1G_BUILD)/spares/outputs.sha256 $(HANDOFF30_TILE_NETLIST) $(dfe_top_r3_0_SDC) \
  $(HANDOFF30_PINS) flow/common.tcl flow/dfe_top/libraries.tcl $(HANDOFF30_SCRIPTS) scripts/handoff_wires.py \
  scripts/handoff_pins.py $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(HANDOFF30_FAULT) $(HANDOFF30_LAYOUT) \
	  $(foreach stage,$(HANDOFF30_CORNERS) func shift,$(call layout_settings,dfe_top_r3_0,handoff_$(stage))))
$(HANDOFF30)/outputs.sha256: private export HANDOFF30_LAYOUT := $(HANDOFF30_LAYOUT)
$(HANDOFF30)/outputs.sha256: $(HANDOFF30)/inputs.sha256
	find $(HANDOFF30) -mindepth 1 ! -name inputs.sha256 -delete
	$(handoff30_views_sdc) > $(HANDOFF30)/dfe_top_views.sdc
	mkdir -p $(foreach stage,$(HANDOFF30_CORNERS) func shift,$(R30_BUILD)/handoff_$(stage))
	$(foreach corner,$(HANDOFF30_CORNERS),$(call run_layout,dfe_top_r3_0,handoff_$(corner))$(handoff30_newline))
	$(call run_layout,dfe_top_r3_0,handoff_func)
	$(call run_layout,dfe_top_r3_0,handoff_shift)
	cat $(HANDOFF30)/dfe_top_only.v $(HANDOFF30_TILE_NETLIST) > $(HANDOFF30)/dfe_top.v
	rm $(HANDOFF30)/dfe_top_only.v $(HANDOFF30)/dfe_top_views.sdc
	cp $(HANDOFF30_GDS)/dfe_top.gds $(HANDOFF30_LAYOUT)/dfe_top.spef $(HANDOFF30)/
	cp $(TILE1G_BUILD)/spares/dfe_tile.spef $(HANDOFF30)/
	python3 scripts/handoff_wires.py --spef $(HANDOFF30)/dfe_top.spef $(handoff30_libraries)
	$(if $(filter lef,$(HANDOFF30_FAULT)),perl -0pi -e 's/^  PIN (?!VDD|VSS)\S+\n.*?^  END \S+\n//ms' $(HANDOFF30)/dfe_top.lef)
	python3 scripts/handoff_pins.py --block dfe_top --def $(HANDOFF30_LAYOUT)/dfe_top.def --lef $(HANDOFF30)/dfe_top.lef \
	  --liberty $(handoff30_libraries) --netlist $(HANDOFF30)/dfe_top.v --out $(HANDOFF30)
	$(if $(filter pins,$(HANDOFF30_FAULT)),$(handoff30_move_pin) $(HANDOFF30)/dfe_top_pins.csv)
	grep -v '^#' $(HANDOFF30_PINS) | cmp -s - $(HANDOFF30)/dfe_top_pins.csv \
	  || { grep -v '^#' $(HANDOFF30_PINS) | diff - $(HANDOFF30)/dfe_top_pins.csv | head -20 || true; \
	       echo "FAIL handoff-dfe_top_r3_0: the pin table differs from release 2.0's in $(HANDOFF30_PINS)"; exit 1; }
	echo "PASS handoff-dfe_top_r3_0: the pin table equals release 2.0's in all $$(grep -vc -e '^#' -e '^name,' $(HANDOFF30_PINS)) pins"
	cd $(HANDOFF30) && sha256sum $(HANDOFF30_FILES) > $(abspath $(HANDOFF30))/manifest.sha256
	sha256sum $(HANDOFF30)/manifest.sha256 > $@

# release 3.0's timing models against its own flat timing at SS, TT and FF, as release 2.0's are
# held, with at most THREADS timing sessions side by side. The table by port group is in
# BUILD/checks_r3_0/handoff/timing/table.rst and every figure in arcs.txt. Seen to fail:
# HANDOFF30_TIMING_FAULT=ldpc_valid halves that pin's arcs in a copy of the slow view, and
# HANDOFF30_TIMING_POINT_FAULT=ldpc_ready takes 20 ps off that pin's table values outside the
# first row and column.
HANDOFF30_TIMING := $(HANDOFF30_CHECKS)/timing
HANDOFF30_TIMING_FAULT :=
HANDOFF30_TIMING_POINT_FAULT :=
HANDOFF30_TIMING_TOLERANCE := 1
HANDOFF30_TIMING_CORNERS := SS TT FF
handoff30_view_SS := slow
handoff30_view_TT := typical
handoff30_view_FF := fast
handoff30_faulty := $(HANDOFF30_TIMING_FAULT)$(HANDOFF30_TIMING_POINT_FAULT)
handoff30_view = $(if $(and $(filter SS,$(1)),$(handoff30_faulty)),$(HANDOFF30_TIMING),$(HANDOFF30))/dfe_top_$(handoff30_view_$(1)).lib
handoff30_timing_session = CORNER=$${run%_*} SDC=$(HANDOFF30_TIMING)/flat.sdc LIBRARIES=flow/dfe_top/libraries.tcl \
  SRAM_LIB=$(SRAM_LIB) TOP_NETLIST=$(HANDOFF30_NETLIST) TOP_SPEF=$(HANDOFF30)/dfe_top.spef \
  TILE_NETLIST=$(HANDOFF30_TILE_NETLIST) TILE_SPEF=$(HANDOFF30)/dfe_tile.spef \
  REPORT=$(HANDOFF30_TIMING)/$$run.txt timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/handoff_timing.tcl \
  > $(HANDOFF30_TIMING)/$$run.log 2>&1 && echo 0 > $(HANDOFF30_TIMING)/$$run.status || echo $$? > $(HANDOFF30_TIMING)/$$run.status
define handoff30_sessions
	set -- $(1); while [ $$# -gt 0 ]; do \
	  for run in "$${@:1:$(THREADS)}"; do { $(2) $(handoff30_timing_session); } & done; wait; \
	  shift $$(( $$# < $(THREADS) ? $$# : $(THREADS) )); \
	done
	for run in $(1); do \
	  test "$$(cat $(HANDOFF30_TIMING)/$$run.status)" = 0 || { grep -h '^Error' $(HANDOFF30_TIMING)/$$run.log; echo "FAIL $$run"; }; \
	done | tee $(HANDOFF30_TIMING)/failed.txt
	test ! -s $(HANDOFF30_TIMING)/failed.txt \
	  || { echo "FAIL check-handoff-timing-dfe_top_r3_0: the flat timing did not run through"; exit 1; }
endef
.PHONY: handoff-dfe_top_r3_0 check-handoff-timing-dfe_top_r3_0
check-handoff-timing-dfe_top_r3_0: $(HANDOFF30)/outputs.sha256 $(HANDOFF30_NETLIST) $(HANDOFF30_TILE_NETLIST) \
  scripts/handoff_timing.tcl scripts/handoff_timing.py flow/common.tcl flow/dfe_top/libraries.tcl
	rm -rf $(HANDOFF30_TIMING)
	mkdir -p $(HANDOFF30_TIMING)
	$(handoff30_views_sdc) | grep -v -E -e '^set_clock_uncertainty' -e '^set_(max|min)_delay' \
	  -e '^set_(false|multicycle)_path.* -(to|through) ' > $(HANDOFF30_TIMING)/flat.sdc
	grep -E '^set_(driving_cell|input_transition|drive) ' constraints/dfe_top_r3_0_func.sdc > $(HANDOFF30_TIMING)/drive.sdc \
	  || { echo "FAIL check-handoff-timing-dfe_top_r3_0: release 3.0's functional constraints drive no input"; exit 1; }
	$(if $(handoff30_faulty),cp $(HANDOFF30)/dfe_top_slow.lib $(call handoff30_view,SS))
	$(if $(HANDOFF30_TIMING_FAULT),PIN='$(HANDOFF30_TIMING_FAULT)' $(handoff_timing_halve) $(call handoff30_view,SS))
	$(if $(HANDOFF30_TIMING_POINT_FAULT),PIN='$(HANDOFF30_TIMING_POINT_FAULT)' $(handoff_timing_lower) $(call handoff30_view,SS))
	$(call handoff30_sessions,$(addsuffix _slews,$(HANDOFF30_TIMING_CORNERS)),DRIVE=$(HANDOFF30_TIMING)/drive.sdc)
	$(foreach corner,$(HANDOFF30_TIMING_CORNERS),python3 scripts/handoff_timing.py plan $(call handoff30_view,$(corner)) \
	  $(HANDOFF30_TIMING)/$(corner)_slews.txt $(HANDOFF30_TIMING)/$(corner).plan$(handoff30_newline))
	python3 scripts/handoff_timing.py parasitics $(HANDOFF30)/dfe_top.spef $(HANDOFF30_TIMING)/outputs.spef
	$(call handoff30_sessions,$(foreach corner,$(HANDOFF30_TIMING_CORNERS),$(corner)_0 $(corner)_1),PART=$${run#*_} \
	  PLAN=$(HANDOFF30_TIMING)/$${run%_*}.plan PORT_SPEF=$(HANDOFF30_TIMING)/outputs.spef)
	python3 scripts/handoff_timing.py compare \
	  $(foreach corner,$(HANDOFF30_TIMING_CORNERS),--corner $(corner) $(call handoff30_view,$(corner)) \
	    $(addprefix $(HANDOFF30_TIMING)/$(corner),_slews.txt _0.txt _1.txt)) \
	  --tolerance $(HANDOFF30_TIMING_TOLERANCE) --table $(HANDOFF30_TIMING)/table.rst --listing $(HANDOFF30_TIMING)/arcs.txt
	echo "PASS check-handoff-timing-dfe_top_r3_0: release 3.0's views at $(HANDOFF30_TIMING_CORNERS)"

handoff-dfe_top_r3_0: $(HANDOFF30)/outputs.sha256 check-handoff-timing-dfe_top_r3_0

# every arc whose tables differ between release 2.0's views and release 3.0's, at SS, TT and FF, in
# BUILD/checks_r3_0/handoff/liberty_diff.txt. An arc or pin in one view only, or a view that can't be
# read, fails. Seen to fail: HANDOFF30_DIFF_FAULT=ldpc_valid drops that pin from a copy of release
# 3.0's slow view.
HANDOFF30_DIFF := $(HANDOFF30_CHECKS)/liberty_diff.txt
HANDOFF30_DIFF_FAULT :=
handoff30_diff_view = $(if $(and $(filter slow,$(1)),$(HANDOFF30_DIFF_FAULT)),$(HANDOFF30_CHECKS)/diff_fault,$(HANDOFF30))/dfe_top_$(1).lib
handoff30_drop_pin = perl -0pi -e 's/^\s*pin\("\Q$$ENV{PIN}\E"\)\s*(\{(?:[^{}]++|(?1))*\})\n//m or die "no pin $$ENV{PIN}\n"'
.PHONY: liberty-diff-dfe_top_r3_0
liberty-diff-dfe_top_r3_0: $(HANDOFF30)/outputs.sha256 $(HANDOFF1G)/outputs.sha256 scripts/liberty_diff.py
	rm -rf $(HANDOFF30_CHECKS)/diff_fault
	mkdir -p $(HANDOFF30_CHECKS)$(if $(HANDOFF30_DIFF_FAULT), $(HANDOFF30_CHECKS)/diff_fault)
	$(if $(HANDOFF30_DIFF_FAULT),cp $(HANDOFF30)/dfe_top_slow.lib $(call handoff30_diff_view,slow))
	$(if $(HANDOFF30_DIFF_FAULT),PIN='$(HANDOFF30_DIFF_FAULT)' $(handoff30_drop_pin) $(call handoff30_diff_view,slow))
	status=0; { $(foreach corner,$(HANDOFF30_CORNERS),echo $(corner); \
	  python3 scripts/liberty_diff.py --top 100000 $(HANDOFF1G)/dfe_top_$(corner).lib $(call handoff30_diff_view,$(corner)) \
	    || status=1; echo;) } > $(HANDOFF30_DIFF); \
	grep -h -e ' differ$$' -e '^only in one view' -e '^FAIL' $(HANDOFF30_DIFF); \
	test $$status = 0 || { echo "FAIL liberty-diff-dfe_top_r3_0: the views do not compare arc by arc, see $(HANDOFF30_DIFF)"; exit 1; }
	echo "PASS liberty-diff-dfe_top_r3_0: the arcs that differ are listed in $(HANDOFF30_DIFF)"

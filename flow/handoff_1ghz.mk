# hand-off views of the 1.0 GHz grade in build/dfe_top_1ghz/handoff, from its final top and tile, as
# release 1.2's are made and with a typical view as well: the GDS; the LEF; Liberty at SS, TT and FF,
# each written in a session of its own from the grade's functional constraints without
# set_driving_cell or derates; the netlist of the top and the tile; the SPEF of each; the SDC of both
# modes as the timer holds them; the pin order file and a table of the pins. handoff_pins.py checks
# that every view names the same ports, and the pin table must equal release 1.2's, which
# flow/dfe_top_1ghz/pins.csv keeps, since the grade is a drop-in. Seen to fail: HANDOFF1G_FAULT=lef
# drops the first signal pin from the LEF, and HANDOFF1G_FAULT=pins moves adc_data[0] by 1 nm in the
# grade's pin table. The variables have names of their own, because release 1.2's rules read
# HANDOFF and the like, and a make that set those for the grade would write release 1.2's views
# into the grade's folder.
HANDOFF1G := $(TOP1G_BUILD)/handoff
HANDOFF1G_LAYOUT := $(TOP1G_BUILD)/spares
HANDOFF1G_GDS := $(TOP1G_BUILD)/gds
HANDOFF1G_CHECKS := $(BUILD)/checks_1ghz/handoff
HANDOFF1G_TILE_NETLIST := $(HANDOFF1G_CHECKS)/dfe_tile.v
HANDOFF1G_NETLIST := $(HANDOFF1G_CHECKS)/dfe_top.v
HANDOFF1G_PINS := flow/dfe_top_1ghz/pins.csv
HANDOFF1G_FAULT :=
HANDOFF1G_CORNERS := slow typical fast
handoff1g_views_sdc := grep -v -e set_driving_cell -e set_timing_derate constraints/dfe_top_1ghz_func.sdc
handoff1g_libraries := $(foreach corner,$(HANDOFF1G_CORNERS),$(HANDOFF1G)/dfe_top_$(corner).lib)
HANDOFF1G_SCRIPTS := $(addprefix flow/dfe_top_1ghz/handoff,.tcl $(addsuffix .tcl,$(addprefix _,$(HANDOFF1G_CORNERS) sdc func shift)))
HANDOFF1G_FILES := dfe_top.gds dfe_top.lef $(notdir $(handoff1g_libraries)) dfe_top.v dfe_top.spef dfe_tile.spef \
  dfe_top_func.sdc dfe_top_shift.sdc dfe_top.pins dfe_top_pins.csv
define newline


endef
handoff1g_move_pin = perl -pi -e 's/^(adc_data\[0\],(?:[^,]*,){3})([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.001)/e'

# netlists of the grade's tile with its spares and of its final top
$(HANDOFF1G_TILE_NETLIST): $(TILE1G_BUILD)/spares/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(TILE1G_BUILD)/spares/dfe_tile.def LEFS="$(CELL_LEFS)" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
$(HANDOFF1G_NETLIST): $(HANDOFF1G_LAYOUT)/outputs.sha256 $(TOP1G_BUILD)/views/outputs.sha256 scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF=$(HANDOFF1G_LAYOUT)/dfe_top.def LEFS="$(CELL_LEFS) $(SRAM_LEF) $(TOP1G_BUILD)/views/dfe_tile.lef" NETLIST=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }

$(HANDOFF1G)/inputs.sha256: $(HANDOFF1G_LAYOUT)/outputs.sha256 $(HANDOFF1G_GDS)/outputs.sha256 \
  $(TOP1G_BUILD)/views/outputs.sha256 $(TILE1G_BUILD)/spares/outputs.sha256 $(HANDOFF1G_TILE_NETLIST) $(dfe_top_1ghz_SDC) \
  $(HANDOFF1G_PINS) flow/common.tcl flow/dfe_top/libraries.tcl $(HANDOFF1G_SCRIPTS) scripts/handoff_wires.py \
  scripts/handoff_pins.py $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(HANDOFF1G_FAULT) $(HANDOFF1G_LAYOUT) \
	  $(foreach stage,$(HANDOFF1G_CORNERS) func shift,$(call layout_settings,dfe_top_1ghz,handoff_$(stage))))
$(HANDOFF1G)/outputs.sha256: private export HANDOFF1G_LAYOUT := $(HANDOFF1G_LAYOUT)
$(HANDOFF1G)/outputs.sha256: $(HANDOFF1G)/inputs.sha256
	find $(HANDOFF1G) -mindepth 1 ! -name inputs.sha256 -delete
	$(handoff1g_views_sdc) > $(HANDOFF1G)/dfe_top_views.sdc
	mkdir -p $(foreach stage,$(HANDOFF1G_CORNERS) func shift,$(TOP1G_BUILD)/handoff_$(stage))
	$(foreach corner,$(HANDOFF1G_CORNERS),$(call run_layout,dfe_top_1ghz,handoff_$(corner))$(newline))
	$(call run_layout,dfe_top_1ghz,handoff_func)
	$(call run_layout,dfe_top_1ghz,handoff_shift)
	cat $(HANDOFF1G)/dfe_top_only.v $(HANDOFF1G_TILE_NETLIST) > $(HANDOFF1G)/dfe_top.v
	rm $(HANDOFF1G)/dfe_top_only.v $(HANDOFF1G)/dfe_top_views.sdc
	cp $(HANDOFF1G_GDS)/dfe_top.gds $(HANDOFF1G_LAYOUT)/dfe_top.spef $(HANDOFF1G)/
	cp $(TILE1G_BUILD)/spares/dfe_tile.spef $(HANDOFF1G)/
	python3 scripts/handoff_wires.py --spef $(HANDOFF1G)/dfe_top.spef $(handoff1g_libraries)
	$(if $(filter lef,$(HANDOFF1G_FAULT)),perl -0pi -e 's/^  PIN (?!VDD|VSS)\S+\n.*?^  END \S+\n//ms' $(HANDOFF1G)/dfe_top.lef)
	python3 scripts/handoff_pins.py --block dfe_top --def $(HANDOFF1G_LAYOUT)/dfe_top.def --lef $(HANDOFF1G)/dfe_top.lef \
	  --liberty $(handoff1g_libraries) --netlist $(HANDOFF1G)/dfe_top.v --out $(HANDOFF1G)
	$(if $(filter pins,$(HANDOFF1G_FAULT)),$(handoff1g_move_pin) $(HANDOFF1G)/dfe_top_pins.csv)
	grep -v '^#' $(HANDOFF1G_PINS) | cmp -s - $(HANDOFF1G)/dfe_top_pins.csv \
	  || { grep -v '^#' $(HANDOFF1G_PINS) | diff - $(HANDOFF1G)/dfe_top_pins.csv | head -20 || true; \
	       echo "FAIL handoff-dfe_top_1ghz: the pin table differs from release 1.2's in $(HANDOFF1G_PINS)"; exit 1; }
	echo "PASS handoff-dfe_top_1ghz: the pin table equals release 1.2's in all $$(grep -vc -e '^#' -e '^name,' $(HANDOFF1G_PINS)) pins"
	cd $(HANDOFF1G) && sha256sum $(HANDOFF1G_FILES) > $(abspath $(HANDOFF1G))/manifest.sha256
	sha256sum $(HANDOFF1G)/manifest.sha256 > $@

# the grade's timing models against its own flat timing, as check-handoff-timing holds release
# 1.2's, at SS, TT and FF, with at most THREADS timing sessions side by side. The table by port group
# is in BUILD/checks_1ghz/handoff/timing/table.rst and every figure in arcs.txt. Seen to fail:
# HANDOFF1G_TIMING_FAULT=ldpc_valid halves that pin's arcs in a copy of the slow view, and
# HANDOFF1G_TIMING_POINT_FAULT=ldpc_ready takes 20 ps off that pin's table values outside the
# first row and column.
HANDOFF1G_TIMING := $(HANDOFF1G_CHECKS)/timing
HANDOFF1G_TIMING_FAULT :=
HANDOFF1G_TIMING_POINT_FAULT :=
HANDOFF1G_TIMING_TOLERANCE := 1
HANDOFF1G_TIMING_CORNERS := SS TT FF
handoff1g_view_SS := slow
handoff1g_view_TT := typical
handoff1g_view_FF := fast
handoff1g_faulty := $(HANDOFF1G_TIMING_FAULT)$(HANDOFF1G_TIMING_POINT_FAULT)
handoff1g_view = $(if $(and $(filter SS,$(1)),$(handoff1g_faulty)),$(HANDOFF1G_TIMING),$(HANDOFF1G))/dfe_top_$(handoff1g_view_$(1)).lib
handoff1g_timing_session = CORNER=$${run%_*} SDC=$(HANDOFF1G_TIMING)/flat.sdc LIBRARIES=flow/dfe_top/libraries.tcl \
  SRAM_LIB=$(SRAM_LIB) TOP_NETLIST=$(HANDOFF1G_NETLIST) TOP_SPEF=$(HANDOFF1G)/dfe_top.spef \
  TILE_NETLIST=$(HANDOFF1G_TILE_NETLIST) TILE_SPEF=$(HANDOFF1G)/dfe_tile.spef \
  REPORT=$(HANDOFF1G_TIMING)/$$run.txt timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/handoff_timing.tcl \
  > $(HANDOFF1G_TIMING)/$$run.log 2>&1 && echo 0 > $(HANDOFF1G_TIMING)/$$run.status || echo $$? > $(HANDOFF1G_TIMING)/$$run.status
define handoff1g_sessions
	set -- $(1); while [ $$# -gt 0 ]; do \
	  for run in "$${@:1:$(THREADS)}"; do { $(2) $(handoff1g_timing_session); } & done; wait; \
	  shift $$(( $$# < $(THREADS) ? $$# : $(THREADS) )); \
	done
	for run in $(1); do \
	  test "$$(cat $(HANDOFF1G_TIMING)/$$run.status)" = 0 || { grep -h '^Error' $(HANDOFF1G_TIMING)/$$run.log; echo "FAIL $$run"; }; \
	done | tee $(HANDOFF1G_TIMING)/failed.txt
	test ! -s $(HANDOFF1G_TIMING)/failed.txt \
	  || { echo "FAIL check-handoff-timing-dfe_top_1ghz: the flat timing did not run through"; exit 1; }
endef
.PHONY: handoff-dfe_top_1ghz check-handoff-timing-dfe_top_1ghz
check-handoff-timing-dfe_top_1ghz: $(HANDOFF1G)/outputs.sha256 $(HANDOFF1G_NETLIST) $(HANDOFF1G_TILE_NETLIST) \
  scripts/handoff_timing.tcl scripts/handoff_timing.py flow/common.tcl flow/dfe_top/libraries.tcl
	rm -rf $(HANDOFF1G_TIMING)
	mkdir -p $(HANDOFF1G_TIMING)
	$(handoff1g_views_sdc) | grep -v -E -e '^set_clock_uncertainty' -e '^set_(max|min)_delay' \
	  -e '^set_(false|multicycle)_path.* -(to|through) ' > $(HANDOFF1G_TIMING)/flat.sdc
	grep -E '^set_(driving_cell|input_transition|drive) ' constraints/dfe_top_1ghz_func.sdc > $(HANDOFF1G_TIMING)/drive.sdc \
	  || { echo "FAIL check-handoff-timing-dfe_top_1ghz: the grade's functional constraints drive no input"; exit 1; }
	$(if $(handoff1g_faulty),cp $(HANDOFF1G)/dfe_top_slow.lib $(call handoff1g_view,SS))
	$(if $(HANDOFF1G_TIMING_FAULT),PIN='$(HANDOFF1G_TIMING_FAULT)' $(handoff_timing_halve) $(call handoff1g_view,SS))
	$(if $(HANDOFF1G_TIMING_POINT_FAULT),PIN='$(HANDOFF1G_TIMING_POINT_FAULT)' $(handoff_timing_lower) $(call handoff1g_view,SS))
	$(call handoff1g_sessions,$(addsuffix _slews,$(HANDOFF1G_TIMING_CORNERS)),DRIVE=$(HANDOFF1G_TIMING)/drive.sdc)
	$(foreach corner,$(HANDOFF1G_TIMING_CORNERS),python3 scripts/handoff_timing.py plan $(call handoff1g_view,$(corner)) \
	  $(HANDOFF1G_TIMING)/$(corner)_slews.txt $(HANDOFF1G_TIMING)/$(corner).plan$(newline))
	python3 scripts/handoff_timing.py parasitics $(HANDOFF1G)/dfe_top.spef $(HANDOFF1G_TIMING)/outputs.spef
	$(call handoff1g_sessions,$(foreach corner,$(HANDOFF1G_TIMING_CORNERS),$(corner)_0 $(corner)_1),PART=$${run#*_} \
	  PLAN=$(HANDOFF1G_TIMING)/$${run%_*}.plan PORT_SPEF=$(HANDOFF1G_TIMING)/outputs.spef)
	python3 scripts/handoff_timing.py compare \
	  $(foreach corner,$(HANDOFF1G_TIMING_CORNERS),--corner $(corner) $(call handoff1g_view,$(corner)) \
	    $(addprefix $(HANDOFF1G_TIMING)/$(corner),_slews.txt _0.txt _1.txt)) \
	  --tolerance $(HANDOFF1G_TIMING_TOLERANCE) --table $(HANDOFF1G_TIMING)/table.rst --listing $(HANDOFF1G_TIMING)/arcs.txt
	echo "PASS check-handoff-timing-dfe_top_1ghz: the grade's views at $(HANDOFF1G_TIMING_CORNERS)"

handoff-dfe_top_1ghz: $(HANDOFF1G)/outputs.sha256 check-handoff-timing-dfe_top_1ghz

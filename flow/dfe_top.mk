dfe_top_TOP := dfe_top
dfe_top_CLOCK := clk_dsp pclk
dfe_top_RTL := $(sort $(wildcard rtl/*.sv))
dfe_top_SDC := constraints/dfe_top_func.sdc constraints/dfe_top_shift.sdc
dfe_top_SIGNOFF := signoff/dfe_top.toml

TOP_BUILD := $(BUILD)/dfe_top
TILE_BUILD := $(BUILD)/dfe_tile
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# tile views
# from the placed tile once the tile flow has placed it, else from its synthesized netlist
TILE_VIEW_SOURCE := $(firstword $(wildcard $(TILE_BUILD)/detail/dfe_tile.odb $(TILE_BUILD)/detail.odb) $(TILE_BUILD)/synth.v)
$(TOP_BUILD)/views/dfe_tile_views.sdc: constraints/dfe_tile_func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(TOP_BUILD)/stamps/views: $(TILE_VIEW_SOURCE) $(TOP_BUILD)/views/dfe_tile_views.sdc flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/tile_views.tcl flow/dfe_top/views_slow.tcl flow/dfe_top/views_fast.tcl FORCE
	$(call stamp)
$(TOP_BUILD)/views/dfe_tile_slow.lib: $(TOP_BUILD)/stamps/views
	$(call run_layout,dfe_top,views_slow)
	$(call run_layout,dfe_top,views_fast)

# the SRAM's one typical view serves both corners, under a library name for each, as a session
# takes one library of a name
$(TOP_BUILD)/views/fakeram_256x64_%.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	sed 's/^library *( *fakeram_256x64 *)/library(fakeram_256x64_$*)/' $< > $@

# synthesis
# the tile stays a black box, timed by its slow view, and the SRAMs are the kit's macros
$(TOP_BUILD)/stamps/synth: $(dfe_top_RTL) $(dfe_top_SDC) $(TOP_BUILD)/views/dfe_tile_slow.lib flow/common.tcl \
  tools/synth.tcl FORCE
	$(call stamp)
$(TOP_BUILD)/synth.v: export BLACKBOXES := dfe_tile
$(TOP_BUILD)/synth.v: export MACRO_LIBS := $(SRAM_LIB) $(TOP_BUILD)/views/dfe_tile_slow.lib
$(TOP_BUILD)/synth.v: export MACRO_LEFS := $(SRAM_LEF)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	$(call run_synthesis,dfe_top)

# floorplan: outline, tiles, SRAMs, pins, taps and power grid
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/synth.v $(TOP_BUILD)/views/dfe_tile_slow.lib \
  $(TOP_BUILD)/views/fakeram_256x64_slow.lib $(TOP_BUILD)/views/fakeram_256x64_fast.lib $(dfe_top_SDC) \
  flow/common.tcl flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/floorplan.tcl \
  flow/dfe_top/power.tcl flow/dfe_top/south_pins.txt FORCE
	$(call stamp)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call run_layout,dfe_top,floorplan)

# global placement, electrical and setup repair
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/floorplan.odb $(dfe_top_SDC) flow/common.tcl flow/dfe_top/libraries.tcl \
  flow/dfe_top/setup.tcl flow/dfe_top/place.tcl flow/dfe_top/reports.tcl FORCE
	$(call stamp)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/stamps/place
	$(call run_layout,dfe_top,place)

# clock tree, setup and hold repair
$(TOP_BUILD)/stamps/clock: $(TOP_BUILD)/place.odb $(dfe_top_SDC) flow/common.tcl flow/dfe_top/libraries.tcl \
  flow/dfe_top/setup.tcl flow/dfe_top/clock.tcl flow/dfe_top/reports.tcl FORCE
	$(call stamp)
$(TOP_BUILD)/clock.odb: $(TOP_BUILD)/stamps/clock
	$(call run_layout,dfe_top,clock)

# floorplan targets, held against a placed stage
check-dfe_top-%: $(TOP_BUILD)/%.odb scripts/check_top_floorplan.py
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/$*.def $(TOP_BUILD)/views/dfe_tile.lef $(SRAM_LEF) \
	  flow/dfe_top/south_pins.txt flow/dfe_top

# picture of the placed top
$(TOP_BUILD)/clock.png: $(TOP_BUILD)/clock.odb flow/dfe_top/picture.tcl
	BUILD_DIR=$(TOP_BUILD) STAGE=clock PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/dfe_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/picture.log; exit 1; }

# sign-off's early run on the placed top
early-dfe_top: $(TOP_BUILD)/clock.odb
	signoff run $(dfe_top_SIGNOFF) --early $(TOP_BUILD)/clock.def

.PHONY: views-dfe_top synth-dfe_top floorplan-dfe_top place-dfe_top clock-dfe_top picture-dfe_top \
	check-dfe_top-place check-dfe_top-clock early-dfe_top ci-dfe_top
views-dfe_top: $(TOP_BUILD)/views/dfe_tile_slow.lib
synth-dfe_top: $(TOP_BUILD)/synth.v
floorplan-dfe_top: $(TOP_BUILD)/floorplan.odb
place-dfe_top: $(TOP_BUILD)/place.odb
clock-dfe_top: $(TOP_BUILD)/clock.odb
picture-dfe_top: doc/images/dfe_top.png
doc/images/dfe_top.png: $(TOP_BUILD)/clock.png
	mkdir -p $(@D)
	cp $< $@
ci-dfe_top: place-dfe_top check-dfe_top-place

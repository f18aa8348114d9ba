dfe_top_TOP := dfe_top
dfe_top_CLOCK := clk_dsp pclk
dfe_top_RTL := $(sort $(wildcard rtl/*.sv))
dfe_top_SDC := constraints/dfe_top_func.sdc constraints/dfe_top_shift.sdc
dfe_top_SIGNOFF := signoff/dfe_top.toml

# Release 1.0 is the base of later releases, which change it by ECO. Its RTL is that of rtl/ but for
# the files changed since, whose 1.0 copies stand in release/1.0/rtl; check-base-rtl holds them to
# the 1.0 freeze list.
BASE_RTL := $(foreach file,$(dfe_top_RTL),$(or $(wildcard release/1.0/$(file)),$(file)))

TOP_BUILD := $(BUILD)/dfe_top
TILE_BUILD := $(BUILD)/dfe_tile
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
view_files = $(addprefix $(TOP_BUILD)/$(1)/,dfe_tile.lef dfe_tile_slow.lib dfe_tile_fast.lib dfe_tile_typical.lib \
  fakeram_256x64_slow.lib fakeram_256x64_fast.lib)
top_outputs = sha256sum $(TOP_BUILD)/$(1)/dfe_top.odb $(TOP_BUILD)/$(1)/dfe_top.def > $@

# tile views
# from the routed tile, so that the top's results follow only the committed files: base_views of
# the release 1.0 tile for the release 1.0 layout, views of the tile with its spares for the patch,
# sign-off and hand-off. Their SDC leaves out the driving cells, which would count into every arc,
# the derates, and the carry flops' maximum delay and the ring's hold exception, which serve the
# tile's own layout only.
tile_views_sdc = grep -v -e set_driving_cell -e set_timing_derate -e set_max_delay -e set_false_path \
  constraints/dfe_tile_func.sdc > $(TOP_BUILD)/$(1)/dfe_tile_views.sdc
define sram_views
	sed 's/^library *( *fakeram_256x64 *)/library(fakeram_256x64_slow)/' $(SRAM_LIB) > $(TOP_BUILD)/$(1)/fakeram_256x64_slow.lib
	sed 's/^library *( *fakeram_256x64 *)/library(fakeram_256x64_fast)/' $(SRAM_LIB) > $(TOP_BUILD)/$(1)/fakeram_256x64_fast.lib
endef
$(TOP_BUILD)/base_views/inputs.sha256: $(TILE_BUILD)/eco/outputs.sha256 constraints/dfe_tile_func.sdc flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/tile_views.tcl flow/dfe_top/base_views_slow.tcl flow/dfe_top/base_views_fast.tcl \
  flow/dfe_top/base_views_typical.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(foreach corner,slow fast typical,$(call layout_settings,dfe_top,base_views_$(corner))))
$(TOP_BUILD)/base_views/outputs.sha256: $(TOP_BUILD)/base_views/inputs.sha256
	$(call tile_views_sdc,base_views)
	mkdir -p $(TOP_BUILD)/base_views_slow $(TOP_BUILD)/base_views_fast $(TOP_BUILD)/base_views_typical
	$(call run_layout,dfe_top,base_views_slow)
	$(call run_layout,dfe_top,base_views_fast)
	$(call run_layout,dfe_top,base_views_typical)
	$(call sram_views,base_views)
	sha256sum $(call view_files,base_views) > $@
$(TOP_BUILD)/views/inputs.sha256: $(TILE_BUILD)/spares/outputs.sha256 constraints/dfe_tile_func.sdc flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/tile_views.tcl flow/dfe_top/views_slow.tcl flow/dfe_top/views_fast.tcl \
  flow/dfe_top/views_typical.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(foreach corner,slow fast typical,$(call layout_settings,dfe_top,views_$(corner))))
$(TOP_BUILD)/views/outputs.sha256: $(TOP_BUILD)/views/inputs.sha256
	$(call tile_views_sdc,views)
	mkdir -p $(TOP_BUILD)/views_slow $(TOP_BUILD)/views_fast $(TOP_BUILD)/views_typical
	$(call run_layout,dfe_top,views_slow)
	$(call run_layout,dfe_top,views_fast)
	$(call run_layout,dfe_top,views_typical)
	$(call sram_views,views)
	sha256sum $(call view_files,views) > $@
TOP_VIEWS := $(call view_files,views)

# synthesis
# the tile stays a black box, timed by its slow view, and the SRAMs are the kit's macros
$(TOP_BUILD)/synth/inputs.sha256: $(BASE_RTL) $(dfe_top_SDC) $(TOP_BUILD)/base_views/outputs.sha256 flow/common.tcl \
  tools/synth.tcl release/1.0/freeze.sha256 FORCE
	$(call stamp)
$(TOP_BUILD)/synth/outputs.sha256: private export BLACKBOXES := dfe_tile
$(TOP_BUILD)/synth/outputs.sha256: private export MACRO_LIBS := $(SRAM_LIB) $(TOP_BUILD)/base_views/dfe_tile_slow.lib
$(TOP_BUILD)/synth/outputs.sha256: private export MACRO_LEFS := $(SRAM_LEF)
$(TOP_BUILD)/synth/outputs.sha256: $(TOP_BUILD)/synth/inputs.sha256
	$(MAKE) --no-print-directory check-base-rtl
	$(call run_synthesis,dfe_top,synth,$(BASE_RTL))
	sha256sum $(TOP_BUILD)/synth/dfe_top.v > $@

# the base's RTL against the freeze list of release 1.0. Seen to fail: BASE_FREEZE=rtl/freeze.sha256,
# the list of the present RTL.
BASE_FREEZE := release/1.0/freeze.sha256
.PHONY: check-base-rtl
check-base-rtl:
	mkdir -p $(TOP_BUILD)
	for file in $(BASE_RTL); do echo "$$(sha256sum < $$file | cut -d ' ' -f 1)  $${file#release/1.0/}"; done \
	  | sort -k 2 > $(TOP_BUILD)/base_rtl.sha256
	grep '  rtl/' $(BASE_FREEZE) | sort -k 2 | diff - $(TOP_BUILD)/base_rtl.sha256 \
	  || { echo "FAIL check-base-rtl: the base's RTL differs from $(BASE_FREEZE)"; exit 1; }
	echo "PASS check-base-rtl: $(words $(BASE_RTL)) files equal release 1.0"

# synthesis of the present RTL for the functional ECO on the release 1.0 layout, with the release 1.0
# tile's view as in the base's synthesis, so that the two netlists differ by the RTL change alone
$(TOP_BUILD)/eco_synth/inputs.sha256: $(dfe_top_RTL) $(dfe_top_SDC) $(TOP_BUILD)/base_views/outputs.sha256 flow/common.tcl \
  tools/synth.tcl FORCE
	$(call stamp)
$(TOP_BUILD)/eco_synth/outputs.sha256: private export BLACKBOXES := dfe_tile
$(TOP_BUILD)/eco_synth/outputs.sha256: private export MACRO_LIBS := $(SRAM_LIB) $(TOP_BUILD)/base_views/dfe_tile_slow.lib
$(TOP_BUILD)/eco_synth/outputs.sha256: private export MACRO_LEFS := $(SRAM_LEF)
$(TOP_BUILD)/eco_synth/outputs.sha256: $(TOP_BUILD)/eco_synth/inputs.sha256
	$(call run_synthesis,dfe_top,eco_synth)
	sha256sum $(TOP_BUILD)/eco_synth/dfe_top.v > $@

# floorplan: outline, tiles, SRAMs, pins, taps and power grid
$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_BUILD)/synth/outputs.sha256 $(TOP_BUILD)/base_views/outputs.sha256 \
  $(dfe_top_SDC) flow/common.tcl flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/floorplan.tcl \
  flow/dfe_top/power.tcl flow/dfe_top/south_pins.txt $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top,floorplan))
$(TOP_BUILD)/floorplan/outputs.sha256: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call run_layout,dfe_top,floorplan)
	$(call top_outputs,floorplan)

# global placement, electrical and setup repair, detailed placement
$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/outputs.sha256 $(dfe_top_SDC) flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/place.tcl flow/dfe_top/reports.tcl \
  flow/dfe_top/scan.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top,place))
$(TOP_BUILD)/place/outputs.sha256: $(TOP_BUILD)/place/inputs.sha256
	$(call run_layout,dfe_top,place)
	$(call top_outputs,place)

# clock tree, setup and hold repair
$(TOP_BUILD)/clock/inputs.sha256: $(TOP_BUILD)/place/outputs.sha256 $(dfe_top_SDC) flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/clock.tcl flow/dfe_top/reports.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top,clock))
$(TOP_BUILD)/clock/outputs.sha256: $(TOP_BUILD)/clock/inputs.sha256
	$(call run_layout,dfe_top,clock)
	$(call top_outputs,clock)

# global routing
$(TOP_BUILD)/global_route/inputs.sha256: $(TOP_BUILD)/clock/outputs.sha256 $(dfe_top_SDC) flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/global_route.tcl flow/dfe_top/reports.tcl \
  $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top,global_route))
$(TOP_BUILD)/global_route/outputs.sha256: $(TOP_BUILD)/global_route/inputs.sha256
	$(call run_layout,dfe_top,global_route)
	$(call top_outputs,global_route)

# detailed routing
$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/global_route/outputs.sha256 $(dfe_top_SDC) flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/route.tcl flow/dfe_top/reports.tcl \
  $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top,route))
$(TOP_BUILD)/route/outputs.sha256: $(TOP_BUILD)/route/inputs.sha256
	$(call run_layout,dfe_top,route)
	$(call top_outputs,route)

# ECO: the routed top timed in both modes on its extraction, repaired by sizing and buffering
$(TOP_BUILD)/eco/inputs.sha256: $(TOP_BUILD)/route/outputs.sha256 $(dfe_top_SDC) flow/common.tcl flow/eco.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/eco.tcl flow/dfe_top/reports.tcl \
  $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top,eco))
$(TOP_BUILD)/eco/outputs.sha256: $(TOP_BUILD)/eco/inputs.sha256
	$(call run_layout,dfe_top,eco)
	$(call top_outputs,eco)

# fill
$(TOP_BUILD)/fill/inputs.sha256: $(TOP_BUILD)/eco/outputs.sha256 $(dfe_top_SDC) flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/fill.tcl flow/dfe_top/reports.tcl \
  $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top,fill))
$(TOP_BUILD)/fill/outputs.sha256: $(TOP_BUILD)/fill/inputs.sha256
	$(call run_layout,dfe_top,fill)
	$(call top_outputs,fill)

# the functional ECO and the spares on the release 1.0 layout: the logic patch found between the
# release 1.0 and the present synthesized netlists, then laid into the filled release 1.0 top
$(TOP_BUILD)/patch/inputs.sha256: $(TOP_BUILD)/fill/outputs.sha256 $(TOP_BUILD)/synth/outputs.sha256 \
  $(TOP_BUILD)/eco_synth/outputs.sha256 $(TOP_BUILD)/views/outputs.sha256 $(dfe_top_SDC) flow/common.tcl flow/eco.tcl \
  flow/eco_patch.tcl flow/spares.tcl flow/dfe_top/libraries.tcl flow/dfe_top/setup.tcl flow/dfe_top/patch_logic.tcl \
  flow/dfe_top/patch.tcl flow/dfe_top/reports.tcl flow/dfe_top/scan.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(foreach stage,patch_logic patch,$(call layout_settings,dfe_top,$(stage))))
$(TOP_BUILD)/patch/outputs.sha256: $(TOP_BUILD)/patch/inputs.sha256
	mkdir -p $(TOP_BUILD)/patch_logic
	$(call run_layout,dfe_top,patch_logic)
	$(call run_layout,dfe_top,patch)
	$(call top_outputs,patch)

# GDS: the kit's cell layouts and the tile's GDS merged in KLayout. The kit has no layout of the
# SRAM, which stays an empty cell that its LEF stands for. The kit's pin datatype is 251, which the
# decks read, and the pins are drawn on 20 too.
TOP_PYTHON = $(or $(PYTHON_EXE),python3)
TOP_CELL_GDS = $(shell echo 'source flow/common.tcl; puts [lmap flavour $$flavours { string cat $$platform/gds/asap7sc7p5t_28_[dict get $$lef_tags $$flavour]_220121a.gds }]' | tclsh)
TOP_TECHNOLOGY = $(shell echo 'source flow/common.tcl; puts $$platform/KLayout/asap7.lyt' | tclsh)
$(TOP_BUILD)/gds/inputs.sha256: $(TOP_BUILD)/patch/outputs.sha256 $(TILE_BUILD)/gds/outputs.sha256 \
  $(TOP_BUILD)/views/outputs.sha256 flow/dfe_top/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(TOP_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(TOP_BUILD)/gds/outputs.sha256: $(TOP_BUILD)/gds/inputs.sha256
	$(TOP_PYTHON) flow/dfe_top/gds.py --def $(TOP_BUILD)/patch/dfe_top.def --top dfe_top \
	  --technology $(TOP_TECHNOLOGY) --lef $(CELL_LEFS) $(SRAM_LEF) $(TOP_BUILD)/views/dfe_tile.lef \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE_BUILD)/gds/dfe_tile.gds --empty fakeram_256x64 \
	  --pin-datatype 251 --pin-copies 20 --out $(TOP_BUILD)/gds/dfe_top.gds \
	  > $(TOP_BUILD)/gds/log 2>&1 || { tail -30 $(TOP_BUILD)/gds/log; exit 1; }
	grep -h '^gds:' $(TOP_BUILD)/gds/log
	sha256sum $(TOP_BUILD)/gds/dfe_top.gds > $@

# floorplan targets, held against a placed stage
check-dfe_top-%: $(TOP_BUILD)/%/outputs.sha256 scripts/check_top_floorplan.py signoff/dfe_top.toml
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/$*/dfe_top.def $(TOP_BUILD)/views/dfe_tile.lef $(SRAM_LEF) \
	  flow/dfe_top/south_pins.txt flow/dfe_top signoff/dfe_top.toml

# picture of the patched top, for the documents
$(TOP_BUILD)/picture/inputs.sha256: $(TOP_BUILD)/patch/outputs.sha256 flow/dfe_top/picture.tcl FORCE
	$(call stamp)
$(TOP_BUILD)/picture/outputs.sha256: $(TOP_BUILD)/picture/inputs.sha256
	BUILD_DIR=$(TOP_BUILD) STAGE=patch PICTURE=$(TOP_BUILD)/picture/dfe_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/dfe_top/picture.tcl > $(TOP_BUILD)/picture/log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/picture/log; exit 1; }
	sha256sum $(TOP_BUILD)/picture/dfe_top.png > $@
doc/images/dfe_top.png: $(TOP_BUILD)/picture/outputs.sha256
	mkdir -p $(@D)
	magick $(TOP_BUILD)/picture/dfe_top.png -colors 16 -set comment "made by flow/dfe_top/picture.tcl, make picture-dfe_top" \
	  -define png:exclude-chunks=date,time PNG8:$@

# sign-off's early run on the placed top
early-dfe_top: $(TOP_BUILD)/place/outputs.sha256
	signoff run $(dfe_top_SIGNOFF) --early $(TOP_BUILD)/place/dfe_top.def

.PHONY: views-dfe_top synth-dfe_top floorplan-dfe_top place-dfe_top clock-dfe_top global_route-dfe_top route-dfe_top \
  eco-dfe_top fill-dfe_top eco_synth-dfe_top patch-dfe_top gds-dfe_top picture-dfe_top early-dfe_top \
  check-base-rtl
views-dfe_top: $(TOP_BUILD)/views/outputs.sha256
synth-dfe_top: $(TOP_BUILD)/synth/outputs.sha256
floorplan-dfe_top: $(TOP_BUILD)/floorplan/outputs.sha256
place-dfe_top: $(TOP_BUILD)/place/outputs.sha256
clock-dfe_top: $(TOP_BUILD)/clock/outputs.sha256
global_route-dfe_top: $(TOP_BUILD)/global_route/outputs.sha256
route-dfe_top: $(TOP_BUILD)/route/outputs.sha256
eco-dfe_top: $(TOP_BUILD)/eco/outputs.sha256
fill-dfe_top: $(TOP_BUILD)/fill/outputs.sha256
eco_synth-dfe_top: $(TOP_BUILD)/eco_synth/outputs.sha256
patch-dfe_top: $(TOP_BUILD)/patch/outputs.sha256
gds-dfe_top: $(TOP_BUILD)/gds/outputs.sha256

# the top's part of make all: its GDS, the floorplan check on the patched layout and the picture
TOP_TARGETS := gds-dfe_top check-dfe_top-patch picture-dfe_top
picture-dfe_top: doc/images/dfe_top.png

# hand-off views of the macro, in build/dfe_top/handoff, from the layout of the latest release
# (HANDOFF_LAYOUT, a stage's folder, and HANDOFF_GDS): the GDS; the LEF; Liberty at SS and FF, each
# written in a session of its own from the functional constraints without set_driving_cell or
# derates; the netlist of the top and the tile; the SPEF of each; the SDC of both modes as the timer
# holds them; the pin order file and a table of the pins. handoff_pins.py checks that every view
# names the same ports. Seen to fail: HANDOFF_FAULT=lef drops the first signal pin from the LEF.
# The timing model's output tables come from the layout tool's own delay calculation, which gives
# some port drivers behind 99 to 167 ohm of wire up to 6.4 ps less delay at 92 fF than the flat
# timing. handoff_wires.py adds each output net's resistance times the load outside the pin to the
# late clock-to-output and transition tables, and leaves the early copies, which carry an sdf_cond,
# as written.
HANDOFF := $(TOP_BUILD)/handoff
HANDOFF_LAYOUT := $(BUILD)/dfe_top_r1_2/final
HANDOFF_GDS := $(BUILD)/dfe_top_r1_2/gds
HANDOFF_NETLIST := $(CHECKS)/netlists/dfe_top_handoff.v
HANDOFF_FAULT :=
handoff_views_sdc := grep -v -e set_driving_cell -e set_timing_derate constraints/dfe_top_func.sdc
HANDOFF_SCRIPTS := flow/dfe_top/handoff.tcl flow/dfe_top/handoff_slow.tcl flow/dfe_top/handoff_fast.tcl \
  flow/dfe_top/handoff_sdc.tcl flow/dfe_top/handoff_func.tcl flow/dfe_top/handoff_shift.tcl
HANDOFF_FILES := dfe_top.gds dfe_top.lef dfe_top_slow.lib dfe_top_fast.lib dfe_top.v dfe_top.spef dfe_tile.spef \
  dfe_top_func.sdc dfe_top_shift.sdc dfe_top.pins dfe_top_pins.csv
$(HANDOFF)/inputs.sha256: $(HANDOFF_LAYOUT)/outputs.sha256 $(HANDOFF_GDS)/outputs.sha256 $(TOP_BUILD)/views/outputs.sha256 \
  $(TILE_BUILD)/spares/outputs.sha256 $(CHECKS)/netlists/dfe_tile.v $(dfe_top_SDC) flow/common.tcl flow/dfe_top/libraries.tcl \
  $(HANDOFF_SCRIPTS) scripts/handoff_wires.py scripts/handoff_pins.py $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(HANDOFF_FAULT) $(HANDOFF_LAYOUT) $(foreach stage,slow fast func shift,$(call layout_settings,dfe_top,handoff_$(stage))))
$(HANDOFF)/outputs.sha256: private export HANDOFF_LAYOUT := $(HANDOFF_LAYOUT)
$(HANDOFF)/outputs.sha256: $(HANDOFF)/inputs.sha256
	find $(HANDOFF) -mindepth 1 ! -name inputs.sha256 -delete
	$(handoff_views_sdc) > $(HANDOFF)/dfe_top_views.sdc
	mkdir -p $(foreach stage,slow fast func shift,$(TOP_BUILD)/handoff_$(stage))
	$(call run_layout,dfe_top,handoff_slow)
	$(call run_layout,dfe_top,handoff_fast)
	$(call run_layout,dfe_top,handoff_func)
	$(call run_layout,dfe_top,handoff_shift)
	cat $(HANDOFF)/dfe_top_only.v $(CHECKS)/netlists/dfe_tile.v > $(HANDOFF)/dfe_top.v
	rm $(HANDOFF)/dfe_top_only.v $(HANDOFF)/dfe_top_views.sdc
	cp $(HANDOFF_GDS)/dfe_top.gds $(HANDOFF_LAYOUT)/dfe_top.spef $(HANDOFF)/
	cp $(TILE_BUILD)/spares/dfe_tile.spef $(HANDOFF)/
	python3 scripts/handoff_wires.py --spef $(HANDOFF)/dfe_top.spef $(HANDOFF)/dfe_top_slow.lib $(HANDOFF)/dfe_top_fast.lib
	$(if $(filter lef,$(HANDOFF_FAULT)),perl -0pi -e 's/^  PIN (?!VDD|VSS)\S+\n.*?^  END \S+\n//ms' $(HANDOFF)/dfe_top.lef)
	python3 scripts/handoff_pins.py --block dfe_top --def $(HANDOFF_LAYOUT)/dfe_top.def --lef $(HANDOFF)/dfe_top.lef \
	  --liberty $(HANDOFF)/dfe_top_slow.lib $(HANDOFF)/dfe_top_fast.lib --netlist $(HANDOFF)/dfe_top.v --out $(HANDOFF)
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > $(abspath $(HANDOFF))/manifest.sha256
	sha256sum $(HANDOFF)/manifest.sha256 > $@
.PHONY: handoff
handoff: $(HANDOFF)/outputs.sha256 check-handoff-timing

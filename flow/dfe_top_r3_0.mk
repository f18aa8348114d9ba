# Release 3.0: the 1.0 GHz grade's top with a clock gate in front of each SRAM and REVISION 3.0,
# laid out again inside release 2.0's outline and pins on release 2.0's tile. The patches in
# release/3.0 follow the grade's on copies in build/dfe_top_r3_0/source; rtl/, model/, tb/,
# eco/r1_2 and grade/1ghz stay as they are.
R30_BUILD := $(BUILD)/dfe_top_r3_0
R30_PATCHES := $(TOP1G_PATCHES) release/3.0/rtl.patch release/3.0/tb.patch
R30_SOURCE := $(R30_BUILD)/source
dfe_top_r3_0_TOP := dfe_top
dfe_top_r3_0_CLOCK := clk_dsp pclk
dfe_top_r3_0_RTL := $(patsubst rtl/%,$(R30_SOURCE)/rtl/%,$(dfe_top_RTL))
dfe_top_r3_0_SDC := constraints/dfe_top_r3_0_func.sdc constraints/dfe_top_r3_0_shift.sdc
dfe_top_r3_0_SIGNOFF := signoff/dfe_top_r3_0.toml
r30_outputs = sha256sum $(R30_BUILD)/$(1)/dfe_top.odb $(R30_BUILD)/$(1)/dfe_top.def > $@

# patched copies of the RTL, the model and the testbench
$(R30_SOURCE)/inputs.sha256: $(dfe_top_RTL) $(wildcard model/*.sv tb/*.sv tb/*.rst) $(R30_PATCHES) FORCE
	$(call stamp)
$(R30_SOURCE)/outputs.sha256: $(R30_SOURCE)/inputs.sha256
	rm -rf $(R30_SOURCE)/rtl $(R30_SOURCE)/model $(R30_SOURCE)/tb
	cp -r rtl model tb $(R30_SOURCE)/
	for file in $(R30_PATCHES); do patch -d $(R30_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file; done
	cd $(R30_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)
$(dfe_top_r3_0_RTL) $(R30_SOURCE)/model/dfe_model.sv $(R30_SOURCE)/tb/dfe_tb.sv &: $(R30_SOURCE)/outputs.sha256 ;

# Release 3.0's RTL freeze: rtl/ and the model as rtl/freeze.sha256 holds them, and the patches that
# make release 3.0's RTL and model from them as release/3.0/freeze.sha256 holds these. Seen to fail:
# R30_FREEZE naming a copy of the list with one hash changed.
R30_FREEZE := release/3.0/freeze.sha256
.PHONY: check-r3_0-freeze
check-r3_0-freeze:
	scripts/check_freeze.sh
	sha256sum --check --strict $(R30_FREEZE) \
	  || { echo "FAIL check-r3_0-freeze: a patch of release 3.0's RTL differs from $(R30_FREEZE)"; exit 1; }
	echo "PASS check-r3_0-freeze: rtl/ and $$(wc -l < $(R30_FREEZE)) patches equal their freeze lists"

# Release 2.0's tile by the views that the grade's top reads, and copies of the tile's and the
# SRAM's views for the layout alone, whose inputs ask sharper edges: 100 ps at the tiles, which were
# signed off with each input driven by a BUFx4, and 60 ps at the SRAMs, whose view has setup and
# hold tables flat at any slew. Release 2.0 kept them under 64 and 58 ps with the cures against
# switching neighbours, which release 3.0's repairs leave out. Sign-off reads the tile's own views
# and the kit's SRAM view.
$(R30_BUILD)/views/inputs.sha256: $(TOP1G_BUILD)/views/outputs.sha256 scripts/limit_input_transition.py FORCE
	$(call stamp,tiles 100 ps, SRAMs 0.06 ns)
$(R30_BUILD)/views/outputs.sha256: $(R30_BUILD)/views/inputs.sha256
	cp $(top1g_views) $(R30_BUILD)/views/
	for corner in slow fast; do \
	  python3 scripts/limit_input_transition.py $(TOP1G_BUILD)/views/fakeram_256x64_$$corner.lib \
	    $(R30_BUILD)/views/fakeram_256x64_$$corner.lib --max 0.06 --skip clk --expect 4; \
	  python3 scripts/limit_input_transition.py $(TOP1G_BUILD)/views/dfe_tile_$$corner.lib \
	    $(R30_BUILD)/views/dfe_tile_layout_$$corner.lib --max 100 --skip clk_dsp --expect 193; \
	done
	sha256sum $(subst $(TOP1G_BUILD)/,$(R30_BUILD)/,$(top1g_views)) $(R30_BUILD)/views/dfe_tile_layout_slow.lib \
	  $(R30_BUILD)/views/dfe_tile_layout_fast.lib > $@

# synthesis; the tile stays a black box, timed by its slow view
$(R30_BUILD)/synth/inputs.sha256: $(R30_SOURCE)/outputs.sha256 $(dfe_top_r3_0_SDC) $(R30_BUILD)/views/outputs.sha256 \
  flow/common.tcl tools/synth.tcl FORCE
	$(call stamp)
$(R30_BUILD)/synth/outputs.sha256: private export BLACKBOXES := dfe_tile
$(R30_BUILD)/synth/outputs.sha256: private export MACRO_LIBS := $(SRAM_LIB) $(R30_BUILD)/views/dfe_tile_slow.lib
$(R30_BUILD)/synth/outputs.sha256: private export MACRO_LEFS := $(SRAM_LEF)
$(R30_BUILD)/synth/outputs.sha256: $(R30_BUILD)/synth/inputs.sha256
	$(call run_synthesis,dfe_top_r3_0,synth)
	sha256sum $(R30_BUILD)/synth/dfe_top.v > $@

# layout stages: each reads the one before it
R30_COMMON := $(dfe_top_r3_0_SDC) $(R30_BUILD)/views/outputs.sha256 flow/common.tcl flow/dfe_top/libraries.tcl \
  flow/dfe_top_r3_0/setup.tcl flow/dfe_top_r3_0/reports.tcl tools/power.tcl $(LAYOUT_TOOL_FILES) FORCE
$(R30_BUILD)/floorplan/inputs.sha256: flow/dfe_top_r3_0/pins.csv flow/dfe_top/power.tcl
$(R30_BUILD)/place/inputs.sha256: flow/dfe_top/scan.tcl
$(R30_BUILD)/eco/inputs.sha256 $(R30_BUILD)/spares/inputs.sha256: flow/eco.tcl
$(R30_BUILD)/spares/inputs.sha256: flow/eco_patch.tcl flow/spares.tcl
define r30_stage
$(R30_BUILD)/$(1)/inputs.sha256: $(R30_BUILD)/$(2)/outputs.sha256 flow/dfe_top_r3_0/$(1).tcl $(R30_COMMON)
	$$(call stamp,$$(call layout_settings,dfe_top_r3_0,$(1)))
$(R30_BUILD)/$(1)/outputs.sha256: $(R30_BUILD)/$(1)/inputs.sha256
	$$(call run_layout,dfe_top_r3_0,$(1))
	$$(call r30_outputs,$(1))
.PHONY: $(1)-dfe_top_r3_0
$(1)-dfe_top_r3_0: $(R30_BUILD)/$(1)/outputs.sha256
endef
$(eval $(call r30_stage,floorplan,synth))
$(eval $(call r30_stage,place,floorplan))
$(eval $(call r30_stage,clock,place))
$(eval $(call r30_stage,global_route,clock))
$(eval $(call r30_stage,route,global_route))
$(eval $(call r30_stage,eco,route))
$(eval $(call r30_stage,fill,eco))
$(eval $(call r30_stage,spares,fill))

# GDS, merged as the grade's, with release 2.0's tile
$(R30_BUILD)/gds/inputs.sha256: $(R30_BUILD)/spares/outputs.sha256 $(TILE1G_BUILD)/gds/outputs.sha256 \
  $(R30_BUILD)/views/outputs.sha256 flow/dfe_top/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(TOP_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(R30_BUILD)/gds/outputs.sha256: $(R30_BUILD)/gds/inputs.sha256
	$(TOP_PYTHON) flow/dfe_top/gds.py --def $(R30_BUILD)/spares/dfe_top.def --top dfe_top \
	  --technology $(TOP_TECHNOLOGY) --lef $(CELL_LEFS) $(SRAM_LEF) $(R30_BUILD)/views/dfe_tile.lef \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE1G_BUILD)/gds/dfe_tile.gds --empty fakeram_256x64 \
	  --pin-datatype 251 --pin-copies 20 --out $(R30_BUILD)/gds/dfe_top.gds \
	  > $(R30_BUILD)/gds/log 2>&1 || { tail -30 $(R30_BUILD)/gds/log; exit 1; }
	grep -h '^gds:' $(R30_BUILD)/gds/log
	sha256sum $(R30_BUILD)/gds/dfe_top.gds > $@

# floorplan targets, held against a stage
check-dfe_top_r3_0-%: $(R30_BUILD)/%/outputs.sha256 scripts/check_top_floorplan.py signoff/dfe_top_r3_0.toml
	python3 scripts/check_top_floorplan.py $(R30_BUILD)/$*/dfe_top.def $(R30_BUILD)/views/dfe_tile.lef $(SRAM_LEF) \
	  flow/dfe_top/south_pins.txt flow/dfe_top signoff/dfe_top_r3_0.toml

# picture of release 3.0's top, for the documents
$(R30_BUILD)/picture/inputs.sha256: $(R30_BUILD)/spares/outputs.sha256 flow/dfe_top_r3_0/picture.tcl FORCE
	$(call stamp)
$(R30_BUILD)/picture/outputs.sha256: $(R30_BUILD)/picture/inputs.sha256
	BUILD_DIR=$(R30_BUILD) STAGE=spares PICTURE=$(R30_BUILD)/picture/dfe_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/dfe_top_r3_0/picture.tcl > $(R30_BUILD)/picture/log 2>&1 \
	  || { tail -30 $(R30_BUILD)/picture/log; exit 1; }
	sha256sum $(R30_BUILD)/picture/dfe_top.png > $@
doc/images/dfe_top_r3_0.png: $(R30_BUILD)/picture/outputs.sha256
	mkdir -p $(@D)
	magick $(R30_BUILD)/picture/dfe_top.png -colors 16 -set comment "made by flow/dfe_top_r3_0/picture.tcl, make picture-dfe_top_r3_0" \
	  -define png:exclude-chunks=date,time PNG8:$@

.PHONY: source-dfe_top_r3_0 views-dfe_top_r3_0 synth-dfe_top_r3_0 gds-dfe_top_r3_0 picture-dfe_top_r3_0 early-dfe_top_r3_0
source-dfe_top_r3_0: $(R30_SOURCE)/outputs.sha256
views-dfe_top_r3_0: $(R30_BUILD)/views/outputs.sha256
synth-dfe_top_r3_0: $(R30_BUILD)/synth/outputs.sha256
gds-dfe_top_r3_0: $(R30_BUILD)/gds/outputs.sha256
picture-dfe_top_r3_0: doc/images/dfe_top_r3_0.png
early-dfe_top_r3_0: $(R30_BUILD)/place/outputs.sha256
	signoff run $(dfe_top_r3_0_SIGNOFF) --early $(R30_BUILD)/place/dfe_top.def

# release 3.0's part of make all
all: gds-dfe_top_r3_0 check-dfe_top_r3_0-spares picture-dfe_top_r3_0

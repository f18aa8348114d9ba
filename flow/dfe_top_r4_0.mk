# Release 4.0: release 3.0 with the interrupt events carried to pclk by event synchronizers and
# REVISION 4.0, laid out again by release 3.0's scripts in the same outline and pins on release
# 2.0's tile. The patches in release/4.0 follow release 3.0's on copies in build/dfe_top_r4_0/source.
R40_BUILD := $(BUILD)/dfe_top_r4_0
R40_PATCHES := $(R30_PATCHES) release/4.0/rtl.patch release/4.0/tb.patch
R40_SOURCE := $(R40_BUILD)/source
dfe_top_r4_0_TOP := dfe_top
dfe_top_r4_0_CLOCK := clk_dsp pclk
dfe_top_r4_0_RTL := $(patsubst rtl/%,$(R40_SOURCE)/rtl/%,$(dfe_top_RTL)) $(R40_SOURCE)/rtl/dfe_event_sync.sv
dfe_top_r4_0_SDC := $(dfe_top_r3_0_SDC)
dfe_top_r4_0_SIGNOFF := signoff/dfe_top_r4_0.toml
r40_outputs = sha256sum $(R40_BUILD)/$(1)/dfe_top.odb $(R40_BUILD)/$(1)/dfe_top.def > $@

# patched copies of the RTL, the model and the testbench
$(R40_SOURCE)/inputs.sha256: $(dfe_top_RTL) $(wildcard model/*.sv tb/*.sv tb/*.rst) $(R40_PATCHES) FORCE
	$(call stamp)
$(R40_SOURCE)/outputs.sha256: $(R40_SOURCE)/inputs.sha256
	rm -rf $(R40_SOURCE)/rtl $(R40_SOURCE)/model $(R40_SOURCE)/tb
	cp -r rtl model tb $(R40_SOURCE)/
	for file in $(R40_PATCHES); do patch -d $(R40_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file; done
	cd $(R40_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)
$(dfe_top_r4_0_RTL) $(R40_SOURCE)/model/dfe_model.sv $(R40_SOURCE)/tb/dfe_tb.sv &: $(R40_SOURCE)/outputs.sha256 ;

# Release 4.0's RTL freeze: release 3.0's, and release 4.0's patch of the RTL as
# release/4.0/freeze.sha256 holds it. Seen to fail: R40_FREEZE naming a copy of the list with the
# hash changed.
R40_FREEZE := release/4.0/freeze.sha256
.PHONY: check-r4_0-freeze
check-r4_0-freeze: check-r3_0-freeze
	sha256sum --check --strict $(R40_FREEZE) \
	  || { echo "FAIL check-r4_0-freeze: a patch of release 4.0's RTL differs from $(R40_FREEZE)"; exit 1; }
	echo "PASS check-r4_0-freeze: release 3.0's freeze and $$(wc -l < $(R40_FREEZE)) patch of release 4.0"

# release 3.0's views of the tile and the SRAM
$(R40_BUILD)/views/inputs.sha256: $(R30_BUILD)/views/outputs.sha256 FORCE
	$(call stamp)
$(R40_BUILD)/views/outputs.sha256: $(R40_BUILD)/views/inputs.sha256
	cp $(R30_BUILD)/views/*.lef $(R30_BUILD)/views/*.lib $(R40_BUILD)/views/
	cd $(R40_BUILD)/views && sha256sum *.lef *.lib > $(abspath $@)

# synthesis; the tile stays a black box, timed by its slow view
$(R40_BUILD)/synth/inputs.sha256: $(R40_SOURCE)/outputs.sha256 $(dfe_top_r4_0_SDC) $(R40_BUILD)/views/outputs.sha256 \
  flow/common.tcl tools/synth.tcl FORCE
	$(call stamp)
$(R40_BUILD)/synth/outputs.sha256: private export BLACKBOXES := dfe_tile
$(R40_BUILD)/synth/outputs.sha256: private export MACRO_LIBS := $(SRAM_LIB) $(R40_BUILD)/views/dfe_tile_slow.lib
$(R40_BUILD)/synth/outputs.sha256: private export MACRO_LEFS := $(SRAM_LEF)
$(R40_BUILD)/synth/outputs.sha256: $(R40_BUILD)/synth/inputs.sha256
	$(call run_synthesis,dfe_top_r4_0,synth)
	sha256sum $(R40_BUILD)/synth/dfe_top.v > $@

# layout stages: each reads the one before it
# Each stage runs release 3.0's script of that stage.
R40_COMMON := $(dfe_top_r4_0_SDC) $(R40_BUILD)/views/outputs.sha256 flow/common.tcl flow/dfe_top/libraries.tcl \
  flow/dfe_top_r3_0/setup.tcl flow/dfe_top_r3_0/reports.tcl tools/power.tcl $(LAYOUT_TOOL_FILES) FORCE
$(R40_BUILD)/floorplan/inputs.sha256: flow/dfe_top_r3_0/pins.csv flow/dfe_top/power.tcl
$(R40_BUILD)/place/inputs.sha256: flow/dfe_top/scan.tcl
$(R40_BUILD)/eco/inputs.sha256 $(R40_BUILD)/spares/inputs.sha256: flow/eco.tcl
$(R40_BUILD)/spares/inputs.sha256: flow/eco_patch.tcl flow/spares.tcl
define r40_stage
$(R40_BUILD)/$(1)/inputs.sha256: $(R40_BUILD)/$(2)/outputs.sha256 flow/dfe_top_r4_0/$(1).tcl flow/dfe_top_r3_0/$(1).tcl $(R40_COMMON)
	$$(call stamp,$$(call layout_settings,dfe_top_r4_0,$(1)))
$(R40_BUILD)/$(1)/outputs.sha256: $(R40_BUILD)/$(1)/inputs.sha256
	$$(call run_layout,dfe_top_r4_0,$(1))
	$$(call r40_outputs,$(1))
.PHONY: $(1)-dfe_top_r4_0
$(1)-dfe_top_r4_0: $(R40_BUILD)/$(1)/outputs.sha256
endef
$(eval $(call r40_stage,floorplan,synth))
$(eval $(call r40_stage,place,floorplan))
$(eval $(call r40_stage,clock,place))
$(eval $(call r40_stage,global_route,clock))
$(eval $(call r40_stage,route,global_route))
$(eval $(call r40_stage,eco,route))
$(eval $(call r40_stage,fill,eco))
$(eval $(call r40_stage,spares,fill))

# GDS, merged as the grade's, with release 2.0's tile
$(R40_BUILD)/gds/inputs.sha256: $(R40_BUILD)/spares/outputs.sha256 $(TILE1G_BUILD)/gds/outputs.sha256 \
  $(R40_BUILD)/views/outputs.sha256 flow/dfe_top/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(TOP_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(R40_BUILD)/gds/outputs.sha256: $(R40_BUILD)/gds/inputs.sha256
	$(TOP_PYTHON) flow/dfe_top/gds.py --def $(R40_BUILD)/spares/dfe_top.def --top dfe_top \
	  --technology $(TOP_TECHNOLOGY) --lef $(CELL_LEFS) $(SRAM_LEF) $(R40_BUILD)/views/dfe_tile.lef \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE1G_BUILD)/gds/dfe_tile.gds --empty fakeram_256x64 \
	  --pin-datatype 251 --pin-copies 20 --out $(R40_BUILD)/gds/dfe_top.gds \
	  > $(R40_BUILD)/gds/log 2>&1 || { tail -30 $(R40_BUILD)/gds/log; exit 1; }
	grep -h '^gds:' $(R40_BUILD)/gds/log
	sha256sum $(R40_BUILD)/gds/dfe_top.gds > $@

# floorplan targets, held against a stage
check-dfe_top_r4_0-%: $(R40_BUILD)/%/outputs.sha256 scripts/check_top_floorplan.py signoff/dfe_top_r4_0.toml
	python3 scripts/check_top_floorplan.py $(R40_BUILD)/$*/dfe_top.def $(R40_BUILD)/views/dfe_tile.lef $(SRAM_LEF) \
	  flow/dfe_top/south_pins.txt flow/dfe_top signoff/dfe_top_r4_0.toml

# picture of release 4.0's top, for the documents
$(R40_BUILD)/picture/inputs.sha256: $(R40_BUILD)/spares/outputs.sha256 flow/dfe_top_r3_0/picture.tcl FORCE
	$(call stamp)
$(R40_BUILD)/picture/outputs.sha256: $(R40_BUILD)/picture/inputs.sha256
	BUILD_DIR=$(R40_BUILD) STAGE=spares PICTURE=$(R40_BUILD)/picture/dfe_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/dfe_top_r3_0/picture.tcl > $(R40_BUILD)/picture/log 2>&1 \
	  || { tail -30 $(R40_BUILD)/picture/log; exit 1; }
	sha256sum $(R40_BUILD)/picture/dfe_top.png > $@
doc/images/dfe_top_r4_0.png: $(R40_BUILD)/picture/outputs.sha256
	mkdir -p $(@D)
	magick $(R40_BUILD)/picture/dfe_top.png -colors 16 -set comment "made by flow/dfe_top_r3_0/picture.tcl, make picture-dfe_top_r4_0" \
	  -define png:exclude-chunks=date,time PNG8:$@

.PHONY: source-dfe_top_r4_0 views-dfe_top_r4_0 synth-dfe_top_r4_0 gds-dfe_top_r4_0 picture-dfe_top_r4_0 early-dfe_top_r4_0
source-dfe_top_r4_0: $(R40_SOURCE)/outputs.sha256
views-dfe_top_r4_0: $(R40_BUILD)/views/outputs.sha256
synth-dfe_top_r4_0: $(R40_BUILD)/synth/outputs.sha256
gds-dfe_top_r4_0: $(R40_BUILD)/gds/outputs.sha256
picture-dfe_top_r4_0: doc/images/dfe_top_r4_0.png
early-dfe_top_r4_0: $(R40_BUILD)/place/outputs.sha256
	signoff run $(dfe_top_r4_0_SIGNOFF) --early $(R40_BUILD)/place/dfe_top.def

# release 4.0's part of make all
all: gds-dfe_top_r4_0 check-dfe_top_r4_0-spares picture-dfe_top_r4_0

# Release 3.1: release 3.0 with the interrupt events carried to pclk by event synchronizers and
# REVISION 3.1, laid out again by release 3.0's scripts in the same outline and pins on release
# 2.0's tile. The patches in release/3.1 follow release 3.0's on copies in build/dfe_top_r3_1/source.
R31_BUILD := $(BUILD)/dfe_top_r3_1
R31_PATCHES := $(R30_PATCHES) release/3.1/rtl.patch release/3.1/tb.patch
R31_SOURCE := $(R31_BUILD)/source
dfe_top_r3_1_TOP := dfe_top
dfe_top_r3_1_CLOCK := clk_dsp pclk
dfe_top_r3_1_RTL := $(patsubst rtl/%,$(R31_SOURCE)/rtl/%,$(dfe_top_RTL)) $(R31_SOURCE)/rtl/dfe_event_sync.sv
dfe_top_r3_1_SDC := $(dfe_top_r3_0_SDC)
dfe_top_r3_1_SIGNOFF := signoff/dfe_top_r3_1.toml
r31_outputs = sha256sum $(R31_BUILD)/$(1)/dfe_top.odb $(R31_BUILD)/$(1)/dfe_top.def > $@

# patched copies of the RTL, the model and the testbench
$(R31_SOURCE)/inputs.sha256: $(dfe_top_RTL) $(wildcard model/*.sv tb/*.sv tb/*.rst) $(R31_PATCHES) FORCE
	$(call stamp)
$(R31_SOURCE)/outputs.sha256: $(R31_SOURCE)/inputs.sha256
	rm -rf $(R31_SOURCE)/rtl $(R31_SOURCE)/model $(R31_SOURCE)/tb
	cp -r rtl model tb $(R31_SOURCE)/
	for file in $(R31_PATCHES); do patch -d $(R31_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file; done
	cd $(R31_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)
$(dfe_top_r3_1_RTL) $(R31_SOURCE)/model/dfe_model.sv $(R31_SOURCE)/tb/dfe_tb.sv &: $(R31_SOURCE)/outputs.sha256 ;

# Release 3.1's RTL freeze: release 3.0's, and release 3.1's patch of the RTL as
# release/3.1/freeze.sha256 holds it. Seen to fail: R31_FREEZE naming a copy of the list with the
# hash changed.
R31_FREEZE := release/3.1/freeze.sha256
.PHONY: check-r3_1-freeze
check-r3_1-freeze: check-r3_0-freeze
	sha256sum --check --strict $(R31_FREEZE) \
	  || { echo "FAIL check-r3_1-freeze: a patch of release 3.1's RTL differs from $(R31_FREEZE)"; exit 1; }
	echo "PASS check-r3_1-freeze: release 3.0's freeze and $$(wc -l < $(R31_FREEZE)) patch of release 3.1"

# release 3.0's views of the tile and the SRAM
$(R31_BUILD)/views/inputs.sha256: $(R30_BUILD)/views/outputs.sha256 FORCE
	$(call stamp)
$(R31_BUILD)/views/outputs.sha256: $(R31_BUILD)/views/inputs.sha256
	cp $(R30_BUILD)/views/*.lef $(R30_BUILD)/views/*.lib $(R31_BUILD)/views/
	cd $(R31_BUILD)/views && sha256sum *.lef *.lib > $(abspath $@)

# synthesis; the tile stays a black box, timed by its slow view
$(R31_BUILD)/synth/inputs.sha256: $(R31_SOURCE)/outputs.sha256 $(dfe_top_r3_1_SDC) $(R31_BUILD)/views/outputs.sha256 \
  flow/common.tcl tools/synth.tcl FORCE
	$(call stamp)
$(R31_BUILD)/synth/outputs.sha256: private export BLACKBOXES := dfe_tile
$(R31_BUILD)/synth/outputs.sha256: private export MACRO_LIBS := $(SRAM_LIB) $(R31_BUILD)/views/dfe_tile_slow.lib
$(R31_BUILD)/synth/outputs.sha256: private export MACRO_LEFS := $(SRAM_LEF)
$(R31_BUILD)/synth/outputs.sha256: $(R31_BUILD)/synth/inputs.sha256
	$(call run_synthesis,dfe_top_r3_1,synth)
	sha256sum $(R31_BUILD)/synth/dfe_top.v > $@

# layout stages: each reads the one before it
# Each stage runs release 3.0's script of that stage.
R31_COMMON := $(dfe_top_r3_1_SDC) $(R31_BUILD)/views/outputs.sha256 flow/common.tcl flow/dfe_top/libraries.tcl \
  flow/dfe_top_r3_0/setup.tcl flow/dfe_top_r3_0/reports.tcl tools/power.tcl $(LAYOUT_TOOL_FILES) FORCE
$(R31_BUILD)/floorplan/inputs.sha256: flow/dfe_top_r3_0/pins.csv flow/dfe_top/power.tcl
$(R31_BUILD)/place/inputs.sha256: flow/dfe_top/scan.tcl
$(R31_BUILD)/eco/inputs.sha256 $(R31_BUILD)/spares/inputs.sha256: flow/eco.tcl
$(R31_BUILD)/spares/inputs.sha256: flow/eco_patch.tcl flow/spares.tcl
define r31_stage
$(R31_BUILD)/$(1)/inputs.sha256: $(R31_BUILD)/$(2)/outputs.sha256 flow/dfe_top_r3_1/$(1).tcl flow/dfe_top_r3_0/$(1).tcl $(R31_COMMON)
	$$(call stamp,$$(call layout_settings,dfe_top_r3_1,$(1)))
$(R31_BUILD)/$(1)/outputs.sha256: $(R31_BUILD)/$(1)/inputs.sha256
	$$(call run_layout,dfe_top_r3_1,$(1))
	$$(call r31_outputs,$(1))
.PHONY: $(1)-dfe_top_r3_1
$(1)-dfe_top_r3_1: $(R31_BUILD)/$(1)/outputs.sha256
endef
$(eval $(call r31_stage,floorplan,synth))
$(eval $(call r31_stage,place,floorplan))
$(eval $(call r31_stage,clock,place))
$(eval $(call r31_stage,global_route,clock))
$(eval $(call r31_stage,route,global_route))
$(eval $(call r31_stage,eco,route))
$(eval $(call r31_stage,fill,eco))
$(eval $(call r31_stage,spares,fill))

# GDS, merged as the grade's, with release 2.0's tile
$(R31_BUILD)/gds/inputs.sha256: $(R31_BUILD)/spares/outputs.sha256 $(TILE1G_BUILD)/gds/outputs.sha256 \
  $(R31_BUILD)/views/outputs.sha256 flow/dfe_top/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(TOP_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(R31_BUILD)/gds/outputs.sha256: $(R31_BUILD)/gds/inputs.sha256
	$(TOP_PYTHON) flow/dfe_top/gds.py --def $(R31_BUILD)/spares/dfe_top.def --top dfe_top \
	  --technology $(TOP_TECHNOLOGY) --lef $(CELL_LEFS) $(SRAM_LEF) $(R31_BUILD)/views/dfe_tile.lef \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE1G_BUILD)/gds/dfe_tile.gds --empty fakeram_256x64 \
	  --pin-datatype 251 --pin-copies 20 --out $(R31_BUILD)/gds/dfe_top.gds \
	  > $(R31_BUILD)/gds/log 2>&1 || { tail -30 $(R31_BUILD)/gds/log; exit 1; }
	grep -h '^gds:' $(R31_BUILD)/gds/log
	sha256sum $(R31_BUILD)/gds/dfe_top.gds > $@

# floorplan targets, held against a stage
check-dfe_top_r3_1-%: $(R31_BUILD)/%/outputs.sha256 scripts/check_top_floorplan.py signoff/dfe_top_r3_1.toml
	python3 scripts/check_top_floorplan.py $(R31_BUILD)/$*/dfe_top.def $(R31_BUILD)/views/dfe_tile.lef $(SRAM_LEF) \
	  flow/dfe_top/south_pins.txt flow/dfe_top signoff/dfe_top_r3_1.toml

# picture of release 3.1's top, for the documents
$(R31_BUILD)/picture/inputs.sha256: $(R31_BUILD)/spares/outputs.sha256 flow/dfe_top_r3_0/picture.tcl FORCE
	$(call stamp)
$(R31_BUILD)/picture/outputs.sha256: $(R31_BUILD)/picture/inputs.sha256
	BUILD_DIR=$(R31_BUILD) STAGE=spares PICTURE=$(R31_BUILD)/picture/dfe_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/dfe_top_r3_0/picture.tcl > $(R31_BUILD)/picture/log 2>&1 \
	  || { tail -30 $(R31_BUILD)/picture/log; exit 1; }
	sha256sum $(R31_BUILD)/picture/dfe_top.png > $@
doc/images/dfe_top_r3_1.png: $(R31_BUILD)/picture/outputs.sha256
	mkdir -p $(@D)
	magick $(R31_BUILD)/picture/dfe_top.png -colors 16 -set comment "made by flow/dfe_top_r3_0/picture.tcl, make picture-dfe_top_r3_1" \
	  -define png:exclude-chunks=date,time PNG8:$@

.PHONY: source-dfe_top_r3_1 views-dfe_top_r3_1 synth-dfe_top_r3_1 gds-dfe_top_r3_1 picture-dfe_top_r3_1 early-dfe_top_r3_1
source-dfe_top_r3_1: $(R31_SOURCE)/outputs.sha256
views-dfe_top_r3_1: $(R31_BUILD)/views/outputs.sha256
synth-dfe_top_r3_1: $(R31_BUILD)/synth/outputs.sha256
gds-dfe_top_r3_1: $(R31_BUILD)/gds/outputs.sha256
picture-dfe_top_r3_1: doc/images/dfe_top_r3_1.png
early-dfe_top_r3_1: $(R31_BUILD)/place/outputs.sha256
	signoff run $(dfe_top_r3_1_SIGNOFF) --early $(R31_BUILD)/place/dfe_top.def

# release 3.1's part of make all
all: gds-dfe_top_r3_1 check-dfe_top_r3_1-spares picture-dfe_top_r3_1

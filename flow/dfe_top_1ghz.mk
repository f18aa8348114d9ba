# The 1.0 GHz speed grade of the top: release 1.2's RTL with the grade's REVISION, synthesized and
# laid out again with clk_dsp at 1.0 ns on the grade's tile, in release 1.2's outline and pins.
# rtl/, model/, tb/ and eco/r1_2 stay as they are; the grade's patches in grade/1ghz follow release
# 1.2's on copies in build/dfe_top_1ghz/source.
TOP1G_BUILD := $(BUILD)/dfe_top_1ghz
TOP1G_PATCHES := $(R12_PATCHES) grade/1ghz/rtl.patch grade/1ghz/tb.patch
TOP1G_SOURCE := $(TOP1G_BUILD)/source
dfe_top_1ghz_TOP := dfe_top
dfe_top_1ghz_CLOCK := clk_dsp pclk
dfe_top_1ghz_RTL := $(patsubst rtl/%,$(TOP1G_SOURCE)/rtl/%,$(dfe_top_RTL))
dfe_top_1ghz_SDC := constraints/dfe_top_1ghz_func.sdc constraints/dfe_top_1ghz_shift.sdc
dfe_top_1ghz_SIGNOFF := signoff/dfe_top_1ghz.toml
top1g_views = $(addprefix $(TOP1G_BUILD)/views/,dfe_tile.lef dfe_tile_slow.lib dfe_tile_fast.lib dfe_tile_typical.lib \
  fakeram_256x64_slow.lib fakeram_256x64_fast.lib)
top1g_outputs = sha256sum $(TOP1G_BUILD)/$(1)/dfe_top.odb $(TOP1G_BUILD)/$(1)/dfe_top.def > $@

# patched copies of the RTL, the model and the testbench
$(TOP1G_SOURCE)/inputs.sha256: $(dfe_top_RTL) $(wildcard model/*.sv tb/*.sv tb/*.rst) $(TOP1G_PATCHES) FORCE
	$(call stamp)
$(TOP1G_SOURCE)/outputs.sha256: $(TOP1G_SOURCE)/inputs.sha256
	rm -rf $(TOP1G_SOURCE)/rtl $(TOP1G_SOURCE)/model $(TOP1G_SOURCE)/tb
	cp -r rtl model tb $(TOP1G_SOURCE)/
	for file in $(TOP1G_PATCHES); do patch -d $(TOP1G_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file; done
	cd $(TOP1G_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)
$(dfe_top_1ghz_RTL) $(TOP1G_SOURCE)/model/dfe_model.sv $(TOP1G_SOURCE)/tb/dfe_tb.sv &: $(TOP1G_SOURCE)/outputs.sha256 ;

# views of the grade's routed tile with its spares, one corner a session, as the top's
$(TOP1G_BUILD)/views/inputs.sha256: $(TILE1G_BUILD)/spares/outputs.sha256 constraints/dfe_tile_1ghz_func.sdc flow/common.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top_1ghz/tile_views.tcl flow/dfe_top_1ghz/views_slow.tcl flow/dfe_top_1ghz/views_fast.tcl \
  flow/dfe_top_1ghz/views_typical.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(foreach corner,slow fast typical,$(call layout_settings,dfe_top_1ghz,views_$(corner))))
$(TOP1G_BUILD)/views/outputs.sha256: $(TOP1G_BUILD)/views/inputs.sha256
	grep -v -e set_driving_cell -e set_timing_derate -e set_max_delay -e set_false_path \
	  constraints/dfe_tile_1ghz_func.sdc > $(TOP1G_BUILD)/views/dfe_tile_views.sdc
	mkdir -p $(TOP1G_BUILD)/views_slow $(TOP1G_BUILD)/views_fast $(TOP1G_BUILD)/views_typical
	$(call run_layout,dfe_top_1ghz,views_slow)
	$(call run_layout,dfe_top_1ghz,views_fast)
	$(call run_layout,dfe_top_1ghz,views_typical)
	sed 's/^library *( *fakeram_256x64 *)/library(fakeram_256x64_slow)/' $(SRAM_LIB) > $(TOP1G_BUILD)/views/fakeram_256x64_slow.lib
	sed 's/^library *( *fakeram_256x64 *)/library(fakeram_256x64_fast)/' $(SRAM_LIB) > $(TOP1G_BUILD)/views/fakeram_256x64_fast.lib
	sha256sum $(top1g_views) > $@

# synthesis; the tile stays a black box, timed by the grade tile's slow view
$(TOP1G_BUILD)/synth/inputs.sha256: $(TOP1G_SOURCE)/outputs.sha256 $(dfe_top_1ghz_SDC) $(TOP1G_BUILD)/views/outputs.sha256 \
  flow/common.tcl tools/synth.tcl FORCE
	$(call stamp)
$(TOP1G_BUILD)/synth/outputs.sha256: private export BLACKBOXES := dfe_tile
$(TOP1G_BUILD)/synth/outputs.sha256: private export MACRO_LIBS := $(SRAM_LIB) $(TOP1G_BUILD)/views/dfe_tile_slow.lib
$(TOP1G_BUILD)/synth/outputs.sha256: private export MACRO_LEFS := $(SRAM_LEF)
$(TOP1G_BUILD)/synth/outputs.sha256: $(TOP1G_BUILD)/synth/inputs.sha256
	$(call run_synthesis,dfe_top_1ghz,synth)
	sha256sum $(TOP1G_BUILD)/synth/dfe_top.v > $@

# layout stages: each reads the one before it
TOP1G_COMMON := $(dfe_top_1ghz_SDC) $(TOP1G_BUILD)/views/outputs.sha256 flow/common.tcl flow/dfe_top/libraries.tcl \
  flow/dfe_top_1ghz/setup.tcl flow/dfe_top_1ghz/reports.tcl $(LAYOUT_TOOL_FILES) FORCE
$(TOP1G_BUILD)/floorplan/inputs.sha256: flow/dfe_top_1ghz/pins.csv flow/dfe_top/power.tcl
$(TOP1G_BUILD)/place/inputs.sha256: flow/dfe_top/scan.tcl
$(TOP1G_BUILD)/eco/inputs.sha256 $(TOP1G_BUILD)/spares/inputs.sha256: flow/eco.tcl
$(TOP1G_BUILD)/spares/inputs.sha256: flow/eco_patch.tcl flow/spares.tcl
define top1g_stage
$(TOP1G_BUILD)/$(1)/inputs.sha256: $(TOP1G_BUILD)/$(2)/outputs.sha256 flow/dfe_top_1ghz/$(1).tcl $(TOP1G_COMMON)
	$$(call stamp,$$(call layout_settings,dfe_top_1ghz,$(1)))
$(TOP1G_BUILD)/$(1)/outputs.sha256: $(TOP1G_BUILD)/$(1)/inputs.sha256
	$$(call run_layout,dfe_top_1ghz,$(1))
	$$(call top1g_outputs,$(1))
.PHONY: $(1)-dfe_top_1ghz
$(1)-dfe_top_1ghz: $(TOP1G_BUILD)/$(1)/outputs.sha256
endef
$(eval $(call top1g_stage,floorplan,synth))
$(eval $(call top1g_stage,place,floorplan))
$(eval $(call top1g_stage,clock,place))
$(eval $(call top1g_stage,global_route,clock))
$(eval $(call top1g_stage,route,global_route))
$(eval $(call top1g_stage,eco,route))
$(eval $(call top1g_stage,fill,eco))
$(eval $(call top1g_stage,spares,fill))

# GDS, merged as release 1.1's, with the grade's tile
$(TOP1G_BUILD)/gds/inputs.sha256: $(TOP1G_BUILD)/spares/outputs.sha256 $(TILE1G_BUILD)/gds/outputs.sha256 \
  $(TOP1G_BUILD)/views/outputs.sha256 flow/dfe_top/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(TOP_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(TOP1G_BUILD)/gds/outputs.sha256: $(TOP1G_BUILD)/gds/inputs.sha256
	$(TOP_PYTHON) flow/dfe_top/gds.py --def $(TOP1G_BUILD)/spares/dfe_top.def --top dfe_top \
	  --technology $(TOP_TECHNOLOGY) --lef $(CELL_LEFS) $(SRAM_LEF) $(TOP1G_BUILD)/views/dfe_tile.lef \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE1G_BUILD)/gds/dfe_tile.gds --empty fakeram_256x64 \
	  --pin-datatype 251 --pin-copies 20 --out $(TOP1G_BUILD)/gds/dfe_top.gds \
	  > $(TOP1G_BUILD)/gds/log 2>&1 || { tail -30 $(TOP1G_BUILD)/gds/log; exit 1; }
	grep -h '^gds:' $(TOP1G_BUILD)/gds/log
	sha256sum $(TOP1G_BUILD)/gds/dfe_top.gds > $@

# floorplan targets, held against a stage
check-dfe_top_1ghz-%: $(TOP1G_BUILD)/%/outputs.sha256 scripts/check_top_floorplan.py signoff/dfe_top_1ghz.toml
	python3 scripts/check_top_floorplan.py $(TOP1G_BUILD)/$*/dfe_top.def $(TOP1G_BUILD)/views/dfe_tile.lef $(SRAM_LEF) \
	  flow/dfe_top/south_pins.txt flow/dfe_top signoff/dfe_top_1ghz.toml

# picture of the grade's top, for the documents
$(TOP1G_BUILD)/picture/inputs.sha256: $(TOP1G_BUILD)/spares/outputs.sha256 flow/dfe_top_1ghz/picture.tcl FORCE
	$(call stamp)
$(TOP1G_BUILD)/picture/outputs.sha256: $(TOP1G_BUILD)/picture/inputs.sha256
	BUILD_DIR=$(TOP1G_BUILD) STAGE=spares PICTURE=$(TOP1G_BUILD)/picture/dfe_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/dfe_top_1ghz/picture.tcl > $(TOP1G_BUILD)/picture/log 2>&1 \
	  || { tail -30 $(TOP1G_BUILD)/picture/log; exit 1; }
	sha256sum $(TOP1G_BUILD)/picture/dfe_top.png > $@
doc/images/dfe_top_1ghz.png: $(TOP1G_BUILD)/picture/outputs.sha256
	mkdir -p $(@D)
	magick $(TOP1G_BUILD)/picture/dfe_top.png -colors 16 -set comment "made by flow/dfe_top_1ghz/picture.tcl, make picture-dfe_top_1ghz" \
	  -define png:exclude-chunks=date,time PNG8:$@

.PHONY: source-dfe_top_1ghz views-dfe_top_1ghz synth-dfe_top_1ghz gds-dfe_top_1ghz picture-dfe_top_1ghz early-dfe_top_1ghz
source-dfe_top_1ghz: $(TOP1G_SOURCE)/outputs.sha256
views-dfe_top_1ghz: $(TOP1G_BUILD)/views/outputs.sha256
synth-dfe_top_1ghz: $(TOP1G_BUILD)/synth/outputs.sha256
gds-dfe_top_1ghz: $(TOP1G_BUILD)/gds/outputs.sha256
picture-dfe_top_1ghz: doc/images/dfe_top_1ghz.png
early-dfe_top_1ghz: $(TOP1G_BUILD)/place/outputs.sha256
	signoff run $(dfe_top_1ghz_SIGNOFF) --early $(TOP1G_BUILD)/place/dfe_top.def

# the grade top's part of make all
all: gds-dfe_top_1ghz check-dfe_top_1ghz-spares picture-dfe_top_1ghz

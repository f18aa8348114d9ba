# The 1.0 GHz speed grade of the tile: the tile's RTL, synthesized and laid out again with clk_dsp at
# 1.0 ns, in release 1.1's outline and pins, with spare groups as in release 1.1
LEVELS += dfe_tile_1ghz
dfe_tile_1ghz_TOP := dfe_tile
dfe_tile_1ghz_CLOCK := clk_dsp
dfe_tile_1ghz_RTL := $(dfe_tile_RTL)
dfe_tile_1ghz_SDC := constraints/dfe_tile_1ghz_func.sdc constraints/dfe_tile_shift.sdc
dfe_tile_1ghz_SIGNOFF := signoff/dfe_tile_1ghz.toml
TILE1G_BUILD := $(BUILD)/dfe_tile_1ghz

# spare cells, as on the release 1.1 tile
$(TILE1G_BUILD)/spares/inputs.sha256: $(TILE1G_BUILD)/eco/outputs.sha256 $(dfe_tile_1ghz_SDC) flow/common.tcl flow/eco.tcl \
  flow/spares.tcl flow/dfe_tile_1ghz/setup.tcl flow/dfe_tile_1ghz/spares.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_tile_1ghz,spares))
$(TILE1G_BUILD)/spares/outputs.sha256: $(TILE1G_BUILD)/spares/inputs.sha256
	$(call run_layout,dfe_tile_1ghz,spares)
	sha256sum $(TILE1G_BUILD)/spares/dfe_tile.odb $(TILE1G_BUILD)/spares/dfe_tile.def > $@

# GDS, merged as the release 1.1 tile's
$(TILE1G_BUILD)/gds/inputs.sha256: $(TILE1G_BUILD)/spares/outputs.sha256 flow/dfe_tile/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(KLAYOUT_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(TILE1G_BUILD)/gds/outputs.sha256: $(TILE1G_BUILD)/gds/inputs.sha256
	$(KLAYOUT_PYTHON) flow/dfe_tile/gds.py --def $(TILE1G_BUILD)/spares/dfe_tile.def --top dfe_tile \
	  --technology $(KIT_TECHNOLOGY) --lef $(CELL_LEFS) --cells $(KIT_CELL_GDS) \
	  --pin-datatype 251 --pin-copies 16 20 --out $(TILE1G_BUILD)/gds/dfe_tile.gds \
	  > $(TILE1G_BUILD)/gds/log 2>&1 || { tail -30 $(TILE1G_BUILD)/gds/log; exit 1; }
	grep -h '^gds:' $(TILE1G_BUILD)/gds/log
	sha256sum $(TILE1G_BUILD)/gds/dfe_tile.gds > $@

.PHONY: spares-dfe_tile_1ghz gds-dfe_tile_1ghz signoff-dfe_tile_1ghz
spares-dfe_tile_1ghz: $(TILE1G_BUILD)/spares/outputs.sha256
gds-dfe_tile_1ghz: $(TILE1G_BUILD)/gds/outputs.sha256
all: gds-dfe_tile_1ghz

# the grade tile's whole sign-off on its GDS
signoff-dfe_tile_1ghz: gds-dfe_tile_1ghz $(TILE1G_BUILD)/synth/outputs.sha256
	signoff run $(dfe_tile_1ghz_SIGNOFF) -j $(THREADS) 2>&1 | tee $(TILE1G_BUILD)/signoff.log

# spare cells on the release 1.0 tile
$(BUILD)/dfe_tile/spares/inputs.sha256: $(BUILD)/dfe_tile/eco/outputs.sha256 $(dfe_tile_SDC) flow/common.tcl flow/eco.tcl \
  flow/spares.tcl flow/dfe_tile/setup.tcl flow/dfe_tile/spares.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_tile,spares))
$(BUILD)/dfe_tile/spares/outputs.sha256: $(BUILD)/dfe_tile/spares/inputs.sha256
	$(call run_layout,dfe_tile,spares)
	sha256sum $(BUILD)/dfe_tile/spares/dfe_tile.odb $(BUILD)/dfe_tile/spares/dfe_tile.def > $@

# GDS of the tile with its spares, the kit's cell layouts merged in KLayout
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
KIT_CELL_GDS = $(shell echo 'source flow/common.tcl; puts [lmap flavour $$flavours { string cat $$platform/gds/asap7sc7p5t_28_[dict get $$lef_tags $$flavour]_220121a.gds }]' | tclsh)
KIT_TECHNOLOGY = $(shell echo 'source flow/common.tcl; puts $$platform/KLayout/asap7.lyt' | tclsh)

# The kit's pin datatype is 251, which the decks read. The pins are also drawn on 16 and 20, where
# the top's merge and its tools may look for a block's pins.
$(BUILD)/dfe_tile/gds/inputs.sha256: $(BUILD)/dfe_tile/spares/outputs.sha256 flow/dfe_tile/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(KLAYOUT_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(BUILD)/dfe_tile/gds/outputs.sha256: $(BUILD)/dfe_tile/gds/inputs.sha256
	$(KLAYOUT_PYTHON) flow/dfe_tile/gds.py --def $(BUILD)/dfe_tile/spares/dfe_tile.def --top dfe_tile \
	  --technology $(KIT_TECHNOLOGY) --lef $(CELL_LEFS) --cells $(KIT_CELL_GDS) \
	  --pin-datatype 251 --pin-copies 16 20 --out $(BUILD)/dfe_tile/gds/dfe_tile.gds \
	  > $(BUILD)/dfe_tile/gds/log 2>&1 || { tail -30 $(BUILD)/dfe_tile/gds/log; exit 1; }
	grep -h '^gds:' $(BUILD)/dfe_tile/gds/log
	sha256sum $(BUILD)/dfe_tile/gds/dfe_tile.gds > $@

.PHONY: spares-dfe_tile gds-dfe_tile
spares-dfe_tile: $(BUILD)/dfe_tile/spares/outputs.sha256
gds-dfe_tile: $(BUILD)/dfe_tile/gds/outputs.sha256
all: gds-dfe_tile

# the tile's whole sign-off on its GDS, in build/signoff/dfe_tile, and its printed report
.PHONY: signoff-dfe_tile
signoff-dfe_tile: gds-dfe_tile $(BUILD)/dfe_tile/synth/outputs.sha256
	signoff run $(dfe_tile_SIGNOFF) -j $(THREADS) 2>&1 | tee $(BUILD)/dfe_tile/signoff.log

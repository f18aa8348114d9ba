LEVELS += dfe_tile
dfe_tile_TOP := dfe_tile
dfe_tile_CLOCK := clk_dsp
dfe_tile_RTL := rtl/dfe_tile.sv rtl/dfe_tile_lane.sv rtl/dfe_clock_gate.sv
dfe_tile_SDC := constraints/dfe_tile_func.sdc constraints/dfe_tile_shift.sdc
dfe_tile_SIGNOFF := signoff/dfe_tile.toml

# dfe_tile_1ghz: the 1.0 GHz speed grade of the equalizer tile, hardened once and placed eight
# times in dfe_top_1ghz. Function and layers as dfe_tile; clk_dsp 1.0 ns at SS. Its outline is
# derived at 58% utilization from the grade's own synthesis and joins these limits at its RTL freeze.
# Port budgets of the tile are derived from the top's and kept in signoff/dfe_tile_1ghz.toml.
kind = "block"
kit = "asap7"
cells = 20000                  # ceiling: twice the planned 10,000 (trial synthesis, NTAPS 9)

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% per rail; the top's grid takes 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 1.0                # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

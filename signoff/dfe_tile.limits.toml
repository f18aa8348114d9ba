# dfe_tile: the equalizer tile, hardened once and placed eight times in dfe_top.
# Port budgets of the tile are derived from the top's and kept in signoff/dfe_tile.toml.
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
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# outline at the tile's 58% utilization, within one point either way
[[goal]]
figure = "die_area_um2"
min = 2945
max = 3045

include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile_shift.sdc"]

[files]
synth = "build/dfe_tile/synth/dfe_tile.v"
def = "build/dfe_tile/spares/dfe_tile.def"
gds = "build/dfe_tile/gds/dfe_tile.gds"

# release 1.1 is release 1.0's routed tile with spare groups added
[frozen]
start = "build/dfe_tile/eco/dfe_tile.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare groups of release 1.1 are new cells, their flops clocked by the nearest leaf of the tree; no other cell or pin changes"

# Port budgets derived from the top. The ring allows 88 ps a tile pin to pin and 200 ps for the
# top's share (the ring register's output inverter and the wire to tile 0 25 ps, six channel
# crossings of 2 ps, the east turn 50 ps, the return with the register's reset gate 113 ps), so
# carry_in is latest at tile 7 at 780 ps: 77 ps of ring-register clock-to-output, the wire to tile
# 0, seven tiles, six crossings and the east turn, all late delays at SS with the 5% derate.
[[timing.port]]
name = ["carry_in"]
modes = ["func"]
input_ns = [0.0, 0.78]

[[timing.port]]
name = ["carry_out"]
modes = ["func"]
output_ns = [0.0, 0.216]

# at nine taps neighbour sample 0 passes straight through a tile: 150 ps inside, and 80 ps for the
# longest crossing, the east turn
[[timing.port]]
name = ["nbr_in[0]", "nbr_in[1]", "nbr_in[2]", "nbr_in[3]", "nbr_in[4]", "nbr_in[5]"]
modes = ["func"]
input_ns = [0.0, 0.785]

[[timing.port]]
name = ["nbr_out[0]", "nbr_out[1]", "nbr_out[2]", "nbr_out[3]", "nbr_out[4]", "nbr_out[5]"]
modes = ["func"]
output_ns = [0.0, 0.379]

# every other port is registered on both sides in the top: half the period each way
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the top's cells drive every input and load every output, as the top's own ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["corr_ffe[0]", "corr_ffe[4]", "corr_ffe[8]", "corr_ffe[12]", "corr_ffe[16]", "corr_ffe[20]",
         "corr_ffe[24]", "corr_ffe[28]", "corr_ffe[32]", "corr_c[0]", "corr_amp[0]"]
reason = "a sum of seven terms of +1 and -1 is odd, so bit 0 of every correlator sum is a constant 1"

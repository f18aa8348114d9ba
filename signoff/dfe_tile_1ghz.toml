include = "signoff/dfe_tile_1ghz.limits.toml"
design = "designs/dfe_tile_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile_shift.sdc"]

[files]
synth = "build/dfe_tile_1ghz/synth/dfe_tile.v"
def = "build/dfe_tile_1ghz/spares/dfe_tile.def"
gds = "build/dfe_tile_1ghz/gds/dfe_tile.gds"

# the grade's tile is laid out again from its own synthesis, in release 1.1's outline and pins
[frozen]
start = "build/dfe_tile/spares/dfe_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile's RTL is unchanged in the 1.0 GHz grade, so the tile keeps release 1.1's outline, ports and pin shapes, and the top keeps its floorplan; cells, placement and wiring are the grade's own"

# Port budgets derived from the top at 1.0 ns. The ring allows 84 ps a tile pin to pin and 181 ps
# for the top's share (the ring register's output inverter and the wire to tile 0 20 ps, six
# channel crossings of 1 ps, the east turn 45 ps, the return with the register's reset gate 110 ps),
# so carry_in is latest at tile 7 at 725 ps: 66 ps of ring-register clock-to-output, the wire to
# tile 0, seven tiles, six crossings and the east turn, all late delays at SS with the 5% derate.
# carry_out leaves 164 ps: the return, the register's setup of 24 ps and 30 ps of margin. carry_in
# is held from 20 ps before the mean clock arrival, as the constraints say.
[[timing.port]]
name = ["carry_in"]
modes = ["func"]
input_ns = [-0.02, 0.725]

[[timing.port]]
name = ["carry_out"]
modes = ["func"]
output_ns = [0.0, 0.164]

# at nine taps neighbour sample 0 passes straight through a tile: 150 ps inside, and 80 ps for the
# longest crossing, the east turn
[[timing.port]]
name = ["nbr_in[0]", "nbr_in[1]", "nbr_in[2]", "nbr_in[3]", "nbr_in[4]", "nbr_in[5]"]
modes = ["func"]
input_ns = [0.0, 0.73]

[[timing.port]]
name = ["nbr_out[0]", "nbr_out[1]", "nbr_out[2]", "nbr_out[3]", "nbr_out[4]", "nbr_out[5]"]
modes = ["func"]
output_ns = [0.0, 0.323]

# every other port is registered on both sides in the top: half the period each way
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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

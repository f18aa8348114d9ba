# release 4.0 is release 3.0 with a mend of its interrupt events, held to release 3.0's limits
include = "signoff/dfe_top_r3_0.limits.toml"
design = "designs/dfe_top_r4_0.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/dfe_top_r3_0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top_r3_0_shift.sdc"]

[files]
synth = "build/dfe_top_r4_0/synth/dfe_top.v"
def = "build/dfe_top_r4_0/spares/dfe_top.def"
gds = "build/dfe_top_r4_0/gds/dfe_top.gds"

# Release 4.0 is laid out again inside release 2.0's outline, and drops in for releases 2.0 and 3.0
# on the chip.
[frozen]
start = "build/dfe_top_1ghz/spares/dfe_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 takes the place of release 2.0 or 3.0 on the chip, so it keeps their outline, ports, pin shapes and pin order; placement, clock tree and Vt use inside the outline are its own"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# release 2.0's hardened tile, by the views written from its layout
[[macro]]
name = "dfe_tile"
lef = "build/dfe_top_r4_0/views/dfe_tile.lef"
gds = "build/dfe_tile_1ghz/gds/dfe_tile.gds"
report = "build/signoff/dfe_tile_1ghz/report.json"
lib = { slow = "build/dfe_top_r4_0/views/dfe_tile_slow.lib", typical = "build/dfe_top_r4_0/views/dfe_tile_typical.lib", fast = "build/dfe_top_r4_0/views/dfe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
  "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "paddr[1:0] and pwdata[31:20] are unread by design: every register is a 32-bit word and no writable field lies above bit 19"

# crossings
# The reset entry names the functional mode alone, since scan shift passes the chains through the
# synchronizers' scan muxes; sign-off searches no crossing in shift, where only chains move.
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "presetn"]
to = ["u_control.u_dsp_reset_sync.stage1", "u_control.u_dsp_reset_input_sync.stage1", "u_control.u_pclk_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset inputs; each reaches only two-flop synchronizers, rst_dsp_n in clk_dsp and, for the reset state that APB sees, in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.u_link.request", "u_control.u_cfg.acknowledge", "u_control.u_dsp_reset_sync.stage2", "u_fifo.overflow", "u_capture.done",
  "u_control.u_overflow_event.request", "u_control.u_overflow_event.acknowledge",
  "u_control.u_capture_done_event.request", "u_control.u_capture_done_event.acknowledge"]
reason = "the four-phase request and acknowledge, the clk_dsp reset state seen in pclk, the sticky overflow and capture-done flags, and the toggled request and its acknowledge of each interrupt event, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.u_link.request_address", "u_control.u_apb.u_link.request_write", "u_control.u_apb.u_link.request_data"]
to = ["u_control.u_cfg.address", "u_control.u_cfg.write", "u_control.u_cfg.data"]
reason = "held stable while the request is high, and captured behind u_cfg's request gate, which opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cfg.response_data"]
to = ["u_control.u_apb.prdata"]
reason = "held from before the acknowledge rises, and loaded into prdata behind its gate on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile0.scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs in the functional mode, where scan_en keeps the tiles' scan muxes, which the tile's timing view does not show, on their functional inputs"

# supply at the chip's bumps: an array of 43.2 um pitch, centred on the die, VDD and VSS
# alternating, each 16 um pad fed by the three M9 straps of its net beneath it, at three points each
[power]
sources.VDD = [
  ["M9", 10.314, 8.985], ["M9", 10.314, 14.985], ["M9", 10.314, 20.985],
  ["M9", 15.714, 8.985], ["M9", 15.714, 14.985], ["M9", 15.714, 20.985],
  ["M9", 21.114, 8.985], ["M9", 21.114, 14.985], ["M9", 21.114, 20.985],
  ["M9", 96.714, 8.985], ["M9", 96.714, 14.985], ["M9", 96.714, 20.985],
  ["M9", 102.114, 8.985], ["M9", 102.114, 14.985], ["M9", 102.114, 20.985],
  ["M9", 107.514, 8.985], ["M9", 107.514, 14.985], ["M9", 107.514, 20.985],
  ["M9", 183.114, 8.985], ["M9", 183.114, 14.985], ["M9", 183.114, 20.985],
  ["M9", 188.514, 8.985], ["M9", 188.514, 14.985], ["M9", 188.514, 20.985],
  ["M9", 193.914, 8.985], ["M9", 193.914, 14.985], ["M9", 193.914, 20.985],
  ["M9", 269.514, 8.985], ["M9", 269.514, 14.985], ["M9", 269.514, 20.985],
  ["M9", 274.914, 8.985], ["M9", 274.914, 14.985], ["M9", 274.914, 20.985],
  ["M9", 280.314, 8.985], ["M9", 280.314, 14.985], ["M9", 280.314, 20.985],
  ["M9", 53.514, 52.185], ["M9", 53.514, 58.185], ["M9", 53.514, 64.185],
  ["M9", 58.914, 52.185], ["M9", 58.914, 58.185], ["M9", 58.914, 64.185],
  ["M9", 64.314, 52.185], ["M9", 64.314, 58.185], ["M9", 64.314, 64.185],
  ["M9", 139.914, 52.185], ["M9", 139.914, 58.185], ["M9", 139.914, 64.185],
  ["M9", 145.314, 52.185], ["M9", 145.314, 58.185], ["M9", 145.314, 64.185],
  ["M9", 150.714, 52.185], ["M9", 150.714, 58.185], ["M9", 150.714, 64.185],
  ["M9", 226.314, 52.185], ["M9", 226.314, 58.185], ["M9", 226.314, 64.185],
  ["M9", 231.714, 52.185], ["M9", 231.714, 58.185], ["M9", 231.714, 64.185],
  ["M9", 237.114, 52.185], ["M9", 237.114, 58.185], ["M9", 237.114, 64.185],
  ["M9", 312.714, 52.185], ["M9", 312.714, 58.185], ["M9", 312.714, 64.185],
  ["M9", 318.114, 52.185], ["M9", 318.114, 58.185], ["M9", 318.114, 64.185],
  ["M9", 323.514, 52.185], ["M9", 323.514, 58.185], ["M9", 323.514, 64.185],
  ["M9", 10.314, 95.385], ["M9", 10.314, 101.385], ["M9", 10.314, 107.385],
  ["M9", 15.714, 95.385], ["M9", 15.714, 101.385], ["M9", 15.714, 107.385],
  ["M9", 21.114, 95.385], ["M9", 21.114, 101.385], ["M9", 21.114, 107.385],
  ["M9", 96.714, 95.385], ["M9", 96.714, 101.385], ["M9", 96.714, 107.385],
  ["M9", 102.114, 95.385], ["M9", 102.114, 101.385], ["M9", 102.114, 107.385],
  ["M9", 107.514, 95.385], ["M9", 107.514, 101.385], ["M9", 107.514, 107.385],
  ["M9", 183.114, 95.385], ["M9", 183.114, 101.385], ["M9", 183.114, 107.385],
  ["M9", 188.514, 95.385], ["M9", 188.514, 101.385], ["M9", 188.514, 107.385],
  ["M9", 193.914, 95.385], ["M9", 193.914, 101.385], ["M9", 193.914, 107.385],
  ["M9", 269.514, 95.385], ["M9", 269.514, 101.385], ["M9", 269.514, 107.385],
  ["M9", 274.914, 95.385], ["M9", 274.914, 101.385], ["M9", 274.914, 107.385],
  ["M9", 280.314, 95.385], ["M9", 280.314, 101.385], ["M9", 280.314, 107.385],
  ["M9", 53.514, 138.585], ["M9", 53.514, 144.585], ["M9", 53.514, 150.585],
  ["M9", 58.914, 138.585], ["M9", 58.914, 144.585], ["M9", 58.914, 150.585],
  ["M9", 64.314, 138.585], ["M9", 64.314, 144.585], ["M9", 64.314, 150.585],
  ["M9", 139.914, 138.585], ["M9", 139.914, 144.585], ["M9", 139.914, 150.585],
  ["M9", 145.314, 138.585], ["M9", 145.314, 144.585], ["M9", 145.314, 150.585],
  ["M9", 150.714, 138.585], ["M9", 150.714, 144.585], ["M9", 150.714, 150.585],
  ["M9", 226.314, 138.585], ["M9", 226.314, 144.585], ["M9", 226.314, 150.585],
  ["M9", 231.714, 138.585], ["M9", 231.714, 144.585], ["M9", 231.714, 150.585],
  ["M9", 237.114, 138.585], ["M9", 237.114, 144.585], ["M9", 237.114, 150.585],
  ["M9", 312.714, 138.585], ["M9", 312.714, 144.585], ["M9", 312.714, 150.585],
  ["M9", 318.114, 138.585], ["M9", 318.114, 144.585], ["M9", 318.114, 150.585],
  ["M9", 323.514, 138.585], ["M9", 323.514, 144.585], ["M9", 323.514, 150.585],
]
sources.VSS = [
  ["M9", 56.214, 8.985], ["M9", 56.214, 14.985], ["M9", 56.214, 20.985],
  ["M9", 61.614, 8.985], ["M9", 61.614, 14.985], ["M9", 61.614, 20.985],
  ["M9", 67.014, 8.985], ["M9", 67.014, 14.985], ["M9", 67.014, 20.985],
  ["M9", 142.614, 8.985], ["M9", 142.614, 14.985], ["M9", 142.614, 20.985],
  ["M9", 148.014, 8.985], ["M9", 148.014, 14.985], ["M9", 148.014, 20.985],
  ["M9", 153.414, 8.985], ["M9", 153.414, 14.985], ["M9", 153.414, 20.985],
  ["M9", 229.014, 8.985], ["M9", 229.014, 14.985], ["M9", 229.014, 20.985],
  ["M9", 234.414, 8.985], ["M9", 234.414, 14.985], ["M9", 234.414, 20.985],
  ["M9", 239.814, 8.985], ["M9", 239.814, 14.985], ["M9", 239.814, 20.985],
  ["M9", 315.414, 8.985], ["M9", 315.414, 14.985], ["M9", 315.414, 20.985],
  ["M9", 320.814, 8.985], ["M9", 320.814, 14.985], ["M9", 320.814, 20.985],
  ["M9", 326.214, 8.985], ["M9", 326.214, 14.985], ["M9", 326.214, 20.985],
  ["M9", 13.014, 52.185], ["M9", 13.014, 58.185], ["M9", 13.014, 64.185],
  ["M9", 18.414, 52.185], ["M9", 18.414, 58.185], ["M9", 18.414, 64.185],
  ["M9", 23.814, 52.185], ["M9", 23.814, 58.185], ["M9", 23.814, 64.185],
  ["M9", 99.414, 52.185], ["M9", 99.414, 58.185], ["M9", 99.414, 64.185],
  ["M9", 104.814, 52.185], ["M9", 104.814, 58.185], ["M9", 104.814, 64.185],
  ["M9", 110.214, 52.185], ["M9", 110.214, 58.185], ["M9", 110.214, 64.185],
  ["M9", 185.814, 52.185], ["M9", 185.814, 58.185], ["M9", 185.814, 64.185],
  ["M9", 191.214, 52.185], ["M9", 191.214, 58.185], ["M9", 191.214, 64.185],
  ["M9", 196.614, 52.185], ["M9", 196.614, 58.185], ["M9", 196.614, 64.185],
  ["M9", 272.214, 52.185], ["M9", 272.214, 58.185], ["M9", 272.214, 64.185],
  ["M9", 277.614, 52.185], ["M9", 277.614, 58.185], ["M9", 277.614, 64.185],
  ["M9", 283.014, 52.185], ["M9", 283.014, 58.185], ["M9", 283.014, 64.185],
  ["M9", 56.214, 95.385], ["M9", 56.214, 101.385], ["M9", 56.214, 107.385],
  ["M9", 61.614, 95.385], ["M9", 61.614, 101.385], ["M9", 61.614, 107.385],
  ["M9", 67.014, 95.385], ["M9", 67.014, 101.385], ["M9", 67.014, 107.385],
  ["M9", 142.614, 95.385], ["M9", 142.614, 101.385], ["M9", 142.614, 107.385],
  ["M9", 148.014, 95.385], ["M9", 148.014, 101.385], ["M9", 148.014, 107.385],
  ["M9", 153.414, 95.385], ["M9", 153.414, 101.385], ["M9", 153.414, 107.385],
  ["M9", 229.014, 95.385], ["M9", 229.014, 101.385], ["M9", 229.014, 107.385],
  ["M9", 234.414, 95.385], ["M9", 234.414, 101.385], ["M9", 234.414, 107.385],
  ["M9", 239.814, 95.385], ["M9", 239.814, 101.385], ["M9", 239.814, 107.385],
  ["M9", 315.414, 95.385], ["M9", 315.414, 101.385], ["M9", 315.414, 107.385],
  ["M9", 320.814, 95.385], ["M9", 320.814, 101.385], ["M9", 320.814, 107.385],
  ["M9", 326.214, 95.385], ["M9", 326.214, 101.385], ["M9", 326.214, 107.385],
  ["M9", 13.014, 138.585], ["M9", 13.014, 144.585], ["M9", 13.014, 150.585],
  ["M9", 18.414, 138.585], ["M9", 18.414, 144.585], ["M9", 18.414, 150.585],
  ["M9", 23.814, 138.585], ["M9", 23.814, 144.585], ["M9", 23.814, 150.585],
  ["M9", 99.414, 138.585], ["M9", 99.414, 144.585], ["M9", 99.414, 150.585],
  ["M9", 104.814, 138.585], ["M9", 104.814, 144.585], ["M9", 104.814, 150.585],
  ["M9", 110.214, 138.585], ["M9", 110.214, 144.585], ["M9", 110.214, 150.585],
  ["M9", 185.814, 138.585], ["M9", 185.814, 144.585], ["M9", 185.814, 150.585],
  ["M9", 191.214, 138.585], ["M9", 191.214, 144.585], ["M9", 191.214, 150.585],
  ["M9", 196.614, 138.585], ["M9", 196.614, 144.585], ["M9", 196.614, 150.585],
  ["M9", 272.214, 138.585], ["M9", 272.214, 144.585], ["M9", 272.214, 150.585],
  ["M9", 277.614, 138.585], ["M9", 277.614, 144.585], ["M9", 277.614, 150.585],
  ["M9", 283.014, 138.585], ["M9", 283.014, 144.585], ["M9", 283.014, 150.585],
]

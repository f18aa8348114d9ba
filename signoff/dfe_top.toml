include = "signoff/dfe_top.limits.toml"
design = "designs/dfe_top.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/dfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top_shift.sdc"]

[files]
synth = "build/dfe_top/synth/dfe_top.v"
def = "build/dfe_top/place/dfe_top.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# the hardened tile, by the views written from its own layout
[[macro]]
name = "dfe_tile"
lef = "build/dfe_top/views/dfe_tile.lef"
lib = { slow = "build/dfe_top/views/dfe_tile_slow.lib", typical = "build/dfe_top/views/dfe_tile_typical.lib", fast = "build/dfe_top/views/dfe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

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
def = "build/dfe_tile/place/dfe_tile.def"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

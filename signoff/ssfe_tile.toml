include = "signoff/ssfe_tile.limits.toml"
design = "designs/ssfe_tile.json"

[files]
synth = "build/ssfe_tile/1_synth.v"
odb = "build/ssfe_tile/final.odb"
gds = "build/ssfe_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssfe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssfe_tile_shift.sdc"]

# Tile ports keep 30% of the period inside the tile, from the mean clock arrival at its registers, and give
# the top's flight the other 70%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops before placement and stitches the chains after it"

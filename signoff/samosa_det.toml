include = ["signoff/samosa_det.limits.toml", "signoff/samosa_det.feed.toml"]
design = "designs/samosa_det.json"

# The top has 16 hardened tiles and about 56,000 cells of its own, so every tool gets three times its
# time-out.
patience = 3

[files]
synth = "build/samosa_det/1_synth.v"
odb = "build/samosa_det/final.odb"
gds = "build/samosa_det/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/samosa_det.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/samosa_det_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "ssfe_tile"
lef = "build/ssfe_tile/views/ssfe_tile.lef"
gds = "build/ssfe_tile/final.gds"
lib = { slow = "build/ssfe_tile/views/ssfe_tile_ss.lib", typical = "build/ssfe_tile/views/ssfe_tile_tt.lib", fast = "build/ssfe_tile/views/ssfe_tile_ff.lib" }

# Ports that the locked budgets leave open: drivers and loads of every port, and the scan, reset and clock
# pins, which carry no functional budget.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops before placement and stitches the tiles' chains and its own after it"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request", "u_reg_block.core_ack"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.hold_write", "u_reg_block.hold_address", "u_reg_block.hold_data", "u_reg_block.core_rdata"]
reason = "held stable while the handshake runs and taken only on the synchronized request or acknowledge"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers while shifting, and the pins are held inactive"

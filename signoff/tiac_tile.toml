# ============================================================================
# tiac_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/tiac_tile.limits.toml"
design  = "designs/tiac_tile.json"

# Built views; the names follow the flow's build folder
[files]
synth = "build/tiac_tile/synth.v"
odb   = "build/tiac_tile/final.odb"
gds   = "build/tiac_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tiac_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiac_tile.shift.sdc"]

# The top's SRAMs, simulated in the top's bench around the tile. The
# platform's model ORs each write into the old word, so the project's
# model stands in.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

# Scan chains are stitched into the placed design
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement by the project's own script; the RTL ties the scan outputs low"

# Port budgets of the tile, derived from the top's register-to-pin paths
# (the derivation is in the tile's functional SDC). The first entry that
# names a port and has the key binds; shift comes first.
[[timing.port]]
name     = ["*"]
modes    = ["shift"]
input_ns = [0.020, 4.500]
output_ns = [0.0, 4.500]

[[timing.port]]
name     = ["clk"]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["fd_*", "ctl_*"]
input_ns = [0.020, 0.150]

[[timing.port]]
name      = ["q_*"]
output_ns = [0.0, 0.485]

[[timing.port]]
name      = ["*"]
input_ns  = [0.020, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

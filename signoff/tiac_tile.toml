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

# ============================================================================
# tiac_top.common.toml : modes, macros, scan and crossings of the top
# ============================================================================
# Included by tiac_top.toml, and by tiac_top_eco.toml of the metal-only ECO
# (commit ffb806f), which judge the same top with the same modes and tiles.

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tiac_top.func.sdc", "constraints/tiac_top.func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiac_top.shift.sdc"]

# Long-term sum SRAMs. The platform's model ORs each write into the old
# word and reads X without ren_in, so the project's model stands in.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

# The tile, hardened at its own level and placed eight times
[[macro]]
name = "tiac_tile"
lef  = "build/tiac_tile/views/tiac_tile.lef"
gds  = "build/tiac_tile/final.gds"
lib  = { slow = "build/tiac_tile/views/tiac_tile_slow.lib", typical = "build/tiac_tile/views/tiac_tile_typical.lib", fast = "build/tiac_tile/views/tiac_tile_fast.lib" }

# Scan chains are stitched into the placed design
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement by the project's own script, and each scan output gated by test_mode; the RTL ties the scan outputs low"

# Resets: asynchronous assertion, two-flop release in their own domain
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "the specification's resets are asserted asynchronously and released at an edge of their own clock through tiac_rst_sync; the registers that the other domain reads (req_ring, settings_ring, toggle_ring; ack_compute, read_compute and their access block) take the crossing reset of their domain, the output of one register of that clock without an asynchronous clear that samples the synchronizer's second stage (tiac_rst_sync, rst_n_cross), so their reset asserts at an edge from a register of their own clock and is timed like their data; it releases with the synchronized reset (compute) or one ring_clk edge after it (ring)"

# Handshake strobes between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring*req_ring*", "u_ring*ack_compute*", "u_ring*toggle_ring*", "u_ring*toggle_compute*"]
reason = "access request and acknowledge, settings toggle and its return, each through tiac_sync"

# Fields held stable while their strobe crosses
[[crossing]]
scheme = "qualified"
from   = ["u_ring*req_write*", "u_ring*req_addr*", "u_ring*req_wdata*", "u_ring*settings_ring*", "u_ring*read_compute*"]
reason = "request fields held while the request is high, settings snapshot held until its toggle returns, answer held while the acknowledge is high"

# Scan inputs in functional mode: the func mode's second SDC makes their
# paths false (scan_en = 0), so sign-off counts them as asynchronous inputs
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "scan_en is held at 0 in functional mode, so the tiles' scan flops ignore their scan inputs; the bench drives random scan inputs through every function phase and matches the model"

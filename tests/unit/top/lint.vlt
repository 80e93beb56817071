// ============================================================================
// lint.vlt : Verilator waivers for the top's own units
// ============================================================================

`verilator_config

// test_mode is static in each mode and steers nothing in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_top.sv" -match "*'test_mode'*"

// The top's own chains 32 to 39 are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_top.sv" -match "*'scan_in'[39:32]*"

// cor_valid is taken from tile 4 alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_top.sv" -match "*'q_valid'*"

// Used with N_STAT = 2 only
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_feed.sv" -match "*'q3'*"

// Constants of the shared package that a unit does not use
lint_off -rule UNUSEDPARAM -file "*rtl/tiac_pkg.sv"

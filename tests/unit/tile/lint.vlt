// ============================================================================
// lint.vlt : Verilator waivers for the tile
// ============================================================================

`verilator_config

// Scan chains are stitched after synthesis; the RTL leaves scan_in unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_tile.sv" -match "*'scan_in'*"

// Used with N_STAT = 2 only
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_tile.sv" -match "*'nb_q3_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_stat.sv" -match "*'first_tile'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_stat.sv" -match "*'wnum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_tctl.sv" -match "*'stat_cp'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiac_tctl.sv" -match "*'stat_measured'*"

// Constants of the shared package that the tile does not use
lint_off -rule UNUSEDPARAM -file "*rtl/tiac_pkg.sv"

# ============================================================================
# pdn.tcl : tile grid, M1 to M5, pins on M5
# ============================================================================
# Rails on M1 and M2 follow the rows. Vertical M5 straps carry the supply
# and are the tile's supply pins, which the top joins from M6. A strap pair
# every 5.4 um keeps each row's M2 rail within 2.7 um of a strap.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}

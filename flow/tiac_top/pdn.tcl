# ============================================================================
# pdn.tcl : top grid, M1 to M7, joining the tiles' M5 pins
# ============================================================================
# Rails on M1 and M2 and M5 straps feed the band's cells. M6 and M7 straps
# cover the whole core, so they cross the tiles and join the tiles' M5
# supply pins from M6. M6 to M7 vias keep a cut pitch of 0.34 x 0.08 um, as
# the default arrays break the deck's V6 spacing.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tiles: their M5 straps join the top's M6
define_pdn_grid -name tile_join -macro -cells tiac_tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tile_join -layers {M5 M6}

# SRAMs: their M4 pins join M5 straps over them
define_pdn_grid -name sram_join -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram_join -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram_join -layers {M4 M5}
add_pdn_connect -grid sram_join -layers {M5 M6}

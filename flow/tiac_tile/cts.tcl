# ============================================================================
# cts.tcl : the tile's tree settings
# ============================================================================
# The tile keeps the tree builder's defaults: run tile_7's registers lie
# within 11 ps of each other in flat timing.
set tree_options {}

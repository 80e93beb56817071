# Puppis-TIAC tile: the specification's limits for the level tiac_tile.
kind = "block"
kit = "asap7"
cells = 48000                     # ceiling: twice the planned 24,000 cells of one tile

[limits]
ir_drop_pct = 1.5                 # static drop per rail: the tile's half of the 3% that it shares with the top

[routing]
top_layer = "M5"                  # the tile routes on M1 to M5
top_supply_layer = "M5"

[[timing.clock]]                  # compute clock, 1.125 GHz, in functional mode
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]   # [hold, setup]

[[timing.clock]]                  # scan shift at 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                  # any other clock: the same uncertainty
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Outline, set at RTL freeze: 1:2 at 58% utilization of the placed cells.
# The placed cells of run tile_7 (about 3,200 um2) fill a 54.0 x 108.0 um die
# (5,832 um2, core 51.84 x 105.84 um inside the 1.08 um margins) to 58.3%.
[[goal]]
figure = "die_area_um2"
max = 5900

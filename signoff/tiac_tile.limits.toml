# Puppis-TIAC tile: the specification's limits for the level tiac_tile.
kind = "block"
kit = "asap7"
cells = 48000                     # ceiling: twice the planned 24,000 cells of one tile

[limits]
ir_drop_pct = 3                   # static drop per rail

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

.. ============================================================================
.. release_1_3.rst : release 1.3 work: the top's clock by structure, the
..                   tile's views with the trunk's slew, spare cells
.. ============================================================================

=====================================================
Release 1.3: clock trials and run release_1_3a
=====================================================

1. Trials of the top's clock structure
======================================

Each trial ran the top's placement and tree stages, and the route stage
up to its balance on the global route (scripts/route_probe.tcl), on
release 1.2's floorplan and power grid database (run release_1_2_clean)
with release 1.2's tile views, at 8 threads. The figures are late
arrivals at SS of the leaves' registers (scripts/leaf_report.tcl); the
tiles' registers are their clock pin plus the slow view's insertion
(213.1 ps). None of these trials was routed in detail.

=======  ============================================  ==========================  ==========================
trial    change                                        tree stage, placement       global route, before the
                                                       estimate                    route stage's balance
=======  ============================================  ==========================  ==========================
clk_1    gates copied by tile column and channel (33   leaves 398.3 to 492.2 ps,   not run
         gates), BUFx4 taps, BUFx4/BUFx8 trees,        tiles 415.5 ps; u_icg_seq's
         balance against the tiles with BUFx2          copies of 1,008 and 832
                                                       registers 437 to 492 ps
clk_2    groups of at most 300 registers (51 gates)    leaves 401.2 to 541.7 ps;   not run
                                                       up to 12 gates on a BUFx4
                                                       tap, 20 to 60 ps late
clk_3    SRAM pins on copies of their own, BUFx12f     leaves 399.0 to 431.6 ps    leaves 461.0 to 580.0 ps,
         taps, clocks on M4 and M5 only (53 gates)                                 tiles 496.1 ps; trunk's
                                                                                   east half 28 ps after its
                                                                                   west half; the tree
                                                                                   builder moved the gates up
                                                                                   to 53 um from their taps
clk_4    gates held FIRM through the tree builder,     leaves 399.2 to 478.1 ps    leaves 456.5 to 551.5 ps,
         clocks on M4 to M7                                                        tiles 470.8 ps; an ICGx1
                                                                                   drove 12.7 fF with 198 ps
                                                                                   of slew (96 ps)
clk_5    every copy an ICGx4, BUFx12f tree roots       leaves 399.0 to 431.6 ps,   leaves 439.7 to 487.8 ps,
                                                       tiles 415.5 ps              tiles 453.4 ps; after the
                                                                                   balance 434.4 to 476.1 ps;
                                                                                   no clock guide over a tile
=======  ============================================  ==========================  ==========================

Trial clk_5 is the structure of doc/plan.rst, section 4.1. Its segments
at SS and FF (scripts/clock_segments.tcl, one corner a session, global
route with the trunk's spacing rule) give the plan's budget: top
registers 439.6 to 490.2 ps and tiles' registers 447.2 to 459.5 ps at SS
(spread 50.7 ps), 275.8 to 317.4 ps and 289.6 to 294.7 ps at FF
(41.6 ps). Without the trunk's spacing rule the same global route read
the tiles at 470.8 to 496.4 ps and the spread at 65.9 ps: the rule moves
the trunk's route, and the script now applies it as the route stage does.

2. Robustness probes (make clock-probes, run release_1_3a)
==========================================================

``make clock-probes`` ran on run release_1_3a's tree stage (section 3):
the base re-runs the route stage up to its balance on that run's tree
database, and each probe runs the placement with one perturbation, the
tree stage and the route stage up to its balance (scripts/place_probe.tcl,
scripts/route_probe.tcl), four runs of 2 threads side by side, 00:28 to
00:41 UTC. The flow itself runs at 8 threads, so each probe also differs
from the flow's placement by its thread count. The figure is the latest
leaf's late arrival at SS on the global route before the route stage's
balance inserts any delay (scripts/leaf_report.tcl); the over-tile figure
counts the global route's guide boxes of clock nets over a tile (on M6 and
above anywhere over it, on M4 or M5 more than 2 um inside its outline).

===========  ==================================  ============  ========  ============  ==================
probe        perturbation                        latest leaf   against   tiles'        clock guides over
                                                                base     registers     a tile
===========  ==================================  ============  ========  ============  ==================
base         none (the flow's tree database)     517.2 ps                472.4 ps      none of 805 nets
scan_gates   the 40 scan-output gates after      517.6 ps      +0.4 ps   475.5 ps      none of 803 nets
             stitching, commit 21145c0's script
pad          one site more of padding each side  508.4 ps      -8.8 ps   475.0 ps      none of 765 nets
density      target density 0.75 for 0.70        513.0 ps      -4.2 ps   470.9 ps      none of 792 nets
===========  ==================================  ============  ========  ============  ==================

Each probe lies within 20 ps of the base, and no top clock guide crosses a
tile. In release 1.2 the first probe's change alone (run release_1_2a)
moved the latest leaf from 548.5 to 624.9 ps. The base's figure is the
route stage's own (route.log of run release_1_3a, the same line).

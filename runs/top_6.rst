.. ============================================================================
.. top_6.rst : the top with the designed clock distribution (first attempt)
.. ============================================================================

===========================================================
Run top_6: the top with the designed clock distribution
===========================================================

1. Run
======

``make top`` (8 threads) from synthesis, on the tile of run tile_9. It is
the first attempt of the designed distribution (doc/plan.rst section 4.1;
design review section 2), and the first run in the RTL-freeze outline.

Changes against run top_5, each with its reason:

======================================  =================================================
change                                  reason
======================================  =================================================
totals' decodes registered a cycle      setup func SS -49.3 ps, u_seq/tick into the
ahead (RTL)                             totals' enables (run top_5 sign-off)
tiles 54.0 x 108.0 um, channels         die-area goals at RTL freeze; channels of
9.936 um, die 505.872 x 170.64 um       10.368 um from per-tile rounding (review R3-12)
tiles' scan ports on the south edge     output setup -90.4 ps on tile 0's scan_out
under each tile                         ports, 490 um from the east edge
trunk H-tree to the tiles' clock pins   tiles' registers 93 ps apart, routed (run top_5)
and a gate feeder, built by script;
double width and spacing on its nets
builder trees only behind the gates,    the builder's bare-wire H-tree levels: 72 to
a buffer every 60 um and at branching   140 ps inside a gate's branch (run top_5)
points over 60 um, clusters of 25 um
branch balance on the late arrival of   review R3-1 to R3-3, R3-7
every sink; SRAMs' and registers'
trees behind u_seq's gate apart; the
tiles as one branch behind the trunk
leaf balance on the global route        review R3-6: leaves of one branch 100 ps apart
slew repaired 20% under the limit at    12 slew pins over the limit at SS (run top_5)
the route stage; cells over macros
pulled into the rows before legalizing
======================================  =================================================

2. Stages
=========

==========  ======================================================================
stage       result (flow reports, flow SDC)
==========  ======================================================================
synthesis   47,660 cells (47,646 standard cells with the 8 tiles and 6 SRAMs)
floorplan   die 505.872 x 170.64 um (86,322 um2), band 58.3 um; 7,226 scan flops
place       WNS -61.7 ps before repair, +1.7 ps after (clocks ideal); 48,221
            cells, SLVT 11.7%; 1,392 and 307 buffers on long wires; u_spur's
            cells in one region beside the east SRAMs (x 194 to 382 um, the
            middle 90%)
cts         trunk: 8 tile pins, 4 gates, 0 other sinks, trunk line at y 56.43 um;
            balance on the placement estimate at 453.7 ps, every branch
            within 6.3 ps; 3,609 hold buffers; WNS +8.2 ps, hold -7.3 ps;
            52,517 cells, SLVT 10.8%; 357 cells pulled into the rows
route       balance on the global route at 465.2 ps, branches within 7.4 ps;
            leaf balance: 458 leaves from 417.9 to 518.1 ps (median 467.9),
            1,368 delay buffers on 457 leaves and 3 ahead of the trunk, target
            518.1 ps; repair_design 113 buffers on 58 nets; setup WNS +5.4 ps;
            hold -13.4 ps before and +7.4 ps after 36 hold buffers (RSZ-0064:
            not every endpoint within its 15 ps margin)
==========  ======================================================================

The congestion picture (doc/images/tiac_top_congestion.png, from the tree
stage's database) shows the band's upper middle, between the sequencer and
the tiles' lower edge, over 80%, as in run top_5.

Detailed routing took 2 hours 18 minutes (top_5: about 1 hour): 25,537
violations after the first pass, 4,581 after the first optimization
iteration, under 100 from the fifth on, and 15 at the end of all 64
iterations (peak memory 39.7 GB). All 15 are of the kind "Rect Only" on M5,
on three trunk nets (trunk_gates_net, trunk_east_pair0_net,
trunk_east_pair1_net), where a wire of the double width rule (0.048 um on
M5) turns or meets a via: ASAP7's M5 takes rectangles only. The trunk's rule
must leave M5 at the single width, or the trunk must stay on M6 and M7, as
the issue asked; the next run does one of the two. Wire: 562,683 um, 664,798
vias.

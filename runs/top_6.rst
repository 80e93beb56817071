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

ECO stage on the extraction (flow/eco.tcl): setup -87.0 ps at SS before any
swap (u_seq/lane_c[3]). The new clock pass read clk's registers from 462.4
to 536.9 ps and made 514 swaps in 8 rounds; its best round (the fourth)
held them within 484.2 to 525.3 ps, and it ended at 484.2 to 532.3 ps: one
leaf toggled between two flavours in the last four rounds. The pass should
keep its best round; it does not yet. The hold pass made 7 swaps (FF worst
-3.2 to +3.0 ps, one endpoint without a candidate), the setup pass 441
(SS worst -71.6 to +0.3 ps, SLVT 11.4%). Finish: 55,856 cells, 7,764.5 um2.

3. Sign-off
===========

``signoff run signoff/tiac_top.toml --record`` on run top_6's layout (first
run): SIGNOFF FAIL, 23 checks pass; failed routing, drc and levels; open
slack, clocks and electrical.

===========  =====================================================================
check        result
===========  =====================================================================
slack        46 of 48 items pass: setup func SS +0.3 ps; hold -2.5 ps at SS on
             one endpoint (u_ctl/g_tile[4].accept_copy QN to
             u_feed/fd_data[429] SI), func and shift
clocks       14 of 16 pass: port skew 22.8 ps (limit 44.4), clock skew 50.0 ps
             and latency 473.5 ps at the top's own registers; clock slew 78.1 ps
             at TT on 25 leaf pins of u_icg_feed's tree (limit 60)
electrical   1 pin over 320 ps at SS, u_feed/_2938_/Y 0.3226 ns
ir           pass: 1.330% (9.31 mV), limit 1.5%
routing      15 Rect Only markers on M5 on the trunk's nets
drc          79 markers of M4/M5/M6/M7.W.3 and M5.AUX.3, all on the trunk's
             double-width wires; stock blocks have none
levels       failed: the tile's GDS had been written again by make (the ECO
             script changed, so the tile's ECO, finish and GDS stages ran
             again, with the same layout and views); run tile_10 judged the
             new file (SIGNOFF PASS, the figures of run tile_9)
power        79.00 mW, the tiles left out while levels failed
lvs, equiv,  pass
crossings,
gatesim,
mutants,
coverage
===========  =====================================================================

The second run, after run tile_10 had judged the tile's new GDS, took 25.6
minutes: SIGNOFF FAIL, 24 checks pass (levels now passes); failed routing
and drc; open slack, clocks and electrical, with the figures above; power
208.16 mW with the tiles. Excerpt: runs/tiac_top_signoff.txt.

4. Own checks
=============

On the flow's final netlists and SPEF of run top_6 and the tile's final
netlist and SPEF (the layout of runs tile_9 and tile_10):

=================  ===============================================================
check              result
=================  ===============================================================
flat_timing        FAIL. func SS: setup -9.7 ps (u_seq/pair_corr[0][7], 3
                   endpoints), hold -2.5 ps, clk skew 56.2 ps (limit 100),
                   insertion 540.4 ps (limit 595); func FF: setup +227.0 ps,
                   hold -5.7 ps (u_tile_3/next_tile_q[9], the neighbour
                   exchange from tile 2), skew 61.1 ps, insertion 348.3 ps;
                   shift SS hold -2.5 ps; shift FF hold -5.7 ps
slvt_share         PASS, top 11.4% of 55,869 cells; tile 21.1% of 23,884 cells
scan_flush         PASS: tile 4 chains, 2,904 flops; top 40 chains, 30,458
                   flops (every scan flop of the netlist), longest 1,017
ir_split           PASS, tile 0.243%, top 1.330% (1.5% each)
idle_ratio         not run on run top_6's netlists
=================  ===============================================================

Register arrival at SS by group, late derate in (flat_timing's table):
tiles 0 to 3 522.2 to 540.4 ps, tiles 4 to 7 512.4 to 526.0 ps (each tile
within 11 ps), u_seq 500.3 to 520.4 ps, u_feed 484.3 to 539.8 ps, u_spur
501.0 to 523.0 ps, u_ctl 496.0 to 518.4 ps, SRAMs 501.7 to 525.5 ps. In run
top_5 the same table spread from 465.0 to 643.6 ps. The west half of the
H-tree reaches its tiles about 12 ps after the east half; the neighbour
exchange between tiles 2 and 3 misses hold at FF by 5.7 ps. The largest
spread is left inside u_icg_feed's tree (55 ps), whose leaves stand in the
channels between the tiles.

5. Next
=======

- Trunk rule: odd width multiple or single width with double spacing, and
  no M5 (routing, drc); route the trunk before the signal nets.
- Trunk symmetry: measure the two halves on the extraction and trim the
  late half by flavour, as the clock pass does for leaves.
- Clock pass: keep the best round.
- u_icg_feed's leaves in the channels: clock slew at TT and the 55 ps spread.
- Hold: the one scan input at SS and the tile-to-tile exchange at FF.

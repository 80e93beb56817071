.. ============================================================================
.. top_8.rst : the release layout with a hold margin at the tiles' pins
.. ============================================================================

=====================================================
Run top_8: 14 ps more hold margin at the tiles' pins
=====================================================

1. Run
======

``make -j2 tile top THREADS=8`` in a copy of run release_1_0's build
folder, so that every stage before the ECO is the release run's (same
keys); then ``signoff run`` at each level and the four flat timing runs.
The tile's ECO, finish and views ran again, since the ECO script changed;
its layout and views are those of the release run.

Change against run release_1_0, with its reason:

=====================================  ==================================================
change                                 reason
=====================================  ==================================================
hold ends at a tile's input pin, or    flat hold -1.1 ps (SS) and -1.5 ps (FF) on such
starting at a tile's output pin, are   ends, 13.6 to 14.9 ps under the views' slack
mended to 12 + 14 = 26 ps at the top   (runs/release_1_0.rst, section 6)
=====================================  ==================================================

By the views after the release's swaps, 131 such ends and 13 others lie
under their margins at FF.

2. Attempts
===========

The first attempt (commit 17515fc) wrote the FF end list with three fields
a line; the insert pass reads two, so it read none of them and buffered
only the 7 ends under the margin at SS (14 buffers). It was stopped in its
first incremental route. The second attempt (commit 69d1e7e) writes each
end with its deficit and buffers all 144 ends.

3. Results
==========

Second attempt: ``make`` from 03:44:36 to 04:29:42 (tile ECO to views 4
minutes, views identical; top ECO 38 minutes), tile sign-off 6.1 minutes,
top sign-off 17.8 minutes.

==========  ======================================================================
stage       result
==========  ======================================================================
eco         the swaps as in run release_1_0 (732 clock, 81 FF and 1 SS hold,
            274 setup; SS +10.5 ps, SLVT 11.7%). Round 1: 144 ends under
            their margins at FF (131 at a tile pin, under 26 ps), 188 hold
            buffers on 144 ends, 8 clock leaf nets split, 5 drivers
            enlarged; the first route stopped on DRT-1231 at u_seq/lane_c[9]
            SE, the second ended clean. Round 2: 29 ends (8 at a tile pin),
            44 hold buffers, routed clean at the first attempt. After: FF
            hold +12.1 ps (u_feed/fd_data[281] SI), SS setup +10.5 ps
finish      56,387 cells, 7,820.9 um2, SLVT 11.6%
==========  ======================================================================

Sign-off (``signoff run`` without ``--record``, so ``record`` compared
the figures with run release_1_0's):

==========  ===============  ===========================================================
level       verdict          figures
==========  ===============  ===========================================================
tiac_tile   SIGNOFF PASS,    the release run's figures (same layout)
            27 checks
tiac_top    SIGNOFF PASS,    setup +10.5 ps (SS), hold +11.8 ps, 208.98 mW (TT), cell
            29 checks        area 7,821.5 um2, 563,170 um of wire; clock slew 57.9 ps
                             at TT (limit 60); port skew 23.0 ps at SS
==========  ===============  ===========================================================

Own checks on the sign-off runs' netlists and SPEF:

=================  ===============================================================
check              result
=================  ===============================================================
flat_timing        PASS. func SS: setup +1.2 ps, hold +13.4 ps, clk skew 76.6 ps
                   (limit 100), insertion 561.7 ps (limit 595); func FF: setup
                   +223.7 ps, hold +11.6 ps, skew 66.7 ps, insertion 352.0 ps;
                   shift SS and FF PASS with the same holds
slvt_share         PASS, top 11.6% of 56,400 cells
ir_split           PASS, tile 0.243%, top 1.323%
scan_flush         PASS, top 40 chains, 30,458 flops, longest 1,017
idle_ratio         PASS, 8.3%: 10.439 mW with the link down against 125.855 mW
=================  ===============================================================

The flat hold moved from -1.1 to +13.4 ps at SS and from -1.5 to +11.6 ps
at FF: the boundary margin covers the view-to-flat gap of section 6 of
runs/release_1_0.rst. The 232 hold buffers of the two rounds (61 in run
release_1_0) added 0.07 mW at TT and 12.4 um2 of cells. The clk skew grew
from 73.2 to 76.6 ps: u_sram_4's clock pin now arrives at 485.1 ps (488.9
ps in run release_1_0) and u_sram_5's at 498.4 ps (496.1 ps); the other
groups' bounds moved by 0.3 ps or less.

Run top_8 is a restart from the ECO stage on the release run's build, not
a run from an empty build. Every stage before the ECO has the release
run's keys and results, and run release_1_0 repeated run top_7's stages
exactly, so a clean ``make signoff`` at this commit is expected to give
the same layout; it has not been run.

Run release_1_1 (runs/release_1_1.rst) has since made it: one ``make
signoff`` from an empty build at commit ce3214a, whose stage inputs equal
this run's but for a comment in flow/eco.tcl, gave this run's ECO, sign-off
and flat timing figures.

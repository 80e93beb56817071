.. ============================================================================
.. release_1_2.rst : release 1.2, scan outputs gated; its run from an empty build
.. ============================================================================

==================================
Release 1.2: run release_1_2
==================================

1. Run
======

Run release_1_1's four-state check on its final netlists
(checks/xprop_netlist.sh) read 858 unknown output bits, all on
scan_out[37] to [39]: those chains end on registers without reset that the
function had not yet written. Release 1.2 holds every scan output of the
top at 0 while ``test_mode`` is 0: an AND2 with ``test_mode`` ahead of each
of the 40 ``scan_out`` port buffers (scripts/scan_out_gate.tcl), and a
chain of nine BUFx4 on ``test_mode``, one a group of gates. The RTL, the
tile and every stage of the top before its ECO are unchanged.

Run release_1_2 is ``make -j2 signoff THREADS=8`` on a clean clone of
commit 203251d, with the specification folder beside it and ``build/`` a
copy of run release_1_1's build folder less its sign-off and check
results, started 2026-12-25 12:08:39 UTC. The stage keys are the content
of each stage's inputs (scripts/stamp.sh), so make redid the stages whose
inputs changed, and kept the rest as run release_1_1 built them from an
empty build:

=====================  ===========================  ==========================
stage                  redone                       result
=====================  ===========================  ==========================
tile synthesis to      no (inputs unchanged)        run release_1_1's
route
tile ECO, finish,      yes: flow/eco.tcl changed    eco.odb, final.odb,
views                  (the new lines act at the    final.v and the four views
                       top only)                    byte for byte release_1_1's
top synthesis to       no (the tile's views are     run release_1_1's
route                  the same bytes)
top ECO, finish, GDS   yes: flow/eco.tcl and        section 4
                       scripts/scan_out_gate.tcl
sign-off, own checks   yes                          sections 5 and 6
=====================  ===========================  ==========================

Run release_1_2_clean (section 8) is ``make signoff`` from an empty
build at commit 37ad39e, whose stage inputs equal 203251d's. Every
database of both levels, the tile's views, the sign-off figures, the own
checks and the pictures came out the same as this run's.

2. First attempt: the gates at placement (run release_1_2a)
============================================================

Commit 21145c0 put the 40 gates in at the top's placement stage, after
scan stitching on the global placement (flow/place.tcl). Its four-state
check was tried first on a copy of run release_1_1's final database with
the gates added by the same script (no legalization; logic checks only):

=========================  ================================================
check                      result
=========================  ================================================
xprop_netlist.sh           CHECK xprop PASS, 0 unknown output bits in 400
                           cycles after reset (303 valid cycles, 45 ring
                           words)
scan_flush.sh tiac_top     CHECK scan_flush PASS, 40 chains, 30,458 flops,
                           longest 1,017
signoff --only equiv,      PASS, PASS, PASS, PASS (rtl 270 s); test_mode
structure, crossings, rtl  read by the gates, so its unread-input allowance
                           was dropped from signoff/tiac_top.toml
=========================  ================================================

``make -j2 signoff THREADS=8`` on a clean clone of 21145c0 (09:47:50 UTC)
was stopped by hand at 11:43:50 in the top's route stage. The placement
was close to run release_1_1's (48,274 cells against 48,221; the same
slack after repair, +1.7 ps setup, -26.8 ps hold), and the tree stage's
latency report read the same extremes. On the global route the leaf
balance did not:

===========================  ==================  ==================
route stage                  release_1_1         release_1_2a
===========================  ==================  ==================
latest leaf at SS            548.5 ps            624.9 ps
leaf delay buffers           1,455 on 457        3,499 on 456
                             leaves              leaves
tiles, buffers ahead of the  3                   7
trunk
hold at the route's repair   -16.9 ps, 1,873     -44.3 ps, 2,992
                             ends                ends
===========================  ==================  ==================

The two latest leaves (clkbuf_leaf_27 and _28 of u_icg_feed's tree, at
(444, 165) um in the channel between tiles 6 and 7) hang on
clknet_3_7_1_clk_feed, whose driver stands at (317.7, 168.2) um and which
also feeds a leaf at (350.5, 54.5) um. Its global route took 420 um for a
241 um box (190 um on M7, 101 um on M6, over tiles 5 and 6), with 121 ps
of wire delay and 360 to 402 ps of slew at the far leaves. The tree's
structure is the same in both runs (same pins, same places); only the
global route of that net moved. The balance then raises every leaf to the
latest, so the tiles' and the top's registers would have arrived at about
625 ps against the 595 ps insertion limit.

Probes on that placement (the tree stage at 4 threads, then the route
stage's global route and branch balance, the latest leaves listed):

==========================================  =================================
tree-net change after the tree builder      latest leaf at SS
==========================================  =================================
none (release_1_2a)                         624.9 ps (leaf 27)
a buffer for each group of loads over       588.2 ps (a register split off
60 um from the driver, registers included   its leaf net); leaf 27 575.8 ps
the same, leaf buffers only                 612.5 ps (leaf 27)
the same, each group buffer fed from the    branch target 582.8 ps, leaves
driver's input net                          to 684.0 ps
==========================================  =================================

None came back to run release_1_1's 548.5 ps. The clock of those channel
registers depends on how the global router crosses the tiles, and any
change to the placement can move it. The gates therefore went to the ECO
stage (commit 203251d), where they are placed and routed incrementally on
release_1_1's routed database, and the tree-net buffer script was dropped.
A second clean clone (11:44:49 to 11:53:07, commit 5d1787f with the first
probe's script) was stopped in the tile's stages once the probes showed
the script did not serve; it decided nothing.

3. Stage times
==============

Times are the file times of each stage's done marker and of sign-off's
reports; make.log holds the console output.

==================  ====================  ==========  ==================================
level               stage                 minutes     note
==================  ====================  ==========  ==================================
tile                ECO, finish, views    4.0         byte for byte release_1_1's
                                                      databases and views
top                 ECO                   37.7        12:12:36 to 12:50:17 UTC
top                 finish and GDS        1.9
tile                sign-off              4.4
top                 sign-off              16.9        drc most of it
own checks          flat timing           about 3     four runs side by side
own checks          scan flush, idle      40.3        one job
                    ratio, four-state
==================  ====================  ==========  ==================================

``make signoff`` returned 0 at 13:53:57 UTC.

4. The top's ECO
================

Every pass before the insert pass gave run release_1_1's result: 732 clock
swaps (spread 51.8 ps at the top's view), 81 FF and 1 SS hold swaps, 274
setup swaps (SS +10.5 ps), 144 hold ends under their margins at FF (131 at
a tile pin, under 26 ps).

==========  ======================================================================
pass        result
==========  ======================================================================
round 1     188 hold buffers on 144 ends, 8 clock leaf nets split, 5 drivers
            enlarged, and the 40 scan-output gates with 9 test_mode buffers
            (254 new or changed instances against 205 in run release_1_1).
            The first incremental detailed route stopped on DRT-1231 at
            u_seq/lane_c[9] SE, as in run release_1_1; the second, with that
            cell's nets rerouted too, ended clean (255 instances, 219 nets)
round 2     30 hold ends (9 at a tile pin), 46 hold buffers, routed clean at
            the first attempt (release_1_1: 29 ends, 44 buffers)
check       FF worst hold +12.1 ps by the views, SS worst setup +10.5 ps
finish      56,438 cells (release_1_1: 56,387), 7,825.5 um2, SLVT 11.6%
            (6,551)
==========  ======================================================================

5. Sign-off
===========

``signoff run --record`` at each level (console output in the run's make
log; excerpts in runs/tiac_tile_signoff.txt and runs/tiac_top_signoff.txt;
figures in runs/signoff.csv).

==========  ===============  ===========================================================
level       verdict          figures
==========  ===============  ===========================================================
tiac_tile   SIGNOFF PASS,    setup +53.7 ps (SS), hold +13.2 ps, 16.146 mW (TT), die
            27 checks        5,832 um2, cell area 3,372.5 um2, 85,056 um of wire,
                             11,942 timed endpoints; lock passes (release_1_1's
                             figures: the same layout)
tiac_top    SIGNOFF PASS,    setup +10.5 ps (SS), hold +11.7 ps, 208.97 mW (TT) with the
            29 checks        eight tiles, die 86,322 um2, cell area 7,826.1 um2, 563,880
                             um of wire, 33,174 timed endpoints; clock slew 57.9 ps at
                             TT (limit 60), port skew 23.0 ps at SS (limit 44.4); lock,
                             structure, equiv, rtl, drc, lvs and goals pass
==========  ===============  ===========================================================

After the record commit (68def96: empty signoff/pending, runs/signoff.csv
from this run), ``signoff run --release`` on the same build gave SIGNOFF
PASS at both levels: tiac_tile 28 checks, tiac_top 30 checks, the record
check included (the figures equal runs/signoff.csv; top 20 of 20 items).

The top's timed endpoints fall by 40 against run release_1_1: in func mode
``test_mode`` is 0 by case analysis, so the 40 ``scan_out`` ports are
constant. The structure check passes without the unread-input allowance
that ``test_mode`` had: the gates read it.

6. Own checks
=============

``make -j4 figures`` after both sign-off runs, on the sign-off runs'
netlists and parasitics (build/checks/figures.log).

=================  ===============================================================
check              result
=================  ===============================================================
utilization        PASS, tile 58.2% of the core (target 58% +- 1)
slvt_share         PASS, tile 21.1% of 23,884 cells; top 11.6% of 56,451
ir_split           PASS, tile 0.243%, top 1.323%, limit 1.5% each
flat_timing        PASS in all four runs. func SS: setup +1.3 ps, hold +13.2 ps,
                   clk skew 73.1 ps (limit 100), insertion 561.7 ps (limit 595);
                   func FF: setup +249.3 ps, hold +11.7 ps, skew 66.7 ps,
                   insertion 352.0 ps; shift SS: setup +630.5 ps, hold +13.2
                   ps; shift FF: setup +752.8 ps, hold +11.7 ps
scan_flush         PASS at both levels: tile 4 chains, 2,904 flops, longest 726;
                   top 40 chains, 30,458 flops (every scan flop of the two
                   netlists), longest 1,017; test_mode is 1 in the bench,
                   so the chains pass the gates
idle_ratio         PASS, 8.3%: 10.435 mW with the link down against 125.817 mW
                   on the workload; standard cells of both levels at TT,
                   activity from Verilator runs of the final netlists; the
                   SRAMs are left out, the clock tree is counted
xprop (netlists)   PASS, 0 unknown output bits in 400 cycles after reset (303
                   valid cycles, 45 ring words); scan_out is 0 with
                   test_mode at 0 (checks/xprop_netlist.sh, in make figures
                   from this run on)
alignment          PASS on the final netlists (tests/unit/top/alignment.sh
                   --netlist on the sign-off runs' final.v, run beside the own
                   checks; bench built in 23.2 min at 6 jobs, workload 6.6 min,
                   overload 4.4 min): BENCH PASS in both; 31 commits, every
                   lane fixed at one commit or more, spread 0, 120 cycles
                   from window end
=================  ===============================================================

Register arrival at SS through both levels, late derate in (func SS):

==============  =======  ===================
group           flops    arrival, ps
==============  =======  ===================
u_feed          1,708    499.4 to 561.7
u_seq           3,840    516.4 to 533.8
u_spur          1,402    516.6 to 538.2
u_ctl           91       509.2 to 532.0
u_ring (clk)    72       518.5 to 530.0
u_rst_sync      6        525.3 to 527.1
SRAM clocks     6        488.6 to 506.6
u_tile_0        2,904    522.5 to 533.4
u_tile_1        2,904    522.9 to 533.8
u_tile_2        2,904    529.7 to 540.5
u_tile_3        2,904    530.4 to 541.2
u_tile_4        2,904    515.7 to 526.5
u_tile_5        2,904    514.7 to 525.6
u_tile_6        2,904    523.4 to 534.3
u_tile_7        2,904    516.5 to 527.3
ring_clk        115      149.8 to 162.7
==============  =======  ===================

u_sram_0's clock pin (488.6 ps) and the feeders' latest registers
(561.7 ps) set the 73.1 ps spread; in run release_1_1 u_sram_4's pin at
485.1 ps set it (76.6 ps).

7. Figures that differ from run release_1_1
===========================================

=================  ==============  ==============  ====================================
figure             release_1_1     release_1_2     reason
=================  ==============  ==============  ====================================
four-state check   FAIL, 858 bits  PASS, 0         scan outputs gated by test_mode
on the netlists    on scan_out     unknown bits
                   [37..39]
top cells          56,387          56,438          40 gates, 9 test_mode buffers, 2
                                                   more hold buffers
top sign-off hold  +11.8 ps        +11.7 ps        round 2's routes moved
flat clk skew, SS  76.6 ps         73.1 ps         u_sram_4's clock pin 3.8 ps later
                                                   after the ECO's route
flat setup, FF     +223.7 ps       +249.3 ps       the scan_out ports are constant in
                                                   func mode
top timed          33,214          33,174          the same
endpoints
top power, TT      208.98 mW       208.97 mW
idle ratio         8.3%: 10.439 /  8.3%: 10.435 /  the scan outputs no longer follow
                   125.855 mW      125.817 mW      their chains' last registers
=================  ==============  ==============  ====================================

8. Run release_1_2_clean: make signoff from an empty build
===========================================================

Run release_1_2_clean is ``make -j2 signoff THREADS=8`` on a clean clone
of commit 37ad39e, with the specification folder beside it and ``build/``
an empty folder, started 2026-12-25 14:54:22 UTC; make returned 0 at
17:39:19 UTC (2 h 45 min). Commit 37ad39e changes no stage input against
203251d.

==================  ====================  ==========  ==================================
level               stage                 minutes     note
==================  ====================  ==========  ==================================
tile                synthesis to views    14.6        route 5.8, ECO 1.9
top                 synthesis             1.4         beside the tile's stages
top                 floorplan to tree     9.5         placement 5.8
top                 route                 50.1        15:18:28 to 16:08:34 UTC
top                 ECO                   36.9        16:08:34 to 16:45:25 UTC; one
                                                      DRT-1231 stop in round 1, as in
                                                      run release_1_2
top                 finish and GDS        1.6
tile, top           sign-off              18.3        both levels, to 17:05:21 UTC
own checks          all                   34.2        to 17:39:35 UTC
==================  ====================  ==========  ==================================

Comparison with run release_1_2 (``cmp`` on the files, and the sign-off
reports' figures key by key):

======================================  ==========================================
item                                    against run release_1_2
======================================  ==========================================
tile final.odb, views LEF and Liberty   the same bytes
top place.odb, cts.odb, route.odb,      the same bytes
eco.odb, final.odb
synth.v of both levels                  differ only in the source paths that
                                        Yosys writes into its attributes
final.gds of both levels                differ only in the GDS time stamp
sign-off figures, both levels           the same: every key of report.json but
                                        run times, folder names and the input
                                        hashes of synth.v and final.gds
own checks (make figures)               the same CHECK lines, all PASS
commit alignment on the netlists        PASS, the same table (31 commits, spread
                                        0, 120 cycles); bench built in 18.7 min
                                        at 6 jobs, workload 7.1 min, overload
                                        3.4 min
pictures                                the routed tile, the routed top and the
                                        top's congestion picture, rendered again
                                        from this run, are the committed files'
                                        bytes
======================================  ==========================================

``signoff run --release`` on this run's build (own ``--out`` a level):
SIGNOFF PASS at both levels, started 17:52 UTC at 4 cores a level:
tiac_tile 28 checks, tiac_top 30 checks, the record check included (the
figures equal runs/signoff.csv; top 20 of 20 items). The top's run took
44 minutes beside the alignment bench.

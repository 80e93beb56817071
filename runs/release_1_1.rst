.. ============================================================================
.. release_1_1.rst : release 1.1, both levels from an empty build
.. ============================================================================

==================================
Release 1.1: run release_1_1
==================================

1. Run
======

``make -j2 signoff THREADS=8`` on a clean clone of commit ce3214a with an
empty ``build/`` (a link to a new folder under ``/var/cache``), started
2026-12-25 05:55:12 UTC on a 15-core machine with 47 GiB. The
specification folder stood beside the clone, so sign-off's lock check ran
at both levels (2 of 2 items each).

Against run release_1_0 (commit 08d9a78) the one change to a stage's input
is the top's ECO (commit 69d1e7e): hold ends at a tile's input pin, or
starting at a tile's output pin, are mended to 12 + 14 = 26 ps by the
views. Run top_8 tried it as a restart from the ECO stage on the release
build; this run confirms it from an empty build. Later commits, up to the
one that records this run, add probes, targets and documents and change no
stage's input (``git diff`` of the Makefile's stage rules, flow/, scripts/
read by the stages and constraints/ is empty).

Every stage before the top's ECO gave the release run's result: the top's
route database is byte for byte that of run release_1_0 (562,691 um of
wire). The ECO and everything after it gave run top_8's figures.

2. Stage times
==============

Times are those at which each stage's log and database appeared (a watch
over the build folder every 20 s), so each is good to about 20 s. Fewer
other jobs ran beside it than beside run release_1_0, so its stages took
less time.

==================  ================  ==========  ==================================
level               stage             minutes     note
==================  ================  ==========  ==================================
tile                synthesis         1.0         23,230 cells
top                 synthesis         1.7         47,646 cells
tile                floorplan to      13.0        place 2.3, tree 1.0, route 5.4,
                    views                         ECO 1.7, finish and GDS 0.7,
                                                  views 1.7
top                 floorplan, grid   1.7         waits for the tile's views
top                 placement         5.4
top                 tree              2.3
top                 route             49.0        detailed route 24.4 (0 violations,
                                                  peak 14.4 GB)
top                 ECO               34.9        round 1: 188 hold buffers (two
                                                  routes, the first stopped on
                                                  DRT-1231); round 2: 44
top                 finish and GDS    1.7
tile                sign-off          3.7
top                 sign-off          13.8        drc 826 s of it
own checks          flat timing       2 to 4      four runs side by side
own checks          scan flush and    31.7   one job
                    idle ratio
==================  ================  ==========  ==================================

From start to the end of the top's sign-off: 2 h 6 min; to the end of the
own checks (``make signoff`` returned 0): 2 h 38 min 15 s (08:33:27 UTC).

3. Sign-off
===========

``signoff run --record`` at each level (console output in the run's make
log; excerpts in runs/tiac_tile_signoff.txt and runs/tiac_top_signoff.txt;
figures in runs/signoff.csv).

==========  ===============  ===========================================================
level       verdict          figures
==========  ===============  ===========================================================
tiac_tile   SIGNOFF PASS,    setup +53.7 ps (SS), hold +13.2 ps, 16.146 mW (TT), die
            27 checks        5,832 um2, cell area 3,372.5 um2, 85,056 um of wire,
                             11,942 timed endpoints; lock passes
tiac_top    SIGNOFF PASS,    setup +10.5 ps (SS), hold +11.8 ps, 208.98 mW (TT) with the
            29 checks        eight tiles, die 86,322 um2, cell area 7,821.5 um2, 563,170
                             um of wire, 33,214 timed endpoints; lock, drc, routing,
                             clocks, electrical, ir, lvs, levels and goals pass
==========  ===============  ===========================================================

Not applicable at both levels: frozen, rebuilt, faults, record (figures
written, nothing to compare with); antenna (the kit has no antenna rules);
macros and levels at the tile.

4. Top stages
=============

==========  ======================================================================
stage       result
==========  ======================================================================
route       as run release_1_0 (same database): 11 trunk nets on the
            single-width, double-spacing rule; 1,455 leaf delay buffers;
            2,028 hold buffers; 0 violations after detailed route
eco         swaps as in run release_1_0: 732 clock, 81 FF and 1 SS hold, 274
            setup (SS +10.5 ps). Round 1: 144 ends under their margins at FF
            (131 at a tile pin, under 26 ps), 188 hold buffers, 8 clock leaf
            nets split, 5 drivers enlarged; the first route stopped on
            DRT-1231 at u_seq/lane_c[9] SE, the second ended clean. Round 2:
            29 ends (8 at a tile pin), 44 hold buffers, routed clean at the
            first attempt
finish      56,387 cells, 7,820.9 um2, SLVT 11.6% (6,551)
==========  ======================================================================

5. Own checks
=============

``make -j4 figures`` after both sign-off runs, on the sign-off runs'
netlists and parasitics (build/checks/figures.log).

=================  ===============================================================
check              result
=================  ===============================================================
utilization        PASS, tile 58.2% of the core (target 58% +- 1)
slvt_share         PASS, tile 21.1% of 23,884 cells; top 11.6% of 56,400
ir_split           PASS, tile 0.243%, top 1.323%, limit 1.5% each
flat_timing        PASS in all four runs. func SS: setup +1.2 ps, hold +13.4 ps,
                   clk skew 76.6 ps (limit 100), insertion 561.7 ps (limit 595);
                   func FF: setup +223.7 ps, hold +11.6 ps, skew 66.7 ps,
                   insertion 352.0 ps; shift SS: setup +630.5 ps, hold +13.4
                   ps; shift FF: setup +752.8 ps, hold +11.6 ps
scan_flush         PASS at both levels: tile 4 chains, 2,904 flops, longest 726;
                   top 40 chains, 30,458 flops (every scan flop of the two
                   netlists), longest 1,017
idle_ratio         PASS, 8.3%: 10.439 mW with the link down against 125.855 mW
                   on the workload; standard cells of both levels at TT,
                   activity from Verilator runs of the final netlists; the
                   SRAMs are left out, the clock tree is counted
alignment          PASS on the final netlists (tests/unit/top/alignment.sh
                   --netlist on the sign-off runs' final.v, run beside the own
                   checks, netlist bench built in 21 min at 6 jobs): workload
                   and overload BENCH PASS; 31 commits, every lane fixed at
                   one commit or more, spread 0, 120 cycles from window end
=================  ===============================================================

The four-state check on the same netlists ran after the make
(checks/xprop_netlist.sh, written after this run and added to ``make
figures`` for later runs; 2.2 minutes):

=================  ===============================================================
check              result
=================  ===============================================================
xprop (netlists)   FAIL, 858 unknown output bits in 400 cycles after reset, all
                   on test outputs: scan_out[37] and [38] in every cycle,
                   scan_out[39] in the first 58 cycles. cor_valid, cor_ovr,
                   cor_data, ring_out_valid and ring_out_data are known in all
                   400 cycles (303 valid cycles, 45 ring words). The three
                   chains end on registers without reset that are not written
                   in those cycles: u_spur/part_sum[0][63], u_spur/acc_real[3]
                   and u_ring/req_addr[0]; in functional mode scan_out follows
                   them. The RTL ties scan_out low and passes (CI)
=================  ===============================================================

Register arrival at SS through both levels, late derate in (func SS):

==============  =======  ===================
group           flops    arrival, ps
==============  =======  ===================
u_feed          1,708    499.4 to 561.7
u_seq           3,840    516.3 to 533.9
u_spur          1,402    516.6 to 538.0
u_ctl           91       509.1 to 531.8
u_ring (clk)    72       518.4 to 529.9
u_rst_sync      6        525.2 to 527.0
SRAM clocks     6        485.1 to 506.6
u_tile_0        2,904    522.4 to 533.3
u_tile_1        2,904    522.8 to 533.6
u_tile_2        2,904    529.6 to 540.5
u_tile_3        2,904    530.3 to 541.2
u_tile_4        2,904    515.4 to 526.3
u_tile_5        2,904    514.5 to 525.3
u_tile_6        2,904    523.3 to 534.1
u_tile_7        2,904    516.3 to 527.2
ring_clk        115      149.8 to 162.7
==============  =======  ===================

u_sram_4's clock pin (485.1 ps) and the feeders' latest registers (561.7
ps, behind the split leaf nets) set the 76.6 ps spread.

6. The boundary margin and its cause
====================================

Sign-off times the top with the tile's Liberty views; flat timing reads
the tile's netlist and SPEF in each of the eight places. In run
release_1_0 the views read 13.6 ps (FF) to 14.9 ps (SS) more hold slack
than flat timing on paths across a tile's edge, and flat hold failed by
1.1 and 1.5 ps. The ECO now mends such ends to 26 ps by the views, 14 ps
over its 12 ps margin, and flat hold passes (+13.4 ps SS, +11.6 ps FF).

``make view-probe`` splits the gap. At u_tile_3's nb_q0_in[2], the fast
view's hold arc (fall) is 89.95 ps as the flow writes it (ideal clock
pin); flat timing needs 103.1 ps (runs/release_1_0.rst, section 6).

======================================  ============  ======================
view written with                       hold arc, ps  share of the 13.1 ps
======================================  ============  ======================
ideal clock pin (the flow)              89.95         (none)
clk slew 44.8 ps, flat's at the         95.53         5.6 ps: the clock
tile's first clock buffer                             pin's slew
the same and the top's derate (0.95     95.53         none: write_timing_model
early, 1.05 late)                                     ignores the derate
======================================  ============  ======================

The other 7.6 ps is the on-chip derate inside the tile, which a view
cannot carry: the flat path's capture clock (132.5 ps inside the tile,
late 1.05) and data (36.2 ps, early 0.95) give 6.3 + 1.9 = 8.2 ps by hand.
nb_q0_in[0] and [3] move by the same 5.6 ps. A view with the trunk's clock
slew would take 5.6 ps off the boundary margin; the derate share stays a
margin.

7. Figures that differ from run release_1_0
===========================================

=================  ==============  ==============  ====================================
figure             release_1_0     release_1_1     reason
=================  ==============  ==============  ====================================
flat hold, SS/FF   -1.1 / -1.5 ps  +13.4 / +11.6   boundary margin of 14 ps at the
                                   ps              tiles' pins (232 hold buffers)
flat clk skew, SS  73.2 ps         76.6 ps         u_sram_4's clock pin 3.8 ps
                                                   earlier after the ECO's route
top power, TT      208.91 mW       208.98 mW       171 more hold buffers
top cells          56,216          56,387          the 171 more hold buffers
top SLVT share     11.7%           11.6%           more cells, same SLVT count
=================  ==============  ==============  ====================================

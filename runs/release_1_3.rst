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
tile. The guide check was seen to fail on a bad input: the route probe on
release 1.2's tree database (run release_1_2_clean) lists five of
u_icg_feed's nets over the tiles, 54.0 to 190.3 um each, and prints FAIL.
At the time of the probes the check exempted every trunk_*_net; it now
exempts only the H-tree's nets, as scripts/clock_over_tiles.tcl does, and
the probes' figures had no trunk net over a tile either way. In release 1.2 the first probe's change alone (run release_1_2a)
moved the latest leaf from 548.5 to 624.9 ps. The base's figure is the
route stage's own (route.log of run release_1_3a, the same line).

3. Run release_1_3a: the first full run of the new structure
============================================================

Run release_1_3a is ``make -j2 tile top THREADS=8`` in a worktree at
commit 2414501 plus the merge of the spare cells, the views with the
trunk's slew and the report scripts (commit cce8c38), started 00:07:46
UTC. Its build folder began as a copy of run release_1_2_clean's stage
folders; the stage keys redid every stage whose inputs changed (tile from
placement, top from the floorplan) and kept the syntheses and the tile's
floorplan and grid. Sign-off of both levels ran side by side from 01:42
(``signoff run`` without ``--record``); the own checks by ``make -j3
figures``.

==================  ====================  ============  ======================================
level               stage                 finished      note
==================  ====================  ============  ======================================
tile                place to views        00:18:29      spares, views with the trunk's slew
top                 floorplan, grid,      00:27:20      53 clk gates after cloning; tree
                    place, tree                         stage hold repair 3,443 buffers
top                 route                 01:00:19      0 DRC markers; hold repair 1 buffer
                                                        (539 ends found, RSZ-0064)
top                 ECO                   01:33:19      17 hold buffers; round 1's
                                                        incremental route stopped twice on
                                                        DRT-1231 and routed at the third
top                 finish, GDS           01:34:56
==================  ====================  ============  ======================================

Results (sign-off folders and own checks in the run's build folder):

====================================  ======================  ======================  ===========
figure                                release 1.2             run release_1_3a        target
                                      (release_1_2_clean)
====================================  ======================  ======================  ===========
tile sign-off                         PASS, 27 checks         PASS, 28 checks;
                                                              setup +50.6 ps,
                                                              hold +13.1 ps,
                                                              16.14 mW
top sign-off                          PASS, 29 checks         FAIL: electrical (19
                                                              u_seq pins at 322 to
                                                              334 ps of slew at FF,
                                                              limit 320), levels
                                                              (the tile's sign-off
                                                              ran beside the top's,
                                                              not before), record
                                                              (new figures); setup
                                                              +10.4 ps, hold
                                                              +12.0 ps by the views
flat insertion, SS late derate        561.7 ps                472.7 ps                520 ps
flat insertion, FF                    352.0 ps                301.7 ps
flat skew, SS                         73.1 ps                 70.3 ps                 75 ps
flat skew, FF                         66.7 ps                 53.1 ps                 75 ps
flat setup, func SS                   +1.3 ps                 -18.2 ps (u_tile_7's    > 0
                                                              rd_data registers)
flat hold, SS / FF                    +13.2 / +11.7 ps        +24.6 / +11.5 ps        > 0
top's clock power (sign-off's         16.54 mW                8.41 mW                 9.1 mW
clock_power_mw, TT)
clk-network cells, delay buffers      2,128, 1,495            1,189, 44               300
(scripts/clock_cells.py)
hold buffers, tree stage              3,609                   3,443
hold buffers, route stage + ECO       2,028 + 234 = 2,262     1 + 17 = 18             1,131
top cells, routed                     56,438                  54,686 (938 spares
                                                              and 160 ties in them)
clock wire over a tile                379.9 um on 5 nets      0                       0
(scripts/clock_over_tiles.tcl,
final database)
tile utilization                      58.2%                   58.8%                   58% +- 1
SLVT share, tile / top                21.1% / 11.6%           20.9% / 11.4%           25%
spares, tile / top                    none                    240 (1.07%) / 938       1%
                                                              (1.90%); farthest
                                                              register 16.8 / 25.7 um
====================================  ======================  ======================  ===========

The netlist checks on run release_1_3a's final netlists, with the ICGx4
model: scan flush PASS (tile 4 chains, 2,904 flops, 20 spare flops apart;
top 40 chains, 30,458 flops, 227 spare flops apart), idle ratio PASS 8.1%
(9.594 against 119.148 mW), four-state check PASS (0 unknown output bits
in 400 cycles after reset).

Flat timing at SS puts the tiles' registers at 431.8 to 461.6 ps and the
top's at 402.5 (u_seq) to 472.7 ps (u_feed). The tiles are now the middle
of the spread, not its floor. The ECO's clock pass read the registers
from 396.5 to 481.0 ps on the extraction and kept its round-2 state
(70.2 ps). The hold ends under the route stage's 15 ps margin at FF, by
group (scripts/hold_ends.tcl), before the route stage (each run's tree
database on the route stage's global route) and after the ECO (the final
database with sign-off's FF extraction):

==============  ======================  ======================  ======================  ======================
group           release 1.2, tree       run release_1_3a, tree  release 1.2, final      run release_1_3a,
                stage                   stage                                           final
==============  ======================  ======================  ======================  ======================
tile pin        368, worst -15.2 ps     0                       0                       0
scan in         437, worst -15.2 ps     403, worst -5.2 ps      213, worst 12.1 ps      229, worst 12.0 ps
register        37, worst -7.4 ps       20, worst 3.8 ps        13, worst 12.7 ps       8, worst 12.1 ps
SRAM pin        0                       25, worst 1.4 ps        4, worst 14.5 ps        0
gate enable,    0                       0                       0                       0
port
total           842                     448                     230                     237
==============  ======================  ======================  ======================  ======================

The tiles' pins no longer need hold buffers: in release 1.2 the top's
registers arrived earlier than the tiles' and the route stage's leaf
balance then moved every leaf. After the ECO both releases leave only
ends between its 12 ps margin and 15 ps.

Release 1.2's route stage then added its leaf balance (1,455 delay
buffers) before its hold repair, which found 1,873 ends; run release_1_3a's
route stage moved 30 steps and its hold repair found 539 ends, almost all
within a few ps of the margin.

The three misses of run release_1_3a and what the next run changes:

- FF data slew on one 88-load net of u_seq (BUFx16f, 315 ps at SS after
  the ECO, 334 ps at FF): the ECO now repairs data slew at SS to 288 ps,
  90% of the limit.
- Flat setup into u_tile_7 (-18.2 ps) where the views read at least
  +10.4 ps: the ECO now gives setup ends at a tile's pins a 30 ps
  boundary margin over its 10 ps target.
- The levels check: sign-off of the top runs after the tile's, as
  ``make signoff`` orders it.

The structure's review (doc/design_review.rst, section 4) also led to
these changes before the next run: the balance counts the tile's
insertion with the late derate, takes back a tap's common steps when every
gate under it is late, and steps 25 ps on the global route; each channel
branch gets a repeater halfway up its channel; the ECO never splits a
trunk buffer.

4. Run release_1_3b: the review's fixes
=======================================

Run release_1_3b is ``make -j2 tile top THREADS=8`` in a second worktree
at commit 4aa6d13 (the review's fixes), with the ECO's data-slew margin
(f5d756e) and boundary setup margin (5417228) put in before the top's ECO
began, its keys stamped again by the Makefile's own commands; its build
folder began as a copy of run release_1_3a's. Started 01:45:55 UTC. The
tile's stages from the tree on ran again (scripts/balance_clock.tcl is
one of their inputs) and gave the same final database and views as run
release_1_3a; the top ran again from its tree stage. Sign-off ran as
``signoff run`` without ``--record``, the tile's first (PASS, 28 checks)
and then the top's.

==================  ====================  ============  ======================================
level               stage                 finished      note
==================  ====================  ============  ======================================
tile                tree to views         02:01:04      byte for byte run release_1_3a's
top                 tree                  02:04:07      32 trunk nets (7 channel repeaters);
                                                        hold repair 3,441 buffers
top                 route                 02:39         0 DRC markers; after the balance the
                                                        leaves lie 454.7 to 509.6 ps at SS on
                                                        the global route, tiles 481.4 ps;
                                                        hold repair 671 buffers (601 ends)
top                 ECO                   03:13:33      clock pass 36.1 ps on the extraction
                                                        (round 3's state); 7 hold buffers in
                                                        two rounds; round 1 stopped once on
                                                        DRT-1231
top                 finish, GDS           03:15:26
==================  ====================  ============  ======================================

=====================================  ==================  ==================  ==================  ===========
figure                                 release 1.2         run release_1_3a    run release_1_3b    target
=====================================  ==================  ==================  ==================  ===========
flat insertion, SS late derate         561.7 ps            472.7 ps            466.2 ps            520 ps
flat insertion, FF                     352.0 ps            301.7 ps            298.7 ps
flat skew, SS / FF                     73.1 / 66.7 ps      70.3 / 53.1 ps      36.2 / 36.0 ps      75 ps
flat setup, func SS                    +1.3 ps             -18.2 ps            -2.3 ps             > 0
flat hold, SS / FF                     +13.2 / +11.7 ps    +24.6 / +11.5 ps    +24.9 / +11.8 ps    > 0
flat timing, shift SS and FF, func FF  PASS                PASS                PASS
delay buffers, clk cells               1,495, 2,128        44, 1,189           65, 1,210           300
hold buffers, tree stage               3,609               3,443               3,441
hold buffers, route stage + ECO        2,262               18                  678                 1,131
clock wire over a tile                 379.9 um            0                   0                   0
top cells, routed                      56,438              54,686              54,772
SLVT share, top                        11.6%               11.4%               11.7%               25%
=====================================  ==================  ==================  ==================  ===========

Flat timing at SS puts the tiles' registers at 436.3 to 458.1 ps and the
top's at 430.1 (u_seq) to 466.2 ps (u_feed); the SRAM clock pins at 435.2
to 451.7 ps. Counting the tile's insertion with the late derate moved the
top's registers about 11 ps later against the tiles: hold between the
trees gained and the route stage's hold repair rose from 1 to 671
buffers, still 40% under the target.

Sign-off of the top (``signoff run signoff/tiac_top.toml``, after the
tile's): 29 checks pass, setup +10.0 ps and hold +12.0 ps by the views,
200.42 mW at TT with the tiles (release 1.2: 208.97 mW), of which the
top's own clock cells 8.57 mW (release 1.2: 16.54 mW; scripts/
clock_power.py agrees with sign-off's clock_power_mw). The record check
fails: it compares with release 1.2's recorded figures (cell area 7,560.7
against 7,826.1 um2, power 200.42 against 208.97 mW), and this run was not
recorded. IR split 0.243% and 1.323% (checks/ir_split.py). The netlist
checks on its final netlists pass: scan flush (tile 4 chains, top 40
chains, 30,458 flops, 227 spare flops apart), idle ratio 8.1% (9.693
against 119.331 mW), four-state check (0 unknown output bits in 400
cycles after reset).

The one miss is flat setup at SS, -2.3 ps at the same u_tile_7 rd_data
registers as run release_1_3a. The ECO held every end at a tile's pins
at 40 ps or more by the views, so the views read at least 42 ps more
setup slack there than flat timing. A constant boundary setup margin of
30 ps is too small; a margin derived pin by pin, as section 4.4 of the
plan does for hold, is the next step. The check stays failing and is
listed in signoff/pending.

5. The boundary setup margin by bus, and its ECO trial
======================================================

Section 4.5 of the plan gives the cause of the flat setup miss and the
third attempt: each input bus of the tile takes the larger of its derived
and its measured setup gap over the ECO's 10 ps target
(flow/tiac_top/boundary_setup.tcl, written by ``make boundary-table
RUN=release_1_3b`` on run release_1_3b's build), paths from a tile's
output take none, and an end still short after the swaps gets a repeater
on each stretch over 75 um (commit 369aaba). On run release_1_3b's
databases, at SS in functional mode:

============================================  ===========  ===========
pin                                           views        flat
============================================  ===========  ===========
``u_tile_7/rd_lane[1]`` (through to           34.2 ps      -2.3 ps
``u_tctl.rd_data[17]``)
``u_tile_0/fd_data[28]``                      55.4 ps      +9.1 ps
``u_tile_6/rd_lane[1]``                       52.0 ps      +24.3 ps
``u_tile_0/fd_data[26]``                      72.2 ps      +27.5 ps
============================================  ===========  ===========

On ``rd_lane[1]`` flat timing reads 167 ps of slew at u_tile_7's pin, 55 ps
of wire from its driver ``wire7835`` (BUFx16f) 94 um away, and 78 ps in the
tile's input buffer ``input170`` (BUFx2); the view's scalar arc assumes the
SDC's BUFx2 driver.

**ECO trial (run eco_boundary_trial).** The top's ECO stage of commit
369aaba on a copy of run release_1_3b's route stage, at 6 threads, then
its finish stage; flat timing (checks/flat_timing.tcl, func SS) on the
finish stage's netlist and extraction, with run release_1_3b's tile
netlist and extraction. The same check on run release_1_3b's own finish
outputs reads -2.3 ps, as on its sign-off extraction.

==========================================  ==========================  ==========================
item                                        run release_1_3b            run eco_boundary_trial
==========================================  ==========================  ==========================
setup swaps                                 426                         432
ends short of their boundary target after   none (30 ps margin met)     ``u_tile_7/rd_lane[1]``:
the swaps                                                               34.4 ps against 47.0 ps
repeaters (BUFx6f, SLVT)                    0                           2: for ``u_tile_7/rd_lane[1]``
                                                                        (97.4 um stretch) and
                                                                        ``place5742/A`` (83.9 um)
hold buffers, rounds 1 and 2                3 + 4                       3 + 4
ECO's worst setup (views), hold (FF)        10.0 ps, 12.0 ps            10.0 ps, 12.0 ps
flat setup, func SS                         -2.3 ps (u_tile_7)          +10.0 ps
                                                                        (``u_seq/total_corr[26]``)
flat hold SS, skew, insertion               24.9, 36.2, 466.2 ps        24.9, 36.2, 466.2 ps
==========================================  ==========================  ==========================

The worst flat setup end is the top's own ``u_seq/total_corr[26]``, the
end that the views also put last; no end at a tile's pin is among the five
worst. Round 1's incremental route stopped once on DRT-1231 (a pin of
``u_feed/stage1_data[229]``) and routed at its second attempt, as in run
release_1_3b.

6. Run release_1_3: make signoff from an empty build
====================================================

Run release_1_3 is ``make -j2 signoff THREADS=8`` on a clean clone of
commit 369aaba, with the specification folder beside it and ``build/`` an
empty folder, started 2026-12-26 04:37:12 UTC. Sign-off ran with
``--record``, the tile's first (the Makefile's order). Later commits change
no stage input.

==================  ====================  ============  ======================================
level               stage                 finished      note
==================  ====================  ============  ======================================
tile                synthesis to views    04:49:53      final.odb, views' LEF and Liberty:
                                                        the bytes of run release_1_3b
top                 synthesis             04:38:37      beside the tile's stages
top                 floorplan to tree     04:59:16      placement and route DEF equal run
                                                        release_1_3b's (the odb files differ
                                                        in bytes outside the DEF)
top                 route                 05:32:18      0 DRC markers; hold repair 671
                                                        buffers (601 ends)
top                 ECO                   06:10:21      432 setup swaps; u_tile_7/rd_lane[1]
                                                        34.4 ps against its 47.0 ps target:
                                                        2 repeaters; 3 + 4 hold buffers;
                                                        round 1 stopped once on DRT-1231
top                 finish, GDS           06:12:02      54,774 cells, SLVT 11.8%
tile, top           sign-off              06:31:17      both SIGNOFF PASS, recorded
own checks          all                   07:08:48      every CHECK line PASS
==================  ====================  ============  ======================================

Release 1.2 (run release_1_2_clean) against release 1.3 (this run). Flat
timing is checks/flat_timing.tcl on the sign-off netlists and extraction
of both levels; sign-off figures are report.json's.

=========================================  ========================  ========================  ============
figure                                     release 1.2               release 1.3               target
=========================================  ========================  ========================  ============
flat insertion, SS late derate / FF        561.7 / 352.0 ps          466.2 / 298.7 ps          520 ps (SS)
flat skew, SS / FF                         73.1 / 66.7 ps            36.2 / 36.0 ps            75 ps
top's clock power, TT (clock_power_mw)     16.54 mW                  8.57 mW                   9.1 mW
total power at TT, top with tiles          208.97 mW                 200.43 mW
tile power at TT                           16.15 mW                  16.14 mW
top's routed cells                         56,438                    54,774
top's clk network: delay buffers, cells    1,495 of 2,128            65 of 1,210               300
hold buffers, tree stage                   3,609                     3,441
hold buffers, route stage + ECO            2,028 + 234 = 2,262       671 + 7 = 678             1,131
spare cells, tile / top                    none                      240 (1.07%) / 938         1% each
                                                                     (1.90%)
clock wire of the top over a tile          379.9 um                  0                         0
sign-off setup / hold, tile                +53.7 / +13.2 ps          +50.6 / +13.1 ps          > 0
sign-off setup / hold, top (views)         +10.5 / +11.7 ps          +10.0 / +12.0 ps          > 0
flat setup, func SS                        +1.3 ps                   +10.0 ps                  > 0
flat hold, SS / FF                         +13.2 / +11.7 ps          +24.9 / +11.8 ps          > 0
latest leaf on the global route, probes    no probe                  +8.6, +5.5, +9.8 ps       within 20 ps
(scan gates, padding, density)                                       against 525.9 ps (this
                                                                     run's build, below)
=========================================  ========================  ========================  ============

Sign-off: tiac_tile SIGNOFF PASS, 27 checks passed (record not applicable
with ``--record``); tiac_top SIGNOFF PASS, 29 checks passed. The recorded
figures in runs/signoff.csv are this run's. The top's sign-off read clock
skew 32.9 ps, port skew 16.4 ps and clock slew 48.0 ps at TT; IR drop
0.243% (tile) and 1.323% (top).

Own checks on the same netlists (``make figures``): utilization 58.8%,
spare cells (tile 240 in 20 groups, farthest register 16.8 um; top 938 in
80 groups, 25.7 um), SLVT share 20.9% of 24,164 (tile) and 11.7% of
54,953 (top), IR split, flat timing in func and shift at SS and FF, scan
flush (tile 4 chains, top 40 chains of 30,458 flops, spare flops apart),
clock cells: PASS or figure as listed above; idle ratio 8.1% (9.694 mW
idle against 119.335 mW on the workload), four-state check (0 unknown
output bits in 400 cycles after reset): every CHECK line PASS. make
returned 0 at 07:08:48 UTC (2 h 32 min).

scripts/clock_over_tiles.tcl on this run's final.odb: no clock net but the
trunk's over a tile, trunk 0.0 um over the tiles (CHECK PASS).

Trunk slew at the tiles' clk pins on this run's routed top
(scripts/trunk_slew.tcl, sign-off's extraction; review finding R4-10): late
rise 43.4 to 58.5 ps at SS, 36.3 to 51.3 ps at TT, 33.4 to 48.7 ps at FF,
against 35.6 to 52.9, 28.3 to 46.6 and 25.1 to 44.3 ps on release 1.2's
top, which flow/tiac_tile/trunk_slew.tcl and the views still carry. The
pair nets now feed the taps as well, so the largest slew rose by 4.4 to
5.6 ps. At about 0.12 ps of hold arc per ps of slew (section 4.4 of the
plan) the views understate the hold arcs at u_tile_4's inputs by about
0.7 ps at SS and 0.5 ps at FF, within the inputs' room under the hold
margins (27 ps against 22.35 ps at SS, 13 ps against 11.86 ps at FF:
4.6 and 1.1 ps); flat hold, which times the real slews,
reads +24.9 ps at SS and +11.8 ps at FF. The table and the views are not
regenerated in this release: a new table changes the tile's views and
repeats the top from its floorplan.

Robustness probes again on this run's build (``make clock-probes`` in the
release clone at commit 4d50af9, whose stage inputs equal 369aaba's: every
stage kept; four runs of 2 threads, 07:12:46 to 07:38:22 UTC beside the
release check and CI). Latest leaf at SS on the global route before the
balance, and the route probe's clock guide check:

===========  ==================================  ==============  ==========  ==============
probe        latest leaf                         against base    tiles       guides over a
                                                                 registers   tile, not trunk
===========  ==================================  ==============  ==========  ==============
base         525.9 ps (601 leaves, median 498.8)                 481.4 ps    0
scan_gates   534.5 ps (601 leaves, median 506.4)  +8.6 ps        488.1 ps    0
pad          531.4 ps (565 leaves, median 499.5)  +5.5 ps        485.9 ps    0
density      535.7 ps (562 leaves, median 502.0)  +9.8 ps        483.4 ps    0
===========  ==================================  ==============  ==========  ==============

Every probe lies within 20 ps of the base. The base's latest leaf is 8.7 ps
later than run release_1_3a's base (517.2 ps): the channel branches'
halfway repeaters and the balance's changes of run release_1_3b are in the
tree stage now.

``signoff run --release`` on this run's build after the record commit, in
the release clone at commit 4d50af9, each level with its own ``--out``
(build/signoff_release/), side by side from 07:12 UTC: tiac_tile SIGNOFF
PASS, 28 checks; tiac_top SIGNOFF PASS, 30 checks; the record check
included at both (the figures equal runs/signoff.csv).

.. ============================================================================
.. release_1_4.rst : release 1.4 work: metal-only functional ECO of the top
..                   for findings F-1 to F-3
.. ============================================================================

=====================================================
Release 1.4: the top's functional ECO
=====================================================

Release 1.4 fixes the interface specification's findings F-1, F-2 and F-3
(doc/interface.rst, section 6) on release 1.3's routed top, in metal only,
with spare cells. F-4 and F-5 are settled in the specification's text. The
tile does not change. Release 1.3's RTL, bench, model, scenarios and
constraints stay as they are; every change is a patch in eco/ (eco/rtl.patch,
eco/bench.patch) that make applies to a copy of the tree (build/eco/src).

The runs up to trial t16 were made on a copy of run release_1_3's build
(its tile and top folders and its sign-off reports), at 8 threads unless a
figure says otherwise. From trial t17 on, the runs stand on a rebuilt base
(run eco_rebuild): ``make -j2 top THREADS=8`` from an empty build at commit
5f8bf0e, whose base stages are release 1.3's, took 102 min; ``signoff run
signoff/tiac_tile.toml`` and ``signoff run signoff/tiac_top.toml -j 6`` on
it (without --record) give SIGNOFF PASS, 28 and 30 checks, with the record
check passed at both levels (19 and 20 items): the rebuilt levels give
release 1.3's recorded figures (top: setup +10.0 ps, hold +12.0 ps, 200.43
mW). The release run itself (``make signoff`` from an empty build) is not
yet made.

1. Specification
================

doc/interface.rst states the outcome that release 1.4 gives in each case
before the RTL patch: F-1 in sections 3.1 and 5.1 (forwarded packets whole
and in order, two ``ring_clk`` cycles from arrival at most, worked case
h+6 and h+7), F-2 in sections 3.2, 3.3 and 5.5 (LTS words 1 and 2 read 0
until a word-0 read), F-3 in sections 4, 5.2 and 5.4 (a dropped ring commit
is pending again, relaunched or merged into the next window update,
counted once; STATUS bit 7 timing), F-4 in section 5.3 and F-5 in sections
3.1, 5.1 and 5.5. Section 6 gives each finding's state.

2. Tests
========

eco/bench.patch adds 36 tests as extra phases of the locked bench's runs
(design review, section 5.4, lists them by run). Each run checks the count
of the tests it plays (RV4-13); eco/bench_eco.sh plays the twelve runs on a
patched copy and checks the total.

=============================  =============================  =============================
test                           release 1.3 RTL                patched RTL
=============================  =============================  =============================
F-1 case6, random, ring-reset  fail (3)                       pass
F-2 power-up, compute-reset    fail (6: 3 seeds each)         pass
F-3 link x+20 to x+35          fail (16)                      pass
F-3 window                     fail                           pass
F-3 link x+36, second-commit,  pass (outcome as release 1.3)  pass
window x+35 to x+37
F-4 results, pass-length       pass                           pass
F-5 header, data-served,       pass                           pass
data-forwarded
=============================  =============================  =============================

Release 1.3 RTL: 27 of 36 tests fail, in 7 of the 12 runs; patched RTL: 12
of 12 runs and 36 of 36 tests pass, 6.8 s of run time (sh eco/bench_eco.sh
rel13 and eco). The failing lines on release 1.3 include::

  ECO F-1 case6 FAIL ring cycle 10: forwarded word e123 (in at 8) expected, got a5c3 (h = ring cycle 4)
  ECO F-2 compute-reset FAIL LTS(5,C) words 2, 1, 0 before the reset ffff ff2e c6b0; [after the reset: word 1 ff2e, word 2 ffff, word 0 0000]
  ECO F-3 link x+20 FAIL [STATUS 0001 after x+38: bit 7 expected 1] [outputs after the link returns: 30 errors in 30 samples; sample 5489, lane 12: got 160, expected 184] [COMMITS 0, expected 1]

Nine patched-RTL mutants of the RTL patch and one skipped test
(tests/cases/eco, eco/bench_bad.sh) each fail a run. Sign-off's coverage on
the patched RTL and bench: 98.6% of lines and 97.8% of branches; mutants 27
of 30 and 17 of 20 caught; the default draw put no mutant in the patched
lines (signoff run signoff/tiac_top_eco.toml --only design,bench,coverage,
mutants).

The same bench on release 1.3's netlists (sign-off's gatesim, ``signoff run
signoff/tiac_top_eco.toml -D tree=base --only design,bench,gatesim``, run
eco_base): bench 9 of 16 items pass, gatesim 10 of 24. The runs linkdown,
ring, reset, anticorr and the three resets runs fail on the synthesized and
on the final netlist of release 1.3, from all four starts, at the ECO tests
(for example ``final/test=anticorr: ECO F-1 random FAIL ring cycle 20:
forwarded word adef (in at 18) expected, got ca3f``; ``final/test=linkdown:
ECO F-3 link x+20 FAIL [STATUS 0001 after x+38: bit 7 expected 1] ...
[COMMITS 0, expected 1]``; ``final/test=resets ...: ECO F-2 power-up FAIL
[LTS(0,S1) word 1 5e5b, word 2 10b2]``). The other runs pass.

3. The ECO stage
================

flow/eco_fn.tcl maps the patch onto release 1.3's routed top
(doc/plan.rst, section 6.3, gives the gates and groups). Its edit pass in
trial t30 (the stage of this commit): 120 spares, 18 registers with a new
D net (16 ``response`` bits, ``holding[17]``, ``commit_pending``), the
reset of the other 29 ``holding`` bits on their AND3 data inputs and on
their OAI21's A2 (11 bits, one OR2) or A1 (18 bits), 32 D-logic pins of
the output register moved from SEND_DATA to the output-busy nets, the skid
flop on ``ring_clk`` leaf ``clknet_4_13__leaf_ring_clk_free`` and on chain
39 after ``u_ring/ctrl[1]`` (114 flops), 252 changed nets, 132 of them
with a wire in the base. No existing net that the ECO touches has wire
above M4: the edit pass stops otherwise, passes over a spare whose tie net
reaches above M4, and gives ``holding[17]`` (load copy and QN above M4)
its AND on D (design review, RV4-7).

4. Routing on M1 to M4
======================

The target is that no wire, via or fill above M4 changes. Every trial
below started from the same edit of release 1.3's top at 8 threads unless
given, and counts the detailed router's violations.

=======  ==========================================  ==========================================
trial    method                                      result
=======  ==========================================  ==========================================
t1, t2   incremental global route, wires of the      with the router's layer range set to M4
         changed nets destroyed, detailed route on    the router stops (DRT-0415, nets routed
         the routed database                          above it); without it, 1,153 violations
                                                      after iteration 0, on every layer from
                                                      M2 to M7: the router rips up and routes
                                                      again neighbours above M4. Stopped.
t3, t5   scratch session from the edited DEF, every  2,002 violations after iteration 0, 15
         other routed net special (its shapes as     at iteration 32, all in the ``u_ring``
         special wires), changed nets on M2 to M4    pool (x = 97 to 100 um, y = 32 to 35 um):
                                                      shorts with held M2 wires over the
                                                      pool's pins. 4 threads to 7.
t4, t6   as t3, with every M1-to-M4 net within 5 um  3,051 and 3,209 violations after
         of a changed cell free to move               iteration 0, 1,347 and 1,891 after 5;
                                                      stopped.
t8       as t5, AO22s at most three a pool            20 violations at iteration 37, M2 to M4
         sub-group                                    (6 threads).
t10      as t8, changed nets on M1 to M4              5 violations from iteration 20 to 40
t11      as t10, the 2 held nets named in t10's      94 violations at iteration 10: routing
         violations left free, from the edited DEF   again from scratch does not keep t10's
         again                                        result.
t12      as t10, on the edited database itself       28 to 40 violations at iterations 14 to
         (wires set aside and given back), 6 threads  17; stopped.
t13      as t12, router seed 7                        84 violations at iteration 10; stopped.
t14      as t12, every M1-to-M4 net over a used       981 nets free; 676 violations at
         spare's sub-group free as well (12 threads)  iteration 3; stopped.
t15      as t12, 12 threads, 40 iterations            11 violations from iteration 35; the
                                                      router then crashed writing its access
                                                      points into the database (signal 11 in
                                                      dbITerm::setAccessPoint), the trap that
                                                      signoff help closing names for a route
                                                      from a database.
t16      as t15, the router on the database's own     9 violations from iteration 33 to 40, no
         access points (-no_pin_access), 14 threads   crash. Their nets: the capture gates'
                                                      nets and a tie net against VDD on M1 and
                                                      M3 and against ``clknet_0_clk_free`` on
                                                      M1 at x = 100.19 um, and two held nets
                                                      on M1 and M2, all in the ``u_ring`` pool
t16 r2   round 2 from t16's routing: the one held    10 violations at iteration 3, when the
         M1-to-M4 net named (``u_ring/_0555_``)      machine was replaced; no result
         routed again from its pins, the changed
         nets keep their wires (30 iterations)
t17      as t16, access points computed on the       round 1: 10 violations at iteration 30,
         edited database (pin_access; the base's     every one within 0.5 um of an M5 supply
         route had left 240 of the tile's 280 spare  strap pair (x = 99.8 to 100.4 um in the
         outputs without one), the three-spare cap   ``u_ring`` pool, x = 221.3 to 224.3 um in
         on ``u_ring`` sub-groups only; 8 threads,   the ``u_seq`` pool): shorts and spacing
         the ECO stage of commit cb0da95 on the      against VDD's M2-to-M5 via stacks on M3
         rebuilt base                                and against held M1 and M2 wires beside
                                                     them. Round 2 (2 of the 4 held nets
                                                     named free): 2 violations at iteration
                                                     30, both at the strap pair at x = 99.8
                                                     um (``u_ring/_0234_`` against
                                                     ``u_ring/_0555_`` on M2, the response
                                                     mux net of bit 6 against VDD on M3).
                                                     Round 3 stopped for t18.
t18      as t17, with every spare that comes within  round 1: 1 violation at iteration 30, a
         0.1 um of an M5 strap taken last, and the   short on M2 between two changed nets of
         cap on every sub-group but the ``u_ctl``    ``u_ring`` at (99.2, 34.1 um); round 2,
         pool's (7 threads)                          with the one held net that it names
                                                     (``u_ring/net5651``) free: 65 violations
                                                     at iteration 0, **0 at iteration 1**. The
                                                     skid flop stands at a strap (both of the
                                                     pool's flops do); one AO22 is a fourth in
                                                     its sub-group (ring2). Final pass on it:
                                                     setup -616.3 ps at SS on
                                                     ``u_seq/holding[45]``: F-2's two reset
                                                     inverses (INVx1) drove 15 AND2s each,
                                                     taken as far as b37 (x = 355 um, 110 um
                                                     from the registers) by the cap and the
                                                     strap rule: 525 ps in the inverse, 413
                                                     ps in the AND2. Hold +35.0 ps.
t19      as t18, spares first within 30 um of their  round 1: 1 violation at iteration 30
         point; F-2's reset inverse in four copies,  (M3 spacing, a ring tie net against VDD
         one for each quarter of the holding         at the strap at x = 99.8 um); round 2:
         registers by place; the cap on the          **0**. Final pass: setup -115.9 ps at SS
         ``u_ring`` pool alone (``make eco`` at      on ``u_seq/holding[41]`` (275.5 ps in the
         commit eb580d1, run eco_t19)                reset inverse, 224.4 ps in the AND2),
                                                     hold +12.0 ps. Signed off below
                                                     (section 5).
t20      as t19, F-2's AND2s taken first, then one   round 1: 1 violation; round 2: **0**.
         reset inverse for each cluster of four      Final pass: setup -74.9 ps at SS on
         AND2s by place, at the cluster (7 threads)  ``u_seq/holding[41]``, now on its data
                                                     path: the old D net and the AND2's output
                                                     each run round ``u_sram_1`` between the
                                                     register and the ``u_seq`` pool (AND2
                                                     with its wire 124.8 ps); hold +12.0 ps.
                                                     Slew at SS (report_check_types on its
                                                     final database and extraction): 5 pins
                                                     over 320 ps, worst 380.1 ps, the one
                                                     group whose four AND2s stand in band
                                                     and channel groups (b10, b11, b32, h30)
t21      t20's routing, then the router's checker    check on t20: 146 violations on changed
         in a session of its own (check pass), and   nets (299 in the box). Round 2: the
         one route round (ECO_FROM) with the 82 of   router ends with 0; the check reads 128
         its 129 named held nets that lie on M1 to   violations on changed or rerouted nets
         M4 free (7 threads)                         (279 in the box): the freed nets, routed
                                                     again against the other held nets'
                                                     special shapes, take on the same kind of
                                                     violation.
t22      t20's edit, the changed nets with a         10,558 violations after iteration 0,
         non-default rule of twice the minimum       9,341 after iteration 2: the rule counts
         spacing on M1 to M4, hard (7 threads)       against every held shape and pin near a
                                                     changed net. Stopped.
t23      t20's routing, one round with a routing     308 router violations at iterations 0 to
         blockage on each of the 146 checker         2, then 77, 58 and 36 at iteration 10;
         violations (grown 10 nm on M1 to M3 and     iterations took 2 to 20 min and up to 14
         24 nm on M4), the changed nets keeping      GB. Stopped at iteration 14 by the
         their wires (7 threads)                     machine's memory limit.
t24      F-2 by estimated loss (plan 6.3), as        round 1: 2 router and 138 checker
         t23 from round 2 (7 threads)                violations; round 2 stopped by the
                                                     memory limit at iteration 5 (43).
                                                     Final pass on round 1: setup -39.5 ps at
                                                     SS on ``u_seq/holding[17]`` (an AO22 in
                                                     b12, 48 um away); 6 endpoints fail.
t25      F-2 by estimated loss with the kinds'       round 1: 13 router and 142 checker
         extra loss (AO22, OAI21, AOI21); the held   violations. Final pass on round 1:
         nets with their DEF patches (7 threads)     setup -24.4 ps at SS on
                                                     ``u_seq/holding[43]``, 7 endpoints
                                                     under 0; hold +12.0 ps.
x1       the router's checker on t24's routing,      regular wires: 138 on changed nets;
         with every other net made special as the    vias as three boxes: 3; with the base's
         route pass makes it                         patches: 128, 112 of them end-of-line
                                                     keep-out that the regular wires do not
                                                     give; vias as special vias: 132 (129
                                                     corner spacing); both: 248.
t26      t25's edit; held nets' vias as special      round 1: 0 router, 82 checker
         vias (7 threads)                            violations; round 2 (named nets free):
                                                     0 and 49; round 3: 0 and 45. The
                                                     checker's view with special vias sees 5
                                                     of round 1's 82. The one traced lies at
                                                     a held net's patch (``u_seq/_19913_``'s
                                                     M2 patch against ``u_seq/net7098``).
t27      F-2 on the data and hold terms              round 1: 8 router, 170 checker
         (plan 6.3); as t26 (7 threads)              violations (252 changed nets). Final
                                                     pass: setup -161.3 ps at SS: every new
                                                     gate read the nearest ``rst_seq`` copy,
                                                     which took 230 ps, its NOR2 loads 328 ps.
t28      as t27, with the held nets' DEF patches     round 1: 9 router, 171 checker
         as well                                     violations. Stopped.
t29      as t28, each group's gates on a reset       round 1: 7 router and 145 checker
         buffer and inverse of their own             violations. Final pass: setup -248.6 ps
                                                     at SS: the copy search took the new
                                                     spare buffers for copies of ``rst_seq``
                                                     and chained four of them (515 ps).
t30      as t29, the copy search on the base's       round 1: 6 router and 168 checker
         buffers alone; the stage of this commit     violations (252 changed nets). Final
         (7 threads)                                 pass on round 1: setup -24.7 ps at SS on
                                                     ``u_seq/holding[41]``, -17.2 ps on
                                                     ``holding[34]``, -2.6 ps on
                                                     ``holding[27]``, every other endpoint
                                                     met; the three paths run from the
                                                     ``rst_seq`` copy ``u_seq/place5821``
                                                     (196.2 ps, loaded by the groups' reset
                                                     buffers) to QN OR gates 44 to 58 um
                                                     away (h30, b09). Hold +12.0 ps.
t31      as t30, each gate on the ``rst_seq`` copy   round 1: 4 router and 155 checker
         with the least estimated arrival (base      violations. Final pass: setup -218.0 ps at
         arrival at SS and 2.3 ps a um)              SS on ``u_seq/holding[31]``: a far copy
                                                     (``u_seq/place5854``) fed b11's reset
                                                     inverse, a NAND2 that took 522 ps. The
                                                     edit pass read every copy's arrival as
                                                     -INF (the clock gates' tied enables pass
                                                     no clock edge in the timer), so each
                                                     estimate was -INF and the first copy in
                                                     the list won: the trial did not test its
                                                     rule.
t32      t30's edit; every held net keeps its        round 1: 1 router and 7 checker
         regular wire, typed FIXED; the global       violations; no held net's wire changed
         router skips them (special while it runs);  (wires of the 55,436 held nets compared
         the detailed router's range M1 to M7 (7     with the edited database). The changed
         threads)                                    nets took 160 M5 and 41 M6 segments: the
                                                     router left their M1-to-M4 guides.
t34      as t32, the range M1 to M4; the 708 port    37 violations from iteration 11; at
         nets with pins above M4, on which the       iteration 17 the router ripped up held
         router stops otherwise (DRT-0415), held as  FIXED nets and could not route them again
         special shapes                              on M1 to M4 (DRT-0255). Stopped.
t35      as t32, with an obstruction on V4 over the  19,741 violations at 70% of iteration 0
         die                                         (the obstruction against the held V4
                                                     vias). Stopped.
t36      as t34, on the edit of this commit (t33:    11 violations from iteration 13, 10 of
         the reset buffers by estimated arrival      them between held shapes at the die's top
         with the tied enables lifted, the inverses  edge (end-of-line keep-out on M3 and M6,
         on the buffers; 122 spares)                 port nets against held nets), 1 a short of
                                                     a changed net; DRT-0255 at iteration 17 as
                                                     in t34.
t37      ``make eco`` on t36's stage, the router     round 1: 1 router violation on a changed
         stopped after iteration 16, its count       net (11 in all) and 7 checker violations;
         taken on the changed and free nets alone    round 2: 0 and 4; round 3: 0 and 4. The 4
         (scripts/eco_count.py), a changed net       are one tie net's M3 against itself where
         named by the last violations routed again   its segment joins two stacked VIA23: the
         from its pins (7 threads)                   segment covers the 8 nm that the checker
                                                     reads as a gap. No held net's wire
                                                     changed. Final pass on round 1 (trial
                                                     t37r1): setup -15.5 ps at SS on
                                                     ``holding[42]`` and -6.5 ps on
                                                     ``holding[27]``, both through an AO22
                                                     (143.2 and 110.0 ps); the reset paths
                                                     meet; hold +12.0 ps.
t38      t37's stage with the AO22's extra loss at   ``holding[42]`` takes a pair in b10. Setup
         60 ps (the five AO22s of t37 lost 38 ps     +10.0 ps at SS (the base's worst path),
         more than estimated on average); one route  hold +11.9 ps; the F-2 registers +11.8 ps
         round, final pass (7 threads)               (``holding[27]``) and more.
t39      ``make eco`` at commit d51d1b1 (run         123 spares, 258 changed nets. Round 1: 1
         eco_d51d1b1): t37's stage with t38's AO22   router violation on a changed net (11 in
         loss and the check pass's own-shape rule    all), 1 checker violation (a short of
         (7 threads)                                 ``u_seq/_03117_`` against the held
                                                     ``u_seq/_11472_``); round 2, with both
                                                     routed again: **0** and **0** (7 of the
                                                     net's own shape set apart). Final pass:
                                                     setup +10.0 ps, hold +11.9 ps at SS. 50
                                                     min from edit to views. Signed off in
                                                     section 5.
t40      t39's stage with at most two group buffers  round 1: 12 router and 4 checker
         a ``rst_seq`` copy and a spare buffer       violations. Final pass: setup -27.2 ps at
         between ``ring_in_data[8]`` and its AO22;   SS: the far groups took far copies
         one route round, final pass (7 threads)     (``spare_h30_buf_0`` 244.2 ps behind
                                                     ``u_seq/place5826``). Not kept.
=======  ==========================================  ==========================================

A DEF round trip (t3 to t11) loses the design's hierarchy, and the timer
then leaves nets without parasitics (STA-1650, net names with hierarchy
dividers not found), so the route pass works on the edited database.

Check x1 found why the router left the corner-spacing violations of
trials t17 to t21: the route pass gave each held via as its three boxes,
and with the held nets so made the router's checker read 3 of the 138
violations that it reads with regular wires. Since trial t26 the held vias
are special vias, and the router ends each round with 0 to 9 violations;
the checker on the routed database still reads 82 (t26) to 168 (t30), and
the trial that traced one found a held net's patch, which adding the
base's patches (t25, t28, t30) does not cure. Steering blockages (t23)
and a spacing rule (t22) did not converge; no round of t22 to t31 reached
0.

Check x2 found the rest. On run eco_000a396's round-2 routing the
router's checker, over a 2 um box, reads the corner spacing between
``eco_f1_resp_d_12`` and ``u_ring/_0510_`` on M3 (line ends 2 nm apart
on adjacent tracks) with both nets' regular wires, and with the held
net's wire typed FIXED; it does not read it when either net is given as
special shapes, vias as special vias or not. The router cannot mend what
its checker does not read against a special net. Since trial t32 the
route pass keeps every held net's regular wire and types it FIXED, which
the router in its incremental mode neither rips up nor reroutes: in
trial t32 no held net's wire changed, and the checker read 7 violations
after round 1 against 168 (t30). The port nets with pins above M4 stay
special shapes (DRT-0415 otherwise); the router then reads 10 violations
between held shapes at the die's top edge, which no route can change and
which name no routed net: scripts/eco_count.py leaves them out of the
round's count. The router's 17th iteration rips up held FIXED nets and
cannot route them again on M1 to M4 (DRT-0255 in t34 and t36), so it
stops after the 16th. The check pass sets apart a violation of one net
against itself whose box lies inside one of that net's own shapes (t37:
a tie net's M3 between two stacked VIA23, whose segment covers the 8 nm
that the checker reads as a gap; eco_fn_check_self.rpt); a probe on
t37's routing gave 1 for that box and 0 for the same box moved 0.1 um or
read on M2.

``make eco`` at commit 000a396 on the rebuilt base (run eco_000a396, 7
threads) repeated trial t30's edit (120 spares, 252 changed nets) and its
round 1 exactly (6 router and 168 checker violations); round 2, with the
98 nets named by round 1 free, ended with 5 router and 118 checker
violations. Round 3 was stopped at the end of the session, so the stage
gave no final database.

Trials t24 to t30 also changed F-2's mapping (doc/plan.rst, section 6.3).
Each final pass ran on its round-1 routing, which carries the checker's
violations; their timing counts the routed wires as they are.

5. Sign-off of trial t39 (run eco_d51d1b1)
==========================================

``make eco`` at commit d51d1b1 on the rebuilt base (run eco_d51d1b1,
section 4), then ``signoff run signoff/tiac_top_eco.toml -j 7`` on it,
without --record, 37 min: SIGNOFF FAIL, 26 checks passed. The two FAILs
are the pending rows of slack and drc, under which nothing failed any
more; those rows are removed, so the same results now read OPEN on
routing, electrical and record.

===========  ==========  ================================================================
check        verdict     figure or cause
===========  ==========  ================================================================
frozen       PASS        15 of 15 items: base layers, pins, outline, and every layer from
                         V4 up as release 1.3's final database has them
goals        PASS        cells added, removed, moved and resized: 0 each; bench figures
slack        FAIL        the stale pending row alone; every timing item passes: setup
                         +10.0 ps, hold +11.9 ps (33,262 endpoints; the base's worst
                         paths)
drc          FAIL        the stale pending row alone; every rule passes on the deck's
                         184 windows of 918
routing      OPEN        1 violation: corner spacing on M3 between the held nets
                         ``cor_data[286]`` and ``port_out_net_242`` at (449.811,
                         168.649) um, at the die's top edge
electrical   OPEN        slew over 320 ps on 6 pins at SS (5 at TT and FF): the inputs
                         of five F-2 reset buffers on the seven long branches of
                         ``u_seq/place5823`` (worst ``spare_b34_buf_0/A`` 473.2 ps) and
                         a base load of that net (333.5 ps); port buffers:
                         ``ring_in_data[8]`` reaches its AO22 without a buffer
bench,       PASS        the 36 ECO tests included; gatesim 24 of 24
gatesim
equiv, rtl   PASS        against the resynthesized patched RTL and the patched RTL
mutants,     PASS        as on run eco_t19
coverage
power, ir    PASS        200.44 mW at TT (release 1.3: 200.43 mW)
lvs, clocks  PASS
record       open        no row before the release run
===========  ==========  ================================================================

Causes:

- Routing: ``port_out_net_242`` and ``cor_data[286]`` are release 1.3's
  wires, but the ECO's DEF gives ``port_out_net_242`` one more M3 patch,
  ``RECT ( -9 -34 9 -17 )`` at (449.829, 168.684) um, which the router
  added while the net was held as a FIXED wire; ``cor_data[286]`` is a
  port net above M4, held as special shapes, against which the router's
  checker does not read corner spacing (check x2). Compared net by net,
  the base's DEF and the ECO's DEF differ, besides the changed and free
  nets, in 14 held nets, all FIXED wires, each by one patch on M2 to M4
  that the router added; no held net's segment or via changed. ``signoff run
  signoff/tiac_top.toml --only routing`` on release 1.3's database, same
  session, passes. Next: each held net's wire restored after the route.
- Slew: the edit pass's choice of copy by estimated arrival put seven
  group buffers on ``place5823``. Trial t40 (at most two group buffers a
  copy, and a spare buffer between ``ring_in_data[8]`` and its AO22) took
  far copies for the far groups and read setup -27.2 ps at SS
  (``spare_h30_buf_0`` 244.2 ps behind ``u_seq/place5826``): not kept.

Own checks on run eco_d51d1b1 (``make -j4 figures-eco`` on its sign-off
netlists and extraction, the tile's from its own sign-off):

==============================  ========================  ========================  ===============
check                           release 1.3               run eco_d51d1b1           target
==============================  ========================  ========================  ===============
flat setup / hold, func SS      +10.0 / +24.9 ps          +10.0 / +24.7 ps          > 0
flat setup / hold, func FF      PASS / +11.8 ps           +240.3 / +11.8 ps         > 0
flat setup, shift SS / FF       PASS                      +586.9 / +738.9 ps        > 0
insertion through both levels,  466.2 / 298.7 ps          466.4 / 298.8 ps          at most 520 ps
SS / FF
skew through both levels,       36.2 / 36.0 ps            36.2 / 36.0 ps            at most 75 ps
SS / FF
IR drop, tile / top             0.243% / 1.323%           0.243% / 1.323%           1.5% each
SLVT share, top                 11.7% of 54,953 cells     11.7% of 54,953 cells     at most 25%
clock cells on clk              65 delay buffers of       65 of 1,210               at most 300
                                1,210
clock over the tiles            0                         0 (PASS)                  none
floorplan and scan targets      PASS                      PASS                      PASS
scan flush, idle ratio,         PASS                      not finished when this    PASS
four-state check, commit                                  record was written; no
alignment                                                 figure
==============================  ========================  ========================  ===============

6. Sign-off of trial t19 (run eco_t19)
======================================

``make eco`` at commit eb580d1 on the rebuilt base (run eco_rebuild): the
stage of trial t19 (edit, two route rounds, final pass), the ECO's GDS and
its views. ``signoff run signoff/tiac_top_eco.toml -j 7`` on it, without
--record, took 35 min 46 s: SIGNOFF FAIL, 26 checks passed.

===========  ==========  ================================================================
check        verdict     figure or cause
===========  ==========  ================================================================
frozen       PASS        15 of 15 items: base layers, pins, outline and every layer from
                         V4 up as release 1.3's final database has them
goals        PASS        cells added, removed, moved and resized: 0 each; bench figures
bench        PASS        16 of 16 items, the 36 ECO tests included
gatesim      PASS        24 of 24 items: the ECO tests pass on the ECO's synthesized and
                         final netlists (they fail on release 1.3's: run eco_base)
equiv, rtl   PASS        ECO netlist against the resynthesized patched RTL, and against
                         the patched RTL
mutants,     PASS
coverage
power, ir    PASS        200.44 mW at TT (release 1.3: 200.43 mW)
slack        FAIL        setup -115.9 ps at SS, 23 of 16,213 endpoints, all
                         ``u_seq/holding``: F-2's reset inverses; hold +12.0 ps
electrical   FAIL        slew at SS: 25 pins over 320 ps, the F-2 reset inverses'
                         nets (worst 583.9 ps); capacitance passes
routing      FAIL        149 violations: 145 corner spacing on M2 to M4, 4 end-of-line
                         on M4; each one between a changed net and a held net
drc          FAIL        136 markers in 4 rules that stock blocks do not break: M2.S.6
                         (45) and M3.S.6 (88), corner-to-corner spacing; M4.S.2 (2);
                         V1.S.3 (1); the same places as the routing check
record       error       runs/signoff.csv has no row for tiac_top_eco: the ECO's
                         configuration records once, in the release run
===========  ==========  ================================================================

Causes and next steps:

- Routing and DRC: the route pass holds every other net as special shapes,
  and the detailed router does not check corner spacing or end-of-line
  keep-out between its wires and special shapes. The router's own checker
  (``drt::check_drc``) in a session of its own, on the routed database
  with every wire regular, reads 307 violations in the box of the changed
  nets on t19, 154 of them on a changed net (the other 153 are the base's,
  on rules that stock blocks break too), and 299 (146) on t20. The same
  checker run inside the route session reads 2 on t20: it still sees the
  held nets as special. The route rounds now end on that check pass,
  so that the stage stops on them (scripts/eco_route.sh); one round with
  the named neighbours free took t20's 146 to 128 (trial t21). The next
  attempt is a non-default rule with twice the spacing on M1 to M4 for
  the changed nets, so that their corners keep more than the 20 nm of
  M2.S.6 and M3.S.6 from a held shape, if the router applies a net's own
  spacing to special shapes; that is not yet tried.
- F-2 timing: the ``u_seq`` pool stands north of ``u_sram_1`` (y = 42.8
  um), the holding registers south-east of it (x = 241 to 251 um, y = 19
  to 30 um), and M1 to M4 do not cross the SRAM: each F-2 wire runs round
  it (doc/images/tiac_top_eco_seq.png). Trial t20 gives each group of four
  AND2s its own inverse: 5 pins stay over the slew limit at SS (worst
  380.1 ps, one group spread over four band and channel groups), and its
  worst path is then the register's own data path through the AND2 (-74.9 ps at SS). Closing it
  needs AND functions on the registers' side of the SRAM (band groups b10,
  b11 and b32 hold an AND2 and an AO22 each) for the registers with least
  slack, or wires over the SRAM on M5, which the frozen table holds.

7. Own checks on run eco_t19
============================

``make -j4 figures-eco`` on run eco_t19's sign-off netlists and extraction,
with the tile's from its own sign-off (``signoff run
signoff/tiac_tile.toml`` on the rebuilt base). Release 1.3's figures are
from run release_1_3.

==============================  ========================  ========================  ===============
check                           release 1.3               run eco_t19               target
==============================  ========================  ========================  ===============
flat setup, func SS             +10.0 ps                  **-116.7 ps** (FAIL)      > 0
flat setup, func FF             PASS                      +239.7 ps                 > 0
flat setup, shift SS / FF       PASS                      +570.9 / +731.8 ps        > 0
flat hold, SS / FF              +24.9 / +11.8 ps          +24.8 / +11.8 ps          > 0
insertion through both levels,  466.2 / 298.7 ps          467.0 / 299.2 ps          at most 520 ps
SS / FF
skew through both levels,       36.2 / 36.0 ps            36.2 / 36.1 ps            at most 75 ps
SS / FF
IR drop, tile / top             0.243% / 1.323%           0.243% / 1.323%           1.5% each
SLVT share, top                 11.7% of 54,953 cells     11.7% of 54,953 cells     at most 25%
clock cells on clk              65 delay buffers of       65 of 1,210               at most 300
                                1,210
clock cells on ring_clk         (not counted)             33 cells, 0 delay
                                                          buffers
clock over the tiles            0                         0 (PASS)                  none
scan flush                      40 chains, 30,458 flops   40 chains, 30,459 flops,  PASS
                                                          226 spare flops apart;
                                                          8 chains of the chain
                                                          list compared (PASS)
floorplan and scan targets      PASS                      PASS (1 spare flop in
(scripts/check_targets.tcl)                               use, 66 with a tied
                                                          clock)
idle ratio                      8.1% (9.694 mW against    8.1% (9.694 mW against    at most 15%
                                119.335 mW)               119.334 mW)
four-state check                0 unknown output bits     0 unknown output bits     0
                                in 400 cycles             in 400 cycles
commit alignment, workload on   PASS                      PASS (the patched bench   PASS
the netlists                                              and model)
==============================  ========================  ========================  ===============

The ECO's flat setup miss is the sign-off slack row's: F-2's reset paths
(section 6). The worst path is in runs/tiac_top_eco_t19_paths.txt.

8. Mends of three RTL defects and the top's new layout
======================================================

8.1 Defects and mends
---------------------

Three cases in which the top's RTL (release 1.3 with the F-1 to F-3 patch)
differed from the specification are mended in eco/rtl.patch:

- N_STAT (specification 4.2, 5.3 and 5.4). ``tiac_top`` instantiated the
  eight tiles without N_STAT, so at N_STAT = 4 each tile took the package
  default 2: two statistics units on the parity schedule and a 101-bit
  ``rd_data`` of which the top connected 73 bits. The tile read 0 for the
  lane of each pair that the window did not measure. The mend passes
  N_STAT to each tile; at N_STAT = 2 the netlist does not change. Every
  other parameterized instance (``u_rst_sync``, ``u_feed``, ``u_seq``, the
  tile's ``u_tctl`` and ``u_stat``, the 13 ``tiac_tree_add``) passes its
  parameters; ``u_ring_rst_sync`` takes COPIES = 1 by design.
- Restarted counter (interface 5.4). The totals pass adds the tiles'
  ``rd_data`` at ticks 2 to 5, selected by ``rd_lane = tick[1:0]`` in the
  ``seq_start`` cycle and at ticks 1 to 3. When ``seq_start`` restarts a
  ring commit, tick reads 44 to 80 in its cycle; unless it is a multiple of
  4 the totals took lane (tick mod 4) of every tile for lane 0, and one lane
  twice. The mend selects lane 0 in the ``seq_start`` cycle. The other uses
  of tick in that cycle are the update decodes, gated by ``update_on`` (low
  in a ring commit), the broadcast decodes of the ring commit itself, and
  the totals' enables, decoded from ``tick_next``. The ring commit's words
  still in the broadcast pipeline reach the tiles' staged coefficients,
  which the update's broadcast of all 32 lanes overwrites before its
  commit; the re-centring registers are zero outside an update's broadcast
  pass. No other state of the ring commit is read by the update.
- Reset assertion at the crossings (specification 8, interface 5.5).
  ``settings_ring``, ``toggle_ring`` and ``req_ring`` took ``ring_rst``, and
  the access block with ``ack_compute`` and ``read_compute`` took ``rst``,
  as a synchronous reset; both rise anywhere in a cycle, so the bits of a
  register that the other domain reads could take the reset at different
  edges. The mend gives those registers the reset ANDed with its copy
  registered once more in their domain: it asserts one edge later, from a
  register of their own clock, and releases with the reset.

8.2 Tests
---------

Each test was played on the patched sources of commit 0390dfd and on the
same sources with its bad input (doc/verification.rst, section 11):

=================================  ===================================  ===================================
test                               with the mend                        with the bad input
=================================  ===================================  ===================================
tests/unit/top/nstat.sh            PASS: 0 wrong words of S1, S2 and C  FAIL at N_STAT = 4: 96 wrong words;
(tiac_top at N_STAT = 4 and 2)     words 0 to 2, 32 lanes, windows 0    S2 word 0 of lanes 0 to 3 reads
                                   and 1, both N_STAT                   d940 0000 b9c0 0000 after window 0
                                                                        (d940 5470 b9c0 a9d0 expected) and
                                                                        0000 deb0 0000 3a10 after window 1;
                                                                        N_STAT = 2 passes (same netlist)
sign-off bench, run smallsignal,   19 of 19 PASS; 55 of 55 release      13 of 19 FAIL: k = 2, 22 to 24, 26
tests restart x+k (k = 1, 2, 21    1.4 tests over the 12 runs; 21 to    to 28, 30 to 32, 34 to 36; k = 1,
to 37, CTRL = 7, STEP = 0x222)     24 s of runs together                21, 25, 29, 33 and 37 (tick a
                                                                        multiple of 4) pass. Example x+22:
                                                                        lane 0 gain 1e8a against 1f7d, 56
                                                                        of 97 values differ
tests/unit/top/ring_reset.sh       6 of 6 runs PASS: no split, 8 ring   6 of 6 runs FAIL; clk 889 ps, phase
(tiac_ring, 6 clock settings)      resets with no mixed word, 8         0: 314 mixed settings words in 2,024
                                   compute resets answered 0            copy edges (c_644_7 between 9_310_5
                                                                        and 4_444_7); 8 of 8 responses mixed
=================================  ===================================  ===================================

On release 1.3's RTL (``sh eco/bench_eco.sh rel13``) 8 of 12 runs fail
and 39 of the 55 release 1.4 tests; run smallsignal fails the same 13 k.
The sign-off bench passes with the N_STAT and reset bad inputs applied
(12 of 12 runs): it builds N_STAT = 2 and samples each reset cleanly,
which is why those two tests are unit benches. ``tests/unit/top/mends.sh``
plays both unit tests and their bad inputs (PASS on commit 0390dfd) and
runs in CI.

What the reset test shows and what it cannot: it models the race (a
register that takes its reset at the edge whose setup window holds the
reset's rise may split bit by bit) and shows that with the mend no source
register resets at that edge. It does not prove the timing of the
registered reset term, which sign-off's timing check covers as a register
to register path, and it does not split ``req_ring`` (one bit into a
synchronizer).

The values k = 3 to 20 cannot occur (doc/verification.rst, section 11).
The restart trials take about 500,000 cycles of run smallsignal; the
bench's watchdog reaches each trial's end.

.. ============================================================================
.. verification.rst : test plan and vector formats
.. ============================================================================

===============================
Puppis-TIAC verification plan
===============================

1. Method
=========

The reference model (``model/``) is a cycle-level Python model of the whole
engine at its ports. For every bench run it writes the stimulus and the
expected port values of every cycle. The top-level bench (``tb/``) plays the
stimulus into ``tiac_top``, runs the register ring from its own script, and
compares every output of every cycle with the model. It stops with
``BENCH FAIL`` at the first difference.

2. Runs
=======

The bench has the runs below, each selected by ``+test=NAME``.

==============  ============================================================
run             content
==============  ============================================================
workload        sustained traffic with injected offset, gain and skew
                mismatch; the adaptation converges; prints the FIGURE lines
linkdown        link down and up, also during an update; ring access and a
                ring commit while the link is down; ``link_active`` and
                ``adc_valid`` rising in the same cycle
overload        overload bursts, single-cycle overloads on lanes 0..3 and
                28..31, ``adc_valid`` gaps
ring            coefficient override, long-term sum read-back, spur pass
                spanning window ends, spur read-back
reset           ``rst_n`` in mid-window and mid-update, ``ring_rst_n`` alone
                in mid-traffic, both together, minimum lengths, an access in
                the first cycle after each reset ends
saturation      coefficients and samples at their limits
scan            scan shift at 100 MHz with ``scan_en`` and ``test_mode``
                high, then reset and return to function
smallsignal     4 LSB rms with the smallest gain and skew step shifts, so
                the lowest bits of the correlation sums reach the masters
anticorr        constant offsets that make tile 2's correlation sums
                positive and tile 3's negative, with mu_s = 15, so that the
                sequencer's pair sum adds operands of opposite sign and a
                carry error moves the skew step
resets          both resets at their minimum length from a random start,
                each alone and both together in mid-traffic, a reset in
                every cycle of a ring transfer (section 6); three runs, with
                seeds 11, 12 and 13
==============  ============================================================

3. Vector files
===============

The model writes, for run NAME, into ``build/vectors/NAME/``:

==============  ==========================================================
file            content (``$readmemh``, one word a line)
==============  ==========================================================
params.hex      32-bit words: [0] cycles, [1] ring operations, [2] windows,
                [3] ``ring_node_id``, [4] cycle of the first valid input,
                [5] reserved
stim.hex        292-bit words, one a ``clk`` cycle: [255:0] ``adc_data``,
                [287:256] ``adc_ovr``, [288] ``adc_valid``,
                [289] ``link_active``, [290] ``rst_n``,
                [291] ``ring_rst_n``
expect.hex      356-bit words, one a cycle: [319:0] ``cor_data``,
                [351:320] ``cor_ovr``, [352] ``cor_valid``, [353] compare
                this cycle, [355:354] 0
ring.hex        82-bit words, one an operation: [81:80] the reset that
                meets it (0 none, 1 ``rst_n``, 2 ``ring_rst_n``, 3 sent
                while ``ring_rst_n`` is low), [79:48] ``clk`` cycle at
                which the bench starts it, [47] write, [46] compare the
                response data, [45:44] node, [43:32] address,
                [31:16] write data, [15:0] expected response data
windows.hex     64-bit words, one a window: [63:32] W, [31:0] the first
                sample of the new set
updates.hex     32-bit words, one a window whose update starts: W,
                including updates that a reset ends before their commit
==============  ==========================================================

Word n of stim.hex is applied in cycle n (set up after the rising edge that
starts cycle n). Word n of expect.hex is compared in cycle n, before the
rising edge that ends it. The bench drives ``clk`` at 888.9 ps and
``ring_clk`` at 10 ns, both starting low at time 0, ``clk`` first rising at
444.45 ps and ``ring_clk`` at 5 ns.

4. Figures
==========

The workload run prints, measured at the ports:

=========================  =================================================
figure                     measurement
=========================  =================================================
samples_per_cycle          valid output samples per cycle over the longest
                           run of valid input cycles
latency_cycles             cycles from a valid input sample to its output
commit_cycles              largest first-new-set sample minus W, as the
                           model states it and the compare confirms
commit_spread_samples      lanes whose switch to the new set differs from
                           lane 0's sample, from the compare
hold_spread_samples        lanes whose long-term sums differ from the
                           model after the overload and gap runs
=========================  =================================================

5. Bench timing
===============

Cycle 0 runs from time 0 to the first rising edge of ``clk``. Stimulus word
n is applied at the falling edge in cycle n and outputs are compared a
quarter period later. A ring request starts at the first ``ring_clk`` rising
edge after its named cycle ends, each word set up 2.5 ns after its edge. A
response must come within 1,000 ``ring_clk`` cycles. A request for another
node must come back unchanged. The model places every ring access where its
exact landing cycle, 20 to 160 cycles after the start, cannot change an
output or a compared value.

6. Reset runs
=============

The run ``resets`` (``tests/cases/resets.toml``, 94,000 cycles) starts from
a random state. Verilator's random initialization
(``+verilator+rand+reset+2``) gives every flop, latch and SRAM word of the
design a random value at time 0. The bench runs the case three times, with
seeds 11, 12 and 13. The checks are the model's compare of every output
cycle and ring response, and the rules of section 8 of the specification.

==================  ======================================================
cycles              content
==================  ======================================================
0 to 45             ``rst_n`` for 24 cycles and ``ring_rst_n`` for 45
                    cycles (4 ``ring_clk`` cycles), both minimum, from the
                    random start
850 to 874          ``rst_n`` alone, minimum, in mid-window
1230 to 1275        ``ring_rst_n`` alone, minimum; a COEF_G(3) write sent
                    while it is low must get no response and no effect
1600 to 1645        both resets together, each at its minimum
2000 to 2500        ``rst_n`` with a COEF_G(3) write landing inside it
                    (data 0, no effect) and CTRL = 5 written from the ring
3000 to 70200       112 COEF_G(0) reads, one every 600 cycles; ``rst_n``
                    falls 0, 1, ... 111 cycles after each read starts, so it
                    meets every ``clk`` cycle of the request, the
                    acknowledge and the settings toggle; a window closes
                    between the events, so the settings copy is used after
                    each reset
70200 to 94000      30 WINDOWS reads, one every second window;
                    ``ring_rst_n`` falls 0, 4, ... 116 cycles after each
                    read starts; STEP = 0x0333 is written in the window
                    between, so each ring reset also returns a changed
                    setting to its reset value
==================  ======================================================

An access starts in the first cycle after each reset ends: the release
cycle for ``rst_n``, 26 cycles after the release for ``ring_rst_n``.

The bench accepts the outcomes below for a transfer that a reset meets.

==============================  ==========================================
reset                           accepted outcome
==============================  ==========================================
``rst_n`` during a read         a response with the model's data or 0
``ring_rst_n`` during a read    a response with the model's data, or none;
                                a packet cut after its header word while
                                ``ring_rst_n`` is low
packet sent in ``ring_rst_n``   no response, no effect
==============================  ==========================================

In every case the next access must answer with its own data, and every
output cycle must match the model. The run prints how often each outcome
occurred: of the 112 reads met by ``rst_n``, 32 answered 0 and 80 answered
data; of the 31 ring operations met by ``ring_rst_n``, 26 were dropped and 5
answered. No run found a fault in the RTL.

7. Clock gate and SRAM read checks
==================================

A clock gate held open or shut, or an SRAM read that nothing uses, changes
no port, and the sign-off bench may not reach inside the design. The
script ``tests/unit/top/gate_check.sh`` therefore builds the top-level bench
with two checkers bound into the design: ``gate_check.sv`` into every
``ICGx1_ASAP7_75t_R`` and ``sram_check.sv`` into every ``fakeregfile_32x46``.
It plays every run of ``design.json`` and passes when each ends with
``BENCH PASS``. A checker names its gate by the instance (``u_icg_feed``,
``u_icg_seq``, ``u_icg_spur``, ``u_icg_root``), reads the enable in the low
phase of the clock, and compares it with flags that the bench sets from
the stimulus, the model's window ends (``updates.hex``) and the ring
master's state. The rules follow section 7 of the specification, with wide
margins, so that a gate held open or shut for good fails at once. The SRAM
rule is the bench's own: the specification does not state when an SRAM
may be read.

========================  ================================================
rule                      cycles m in which it applies
========================  ================================================
gated gates open          ``rst_n`` low in cycles m-2 and m-1
feed, seq, root open      link up in one of cycles m-14 to m-4, or an
                          update running (W+5 to W+110)
feed, seq, root closed    link down in cycles m-40 to m, no ``rst_n`` low
                          in m-100 to m, no window end W with m in W-5 to
                          W+170, no ring operation for 200 cycles, no spur
                          pass started in 4,000 cycles, and m after the
                          first compared cycle
spur closed               the same, link up or down
no SRAM read              the same as spur closed
========================  ================================================

Each check was seen to fail on a broken RTL copy (in the build folder, not
in the repository). The first three copies are the surviving mutants of
the sign-off run, checked with ``gate_check.sh``. The spur and SRAM copies
fail in all twelve runs, the drain copy in the three named. The last two are checked with the sign-off
bench: the fourth passes the nine runs before ``resets``, and the fifth,
which shows the compare of an answer that ``rst_n`` meets, also fails the
run ``reset``.

=========================  ===========  ==========================================
broken copy                failing run  message
=========================  ===========  ==========================================
``drain_seq[1]`` at 1      linkdown,    sequencer gate open in cycle 1284; the
                           reset,       drain count of tiac_ctl never ends
                           saturation
``spur_start`` at 1        workload     spur gate open in cycle 202;
                                        ``spur_pending`` of tiac_spur held high
``sram_ren[2]`` at 1       workload     SRAM 2 read in cycle 202 (tiac_top)
ring node in reset         resets       ring operation at cycle 1301: header
                                        110d expected, 310d received, the
                                        answer to the write sent while
                                        ``ring_rst_n`` was low (tiac_ring)
answer in reset 0x1234     resets       ring operation at cycle 2240: data
                                        0000 expected, 1234 received
                                        (tiac_ring)
=========================  ===========  ==========================================

8. Commit and hold alignment
============================

A coefficient commit and an estimator hold must act on the same sample at
all 32 subconverters. The bench's figures ``commit_spread_samples`` and
``hold_spread_samples`` rest on its compare, which passes only when every
output matches the model. The script ``tests/unit/top/alignment.sh`` measures
the same property per commit, per hold and per lane, from the ports alone.
It binds ``alignment_rec.sv`` into the bench, plays the runs ``workload`` and
``overload`` on vectors that it writes into its own build folder, records
``cor_valid``, ``cor_ovr`` and ``cor_data`` of every cycle at the bench's
compare point, and hands the record to ``alignment.py``. The option
``--netlist TOP BLOCK`` plays the same runs on the final netlists over the
kit's cell models (``checks/cell_models.sh``), and ``--rtl FOLDER`` plays a
copy of the RTL. The script ends with ``CHECK alignment PASS`` or ``FAIL``.

8.1 Method
----------

The output of sample n is read in cycle n + 11. For each commit the model
gives every lane's output under the old and under the new coefficient set,
for the samples halfway back to the previous commit and halfway on to the
next one. A lane's first new-set sample is the sample s for which every
earlier recorded output equals the old set's and every later one the new
set's. Where both sets give the same output, s can only be bounded, so a
lane is counted as fixed at a commit only when exactly one s fits. A commit
passes when every lane has a fitting s, every fitting interval holds the
model's sample W + 120, and the fixed lanes agree.

A hold is not visible at a port by itself. It decides which samples enter a
lane's window sums, and these decide the next coefficient set through the
update law (specification, section 5.4). For every edge of acceptance (the
first and last accepted sample around a hold) and every lane measured in
that window, ``alignment.py`` forms the lane's S1, S2, C and Cp again with
the edge moved by -2, -1, +1 and +2 samples, runs the update, and compares
the outputs of the resulting set with the record up to the next commit. A
lane's edge is fixed when all four moved edges give outputs that differ from
the record. When the record differs from the model itself, the window is
reported as failed, with the single-lane moves (one edge, or the whole
window) that would explain it.

8.2 Results
-----------

The runs were played on the RTL and on the final netlists, the top's of run
top_5 with the tile's of run tile_9, both with ``BENCH PASS``. The two
records of ``cor_valid``, ``cor_ovr`` and ``cor_data`` are identical in
every cycle of both runs, so every figure below holds for both levels. The
netlist bench took 26 minutes to build (4 jobs) and 7 and 4 minutes to run.

The netlist runs were played again on the final netlists of run
release_1_0 (``--netlist`` with the top's and the tile's ``final.v``):
``BENCH PASS`` in both runs and ``CHECK alignment PASS``, with the same
commit table as below (31 commits, 288 of 992 lane commits fixed, spread
0, 120 cycles from W). The bench took 70.7 minutes to build (4 jobs, on a
machine shared with the release's own checks) and 7.1 minutes to run the
workload. On the final netlists of run release_1_1 the result is the same
(``CHECK alignment PASS``, 31 commits, 288 of 992 lane commits fixed,
spread 0, 120 cycles from W); the bench took 21 minutes to build (6 jobs)
and 12.6 and 5.7 minutes to run, beside CI. On the final netlists of run
release_1_2 the result is again the same (``CHECK alignment PASS``, 31
commits, 288 of 992 lane commits fixed, spread 0, 120 cycles from W); the
bench took 23.2 minutes to build (6 jobs) and 6.6 and 4.4 minutes to run,
beside the release's own checks. On the final netlists of run
release_1_2_clean (from an empty build; the same netlists) the report is
the same line for line; the bench took 18.7 minutes to build (6 jobs) and
7.1 and 3.4 minutes to run, beside two release sign-off runs.

The table below gives the commits of the run ``workload``. W is the last
accepted sample of the window. "Fixed" counts the lanes whose first new-set
sample is a single sample, and min, max and spread are taken over those
lanes.

======  ======  =============  =====  =====  ======  ======  ======
commit  W       first new-set  from   fixed  min     max     spread
                sample         W      lanes
======  ======  =============  =====  =====  ======  ======  ======
0       363     483            120    7      483     483     0
1       738     858            120    7      858     858     0
2       1113    1233           120    11     1233    1233    0
3       1488    1608           120    12     1608    1608    0
4       1863    1983           120    8      1983    1983    0
5       2238    2358           120    7      2358    2358    0
6       2613    2733           120    10     2733    2733    0
7       2988    3108           120    11     3108    3108    0
8       3363    3483           120    10     3483    3483    0
9       3738    3858           120    5      3858    3858    0
10      4113    4233           120    5      4233    4233    0
11      4488    4608           120    7      4608    4608    0
12      4863    4983           120    10     4983    4983    0
13      5238    5358           120    9      5358    5358    0
14      5613    5733           120    9      5733    5733    0
15      5988    6108           120    12     6108    6108    0
16      6363    6483           120    10     6483    6483    0
17      6738    6858           120    8      6858    6858    0
18      7113    7233           120    12     7233    7233    0
19      7488    7608           120    8      7608    7608    0
20      7863    7983           120    11     7983    7983    0
21      8238    8358           120    8      8358    8358    0
22      8613    8733           120    12     8733    8733    0
23      8988    9108           120    10     9108    9108    0
24      9363    9483           120    13     9483    9483    0
25      9738    9858           120    10     9858    9858    0
26      10113   10233          120    10     10233   10233   0
27      10488   10608          120    7      10608   10608   0
28      10863   10983          120    7      10983   10983   0
29      11238   11358          120    10     11358   11358   0
30      11613   11733          120    12     11733   11733   0
======  ======  =============  =====  =====  ======  ======  ======

A lane late by a fixed number of cycles is late at every commit. Over the 31
commits every one of the 32 lanes is fixed at two commits or more (at most
13), always at W + 120, and no lane has a fitting interval without W + 120.

The next table sums up the commits of both runs. A lane commit is one lane
at one commit. Spread and the cycles from W are taken over the fixed lanes.

========  =====  =======  ============  ===========  ======  ======  ======
run       level  commits  lane commits  lanes fixed  spread  from W  result
                          fixed         at least
                                        once
========  =====  =======  ============  ===========  ======  ======  ======
workload  both   31       288 of 992    32 of 32     0       120     PASS
overload  both   10       80 of 320     32 of 32     0       120     PASS
========  =====  =======  ============  ===========  ======  ======  ======

The holds are listed by cause in the next table. A lane edge is one edge of
acceptance at one measured lane. The last two columns count the lanes with
at least one fixed edge at the start and at the end of such a hold. A hold
that starts at a window end and also meets an overload or a valid gap is
counted under both causes together. Every fixed lane edge lies at the
model's sample, so the spread over the fixed lanes is 0 in every row.

========  ==================  =====  ============  =====  =====
run       cause               edges  lane edges    start  end
                                     fixed         lanes  lanes
========  ==================  =====  ============  =====  =====
workload  commit              61     584 of 976    32     32
workload  reset               1      7 of 16       \-     7
overload  commit              11     91 of 176     28     25
overload  commit, overload    4      36 of 64      20     16
overload  commit, valid gap   4      32 of 64      17     15
overload  overload            16     140 of 256    32     29
overload  valid gap           2      18 of 32      8      10
overload  reset               1      7 of 16       \-     7
========  ==================  =====  ============  =====  =====

The commit of the run ``overload`` at W = 2288 falls inside the 40-cycle
``adc_valid`` gap, so no lane is fixed at it, and every lane's interval
holds W + 120.

8.3 Failure on a bad input
--------------------------

The check was seen to fail on two broken copies of the RTL in the build
folder, not in the repository. In both the bench itself stops at its first
mismatch, and the script then records the run again with the compare bits
of ``expect.hex`` and ``ring.hex`` cleared, so that the tables cover the
whole run.

==============================  =========  ===========================================
broken copy                     run        alignment.py
==============================  =========  ===========================================
``tiac_coef``: lane 2 of tile   workload   commit 0: lane 14 switches at 484, model
3 (lane 14) loads its active               483, spread 1; 11 of 31 commits fail, 7
set one edge after the others              with lane 14 fixed one sample late and 4
                                           with its interval after W + 120
``tiac_tile``: accept and       workload   window W = 363: outputs after the commit
window number of statistics                differ from the model from sample 563; the
unit 1 of tile 5 one cycle                 record fits lane 22's window moved by +1
late                                       (among 13 single-lane moves); every later
                                           window fails
==============================  =========  ===========================================

8.4 Limits of the measure
-------------------------

A lane's switch is fixed only where its old and new sets give different
outputs next to the switch. Most updates move a gain or skew by one unit,
which changes a small share of the outputs, so about a third of the lane
commits are fixed and the rest are bounded by intervals of up to 456
samples that hold W + 120. A hold edge is fixed through the model's update
law, so the hold measure holds only together with the bench's compare of
the same outputs. Lanes not measured in a window (``N_STAT`` = 2 measures
16 of 32) have no hold in it.

9. Own checks and their bad inputs
==================================

The project's own checks measure what sign-off does not. Each was seen to
fail on a bad input: ``tests/checks/run_bad_inputs.sh`` runs them in CI on
the inputs in ``tests/cases/checks/`` and passes only when every one
prints FAIL. The column "bad input result" is the CI run on commit 08d9a78;
the column "release_1_2" the release run's own checks (runs/release_1_2.rst).
checks/xprop_netlist.sh runs xprop.sh's bench and judgement on the final
netlists; it failed on run release_1_1's netlists (858 unknown bits, all on
scan_out[37] to [39]) before the scan outputs were gated.

The three rows on spare flops (release 1.4; design review record, row
RV4-1) were run with ``tests/checks/run_bad_inputs.sh`` on commit 3eb8a9e,
on the cases ``scan_clocked_spare_tile.v``, ``scan_used_spare_tile.v`` and
its two chain lists; their last column is release_1_3's build or the good
chain list. A spare flop is set apart only while its clock pin is tied;
doc/plan.rst section 6.5 gives the rule and the checks' runs on the ECO top
(``make figures-eco``). Beside the bad inputs, the script runs two good
ones that a changed check must pass (lines ``GOOD``): the spare flop in use
with the chain list that holds it, for scan_flush.sh and check_targets.tcl.

==================  ==============================  ===============================  ===============================
check               bad input                       bad input result                 release_1_2
==================  ==============================  ===============================  ===============================
checks/xprop.sh     an output toggle that reset     FAIL, 400 unknown output bits    PASS in CI (RTL); PASS on the
                    never reaches                   in 400 cycles after reset        netlists (checks/
                                                                                     xprop_netlist.sh): 0 unknown
                                                                                     bits in 400 cycles
checks/             40 inverters placed at 30%      FAIL, 32.3% of the core          PASS, tile 58.2%
utilization.tcl
checks/             4 SLVT cells of 7 (netlist), 2  FAIL, 57.1% and 50.0%            PASS, top 11.6%, tile 21.1%
slvt_share.py       of 4 (DEF)
checks/             two blocks, the second flop     FAIL, hold -231.8 ps, skew       PASS, hold +13.2 ps (SS),
flat_timing.tcl     behind 12 clock buffers         305.6 ps                         +11.7 ps (FF); skew 73.1 ps,
                                                                                     insertion 561.7 ps
checks/             registers that keep running     FAIL, 100.0%                     PASS, 8.3% (10.435 of 125.817
idle_ratio.sh       with the link down                                               mW)
checks/             chain 3 cut at the scan output  FAIL, 1 of 4 chains broken       PASS, tile 4 chains, top 40
scan_flush.sh                                                                        chains, 30,458 flops
checks/             a spare flop with its clock     FAIL, chains hold 8 of 9 scan    release_1_3's netlists: 20
scan_flush.sh       connected on no chain           flops (1 spare flops apart)      spare flops apart (tile), 227
                                                                                     (top), as before
checks/             a spare flop in use on chain    FAIL, 1 of 4 listed chains off   with the list that holds it:
scan_flush.sh       1, against a chain list that    their listed length              PASS, 9 flops, 1 spare flops
                    misses it                                                        apart
checks/ir_split.py  tile drop of 1.8%               FAIL, tiac_tile 1.800%           PASS, 0.243% and 1.323%
scripts/            lane 0 moved out of its         FAIL, lane 0 placed in column 3  PASS (CI placement)
check_targets.tcl   column, one supply pin open
scripts/            a placed netlist with a spare   FAIL, 1 scan flops on no chain,  with the list that holds it:
check_targets.tcl   flop in use, against a chain    first spare_g01_dff_0            no scan fault; release_1_3:
                    list that misses it                                              20 and 67 spare flops apart
==================  ==============================  ===============================  ===============================

10. Coverage and mutants
========================

Sign-off's coverage and mutants checks in run release_1_0 (runs
release_1_1 and release_1_2 give the same figures):

=====  ==================  ==================  =====================  =====================
level  lines               branches            mutants, all           mutants, control
=====  ==================  ==================  =====================  =====================
tile   100% (177 of 177)   100% (66 of 66)     96.7% (29 of 30)       90% (18 of 20)
top    98.6% (1,060 of     97.5% (429 of 440)  90% (27 of 30)         85% (17 of 20)
       1,075)
=====  ==================  ==================  =====================  =====================

The survivors and why no sign-off test catches them are listed in the
README (Surviving mutants). The three top survivors that only hold a clock
gate or an SRAM read open are caught by ``tests/unit/top/gate_check.sh``
(section 7), which runs in CI and outside sign-off.

11. Tests of the top's mends
============================

Three defects of the top's RTL are mended in eco/rtl.patch. Each mend has
a test that fails with the mend taken out (its bad input) and passes with
it:

========================  =============================  =============================  ===========================
mend                      test                           what it compares               bad input
========================  =============================  =============================  ===========================
``tiac_top`` passes       ``tests/unit/top/nstat.sh``:   words 0 to 2 of S1, S2 and C   tests/cases/mends/
N_STAT to the tiles       ``tiac_top`` at N_STAT = 4     of all 32 lanes after windows  top_nstat_default.patch
(specification 4.2)       and 2, random full-scale       0 and 1 with AVG = 0 and       (96 wrong words at
                          samples                        reset coefficients, against    N_STAT = 4)
                                                         the bench's sums of the
                                                         samples it drove
``tiac_seq`` selects      sign-off bench, run            COEF_O, COEF_G and COEF_S of   tests/cases/eco/
lane 0 in the             ``smallsignal``, tests         all 32 lanes and COMMITS       seq_rd_lane_tick.patch
``seq_start`` cycle       ``restart x+k``: window        after W+123 and after the      (13 of 19 fail: k = 2, 22
(interface 5.4)           update whose ``seq_start``     next window, against the       to 24, 26 to 28, 30 to 32,
                          falls in x+k of a ring         same window's ordinary         34 to 36)
                          commit, k = 1, 2, 21 to 37,    update with no ring commit
                          CTRL = 7                       (whose law the vector run
                                                         compares with the model)
``tiac_ring``'s crossing  tests/unit/top/                compute copy whole (old or     tests/cases/mends/
source registers take     ``ring_reset.sh``: the reset   reset word) at every ``clk``   ring_reset_async.patch
the crossing reset of     pins through the top's         edge; the response to an       (6 of 6 runs fail: mixed
``tiac_rst_sync``, a      synchronizers; reset rising    access in flight whole or 0;   words and responses) and
register without          5 ps before a launch edge      the response 0 when the        ring_reset_and.patch (6 of
asynchronous clear        (ring), an access edge         compute reset is asserted      6 runs fail: 4 of 4
(specification 8,         (compute), or the edge after   again in the cycle after its   responses other than 0
interface 5.5)            the compute reset's release    release                        after a reset asserted
                          with the request seen there;                                  again)
                          6 clock settings
========================  =============================  =============================  ===========================

The values k = 3 to 20 cannot occur: a sample is accepted only with the
link up in its cycle and its neighbours' (specification 3.2 and 4.1), and
``link_idle`` needs the link down in the 16 cycles before, so W is at most
x-19 or at least x.

The reset test models the race: where a source register takes its reset
value at the edge whose setup window holds the reset's rise, the bench
forces some of its bits to the value they would take without the reset.
With the mend no source register resets at that edge, because its reset
term comes from a register of its own clock that has no asynchronous
clear; the test does not prove the timing of that term, which sign-off's
timing check covers as a register to register path. That register samples
a stage cleared asynchronously, so it meets the race itself; the bench lets
it take the new value, and the old one would move the reset one edge later
for every bit alike. ``req_ring`` is a single bit into a synchronizer and
is not split. ``tests/unit/top/mends.sh`` runs the two unit tests and their
bad inputs in CI; eco/bench_bad.sh plays the sign-off bench's bad inputs.

12. Not run
===========

- The unit benches under ``tests/unit`` other than ``gate_check.sh``,
  ``alignment.sh`` and ``mends.sh`` run only by hand
  (``tests/unit/top/run_tests.sh``); they were not run on the release
  commit.
- The gate-level bench beyond sign-off's ``gatesim`` check is the
  project's alignment run on the final netlists (section 8.2) and the scan
  flush; no other gate-level run was made.
- No ATPG or fault coverage figure exists: the scan flush shows that every
  chain shifts, not which faults the chains detect.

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

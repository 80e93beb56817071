.. ============================================================================
.. tiac.rst : Puppis-TIAC specification
.. ============================================================================

==================================
Puppis-TIAC specification
==================================

1. Design
=========

Puppis-TIAC is the background mismatch calibration engine of one 32-way
time-interleaved ADC. Every cycle of the 1.125 GHz compute clock ``clk``
(period 888.9 ps) it takes 32 signed 8-bit samples, removes each
subconverter's offset, gain and sample-time skew, and delivers 32 corrected
samples. It estimates the three mismatches from its own corrected output and
updates the correction coefficients after every statistics window.

The engine is built as two levels. The tile ``tiac_tile`` holds four lane
datapaths, ``N_STAT`` statistics units and the coefficient registers, and is
placed eight times. The top ``tiac_top`` holds the feeders, the time base, the
adaptation sequencer, six two-port SRAMs, the spur-bin monitor and the
register ring node. The ports and registers are specified in the interface
document (Puppis-TIAC interface).

``N_STAT`` is 2. The first synthesis of the tile (ORFS, ASAP7) gave 25,334
cells with four statistics units and 23,228 with two, so two units bring the
tile nearest its planned 24,000 cells. Every lane is then measured in one
window out of two, which doubles the convergence time.

Subconverter k is carried by lane k. Tile t serves lanes 4t to 4t+3. A
sample index n counts the cycles at the ADC ports: sample n is the set of 32
samples presented in cycle n.

2. Arithmetic
=============

2.1 Number formats
------------------

The formats below are exact. Every intermediate width is fixed here and the
RTL follows it bit for bit.

=========================  ==================  ======  =====================
quantity                   format              bits    unit of one count
=========================  ==================  ======  =====================
raw sample x               signed integer      8       1 LSB
offset o                   signed, 2 fraction  10      0.25 LSB
gain g                     unsigned Q1.13      14      2^-13
skew s                     signed Q0.11        12      2^-11 sample period
output y                   signed, 2 fraction  10      0.25 LSB
=========================  ==================  ======  =====================

Reset values are o = 0, g = 8192 (1.0) and s = 0.

2.2 Lane function
-----------------

For lane k of sample n, with x_j the raw sample of lane j of the same sample
(lane indices outside 0..31 wrap into the previous or next sample):

======  ========================================  =====  ==================
step    expression                                bits   unit
======  ========================================  =====  ==================
e       4*x_k - o                                 11     2^-2 LSB
u       e * g                                     25     2^-15 LSB
p_j     x_(k+j) - x_(k-j), j = 1..4               9      1 LSB
d       117*p_1 - 45*p_2 + 18*p_3 - 5*p_4         17     2^-7 LSB
v       s * d                                     29     2^-18 LSB
w       8*u - v + 2^15                            30     2^-18 LSB
y       saturate(w >>> 16, -512, 511)             10     2^-2 LSB
======  ========================================  =====  ==================

The differentiator d approximates the sample-time derivative of the signal.
Its taps (117, -45, 18, -5)/128 are a least-squares fit of the ideal
derivative over 0 to 0.75 pi rad/sample. The response is within 1.6% of the
ideal derivative at 0.5 pi and within 7% up to 0.75 pi.

The rounding is half up (add half an LSB of the output, then floor), and
saturation is to [-128.00, +127.75] LSB. The arithmetic shift ``>>>`` rounds
toward minus infinity.

2.3 Raw-neighbour error
-----------------------

The differentiator reads raw samples, so the offset and gain mismatch of the
eight neighbours enters y only through the product with s. With every
neighbour offset error below ``|do|`` LSB and every neighbour gain error
below ``|dg|``, the error of d is at most
(117+45+18+5)/128 * 2 * (``|do|`` + ``|dg|`` * 128) LSB
= 2.89 (``|do|`` + 128 ``|dg|``) LSB, and the error of y is that bound times
``|s|``. At ``|s|`` = 2^-6, ``|do|`` = 2 LSB and ``|dg|`` = 2^-6 the bound is
2.89 * 4 * 2^-6 = 0.18 LSB. It does not fall as the loop settles, because
the loop corrects each lane's own samples only; its mean is taken up by the
offset coefficient.

3. Pipeline and latency
=======================

3.1 Stages
----------

The sample presented at the ADC ports in cycle n appears at ``cor_data`` in
cycle n + 11.

=====  =========  ==========================================================
edge   level      register stage
=====  =========  ==========================================================
1      top        input register at the south edge (never gated)
2      top        feeder stage 1 (never gated); invalid samples become 0
3      top        feeder stage 2, drives the tile's ``fd_*`` pins (gated)
4      tile       tile input register T1
5      tile       L2: e = 4x - o; differences p_j
6      tile       L3: gain product in carry-save form; d in carry-save form
7      tile       L4: u and d resolved
8      tile       L5: skew product in carry-save form
9      tile       L6: v resolved
10     tile       L7: w = 8u - v + 2^15
11     tile       L8: rounded and saturated y, the tile's ``q_*`` register
=====  =========  ==========================================================

The spare of 3 cycles against the 14-cycle limit is not used.

3.2 Invalid samples
-------------------

A cycle is valid when ``adc_valid`` and ``link_active`` are both high in it
and the compute domain is out of reset. The feeders replace every sample of
a cycle that is not valid by 0, and its overload flags by 0, before feeder
stage 1. A lane whose differentiator reads an invalid neighbour cycle
therefore sees zeros there. In every cycle in which ``cor_valid`` is low,
``cor_data`` and ``cor_ovr`` are 0.

``cor_ovr[k]`` is ``adc_ovr[k]`` of the same sample, for valid samples.

4. Estimation
=============

4.1 Accepted cycles
-------------------

Sample n is good when it is valid and no bit of ``adc_ovr`` is set in it.
Sample n is accepted when samples n-1, n and n+1 are good, the SRAM clear
after reset has ended, and n lies outside the blackout of section 4.3.

4.2 Windows and sums
--------------------

A window closes at the 256th accepted sample since the previous window
closed (or since reset). W denotes that last accepted sample. For each lane
k the window sums are:

==========  ============================================  =====  ==========
sum         terms                                         bits   signedness
==========  ============================================  =====  ==========
S1          y_k(n) over accepted n                        18     signed
S2          y_k(n)^2 over accepted n                      27     unsigned
C           y_k(n) * y_(k+1)(n) over pair-valid n         28     signed
Cp          y_(k-1)(n) * y_k(n) over pair-valid n'        28     signed
==========  ============================================  =====  ==========

Lane 32 is lane 0 of sample n+1, and lane -1 is lane 31 of sample n-1. Pair
index n is pair-valid when samples n and n+1 are both accepted. C of lane k
sums over pair index n; Cp of lane k sums over the same pair indices as C of
lane k-1 (pair index n-1 for lane 0). Every lane therefore sums over the
same number of samples, and every adjacent product over the same number of
pairs. Cp exists only with ``N_STAT`` = 2.

With ``N_STAT`` = 4 every lane is measured in every window. With ``N_STAT``
= 2, unit u of a tile serves lane 2u + (m mod 2) in window m (windows are
counted from 0 after reset), so every lane is measured in one window out of
two.

4.3 Blackout and commit
-----------------------

The new coefficient set is applied exactly from sample W + 120: that sample
and every later one are corrected wholly by the new set at all 32 lanes, and
every earlier one wholly by the previous set. Samples W+1 to W+119 are not
accepted. The commit latency figure is 120 cycles against the limit of 128.

4.4 Reset
---------

The internal compute reset is high in every cycle c in which ``rst_n`` is
low in cycle c, c-1, c-2 or c-3 (asynchronous assertion, release through a
two-flop synchronizer and one distribution register, whose copies feed the
tiles and the top's units). Let r be the first cycle with ``rst_n`` high
after an assertion; the internal reset is low from cycle r+3, and sample r+3
is the first that can be valid. A sample n already in flight is lost, and its output cycle shows 0,
when the internal reset is high in any of cycles n+1 to n+9. Sample n is not
accepted when the internal reset is high in cycle n+2. From the release the
compute domain clears both banks of all six SRAMs in 32 cycles, and no sample
before r + 48 is accepted.

5. Adaptation
=============

5.1 Settings
------------

The settings come from the ring registers: adaptation enables for offset,
gain and skew (``adapt_o``, ``adapt_g``, ``adapt_s``), step shifts ``mu_o``,
``mu_g``, ``mu_s`` (0 to 15) and the averaging depth K (0 to 15). Their
values in the compute domain are sampled when the sequencer starts an update.

5.2 Master coefficients
-----------------------

The sequencer keeps one master set per lane with 8 extra fraction bits:
offset 18 bits (signed), gain 22 bits (unsigned), skew 20 bits (signed). The
value broadcast to a tile is the master value rounded half up to the
specified format and saturated to it: round(m) = (m + 128) >>> 8, saturated.
Masters saturate at the format's limits times 256 (offset [-131072, 131071],
gain [0, 4194303], skew [-524288, 524287]).

5.3 Long-term sums
------------------

For each quantity q in (S1, S2, C) and lane k, the long-term sum is a 46-bit
signed word L. At a window end, for every measured lane,
L' = L + S - (L >>> K), with S sign-extended (S2 zero-extended). An
unmeasured lane's word is copied unchanged. L is held in two banks (A, B) of
one SRAM pair per quantity. The update reads the newest bank and writes the
other, which then becomes the newest. While a spur pass holds a bank, the
update still reads the newest bank; it writes the other bank unless that
bank is the one held, in which case it writes the newest bank in place.

5.4 Update law
--------------

Let M be the set of lanes measured in the closing window and n_M its size
(32 or 16). All arithmetic is on signed integers of sufficient width; lead1(x)
is the position of the most significant set bit of x for x > 0, and 0 for
x <= 0.

================  =========================================================
term              definition
================  =========================================================
P                 (sum over M of S2_k) >>> log2(n_M)
Q                 (sum over M of (S2_k - C_k)) >>> log2(n_M)
Pref              P with N_STAT = 4. With N_STAT = 2: (P + Pother) >>> 1,
                  Pother being P of the latest window of the other parity
                  (P itself when none exists since reset)
Qref              Q, with the same rule as Pref
sh_g              max(0, lead1(Pref) + mu_g - 20)
sh_s              max(0, lead1(Qref) + mu_s - 17)
do_k              S1_k >>> mu_o
dg_k              (Pref - S2_k) >>> sh_g
ds_k              (C_k - Cprev_k) >>> sh_s; Cprev_k = C_(k-1) (N_STAT = 4,
                  with C_(-1) = C_31), or Cp_k (N_STAT = 2)
================  =========================================================

For each lane in M, each enabled master m is replaced by sat(m + d). A
disabled quantity is not changed. Re-centring then acts on all 32 lanes when
the quantity is enabled: with G the sum of the 32 gain masters and T the sum
of the 32 skew masters after the step, every gain master becomes
sat(m - ((G >>> 5) - 2097152)) and every skew master sat(m - (T >>> 5)).
The broadcast carries the rounded masters of all 32 lanes.

5.5 Commit outside a window
---------------------------

A commit request from the ring is carried out at once while the link is
down and the datapath has drained: the sequencer broadcasts the rounded
masters of all 32 lanes and commits them. With the link up, the request is
merged into the next window update, whose broadcast carries the masters as
they stand. When the link returns during the broadcast of a commit made with
the link down, that commit does not take place and the request stays
pending. It is carried out again by the same rule, and the commit counter
counts it once, when it takes place. Release 1.3 loses such a request
(Puppis-TIAC interface, section 4 and finding F-3). A coefficient written
over the ring reaches the lanes only through a commit.

6. Spur-bin monitor
===================

A pass, started from the ring, holds the newest bank of the long-term sums
from start to end. For each quantity q and bin b = 1..16 it forms

  R_b = sum over k of v_k * Ccos(bk mod 32),  I_b = sum over k of v_k * Csin(bk mod 32)

with v_k = L_k >>> 22 (24 bits signed), Ccos(m) = round(16384 cos(2 pi m/32))
and Csin(m) = round(16384 sin(2 pi m/32)). With r = sat24(R_b >>> 14) and
i = sat24(I_b >>> 14), the energy E = r^2 + i^2 (49 bits) is stored as a
16-bit float: bits 15:10 hold lead1(E) and bits 9:0 the ten bits below the
leading one (truncated, zero-padded where lead1(E) < 10); E = 0 gives 0. One
complex multiply-accumulate serves all 48 results. STATUS bit 2 is high for
1,593 cycles of a pass, plus one for each cycle in which its SRAM read waits
for an update's read or an LTS word-0 read.

7. Clocks, gating and idle
==========================

``clk`` and ``ring_clk`` are asynchronous. Every flop sits behind one
``ICGx1_ASAP7_75t_R`` at the same depth of its tree; the test enable of every
gate is ``scan_en``. Gates that are never closed have their enable tied
high.

=================  ==========================================================
gate               open while
=================  ==========================================================
free (top)         always: input register, feeder stage 1, time base, ring
                   crossing, gate control
feed (top)         reset, link up, drain, update or commit pending
tile root (each)   ``ctl_clk_en`` of the tile, which follows the feed gate
sequencer (top)    reset, link up, update, SRAM clear, ring access pending,
                   commit request pending, spur pass
spur (top)         reset, spur pass or spur start pending
ring (ring_clk)    always
=================  ==========================================================

When ``link_active`` falls, the samples of that cycle and later are invalid.
The gates close after 16 cycles of drain, once no update, commit, ring
access, spur pass or SRAM clear is pending. Coefficients, sums and settings
keep their values. When ``link_active`` rises with ``adc_valid`` in cycle n,
sample n is captured by the never-gated input register and feeder stage 1,
the gates open in time for feeder stage 2, and sample n appears at
``cor_data`` in cycle n + 11.

8. Resets
=========

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain.
Both are asserted asynchronously and released through two-flop synchronizers
in their own domain; the compute reset then passes one distribution register
(section 4.4). Minimum lengths: ``rst_n`` 24 cycles of ``clk``,
``ring_rst_n`` 4 cycles of ``ring_clk``. A reset of one domain alone leaves
the other domain's state unchanged. A ring access that reaches the compute
domain while it is in reset completes with data 0 and no effect.

9. Scan
=======

Scan chains are inserted after synthesis at both levels. A chain stays in
one clock domain. The tile has 4 chains (``scan_in[3:0]``,
``scan_out[3:0]``) and the top 40 (``scan_in[39:0]``, ``scan_out[39:0]``):
top chains 0 to 31 are the tiles' chains (tile t, chain j on top chain
4t + j), chains 32 to 38 the top's own ``clk`` flops and chain 39 the
``ring_clk`` flops. In the RTL the scan outputs of a level's own chains are
tied low.

.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

==============================
Puppis-TIAC design review
==============================

1. Findings
===========

The plan was reviewed twice by reading. The first review found DR-1 to
DR-10 (the design review record). The second review raised cases R2-1 to
R2-6. The table below gives each finding, its severity, the fix and the test
or run that covers it. Every model test named below passes
(``python3 -m pytest tests/model``, 52 tests), and every bench run named
passes at both levels (``signoff run --only bench``). The constraints of
DR-8 pass the early sign-off of both levels. The scan flush of DR-9 passed
on the placed tile of run tile_1; the top's chains are not built yet. The IR
drop of R2-5 has not been analysed yet.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Gain and skew errors sum to zero over the lanes, so the floor of every
       arithmetic shift walks the common gain and skew until they saturate.
     - high
     - Re-centring after every update (specification 5.4).
     - model test ``test_recentring_holds_mean``; bench run workload
   * - DR-2
     - The error terms scale with signal power, so a fixed step diverges at
       a higher level.
     - high
     - Step shifts add lead1 of the mean power and of power minus
       correlation (specification 5.4).
     - model test ``test_loop_level_independent`` at 16, 32, 45 LSB rms
   * - DR-3
     - With two statistics units an unmeasured lane took its previous step
       again, and a lane's two correlations came from different windows.
     - high
     - Only measured lanes update; the unit also sums Cp (specification 4.2,
       5.4).
     - model test ``test_nstat2_measured_only``
   * - DR-4
     - A bad cycle m biased lanes 28..31 of m-1 and 0..3 of m+1 through the
       wrapped differentiator taps.
     - high
     - Accept needs samples n-1, n and n+1 good (specification 4.1).
     - model test ``test_accept_wrap``; bench run overload
   * - DR-5
     - Gating blocked reset and a link drop delayed a commit.
     - high
     - Gates open in reset and while an update or commit is pending
       (specification 7).
     - bench runs linkdown and reset
   * - DR-6
     - A spur pass outlived its bank generation.
     - medium
     - Sequencer priority; a pass holds its bank (specification 5.3).
     - bench run ring; seq unit test
   * - DR-7
     - Long-term sums were undefined after reset.
     - medium
     - Both banks cleared in 32 cycles; no accept before r + 48
       (specification 4.4).
     - bench run reset; model test ``test_reset_clear``
   * - DR-8
     - Port budgets read against the clock port fail by about 340 ps.
     - high
     - Budgets from the mean clock arrival at the registers.
     - constraints, timing sign-off
   * - DR-9
     - Scan hops between clock trees fail hold.
     - medium
     - Chains within one domain; lockup latches between trees.
     - scan insertion script, chain flush test
   * - DR-10
     - A signed 27-bit sum cannot hold 256 x (-512)^2.
     - medium
     - C and Cp are 28 bits.
     - model test ``test_sum_widths``
   * - R2-1
     - With two statistics units, an even/odd gain gap is invisible: each
       window compares a lane only with lanes of its own parity.
     - high
     - Pref averages the mean power of the latest even and odd windows
       (specification 5.4).
     - model test ``test_nstat2_even_odd_gain``
   * - R2-2
     - The floor of the offset update leaves a residual of several LSB at
       small steps.
     - high
     - Masters keep 8 extra fraction bits; only broadcast values round
       (specification 5.2).
     - model test ``test_offset_residual``
   * - R2-3
     - A ring access with the link down waits for a sequencer whose clock
       is stopped.
     - high
     - Ring accesses, commit requests, spur passes and the SRAM clear keep
       the sequencer gate open (specification 7).
     - bench run linkdown; ctl unit test
   * - R2-4
     - The first samples after link-up are lost in gated input registers.
     - high
     - The input register and feeder stage 1 are never gated
       (specification 3.1, 7).
     - bench run linkdown; ctl unit test
   * - R2-5
     - Tile and top may each take the whole 3% static drop.
     - medium
     - The tile gets 1.5% and the top 1.5%; the tile's configuration
       tightens its limit to 1.5%.
     - IR drop sign-off of both levels
   * - R2-6
     - A spur pass that starts on the newest bank makes the next update
       lose a window.
     - medium
     - The update always reads the newest bank and writes in place only
       when the other bank is held (specification 5.3).
     - seq unit test; model test ``test_spur_hold_keeps_windows``

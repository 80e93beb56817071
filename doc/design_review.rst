.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

==============================
Puppis-TIAC design review
==============================

1. Findings
===========

The plan was reviewed three times by reading. The first review found DR-1
to DR-10 (the design review record). The second review raised cases R2-1 to
R2-6. The table below gives each finding, its severity, the fix and the
test or run that covers it. The third review, of the top's clock
distribution and scan ports, raised R3-1 to R3-13 (section 2).

The coverage was checked again on the committed RTL, model and bench. The
54 model tests pass (``python3 -m pytest tests/model``). Every bench run
named passes at both levels (``signoff run --only bench``). The tile's
bench has 11 runs and the top's 12, the runs listed in the levels' design
files: ``workload``, ``linkdown``, ``overload``, ``ring``, ``reset``,
``saturation``, ``scan``, ``smallsignal``, ``anticorr`` (top only) and
``resets`` with three seeds of a random start. The constraints of DR-8 pass
the early sign-off of both levels. The scan flush of DR-9 passes on the
final netlists of run release_1_0 (checks/scan_flush.sh). The tile has 4
chains of 2,904 flops. The top has 40 chains of 30,458 flops, the longest
of 1,017 flops. Chains 0 to 31 run through the tiles, chains 32 to 38 hold
the top's ``clk`` flops and chain 39 its ``ring_clk`` flops. The IR drop of
R2-5 is analysed against 1.5% per level, the split that the locked limits
of both levels hold: in run release_1_0 the tile drops 0.243% and the top
1.323%, sign-off passes both, and checks/ir_split.py passes the sum.

For this record the model tests (CI on commit 08d9a78: 54 passed), both
levels' bench runs and the whole sign-off of both levels (run
release_1_0) were run. The unit benches named in the table that CI does
not run (CI runs gate_check.sh and alignment.sh) were not run again.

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

2. Clock distribution and scan ports at closure
===============================================

The top's clock trunk (scripts/clock_trunk.tcl), the branch balance, the
new top floorplan and the moved scan ports were reviewed by reading, and the
cases were worked through the trial of the trunk on run top_5's placement.
The trial's database was read again at SS and at FF on its global route,
after one balance on the placement estimate and without the trunk's
non-default rule. Nothing in this section was detailed-routed or extracted,
so every trial figure is an estimate. Arrivals are late-derated clock pin
arrivals (``arrival_max_rise``), as checks/flat_timing.tcl measures them,
unless a row says otherwise. The fixes below were proposals when the review
was written; the table at the end of this section says what changed before
run top_6. Each row names the run or test that shows the fault or its fix.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Behind ``u_icg_seq`` the tree builder builds one tree for the 12
       SRAM clock pins and another for the 3,834 registers
       (``clk_seq_regs``). With ``-delay_buffer_derate 0`` it does not
       balance them. On the trial's global route the SRAM pins arrive at
       358.8 to 399.7 ps and the registers at 475.6 to 514.9 ps (FF: 202.4
       to 252.7 ps against 287.4 to 316.2 ps). The SRAMs are about 115 ps
       early, which is most of the branch's 156 ps spread. Flat timing
       counts each SRAM as a register, and setup into the SRAMs loses the
       same 115 ps. The balance script sees one branch and cannot move it.
     - high
     - Balance the SRAM tree as a branch of its own in
       scripts/balance_clock.tcl, with delay buffers ahead of its root
       buffer (about seven 17 ps steps). Turning the builder's balance back
       on (``-delay_buffer_derate 1``) would also serve. It was turned off
       for delay buffers on the builder's trunk in run top_4, and the
       script now builds that trunk.
     - tree stage report with the SRAM pins and the registers of
       ``u_icg_seq`` apart; run top_6 flat timing (``u_sram_*`` against
       ``u_seq``)
   * - R3-2
     - scripts/balance_clock.tcl measures a branch by its first 40 sinks in
       walk order. These sinks lie in two or three leaf clusters in one
       corner of the H-tree. On the trial's global route the sample of
       ``u_icg_feed`` reads 531.3 ps, and the mean of its 1,131 registers
       is 479.7 ps (51.6 ps high). The other samples are off by -7.1 ps
       (``u_icg_free``), +10.2 ps (``u_icg_seq``) and -3.8 ps
       (``u_icg_spur``). The latest branch with no delay buffer sets the
       target, so one high sample delays every other branch and the tiles
       by its error.
     - high
     - Measure every sink of a branch, or every leaf buffer's output, and
       print each branch's minimum, mean and maximum.
     - run top_6 balance reports at the tree and route stages against the
       flat timing groups
   * - R3-3
     - The balance and the budget table do not use the frame that the
       limits use. The balance reads the capture delay of a setup path,
       which carries the early derate. On the trial's global route it reads
       12 to 15% below the late arrival (``u_icg_seq`` sample 434.8 against
       507.4 ps, tile 0's clock pin 268.9 against 306.6 ps). The table's
       trial column (383 to 397 ps) is in that early frame and on the
       placement estimate. The tile enters as the mean of its slow view's
       early minimum and late maximum (187.4 and 212.9 ps, mean 200.2 ps).
       In the late frame its registers sit up to 212.9 ps behind the pin.
     - high
     - Balance and budget on late arrivals at the clock pins, as
       checks/flat_timing.tcl measures them, with the tile at its
       ``max_clock_tree_path``. Restate the table's trial column in that
       frame.
     - run top_6 tree and route stage reports against flat timing at SS
   * - R3-4
     - The table does not add up. 120 ps to the gates and 290 ps behind
       them give 410 ps, not 405 ps. No row gives the 150 ps insertion
       margin (595 - 405 = 190 ps, and 595 - 397 - 50 = 148 ps counts a
       whole branch spread above a mean). In the late frame on the trial's
       global route the latest register is at 583.1 ps (``u_feed``), and
       tile 3's registers reach about 343.3 + 212.9 = 556.2 ps. That leaves
       12 ps to 595 ps before detailed routing and extraction. In run top_5
       the route stage balanced at 480 ps, and the extracted insertion was
       643.6 ps.
     - high
     - Restate the budget in the late frame with each segment's minimum
       and maximum. Take the margin from the latest register, not from a
       branch mean.
     - run top_6 flat timing at SS (insertion)
   * - R3-5
     - The tree behind a gate is the segment at risk (290 ps budget). On
       the trial's global route it takes about 280 to 460 ps from the
       gate's clock pin. The register tree of ``u_icg_seq`` is 12 buffer
       stages deep. At four of its five H-tree levels a fanout-one buffer
       stands ahead of the branching buffer, placed by
       ``-branching_point_buffers_distance 10`` (``clkbuf_5_13_0`` into
       ``clkbuf_5_13_1``, 20.8 and 25.7 ps at SS). With the split buffer
       ``clkbuf_regs_0_`` the path holds five buffers that do not
       branch.
     - high
     - Drop the branching-point buffers, or raise their distance to the
       60 um repeater step, and compare the tree's depth and insertion
       with the 290 ps segment at the tree stage.
     - run top_6 tree stage latency report (``cts_latency.rpt``); flat
       timing at SS
   * - R3-6
     - Nothing in the scripts bounds the spread inside a branch. The
       builder's balance is off, the balance script moves whole branches,
       and no stage checks a branch's spread against the 50 ps budget. On
       the trial's global route the registers spread 160.1 ps behind
       ``u_icg_feed`` (423.0 to 583.1 ps), 79.0 ps behind ``u_icg_free``,
       39.3 ps behind ``u_icg_seq`` and 54.7 ps behind ``u_icg_spur``.
       The 1,131 sinks of ``u_icg_feed`` cover about 410 x 129 um (the
       whole band and the channels between the tiles) from one gate. After
       the tree, 88 cells were moved into the rows
       (scripts/pull_into_rows.tcl), and each move of a tree cell changes
       the wires of a built branch.
     - high
     - Check each branch's spread at the tree and route stages against the
       50 ps budget and stop the run on a miss. Balance one level down,
       with delay buffers ahead of the early level or leaf buffers of a
       branch. Keep the tree's cells off the tiles and halos when the tree
       is built.
     - run top_6 tree and route stage reports; flat timing groups at SS
       and FF
   * - R3-7
     - After the balance on the placement estimate, tile 7's clock pin
       arrives at 275.6 ps and tile 3's at 343.3 ps on the trial's global
       route. Without balance buffers and with the trunk's rule the eight
       pins were 215.4 to 226.6 ps. In the capture path at SS, tile 3
       loses 12.6 ps against its mirror, tile 4, on the wire from the
       centre to the west repeater, 8.1 ps at the west half-row node and
       26.6 ps on the wire into its balance buffer.
       The west pair node's net carries 31.4 fF, the east one's 20.8 fF. The
       trunk line runs 4 um under the tiles' south edge, in the strip that
       run top_5 showed over 80% congested, where the routes detour. The
       route stage balances again in 17 ps steps, on a global route that
       detailed routing changes (run top_5: 13 ps on the global route,
       93 ps between the tiles once routed).
     - high
     - Route the trunk on M6 and M7, above the tiles' pin layer, or
       pre-route it before the tree builder and keep its wires. Report the
       tiles' pin arrivals after detailed routing.
     - run top_6 route stage report of the eight tile pins; flat timing
       (``u_tile_*`` groups)
   * - R3-8
     - At FF the plan takes the clock at about 0.6 of SS. Only the tile's
       own tree scales that way (fast view 113.1 to 127.5 ps against 187.4
       to 212.9 ps). On the trial's global route the spreads stay nearly
       as wide at FF, because they come from wire and routing. The
       ``u_icg_feed`` spread is 147.3 ps against 160.1 ps at SS,
       ``u_icg_free`` 83.9 against 79.0 ps, and tiles 3 and 7 are 72.8 ps
       apart against 67.7 ps. Flat skew at FF is 0.96 to 0.98 of SS (0.80
       in run top_5), and insertion about 0.72 (0.69). Hold between trees
       at FF therefore sees almost the whole SS spread.
     - medium
     - Budget skew at FF as at SS and insertion at 0.72 of SS. Size the
       hold margin of the paths between top and tiles (``fd_*``, ``cb_*``,
       ``ctl_*``, ``rd_*``, ``nb_*``) and of the top's chains from the FF
       spread.
     - run release_1_0 flat timing at FF (skew 66.8 ps; hold -1.5 ps);
       run top_8 flat timing at FF (hold +11.6 ps); run release_1_1 from
       an empty build, the same (hold +11.6 ps at FF, +13.4 ps at SS);
       sign-off hold at FF +11.8 ps
   * - R3-9
     - Sign-off's port skew holds the registers on port paths within
       44.4 ps (5% of the period) of the mean at every corner. The ADC
       input registers are behind ``u_icg_free``, whose registers spread
       79.0 ps at SS and 83.9 ps at FF on the trial's global route. The
       tiles' ``q_*`` registers move with the tile pins (R3-7). Run top_5
       failed this check at 54.9 ps.
     - medium
     - Bound the spread of ``u_icg_free`` to the port limit less the
       branch's offset from the mean (R3-6). Balance the port registers'
       branch on the registers that drive or capture ports.
     - run release_1_0 sign-off clocks (port skew at SS, TT and FF), pass
   * - R3-10
     - Section 4.1 of the plan names scan chains that cross from the band
       into the tiles as a hold case. There are none. Chains 0 to 31 run
       from port to tile to port (``scan_in[4t+3:4t]`` bind straight to
       tile t), chains 32 to 38 hold only the top's ``clk`` flops, and
       chain 39 the ``ring_clk`` flops. The moved ports carry no hold case.
       In shift every scan port has 4,500 ps of minimum delay from the
       mean arrival. In func mode ``scan_in`` is false and ``scan_out``
       has a 400 ps output delay. The hold cases between trees are the
       functional paths between top and tiles, and the hops of chains 32
       to 38 between gate branches (run top_5: -4.7 ps at FF on 3 scan
       inputs of ``u_seq`` after the ECO).
     - medium
     - Correct section 4.1. Name the functional paths between the top and
       the tiles and the branch hops of the top's chains as the hold cases
       at FF.
     - run top_6 sign-off hold at FF (func and shift); flat timing hold at
       FF
   * - R3-11
     - The ports of chains 0 to 31 now stand on the south edge, which the
       ADC back end abuts (Puppis-TIAC requirements). The back end must
       carry 64 scan nets, and doc/integration.rst does not say so.
       doc/integration.rst, section 2, and doc/interface.rst still place
       ``scan_in`` and ``scan_out`` on the east edge. The top's pin table
       in scripts/check_targets.tcl wants ``scan_*`` on the east edge and
       would report 64 faults on the top (CI runs it on the tile only).
     - medium
     - State the south-edge scan ports and what the back end must pass in
       doc/integration.rst and doc/interface.rst. Give chains 0 to 31 the
       south edge in the top's pin table of scripts/check_targets.tcl.
     - scripts/check_targets.tcl on run top_6's placement
   * - R3-12
     - Each tile's origin is rounded to the 0.432 um grid on its own
       (2.160, 66.528, 130.464, 194.400, 258.336, 322.272, 386.208 and
       450.576 um). The channels between tiles 0 and 1 and between tiles 6
       and 7 are then 10.368 um wide, over the 10 um that the requirements
       allow. The other five are 9.936 um wide.
     - medium
     - Round the channel down to the grid (9.936 um) and step every
       origin by the same 63.936 um pitch (row 501.552 um).
     - run top_6 floorplan log (tile origins); a channel width check in
       scripts/check_targets.tcl
   * - R3-13
     - scripts/clock_trunk.tcl moves every sink of the ``clk`` port that
       is not a tile or a gate to ``trunk_ungated``. scripts/balance_clock.tcl
       balances only gates and blocks, so such a register would stay about
       300 ps early without any message. The trial had none. The trunk's
       rule is assigned in flow/route.tcl by net name, and a stage that
       renames a trunk net drops the rule without a message. Line 112
       assigns ``box``, and line 113 assigns it again.
     - low
     - Stop the tree stage when ``clk`` has a sink other than a tile or a
       gate. Stop the route stage when the ruled nets are not the 11 trunk
       nets. Remove line 112.
     - tree and route stage logs of run top_6 (``clock_trunk:`` and
       ``route:`` lines)

Cases checked with no fault found: the tile's clock pin sits in the middle
slot of its south edge at x = 26.94 um in every copy, so the pins keep one
pitch within 0.31 um (the script allows 0.5 um). The pair nodes reach 32.18
or 31.97 um along the trunk line and 4 um up. The half-row node stands
0.14 um from the midpoint of its pair nodes. The trunk line lies on a row
boundary about 2 um under the rows that the tiles' halos cut, clear of the
SRAMs' halos. Every tile pin is reached through five BUFx12f stages. The
moved scan outputs run about 60 um from the tile pin to the port, where run
top_5's tile-0 chains ran 490 um.

Actions taken before run top_6, finding by finding:

======  ======================================================================
id      action (commit of the flow scripts for run top_6)
======  ======================================================================
R3-1    scripts/balance_clock.tcl takes each tree behind a gate as a branch
        of its own when the gate's net feeds several trees; in run top_6's
        tree stage the SRAMs' tree (12 sinks) and the registers' tree behind
        u_icg_seq were balanced within 5 ps of the target.
R3-2    The balance reads every sink, not the first 40.
R3-3    The balance and the leaf balance read the late arrival
        (``arrival_max_rise``); the tile counts with the rise value of its
        slow view's ``max_clock_tree_path`` (213.1 ps).
R3-4    The budget in doc/plan.rst section 4.1 is restated with run top_6's
        figures when they are known; the trial figures were estimates.
R3-5    ``-branching_point_buffers_distance`` is 60 um: on run top_5's
        placement, u_icg_feed's registers came 40 to 100 ps earlier on the
        global route than at 10 um.
R3-6    scripts/balance_leaves.tcl balances every leaf at the route stage,
        and the ECO stage's clock pass trims the earliest and latest leaves
        by threshold swaps on the extraction. No stage stops on a spread
        miss; the flat timing check judges it.
R3-7    The tiles are one branch headed by the trunk's centre buffer, so
        delay goes in front of the whole H-tree. The trunk's nets carry
        single width and double spacing from run top_7 on (double width
        broke the kit's width rules in run top_6); no layer is forced. The
        ECO stage's clock pass may swap the four tile-pair buffers, which
        trims pairs of tiles against each other.
R3-8    Measured in run release_1_0: flat skew 66.8 ps at FF against
        73.2 ps at SS (0.91), insertion 352.1 against 561.8 ps (0.63). The
        ECO mends hold at FF and at SS to 12 ps by the views. Flat hold at
        FF is -1.5 ps on 3 paths from u_feed into tile 3: the tile's view
        has scalar hold arcs with an ideal clock pin (runs/release_1_0.rst,
        section 6). Run top_8 adds 14 ps of margin at a tile's pins: flat
        hold at FF +11.6 ps; run release_1_1, from an empty build, gives
        the same. Of the 13.1 ps gap, 5.6 ps is the clock pin's slew that
        the view leaves out and about 7.6 ps the derate inside the tile,
        which write_timing_model does not carry (runs/release_1_1.rst,
        section 6).
R3-9    Passes in run release_1_0: sign-off's port skew is 23.3 ps at SS
        and 12.9 ps at TT against 44.4 ps (clocks check, 16 items).
R3-10   doc/plan.rst section 4.1 names the real hold cases (paths between
        the top's registers and the tiles, and the top's chains across gate
        branches).
R3-11   doc/integration.rst and doc/interface.rst put the tiles' scan ports
        on the south edge; scripts/check_targets.tcl wants chains 0 to 31
        on the south edge at the top.
R3-12   The floorplan steps every tile by 63.936 um from one origin
        (channels 9.936 um, die 505.872 x 170.64 um).
R3-13   The route stage stops unless exactly 11 trunk nets get the rule.
        The dead line is removed. A ``clk`` sink other than a tile or a gate
        goes to ``trunk_ungated``, whose tree the builder makes; no stop was
        added (run top_6 has none: ``clock_trunk: ... 0 other sinks``).
======  ======================================================================

3. Review of the release 1.3 plan
=================================

The plan of release 1.3 (the top's clock by structure, the tile's views
with the trunk's slew, spare cells) was reviewed by reading before the
work began, against the requirements and release 1.2's records. Each row
below is a finding of that review and the run or test that answers it.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - id
     - finding
     - answered by
   * - RV3-1
     - An insertion target under the tiles' floor (the trunk plus the
       tile's own tree) cannot be met.
     - doc/plan.rst section 4.1 states the floor first: 479 to 490 ps flat
       in release 1.2 without its delay buffers, 447 to 460 ps on trial
       clk_5's global route with release 1.2's view. The target is 520 ps.
       The tiles are the balance's target and are never delayed
       (scripts/balance_clock.tcl). Run release_1_3a: see
       runs/release_1_3.rst, section 3, for the flat insertion.
   * - RV3-2
     - One robustness probe proves nothing.
     - ``make clock-probes``: three named probes (the 40 scan-output gates
       at placement, one site more of padding, density 0.05 higher) on run
       release_1_3a, each through the tree stage and the route stage's
       global route: latest leaf +0.4, -8.8 and -4.2 ps against the base's
       517.2 ps; no clock guide over a tile (runs/release_1_3.rst,
       section 2).
   * - RV3-3
     - The clock power target had no baseline and no scope.
     - runs/clock_baseline.rst: sign-off's ``clock_power_mw`` of run
       release_1_2_clean is 16.54 mW, of which the leaf delay buffers take
       9.79 mW and the tree buffers 6.13 mW (scripts/clock_power.py on
       sign-off's per-instance power). The target counts the top's own
       clock cells; the tiles are in ``macro_power_mw``.
   * - RV3-4
     - A count of delay buffers by name misses chains that other scripts
       add.
     - scripts/clock_cells.py counts by structure from the final netlist
       (a buffer or inverter whose output drives exactly one clock cell,
       gate clock pin or tile clock pin), with the total of the clk
       network; release 1.2: 1,495 delay buffers of 2,128 clk cells. It
       fails on tests/cases/checks/clock_and_gate.v.
   * - RV3-5
     - The kit has no MUX2 and no flop with a synchronous reset; 1% of the
       tile's cells as spares moves its utilization near the band's edge.
     - scripts/spare_cells.tcl: groups of NAND2, NOR2, AND2, OR2, two INV
       (one for a mux select), BUF, AO22, AOI21, OAI21, XOR2 and one SDFHx1
       (the design's scan flop). The tile: 20 groups, 240 spares, 1.07% of
       its cells, 58.8% after placement (doc/plan.rst, section 6);
       checks/spare_cells.tcl fails on release 1.2's placement, which has
       no spares.

Row R3-13 of section 2 no longer holds as written: the route stage now
expects one trunk net for each trunk buffer that scripts/clock_trunk.tcl
places (25 in run release_1_3a: ten of the H-tree, eight column taps and
seven channel branches), and stops on any
other count.

4. Review of the release 1.3 clock structure
============================================

One reviewer who had no part in the structure worked cases through it by
reading scripts/clone_gates.tcl, scripts/clock_trunk.tcl,
scripts/balance_clock.tcl, flow/route.tcl and flow/eco.tcl, and by
measuring on trial clk_5 (release 1.2's placement, tree stage, and the
route stage's global route and balance) and on release 1.2's final
database. No full run of the structure existed then. Figures below are
the review's, on those databases; "run release_1_3a" marks what the first
full run then showed (runs/release_1_3.rst, section 3).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - id
     - finding
     - severity
     - answered by
   * - R4-1
     - The tile's registers lie at pin plus view plus 19.3 to 22.3 ps in
       flat timing (release 1.2): the view carries neither the trunk's
       slew nor the late derate inside the tile, so the budget and the
       balance count the tiles about 11 ps early once the slew is in the
       view.
     - must fix
     - scripts/balance_clock.tcl counts the tile's insertion times the
       late derate (1.05). Flat insertion at SS: 472.7 ps in run
       release_1_3a (before the fix), 466.2 ps in run release_1_3b (after
       it), under the 520 ps target; skew 70.3 and 36.2 ps.
   * - R4-2
     - scripts/clock_segments.tcl routed without the trunk's spacing rule,
       so its budget figures came from another route than the flow's.
     - must fix
     - The script applies the rule; plan 4.1's budget is from that
       version (tiles 447.2 to 459.5 ps at SS, the route stage's own
       session 453.4 ps).
   * - R4-3
     - Re-routing the trial after 37 small buffers moved the tile pins by
       about 11 ps and column 2's gates by up to 25 ps (one H-tree half
       net's guide 165.9 to 194.9 um).
     - must fix
     - Open: the probes compare the latest leaf before the balance only.
       Run release_1_3a's flat timing reads the tiles within 29.8 ps of
       each other (431.8 to 461.6 ps). Listed in the README's open items.
   * - R4-4
     - A tap's common steps could not be taken back; 17 gates ended 10.6
       to 19.8 ps late after the route stage's balance; the 20 ps step
       over-counted on the global route (about 25 ps there).
     - must fix
     - The balance takes back a tap's common steps when every gate under
       it is late and has no step of its own, and steps 25 ps on the
       global route (commit 4aa6d13). Run release_1_3b: the ECO's clock
       pass read 36.1 ps of spread on the extraction (70.2 ps in run
       release_1_3a); flat skew 36.2 ps at SS.
   * - R4-5
     - The channel gates' clock pins read 64.8 to 68.2 ps of slew at TT
       on the trial's global route, over sign-off's 60 ps, and the ECO's
       slew pass reads register clock pins only.
     - must fix
     - Each channel branch gets a repeater halfway up its channel (run
       release_1_3b). Run release_1_3a, without it, passed sign-off's
       clocks check (16 items), so gate clock pins are not among the pins
       it judges.
   * - R4-6
     - The own netlist checks had no model of ICGx4: Icarus stops on an
       unknown module.
     - blocks release
     - rtl/sim/ICGx4_ASAP7_75t_R.sv in the file lists of scan_flush.sh,
       idle_ratio.sh and alignment.sh, and in xprop.sh's rtl/sim glob.
       Run release_1_3a: scan flush of the tile passes; the top's runs in
       section 3 of the record.
   * - R4-7
     - The over-tile check exempted every trunk_*_net, channel branches
       and taps included.
     - must fix
     - scripts/clock_over_tiles.tcl exempts only the H-tree's nets by
       default. Run release_1_3a: 0 um of clock wire over a tile, trunk
       included.
   * - R4-8
     - The ECO could split a pair node (five pins over 64 um now).
     - watch
     - flow/eco.tcl enlarges trunk buffers and never splits them.
   * - R4-9
     - The tree stage's hold buffers (3,422 on the trial) are outside the
       target, and the route stage's repair stopped short of its margin.
     - watch
     - Run release_1_3a: tree stage 3,443 (release 1.2: 3,609), route
       stage 1, ECO 17. Run release_1_3b: 3,441, 671 and 7; the record
       lists all three stages.
   * - R4-10
     - The tile pins' slew rose with the taps on the pair nets, so the
       views' slew and the boundary margin rest on release 1.2's figures.
     - watch
     - Measured on run release_1_3's routed top (runs/release_1_3.rst,
       section 6): late rise 43.4 to 58.5 ps at SS and 33.4 to 48.7 ps at
       FF against the views' 52.9 and 44.3 ps; the views understate the
       hold arcs at u_tile_4's inputs by about 0.7 and 0.5 ps, within the
       inputs' room under the hold margins (4.6 ps at SS, 1.1 ps at FF:
       plan, section 4.4); flat hold +24.9 ps (SS) and +11.8 ps (FF). The
       setup margin by bus is derived and measured again (doc/plan.rst,
       section 4.5). Open: the views keep release 1.2's slew table.
   * - R4-11
     - Clock power about 8.6 mW on the trial's global route, 0.5 mW under
       the target.
     - watch
     - Run release_1_3a: sign-off's clock_power_mw 8.41 mW (release 1.2:
       16.54 mW). The tree builder's dummy loads rose from 66 to 419.
   * - R4-12
     - The ECO's clock pass swaps pair nodes, which now also move two
       columns' gates.
     - watch
     - Run release_1_3a's clock pass kept its round-2 state (70.2 ps on
       the extraction).
   * - R4-13
     - The 289 input registers spread 41.8 ps at SS over u_icg_free's
       eight copies.
     - watch
     - Sign-off's clocks check (port skew) passed in run release_1_3a.
   * - R4-14
     - Plan sections out of order and section 4.3's budget out of date.
     - watch
     - Open: section 4.3 keeps release 1.0's figures as a record.

5. Review of the release 1.4 ECO patches
========================================

One reviewer who had no part in the patches worked cases through them
before the ECO runs. The material was the RTL patch (eco/rtl.patch), the
interface specification (sections 3 to 6), the bench patch
(eco/bench.patch) with eco/bench_eco.sh, signoff/tiac_top_eco.toml with its
includes, and the draft of the ECO's edit pass (flow/eco_fn.tcl, not
committed when it was read). The structural assumptions of the edit pass
were checked on release 1.3's final netlist, DEF and chain list (run
release_1_3's build). No ECO database existed, so nothing below was timed
or routed.

These were run, all in the review's build folder (``build/review/`` of its
worktree, scripts not committed):

- the combinational cones of release 1.3's final netlist, evaluated from the
  kit's Liberty functions (TT views) with flop outputs and ports as sources,
  for every net and register that the edit pass reads or changes;
- the edit pass's choices (spare flop, ``ring_clk`` leaf, place in the
  chain, nets destroyed and routed again) emulated from the DEF placement;
- ``tiac_ring`` alone with the RTL patch (Verilator 5.046), four F-1 cases:
  0 errors;
- ``sh eco/bench_eco.sh eco`` and ``rel13``: 12 of 12 runs pass on the
  patched RTL with 31 ECO tests passing; on release 1.3's RTL 7 of 12 runs
  fail, with 25 of the 31 ECO tests failing and 6 passing;
- the same bench on two mutants of the RTL patch: M1, F-3's set without
  ``commit_mode``, and M2, the plan's draft that RV4-4 names (the clear at
  ``seq_commit_req`` with ``link_idle`` instead of ``commit_launch``);
- the patched bench with probes in ``tiac_seq`` and ``tiac_ring`` (runs
  ``linkdown``, ``ring``, ``anticorr`` and ``resets``, seeds 11 to 13), for
  the cycles in which the tests' cases actually fall.

5.1 Rows of the plan review
---------------------------

The design review record, section "Review of the release 1.4 plan", holds
rows RV4-1 to RV4-6. Their state after the patches is given below.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - state
     - test or run
   * - RV4-1
     - Done in the checks. checks/scan_flush.sh and
       scripts/check_targets.tcl set a spare flop apart only while its
       clock pin is tied; scan_flush measures each chain by shifting and
       compares it with the chain list (``CHAIN_LIST``); release 1.3's
       figures are unchanged (227 spare flops apart, 30,458 flops on 40
       chains). ``make figures-eco`` runs the checks on the ECO top.
     - tests/checks/run_bad_inputs.sh (a clocked spare on no chain fails
       scan_flush 8 of 9; a chain list that misses it fails both checks);
       a copy of release 1.3's top with ``spare_ring0_dff_0`` on chain 39:
       scan_flush PASS at 30,459 flops, release 1.3's version FAIL.
       Not yet run on a routed ECO.
   * - RV4-2
     - Done in the edit pass. Every net that matches
       ``clknet_*leaf_ring_clk*`` is one of the 16 leaves of
       ``ring_clk_free``. The emulated pass takes ``spare_ring0_dff_1``
       (99.414, 32.670 um) and leaf ``clknet_4_13__leaf_ring_clk_free``,
       whose driver is 0.81 um away. It inserts the flop on chain 39
       between ``u_ring/ctrl[1]`` and ``u_ring/step[4]`` with that chain's
       scan enable (``u_ring/net7630``). The chain list is in shift order:
       for all 113 members, each SI comes from the previous member's QN with
       no inverter between them.
     - Emulation on release 1.3's DEF; the shift hold of the two new hops
       (leaf 4_14 to 4_13, 4_13 to 4_11) is not timed.
   * - RV4-3
     - Open. The route pass routes every changed net, the ``ring_clk``
       stub included, on M1 to M4 with every other wire held, and no
       touched net has wiring above M4 (RV4-7). The router ends with no
       violation (trials t18 to t20), and sign-off's ``[frozen]`` passes
       on trial t19; sign-off's routing check still reads 149 violations
       there (RV4-17).
     - runs/release_1_4.rst, sections 4 and 6; run eco_t19.
   * - RV4-4
     - Fixed. The patch keeps the clear at ``commit_launch``. A CMD commit
       during a running ring commit gives COMMITS 2. The probe puts the CMD
       write's ``acc_stage`` 1 at x+15 and the second launch at x+38.
     - Test ``F-3 second-commit``. It passes on the patch and on release
       1.3, as the specification states. It fails on mutant M2 with
       "COMMITS 1, expected 2". Since RV4-11 the test itself shows the
       launch at x+38.
   * - RV4-5
     - Done by reading. The Makefile's ``signoff`` target runs
       ``tiac_tile`` and ``tiac_top`` without ``--record``. Only
       ``tiac_top_eco`` records.
     - Not run.
   * - RV4-6
     - Partly met. The tests of F-1 to F-3 fail on release 1.3, except the
       two whose outcome is the same in both releases (``F-3 link x+36``,
       ``F-3 second-commit``). The tests of F-4 and F-5 pass on both. The
       F-4 test shows nothing of the design (RV4-9).
     - ``bench_eco.sh rel13``: ``F-1 case6``, ``F-1 random``, ``F-2
       power-up`` and ``compute-reset`` (3 seeds), ``F-3 link x+20`` to
       ``x+35`` and ``F-3 window`` fail. With the tests of RV4-9 to RV4-13
       (36 in all), 27 fail on release 1.3 and 9 pass: ``F-4 results``,
       ``F-4 pass-length``, the three F-5 tests, and ``F-3 link x+36``,
       ``second-commit`` and ``window x+35`` to ``x+37``, whose outcome the
       specification gives as release 1.3's (build/eco_bench/rel13).

5.2 Findings
------------

The table below gives each fault that the review found, with its case,
its severity and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 38

   * - id
     - case and result
     - severity
     - test or run
   * - RV4-7
     - The edit pass destroys the whole wire of every net that gains or loses
       a pin, then routes the net again on M2 to M4. The emulated pass
       touches 108 nets, not counting the spares' tie nets. Three of them
       have M5 wire and VIA45 cuts in release 1.3's DEF: ``net305``
       (``ring_in_data[8]`` after its input buffer), and ``u_ring/_0741_``
       and ``u_ring/_0783_`` (the old D nets of ``ring_out_data[11]`` and
       ``[0]``). Those shapes disappear, so the ECO's ``[frozen]`` check on
       V4 and up fails. Fix: keep the base wiring of a net that only gains
       or loses a pin, or keep its shapes on V4 and up fixed, and route only
       the new connections.
     - blocks release
     - Answered in the edit pass: the output register's D nets no longer
       change (its SEND_DATA pins move instead), an input word bit whose
       buffered net reaches above M4 (``net305``) is taken at its port,
       the pass stops when a touched net has wiring above M4 and passes
       over spares whose tie net does. ECO sign-off ``[frozen]`` not run.
   * - RV4-8
     - F-2's and F-3's gates read net ``rst`` (``u_rst_sync`` copy 0,
       which resets the tiles, the time base and the ring node).
       ``tiac_seq``'s registers reset on ``rst_seq`` (copy 2). The copies
       have the same D, clock and asynchronous reset, so they hold the same
       value in every cycle. The new D of ``commit_pending`` matched the
       patched RTL in 100,000 random samples with the copies equal. It
       differed in 2,256 of 100,000 samples with the copies unequal.
       Equivalence then rests on sign-off proving the copies equal, and
       the ECO joins fanout that the copies keep apart. Fix: read
       ``rst_seq``.
     - watch
     - Fixed in the edit pass: F-2 and F-3 read the nearest copy of
       ``rst_seq`` behind its buffers that lies on M1 to M4, and the pass
       checks that ``commit_pending``'s D logic reads ``rst_seq``. ECO
       sign-off equiv not run.
   * - RV4-9
     - Test ``F-4`` cannot fail. It counts the CMD spur start and the spur
       reads in the stimulus, and the updates in the model's list, and
       reads nothing from the design. Its line says that spur reads are
       granted outside W+29 to W+60, but no check measures this. A design
       that stalls spur reads for the whole update passes it. The vector
       run compares the spur results.
     - must fix
     - Fixed in the bench patch. ``F-4 results`` states only the vector
       run's compare: 4 spur results, read after a pass in whose first 1,550
       cycles 4 window updates start, equal the model's. ``F-4
       pass-length`` (run ``ring``) times two passes from the ports, from
       the CMD write to the first STATUS read with bit 2 low: 1,688 cycles
       with no window, 1,800 cycles over 5 window updates. The bound is 32
       cycles an update plus the measure's resolution (137 cycles). With
       spur grants stopped for the whole update
       (tests/cases/eco/seq_spur_stall_update.patch) the pass takes 2,138
       cycles and the test fails (450 cycles longer, bound 297). Both pass
       on release 1.3.
   * - RV4-10
     - No test starts a window update at x+35, x+36 or x+37 of a dropped ring
       commit. Mutant M1 passes all 12 runs. M1 drops the ``commit_mode``
       term, so it sets the request again although a window update that
       started at x+36 carries it. The result is a second ring commit and
       COMMITS one too high. By reading, the patched RTL gives the specified
       outcome in each case. At x+35 ``seq_commit_req`` does not rise. At
       x+36 it rises with ``commit_mode`` low in x+37. At x+37
       ``seq_start`` is high in the same cycle.
     - must fix
     - Fixed in the bench patch: ``F-3 window x+35``, ``x+36`` and
       ``x+37`` (run ``reset``). The window holds 255 accepted samples when
       the link drops, the ring commit launches at x = d+17, and the link
       returns in x+13 to x+15, so W = x+14 to x+16 and seq_start = x+35
       to x+37. The link is then up through x+20 to x+35. A link that
       returns in x+20 or later cannot close the window before W = x+21,
       so these starts are reached only with the earlier return. Each test
       checks the written lane's switch at sample W+120 (x+134 to x+136),
       COMMITS 1, WINDOWS 1, STATUS bit 7 clear after the update, and
       COMMITS still 1 after 59 cycles of link down. M1
       (tests/cases/eco/seq_no_commit_mode.patch) fails ``x+36``: STATUS
       0091, COMMITS 2 after a relaunch. The set without ``!seq_start``
       (seq_no_seq_start.patch) fails ``x+37``. All three pass on release
       1.3, as section 5.4 of the interface specification states.
   * - RV4-11
     - ``F-3 second-commit`` does not check that the CMD write's
       ``acc_stage`` 1 falls in x+1 to x+37. If the write came after x+37,
       the RV4-4 fault would also give COMMITS 2. The probe measures x+15,
       and one ``ring_clk`` cycle is 11.25 ``clk`` cycles.
     - watch
     - Fixed in the bench patch. ``F-3 second-commit`` returns the link in
       x+74 with the inputs valid. The second commit then gets its
       ``ctl_commit`` only if it launched at x+38, which needs the CMD
       write's stage 1 in x+1 to x+37: a write before x merges into the
       first commit and a later one launches after x+38. COMMITS 2 shows
       the case from the ports. M2
       (tests/cases/eco/seq_clear_at_commit_req.patch) fails with COMMITS 1.
   * - RV4-12
     - No new test has a ring reset during a skid. The probe finds one ring
       reset during a skid in each of runs ``resets`` seeds 11 and 13, where
       no ECO test looks at the ring output, and F-1's random test has no
       ring reset. In the ``tiac_ring`` simulation, the held word
       is dropped, ``ring_out_valid`` is low from the edge after
       ``ring_rst`` rises, and a request after the reset is served. The
       edit pass gates ``cap`` and ``sel`` with ``ring_rst``. The request
       set again after a second link return during the relaunch (y+20 to
       y+35) was checked by reading only.
     - watch
     - Fixed in the bench patch: ``F-1 ring-reset`` (run ``ring``). The
       ring player takes a ring reset in mid-traffic: ``ring_out_valid``
       must be low from the edge after ``ring_rst_n`` falls to the end of
       q+2, and a forwarded word not yet out is dropped. Case one:
       ``ring_rst_n`` low from h+5 with the header of a packet for another
       node in the skid. Case two: from h+7 in a train of three packets.
       Words to forward come in every cycle to q+1 and are ignored. Each
       case drops one word (the held header), the train's first packet
       leaves whole in h+6 and h+7, and an ID read in q+2 is served. Fails
       on release 1.3, where the train's first header is lost. A skid flag
       without the ring reset (tests/cases/eco/ring_skid_no_reset.patch)
       stays set through the ignored words and sends a stale word in q+3:
       run ``ring`` fails ("ring packet of one word").
   * - RV4-13
     - The ECO phases run by run name and do nothing for a run that they do
       not know. Neither the bench nor eco/bench_eco.sh counts the ECO
       tests (31 in the five runs), so a test that stops running does not
       fail.
     - watch
     - Fixed in the bench patch. Each run's ECO phase names its count
       (``ring`` 7, ``anticorr`` 1, ``linkdown`` 18, ``reset`` 4,
       ``resets`` 2) and fails on another. eco/bench_eco.sh checks the
       total of 36. With one window test left out
       (tests/cases/eco/bench_meet_skipped.patch) run ``reset`` fails: "ECO:
       run reset played 3 release 1.4 tests, 4 expected".
   * - RV4-14
     - Chain 39 grows from 113 to 114 flops. SDFHx1 has only QN, so its
       scan output no longer inverts the input. checks/scan_flush.sh
       derives the expected inversion from the measured length, so it
       holds. The test equipment's patterns must come from the ECO's chain
       list, which the edit pass writes again.
     - watch
     - ``make figures-eco`` (not written yet).
   * - RV4-15
     - The nets that only gain a load are routed again whole, and their
       delays change at every existing load: ``ring_rst`` (31 loads),
       ``rst``, ``seq_start``, ``seq_commit_req``, ``forward_word`` (16
       loads), the scan enable ``u_ring/net7630`` and the leaf
       ``clknet_4_13__leaf_ring_clk_free``.
     - watch
     - Run eco_t19: the ECO's worst setup and hold paths are F-2's;
       hold +12.0 ps, as release 1.3.
   * - RV4-16
     - F-2's AND on each holding register's D put a spare's wire, there
       and back, on the path through the load enable (105 to 189 ps of
       slack at SS in the base): the band groups near the registers hold
       one AND2 and one NOR2 each, and the ``u_seq`` pool stands 40 to 60
       um away round ``u_sram_0``. Setup at SS: -115.9 ps (t19), -74.9 ps
       (t20), -24.4 ps with the spares chosen by slack and estimated loss
       (t25). The stage now brings the reset in on the AND3's data input
       and on the OAI21's A2 or A1, off that path (doc/plan.rst, section
       6.3). Trial t30: setup -24.7 ps at SS on three endpoints, now on
       the reset's path to QN OR gates 44 to 58 um away, behind a loaded
       ``rst_seq`` copy (196.2 ps); every other endpoint meets. Trial t31
       meant to choose the copy by estimated arrival, but the edit pass
       read every arrival as -INF (the clock gates' tied enables pass no
       clock edge in the timer) and took the first copy, a far one
       (-218.0 ps). The edit pass now reads slacks and arrivals with the
       enables lifted, each group's buffer reads the copy of least
       estimated arrival (seven of ten read the BUFx5 ``place5823``, 712
       ps in the base, against 825 ps at ``place5821``), and the group's
       inverse reads that buffer. The reset paths then met; two AO22s
       missed by 15.5 and 6.5 ps on their data paths (trial t37), and with
       the AO22's estimated extra loss at 60 ps every F-2 register meets,
       the least +11.8 ps (trial t38). Sign-off on run eco_d51d1b1: every
       timing item passes (setup +10.0 ps, hold +11.9 ps); the seven
       buffers on ``place5823`` put its far branches over the slew limit
       (473.2 ps at SS), an open electrical item.
     - closed
     - runs/release_1_4.rst, sections 4 and 5; doc/images/tiac_top_eco_seq.png.
   * - RV4-17
     - The route pass held every other net as special shapes with each
       via as its three boxes; the router's checker then read 3 of the 138
       violations that it reads on the same routing with regular wires
       (check x1 on trial t24), so the router left corner-spacing
       violations between changed and held nets (sign-off: 149 on trial
       t19). With the vias as special vias it reads 132 of 138, and the
       router ends with none of them (trial t26). The checker on the
       routed database still reads 82 (t26, round 1); the one traced lies
       at a held net's patch, which the route session does not hold. With
       the base's patches added as special boxes the count does not fall
       (170 without them on trial t27's edit, 171 with them on trial t28).
       Freeing the named nets for two more rounds left 45 (t26). Check x2:
       the checker does not read a corner-spacing violation when either
       net is special, and does when the held net keeps its regular wire
       typed FIXED. The route pass now holds every net but the 708 port
       nets above M4 so; the router's incremental mode leaves them as they
       are (trial t32: no held wire changed, 7 checker violations after
       round 1 against 168 on t30). Run eco_d51d1b1 ends its second round
       with none, and sign-off's routing check reads 1: a patch that the
       router added to a FIXED net beside a port net held as special
       shapes, which the router's checker does not read. The next step
       restores each held net's wire after the route.
     - open
     - runs/release_1_4.rst, section 4.

5.3 Checked with no fault found
-------------------------------

The cases below were worked through and gave the outcome that the
specification states.

- The F-1 gate mapping holds on release 1.3's netlist. ``state`` is one-hot
  and ``state[1]`` is SEND_DATA. Its D reads only ``state[4]`` (SEND_HEAD),
  ``ring_in_valid`` and the ring reset. The valid register's OA21 reads
  ``state[1]`` or ``state[4]`` with ``ring_in_valid`` low. The AND2 on that
  OA21's A1 equals ``forward_word`` in all 256 combinations of its 8
  sources. Each ``response`` bit has an inverter on its QN. Each
  ``ring_in_data`` bit has one input buffer. The old D of every
  ``ring_out_data`` bit equals ``response`` in the SEND_DATA cycle (3,000
  random samples a bit). ``cap``, ``sel`` and the skid flop's D are gated
  by ``ring_rst``. The old D nets of ``response``, ``ring_out_data`` and
  ``ring_out_valid`` carry the ring reset already.
- The F-3 gate mapping holds with the reset copies equal (RV4-8). The QN
  of ``commit_mode`` is its inverse: its D matched the RTL in 200,000
  random samples. ``seq_start``, ``link_idle`` and ``seq_commit_req`` are
  true-polarity nets, the same ones that ``tiac_ctl``'s ``commit_ring``
  reads.
- F-2's AND2 with the inverted reset matches the patch. A word-0 read in
  the first cycle after a compute reset is held to r+35 and loads all 46
  bits from the cleared SRAMs, so a word-1 read then returns 0, as in
  release 1.3. A word-1 or word-2 read first returns 0 only with the
  patch (tests ``F-2 power-up`` and ``compute-reset``).
- F-1 back to back. From the SEND_DATA cycle h+4, four packets in eight
  consecutive cycles each leave two cycles after they arrive, in order. A
  request header for this node that ends a skid finds ``state`` IDLE and is
  served. A response packet in the SEND_DATA cycle takes the skid. Traffic
  after an idle cycle takes the direct path again. ``skid_valid`` is never
  high in CROSS or SEND_HEAD, so the skid never meets CROSS's write of
  ``response``. The probe counts 79 skid cycles that continue and 8 local
  headers that end a skid in run ``anticorr``.
- F-3 with the link returning in y+20 to y+35 of a relaunch: the request
  is set again at y+37 and relaunched once ``link_idle`` is high, and
  COMMITS counts only the ``ctl_commit`` that carries it.
- The spare pools hold every gate that the edit pass takes. ``u_ring``
  gives 1 of 2 SDFHx1, 32 of 66 AO22, 4 of 6 INV, 4 of 6 NOR2, 2 of 2
  NAND2 and 1 of 4 OR2. ``u_seq`` gives 30 of 60 AND2 and 2 of 2 INV.
  ``u_ctl`` gives 3 of 4 NOR2, 1 of 2 AND2 and 1 of 2 AOI21.

5.4 Bench runs after the fixes
------------------------------

The bench patch that answers RV4-9 to RV4-13 plays 36 ECO tests in five
runs (``ring`` 7, ``anticorr`` 1, ``linkdown`` 18, ``reset`` 4, ``resets``
2 in each of three runs). The runs below were made with eco/bench_eco.sh,
eco/bench_bad.sh and sign-off on ``make eco-src eco-vectors``; logs are in
``build/eco_bench/`` and ``build/signoff_eco_cov/``.

==========================================  =====================================
run                                         result
==========================================  =====================================
``sh eco/bench_eco.sh eco``                 12 of 12 runs pass, 36 of 36 ECO tests
                                            pass, 6.8 s of runs (7.8 s before the
                                            fixes, 31 tests)
``sh eco/bench_eco.sh rel13``               7 of 12 runs fail, 27 of 36 ECO tests
                                            fail, 9 pass (RV4-6 row), 7.2 s
``sh eco/bench_bad.sh``                     9 bad inputs of tests/cases/eco, each
                                            fails a run, 0 missed
``signoff run signoff/tiac_top_eco.toml``   design, bench, coverage and mutants
``--only design,bench,coverage,mutants``    pass (SIGNOFF PARTIAL)
==========================================  =====================================

Coverage of the patched RTL reaches 98.6% of lines (1,071 of 1,086) and
97.8% of branches (438 of 448), against bars of 90%. No uncovered line or
branch lies in the patched logic. Mutants: 27 of 30 caught over all
modules (bar 85%) and 17 of 20 in control logic (bar 70%). The default
draw holds no mutant in the patched lines. Its six survivors lie in
release 1.3's logic (``tiac_spur`` line 116, ``tiac_sram`` line 15,
``tiac_seq`` lines 314 and 498, ``tiac_ring`` line 155, ``tiac_ctl`` line
203). The patched logic was mutated by hand instead, with one bad input for
each term below.

=================================  ==========================================
bad input (tests/cases/eco/)       failing test or check
=================================  ==========================================
seq_no_commit_mode.patch (M1)      ``F-3 window x+36``: STATUS 0091 after the
                                   update, COMMITS 2 after a relaunch
seq_no_seq_start.patch             ``F-3 window x+37``: the same
seq_clear_at_commit_req.patch      ``F-3 second-commit``: COMMITS 1
(M2)
seq_spur_stall_update.patch        ``F-4 pass-length``: 450 cycles longer,
                                   bound 297
ring_busy_no_skid.patch            ``F-1 ring-reset``, ``F-1 case6``, ``F-1
                                   random``
ring_capture_send_data.patch       the same three
ring_skid_stuck_low.patch          the same three
ring_skid_no_reset.patch           run ``ring``: ring packet of one word
bench_meet_skipped.patch           run ``reset``: 3 ECO tests played, 4
                                   expected
=================================  ==========================================

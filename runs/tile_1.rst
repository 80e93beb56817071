.. ============================================================================
.. tile_1.rst : first tile run, synthesis to clock tree
.. ============================================================================

========================
Run tile_1: first tile
========================

1. Run
======

The first full-size tile (``N_STAT`` = 4) was synthesized by ORFS and taken
through the project's floorplan, power grid, placement and clock tree
stages. Synthesis used an empty adder map, ``-noabc``, the delay script and
the flavours LVT, RVT and SLVT. OpenROAD ran at 8 threads.

2. Results
==========

The figures below come from the stage logs (``report_cell_mix``,
``report_worst_slack``, ``report_tns``) at the slow corner for setup and the
fast corner for hold, with 5% OCV and the specification's uncertainty.
Clocks are ideal at placement and propagated after the tree.

============  ======  ======  =======  ========  =========  ==========
stage         cells   SLVT    area     WNS (ps)  TNS (ps)   hold (ps)
============  ======  ======  =======  ========  =========  ==========
synthesis     27,160  27.1%   3,509    -         -          -
floorplan     27,150  27.1%   3,740    -         -          -
placement     26,003  22.6%   3,697    +114.2    0          +10.5
clock tree    27,238  21.7%   3,847    +79.5     0          +10.1
============  ======  ======  =======  ========  =========  ==========

The area is in um2. The synthesis figure is Yosys's; the later ones count
the placed standard cells without taps. Scan replacement of 3,172 flops
adds 231 um2 at the floorplan.

The die is 61.776 x 125.280 um with a core of 59.616 x 123.120 um. The core
was sized for 58% after an allowance of 10% for repair, and placement then
stood at 51%. Repair, taps and the tree added only 3% to the cell area, so
the allowance was removed for the next run (58% at the floorplan).

3. Worst paths at placement
===========================

The worst setup paths start at the ``rd_lane`` port (400 ps budget) and end
on the read-out register ``u_tctl.rd_data`` (slack +114.2 ps). The worst
register-to-register paths are inside the lanes:

=======================================================  ===========  ========
path                                                     RTL stage    slack
=======================================================  ===========  ========
``g_lane[1].u_lane/d_l4`` to ``skew_sum_l5``              L5           +154.6
``g_lane[0].u_lane/gain_sum_l3`` (carry-save gain tree)   L3           +162.2
=======================================================  ===========  ========

The clock tree gives 218 to 266 ps of latency in the tile and 53.6 ps of
setup skew. Hold repair after the tree inserted 527 buffers for 252
endpoints.

4. Findings
===========

- With ``scan_en`` free in the flow, the enable was timed at the 888.9 ps
  clock, and repair built a 20-buffer chain to 3,172 SE pins (-379 ps in a
  trial). The flow's reading of the functional constraints now gives the
  enable eleven clock periods, as in scan shift at 10 ns.
- OpenSTA passes no edge through the tile's tied-high clock gate
  (``u_tctl.u_icg_free``). Two flops behind it, and the root gate's enable
  that they drive, read as unconstrained. A generated clock on the gate's
  output made ``report_checks`` run for over 30 minutes and was dropped.
  The CI check names these endpoints and excuses them; sign-off times them.
- The tile has 27,160 cells against the planned 24,000.

5. Routing and finish
=====================

Global and detailed routing on M2 to M5 ended with 0 router violations and
100,627 um of wire. The finish stage placed 33,830 fill cells and timed the
extracted database: WNS +195.4 ps, TNS 0, hold +14.5 ps, setup skew 64.0
ps. These are the flow's own figures from one extraction; sign-off has not
run on this database. GDS, LEF and Liberty views were not yet written.

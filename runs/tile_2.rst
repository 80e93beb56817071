.. ============================================================================
.. tile_2.rst : second tile run, synthesis to views
.. ============================================================================

==============================
Run tile_2: tile to its views
==============================

1. Run
======

The tile (``N_STAT`` = 2, first-tile decode registered) was built by
``make tile THREADS=7`` from synthesis through GDS, LEF and Liberty, with no
stage run by hand. Seven threads were used so that a one-thread trial of the
top could run beside it. The run took about 12 minutes.

2. Results
==========

The figures below come from the stage logs. Setup is at the slow corner and
hold at the fast corner, with 5% OCV and the specification's uncertainty.
Clocks are ideal at placement and propagated from the tree on. The final
row is on extracted parasitics.

============  ======  ======  =======  ========  ========  =========
stage         cells   SLVT    area     WNS (ps)  TNS (ps)  hold (ps)
============  ======  ======  =======  ========  ========  =========
synthesis     23,230  -       3,062    -         -         -
floorplan     23,224  27.0%   3,274    -         -         -
placement     22,019  22.8%   3,184    +107.5    0         +10.3
clock tree    23,094  21.9%   3,318    +71.1     0         +9.7
final         23,094  21.9%   3,318    +192.0    0         +0.8
============  ======  ======  =======  ========  ========  =========

The area is in um2 of standard cells without taps. The die is 54.864 x
110.160 um and the core 52.704 x 108.000 um (5,692 um2). Placed cells and
taps fill 56.5% of the core after placement (scripts/check_targets.tcl:
56.7%, PASS) and 58.9% after the tree. Detailed routing on M2 to M5 ended
with 0 violations and 86,195 um of wire. The tree gives 122 to 258 ps of
insertion and 44.9 ps of setup skew at the finish. Four scan chains hold
2,903 flops.

Views: ``build/tiac_tile/final.gds`` (KLayout merge: "All LEF cells have
matching GDS/OAS cells"), ``views/tiac_tile.lef`` and
``views/tiac_tile_{slow,fast,typical}.lib``, one corner a session, from the
functional constraints without a driving cell on ``clk``.

3. Changes to the flow
======================

- The core was sized from the die's 1:2 outline with rounding up on both
  sides, which left placement at 56.0% (run of 17:40, ``N_STAT`` = 4). The
  die width now solves (W - 2m)(2W - 2m) = core area and rounds to the
  nearest 0.432 um.
- The routing and finish stages read the constraints with ideal clocks,
  because ``clock_tree_built`` was set only in the tree stage. Routing
  repaired with ideal clocks, and the finish reported hold on ideal clocks
  (+14.5 ps). With the variable set before the database is loaded, both
  stages count port budgets from the mean clock arrival. Hold at the finish
  is now +0.8 ps.
- The finish stage swaps SLVT cells with more than 300 ps of setup slack to
  their RVT twins while SLVT exceeds 24% of cells. With ``N_STAT`` = 4 it
  stood at 25.1%; in this run it is 21.9%, so nothing was swapped.
- The top's synthesis stopped in ORFS's database step on the tile's
  parameter list; the Makefile now runs Yosys alone (``do-yosys``).

4. Open points
==============

- Hold at the finish is +0.8 ps, and sign-off finds 4 to 6 ps worse hold in
  a block than in the flat design. The route stage's hold margin of 5 ps
  needs raising to about 15 ps.
- The lane and statistics column regions are not used by the global placer,
  which reads a region's members from a group. Lane 1 spreads over two
  columns (doc/images/tiac_tile_final.png). The top's floorplan fills the
  groups; the tile's does not yet.
- The global-route overflow is not in the log; the congestion report file
  is written only when there is overflow, and none was written.
- Sign-off has not run on this database.

.. ============================================================================
.. nstat.rst : choice of the statistics units per tile
.. ============================================================================

=================================
Run nstat: statistics units
=================================

1. Runs
=======

The tile was synthesized by the project's ORFS settings (``make
build/tiac_tile/synth.v``, flow/tiac_tile/config.mk) once with four and once
with two statistics units per tile. The counts are Yosys's cell totals from
``synth_stat.txt``.

==========  ========  ==========  ======================
N_STAT      cells     area (um2)  against 24,000 cells
==========  ========  ==========  ======================
4           25,334    3,336       +1,334 (+5.6%)
2           23,228    3,060       -772 (-3.2%)
==========  ========  ==========  ======================

2. Decision
===========

``N_STAT`` is 2, the value nearest the planned 24,000 cells. Each statistics
unit with four units takes about 2,210 cells. With two units each unit also
sums Cp, so the saving is about 2,100 cells, not 4,400.

The top bench passes every run with ``N_STAT`` = 2 (``signoff run
signoff/tiac_top.toml --only lock,design,bench``), and the model's tests pass
for both values. Convergence takes twice as many windows as with four units.

Run tile_1 (``N_STAT`` = 4) keeps its figures as a record of the placement
and routing scripts; the hand-off tile is built with two units.

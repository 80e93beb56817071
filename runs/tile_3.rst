.. ============================================================================
.. tile_3.rst : tile with two statistics units, placement
.. ============================================================================

==========================================
Run tile_3: two statistics units, placed
==========================================

1. Cause
========

The first placement with ``N_STAT`` = 2 (CI clone, 4 threads) missed setup
at the slow corner:

::

   Startpoint: tile_id[2] (input port clocked by clk)
   Endpoint: g_stat[0].u_stat/prod_carry[0][48]$_DFF_P_
                               -138.7   slack (VIOLATED)

With two units, the pair-product operand of lane 0 depends on whether the
tile is tile 0. The decode of the static strap ``tile_id`` fed the carry-save
tree of the product directly, behind the strap's port budget of 400 ps.

2. Fix
======

The decode ``first_tile`` is now a register in ``tiac_tile``. The strap is
static, so the register changes no value after the first cycle of reset. The
bench passes every run and the tile's unit tests pass.

3. Result
=========

``make build/tiac_tile/place.odb THREADS=4`` from a clean clone:

===============  ===========  ===========
figure           before       after
===============  ===========  ===========
setup WNS        -138.7 ps    +139.2 ps
setup TNS        -            0
hold WNS         +10.6 ps     +10.0 ps
utilization      56%          56%
cells placed     -            22,237
SLVT share       -            22.6%
===============  ===========  ===========

The worst setup path now starts at the ``rd_lane`` port and ends at the
read-out register ``u_tctl.rd_data`` (+139.2 ps). Synthesis gave 23,230
cells.

.. ============================================================================
.. plan.rst : floorplan, clocking and power plan
.. ============================================================================

====================================
Puppis-TIAC floorplan and clocking
====================================

1. Levels
=========

The engine is hardened as the tile ``tiac_tile``, placed eight times, and
the top ``tiac_top``. The tile is one macro with one set of views, so the top
gives every copy identical relative timing at its pins (Puppis-TIAC
specification, section 3).

2. Tile floorplan
=================

2.1 Outline
-----------

The outline is 1:2 (width to height), routed on M1 to M5, at 58% utilization
of the placed standard cells. The core area follows from the synthesized cell
area A as A / 0.58. At the planned 24,000 cells and an average ASAP7 cell of
about 0.12 um2 the core is about 5,000 um2, or about 50 x 100 um.

2.2 Pins
--------

Pins are placed by edge from the data flow. Samples enter at the south edge
and corrected samples leave at the north edge, so data flows from south to
north through four lane columns, lane 0 at the west.

=======  ======================================================  ==========
edge     pins                                                    count
=======  ======================================================  ==========
south    ``fd_*``, ``cb_*``, ``ctl_*``, ``rd_*``, ``tile_id``,   about 235
         ``rst_n``, ``scan_*``, ``clk`` (middle)
north    ``q_*``, over each lane's column                        45
west     ``nb_q0_out``, ``nb_q3_in``, near the north end         20
east     ``nb_q0_in``, ``nb_q3_out``, near the north end         20
=======  ======================================================  ==========

About 235 south pins on a 52 um edge use one M4 or M5 track in four.

3. Top floorplan
================

The outline is 3:1, routed on M1 to M7. The eight tiles stand in one row
along the north core edge, tile 0 at the west, with channels of at most
10 um. Eight tiles of 52 um and seven channels of 10 um take 486 um, so the
core is about 500 um wide and 167 um high. The band below the tiles, about
58 um high, holds:

- the input registers and feeders along the south edge, each lane under its
  own tile;
- ``tiac_ctl``, ``tiac_seq``, ``tiac_spur`` and the six SRAMs in the middle,
  the SRAMs' pin edge facing ``tiac_seq``;
- ``tiac_ring`` at the west end, next to the ring ports.

The SRAMs are fixed in the band's middle and the pins by edge. The units
have no placement regions: their connections to the SRAMs, the pins and the
tiles hold them. Regions were tried in run top_2 and failed twice. A cell
that repair adds joins no region, so the placer moved it away from its
logic, and the global placer diverged inside a region.

Long nets (the wrap paths, ``cb_*``, ``rd_*``) cross the band or fly over the
tiles on M6 and M7. Every input and output port has a buffer beside its pin.

3.1 Size
--------

The top's own logic was planned at 16,000 cells. The first synthesis gave
47,928 cells (run top_1), so the plan is corrected to 48,000 cells. After the
spur multiplier was cut into four slices the count is 49,030 (run top_2).
The largest units are listed below, with their counts from run top_1.

==============  =======  =====================================================
unit            cells    main content
==============  =======  =====================================================
``tiac_seq``    27,273   32 master sets of 60 bits with their 32-way read
                         multiplexers, the lane pass and the register access
``tiac_spur``   15,822   the complex multiply-accumulate and its results
``tiac_feed``   3,465    input registers and the feeders' two stages
==============  =======  =====================================================

The specification's ceiling for the top is 32,000 cells, twice the first
estimate. The top is over it, and the miss is listed as open.

4. Clocking
===========

4.1 Trees
---------

Through both levels the specification's limits are a skew of 100 ps and an
insertion delay of 595 ps at SS with the late derate. ``ring_clk`` has its
own tree at the west end (10 ns period; its skew is not part of the limit).

**Tile.** The tile's tree starts at its clock pin in the middle of its south
edge. Every register sits behind one clock gate; the tree builder makes the
tree and scripts/balance_clock.tcl balances the gates' branches. The tile's
slow view carries its insertion: 187 to 213 ps (run tile_7); its registers
lie within 11 ps of each other in flat timing.

**Top trunk.** The trunk is built by scripts/clock_trunk.tcl before the tree
builder runs. It finds the port and the sinks by query and builds:

===================  ==========================================  ===========
stage                from, to                                    wire
===================  ==========================================  ===========
root                 the clk port, middle of the south edge      3 um
centre               root to the trunk line, 4 um under the      about 57 um
                     tiles' south edge
repeater (2)         centre to 2 tile pitches east and west,     64 um each
                     halfway
half-row node (2)    the middle of four tiles                    64 um each
pair node (4)        the middle of two tiles                     64 um
                                                                 (2 x 32)
tile clock pins (8)  from their pair node                        32 um and
                                                                 4 um up
gate feeder          root to the centre of the top's clk gates   about 30 um
===================  ==========================================  ===========

Each tile pin is reached through the same five BUFx12f stages and the same
wire length, since the nodes stand at the midpoints of equal spans (the
script stops if the tiles' clock pins are not on one pitch). The trunk's
nets carry a non-default rule of double width and spacing. The tree builder
then builds only the trees behind the gates and ``ring_clk``'s, with a
buffer at every branching point more than 10 um from its parent, a buffer
every 60 um of wire and leaf clusters of at most 25 um. The tree builder's
own H-tree in runs top_4 and top_5 left levels of bare wire, one buffer
driving 16 buffers over 100 um, which the router wired as one Steiner tree:
the registers behind one gate spread 72 to 140 ps there.

**Balance.** The gates' branches and the tiles are balanced by
scripts/balance_clock.tcl at the tree stage (placement estimate) and again
on the global route, by delay buffers in front of an early gate or tile
pin. A tile counts as one branch, late by its own insertion from its slow
view.

**Budget** at SS with the late derate, from the trial of the trunk on run
top_5's placement (placement estimate) and the limits:

==================================  ==========  ==============================
segment                             budget      trial
==================================  ==========  ==============================
clk port to tile clock pins         180 ps      about 175 ps, the eight pins
                                                within 2 ps
tile pin to tile registers          225 ps      213 ps view, 5% derate
tile registers                      405 ps      383 ps, within 2 ps
clk port to gate CLK pins           115 ps
gate, tree behind it                290 ps
top registers (branch means)        405 ps      373 to 397 ps
spread inside a gate's branch       50 ps       (measured on the global
                                                route, section 4.3)
insertion limit                     595 ps      margin 150 ps
skew limit                          100 ps      branch means 24 ps + spread
                                                inside a branch 50 ps + tile
                                                11 ps = 85 ps
==================================  ==========  ==============================

The trial figures are on the placement estimate and, for the balance,
read as the capture clock (early derate); the limits read the late
arrival, 12 to 15% higher (design review, section 2). The balance now
reads the late arrival at every sink. At FF only the tile's own tree
scales with the cells' delay (about 0.6 of SS); the spreads inside the
top's branches barely shrink, so hold between the trees at FF sees nearly
the SS spread. Hold between the trees (top registers to the tiles' inputs
and back, and the top's chains, which hop between gate branches) is timed
by the flow at FF and by flat timing through both levels.

4.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers (the ADC back
end and the equalizer share the chip's balanced clock). Port registers sit
within 30 ps of that mean at every corner. The top's output registers are
the tiles' ``q_*`` registers, so the tiles' insertion must equal the mean of
the top's.

5. Power
========

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The tile is allotted 1.5% and the top 1.5%. The locked limit
of each level is 3%, and a configuration cannot tighten a locked value, so the
split is held by the project's own drop script.

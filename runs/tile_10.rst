.. ============================================================================
.. tile_10.rst : lane-column probe of the tile's placement
.. ============================================================================

=====================================================
Run tile_10: lanes fenced in columns, against clusters
=====================================================

1. Question
===========

doc/plan.rst section 2.3 draws the tile's four lanes as four columns of
12.96 um, lane 0 at the west. In run release_1_0 (the layout of run tile_9)
each lane's median x lies in its column, but lanes 1 and 2 each lie in two
clusters (doc/images/tiac_tile_final.png). The probe measures what column
placement costs, to decide between columns and clusters.

2. Run
======

``make lane-columns THREADS=4`` runs scripts/lane_columns.tcl three times
on the tile's grid database, built by the same command from an empty
``build/`` (the tile's flow inputs as in run release_1_0, whose placement
the probe ``flow`` repeats to the last digit). Each probe runs the flow's placement stage (flow/place.tcl)
unchanged, then a global route with the route stage's layers (M2 to M5)
and adjustment (0.25). The fenced probes hold each lane's 3,301 cells in an
exclusive fence over its quarter of the core during global placement only;
the fences are removed before repair and legal placement, so repair
buffers are placed as in the flow. The first try kept the fences through
legal placement and stopped with DPL-0036 on 198 cells.

==============  ==========================================================
probe           fences
==============  ==========================================================
flow            none: the flow's own placement
fenced          12.96 x 59.4 um from the core's south edge; the statistics
                units and the shared cells take the 46.4 um above
fenced_strip    12.96 x 59.4 um from 8.64 um above the core's south edge;
                the strip below is left to the port buffers and the cells
                that the south pins feed
==============  ==========================================================

The fence height of 59.4 um gives the lanes and the rest of the tile the
same density: the lanes' padded cell area is 4 x 594.1 um2 and the rest
1,850.6 um2 (global placer, GPL-0020).

3. Results
==========

All figures from the probes' logs (build/lane_columns/NAME.log). Slacks are
the placement stage's at SS with ideal clocks; utilization is the placed
cell area over the core's 5,486.7 um2.

============================  ===========  ===========  ==============
figure                        flow         fenced       fenced_strip
============================  ===========  ===========  ==============
lane medians x, um            7.8, 18.0,   7.0, 20.0,   6.9, 20.0,
                              39.5, 43.7   33.0, 46.1   33.2, 46.1
legalized HPWL, um            69,320.6     99,063.7     86,062.7
                                           (+42.9%)     (+24.2%)
global-route wire, um         117,112      148,047      134,140
                                           (+26.4%)     (+14.5%)
routing demand (of M2 to M5)  22.01%       29.70%       26.10%
global-route overflow         0            0            0
cells                         22,200       23,620       23,470
cell area, um2                3,195.8      3,335.5      3,308.7
                                           (+4.4%)      (+3.5%)
utilization                   58.2%        60.8%        60.3%
SLVT share of cells           22.6%        26.7%        26.8%
setup WNS, ps                 +74.3        +105.3       +81.7
hold WNS at FF, ps            +11.1        +9.9         +11.6
============================  ===========  ===========  ==============

Both fenced probes place the lanes in their columns. Both cost wire and
area, and both leave utilization outside the plan's 58% +- 1 point at this
outline. Setup is not binding at the tile: run release_1_0 signs it off at
+53.7 ps.

4. Where the wire goes
======================

Half-perimeter wire after legal placement by the units that each net joins
(scripts/wire_by_unit.tcl on each probe's place.odb, run by the same make
target; top-level cells are the port buffers, repair buffers and glue):

====================================  ========  ========  ============
nets joining                          flow      fenced    fenced_strip
====================================  ========  ========  ============
lane cells only, um                   29,987    31,285    31,692
statistics cells only, um             13,911    17,529    17,233
top-level cells and ports, um         1,119     14,238    867
top-level cells and lanes, um         4,656     11,744    5,931
top-level cells and tile control, um  1,198     3,807     5,657
top-level cells and coefficients, um  2,452     2,426     4,843
====================================  ========  ========  ============

- fenced: the fences cover the whole south edge, so the port buffers of
  the south pins are placed north of the lanes. The nets of fd_data grow
  from 175 to 8,163 um, cb_data from 117 to 2,406 um and rd_data from 214
  to 2,080 um.
- fenced_strip: the strip gives the port nets back (fd_data 161 um,
  cb_data 88 um), but each lane's own nets are longer in a 12.96 x 59.4 um
  column (aspect 1:4.6) than in its cluster, the statistics units are
  pressed into the north band, and the nets of the tile control and the
  coefficient unit, which serve all four lanes, cross the columns. The
  lanes' north outputs (q_data) grow from 212 to 871 um.

In the flow's placement the coefficient unit lies in the middle of the
core between the lanes and the tile control among the statistics units;
lanes 1 and 2 lie in two clusters each, one next to the south pins and one
next to the statistics units.

5. Decision
===========

The tile keeps the flow's placement by connectivity: the clusters give
14.5 to 26.4% less global-route wire, 3.5 to 4.4% less cell area and the
planned 58% utilization. Lane columns are not placed; doc/plan.rst section
2.3 records this. scripts/check_targets.tcl still checks that each lane's
median x lies in its column. The fenced placement is drawn in
doc/images/tiac_tile_lane_fences.png (scripts/layout_image.py on the
fenced probe's place.def).

Not tried: columns over the full core height (the global placer stops with
GPL-0301 when four lane fences cover the core), or column fences with a
different outline; the outline is fixed by the 1:2 aspect and 58%.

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

The two levels have the outlines below (tile from run tile_9, top from the
floorplan stage of run top_6).

============  ====================  ====================
quantity      ``tiac_tile``         ``tiac_top``
============  ====================  ====================
die           54.0 x 108.0 um       505.872 x 170.64 um
ratio         1:2                   3:1
die area      5,832 um2             86,322 um2
margin        1.08 um               2.16 um
core          51.84 x 105.84 um     501.552 x 166.32 um
routing       M1 to M5              M1 to M7
signal pins   350                   765
supply pins   10 M5 straps a rail   93 M7 straps a rail
============  ====================  ====================

Both outlines are set on grids that keep pins and straps on the routing
tracks. Widths and x positions step by 0.432 um, the common multiple of the
site width (0.054 um) and the M5 pitch (0.048 um). Heights step by 2.16 um,
the common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um).

2. Tile floorplan
=================

2.1 Outline
-----------

The outline is 1:2 (width to height), routed on M1 to M5, at 58% utilization
of the placed standard cells. flow/tiac_tile/floorplan.tcl sums the cell
area of the scan netlist and scales it by the ratio of placed to netlist
area in run tile_7 (3,197.9 against 3,273.7 um2, factor 0.977), because
repair at placement removed more buffering than the tap cells added. The
core is that area divided by 0.58. With the margin m, the die width W solves
(W - 2m)(2W - 2m) = core area. W is rounded to the nearest 0.432 um step and
the height, twice the width, up to the next 2.16 um step. The margin of
1.08 um (4 rows, 20 sites) leaves room for the pins outside the core rows.

The derivation gives these figures in run tile_9.

============================  =================  ==================================
quantity                      value              from
============================  =================  ==================================
cell area at the floorplan    3,273.7 um2        scan netlist, 23,230 cells
                                                 (floorplan log)
placement factor              0.977              run tile_7
placed cell area, estimate    3,198.5 um2        3,273.7 x 0.977
core area at 58%              5,514.6 um2        3,198.5 / 0.58
die width, solved             54.13 um           (W - 2.16)(2W - 2.16) = 5,514.6
die width                     54.0 um            125 steps of 0.432 um
die height                    108.0 um           2 x 54.0 um, 50 steps of 2.16 um
die area                      5,832.0 um2        goal at most 5,900 um2 (the
                                                 tile's locked limits)
margin                        1.08 um            each side
core                          51.84 x 105.84 um  5,486.7 um2
utilization at the floorplan  59.7%              3,273.7 / 5,486.7 um2, netlist
                                                 area
utilization after placement   58.2%              run tile_9 (58.3% by the
                                                 estimate)
cells after routing           23,879             run tile_9
============================  =================  ==================================

The width rounds down from 54.13 to 54.0 um, so the core is 0.5% smaller
than the estimate asks for and the placed utilization ends 0.2 points over
58%.

2.2 Pins
--------

Pins are placed by edge from the data flow. Samples enter at the south edge
and corrected samples leave at the north edge, so data flows from south to
north through four lane columns, lane 0 at the west. South and north pins
stand on M5 and west and east pins on M4, each 0.024 um wide and 0.3 um
deep. The tile has 350 signal pins, counted by edge in the LEF view of run
tile_9 below.

=======  ==============================================  =====  ======================
edge     pins                                            count  layer and pitch
=======  ==============================================  =====  ======================
south    ``fd_data`` (96), ``fd_ovr`` (4), in lane       100    M5, one every 3.53
         order across the edge                                  slots (about 0.51 um)
south    ``clk`` (middle slot), ``rst_n``, ``tile_id``   165    M5, free slots nearest
         (3), ``fd_valid``, ``fd_accept``, ``ctl_*``            the middle (0.144 um)
         (4), ``scan_en``, ``scan_in`` (4),
         ``scan_out`` (4), ``cb_*`` (42), ``rd_*``
         (103)
north    ``q_data`` (40), ``q_ovr`` (4), 11 over each    45     M5, 0.288 um within a
         lane's column; ``q_valid`` at the middle               lane
west     ``nb_q0_out`` (10), ``nb_q3_in`` (10)           20     M4, 0.192 um
east     ``nb_q0_in`` (10), ``nb_q3_out`` (10)           20     M4, 0.192 um
=======  ==============================================  =====  ======================

The south edge has 353 slots, one every third M5 track (0.144 um) from
x = 1.60 to 52.28 um, 0.5 um inside the core edges. Its 265 pins take 75%
of the slots, one M5 track in four along the edge. ``clk`` takes the middle
slot (x = 26.94 um). The 100 sample pins carry lanes 4t-4 to 4t+7, the
tile's own four lanes in the middle, and are spread over the whole edge
(x = 1.88 to 52.14 um). The other 164 pins fill the free slots nearest the
middle (x = 10.38 to 43.36 um), where ``tiac_tctl`` and ``tiac_coef`` sit.
The neighbour-exchange pins stand near the north end of the west and east
edges (y = 102.25 to 105.90 um), where the corrected samples leave.
``VDD`` and ``VSS`` are the M5 straps of section 5.

2.3 Lane columns
----------------

The core is divided into four lane columns of 12.96 um (51.84 / 4), lane 0
at the west. Each lane's 11 north pins are centred over its column.

======  =================  ===================  ===================
lane    column x           north pins centre    north pins
======  =================  ===================  ===================
0       1.08 to 14.04 um   7.56 um              6.11 to 8.99 um
1       14.04 to 27.00 um  20.52 um             19.07 to 21.95 um
2       27.00 to 39.96 um  33.48 um             32.03 to 34.91 um
3       39.96 to 52.92 um  46.44 um             44.99 to 47.87 um
======  =================  ===================  ===================

No region holds a lane. The placer puts each lane by its connections, and
scripts/check_targets.tcl checks that each lane's median x lies in its
column. In run release_1_0 (the layout of run tile_9) the medians are 7.8,
18.0, 39.5 and 43.7 um for lanes 0 to 3. The statistics units take the
north half of the core, the tile control lies among them, and the
coefficient unit lies in the middle of the core between the lanes. Lanes 0 and 3 lie along the west and east edges; lanes 1
and 2 each lie in two clusters, one next to the south pins and one next to
the statistics units (doc/images/tiac_tile_final.png).

Run tile_10 measured column placement: each lane fenced in its column
during global placement, 12.96 x 59.4 um, from the core's south edge or
from 8.64 um above it (doc/images/tiac_tile_lane_fences.png). Against the
flow's placement, the columns cost 14.5 to 26.4% more global-route wire
and 3.5 to 4.4% more cell area, and put the placed utilization at 60.3 to
60.8%, outside 58% +- 1 point. In a column of aspect 1:4.6 each lane's own
nets are longer, and the nets of the coefficient unit and the tile
control, which serve all four lanes, cross the columns. The tile keeps the
placement by connectivity (runs/tile_10.rst). Fences over the whole core
height stop the global placer (GPL-0301) and were not run again.

3. Top floorplan
================

The outline is 3:1, routed on M1 to M7. The eight tiles stand in one row
along the north core edge, tile 0 at the west, with channels of 9.936 um.
The band below the tiles holds the top's own logic and the six SRAMs. The
figures of this section are those of flow/tiac_top/floorplan.tcl in the
floorplan stage of run top_6.

3.1 Size
--------

The top's own logic was planned at 16,000 cells. The first synthesis gave
47,928 cells (run top_1), so the plan is corrected to 48,000 cells, the
setting of the top's locked limits. After the spur multiplier was cut into
four slices the count was 49,030 (run top_2). Run top_6's synthesis gives
47,660 cells, with the eight tiles and the six SRAMs counted as one cell
each (47,646 standard cells). The largest units are listed below.

==============  ============  ============  =============================================
unit            run top_1     run top_6     main content
==============  ============  ============  =============================================
``tiac_seq``    27,273        25,395        32 master sets of 60 bits with their 32-way
                                            read multiplexers, the lane pass and the
                                            register access
``tiac_spur``   15,822        15,189        the complex multiply-accumulate and its
                                            results
``tiac_feed``   3,465         3,465         input registers and the feeders' two stages
==============  ============  ============  =============================================

The requirements give cell counts as estimates, 24,000 cells a tile and
16,000 at the top, and set no ceiling on either level (Puppis-TIAC
requirements). The one sizing choice that they leave open is ``N_STAT``,
which sets the tile's count (Puppis-TIAC specification, section 1). The top
has no such parameter, so its count follows from its function. The plan
has been 48,000 cells since the first synthesis, and the top's locked
limits hold it as their ``cells`` setting. Sign-off's size check holds the
synthesized netlist to at most 1.5 times that setting, 72,000 cells with
buffers and ties left out. In run release_1_2_clean it counts 43,833 such
cells (47,646 standard cells in all) and passes. The README's table of
targets gives the same plan.

3.2 Outline
-----------

The row of tiles sets the width and the 3:1 ratio the height. The channel
is the widest step of the 0.432 um grid under the specification's 10 um.
Every tile steps by the same pitch from one origin. Rounding each tile's
origin to the grid on its own gave two channels of 10.368 um (design
review, R3-12). The derivation gives these figures.

=====================  =====================  ===========================================
quantity               value                  from
=====================  =====================  ===========================================
tile                   54.0 x 108.0 um        the tile's LEF view (run tile_9)
channel                9.936 um               23 steps of 0.432 um (184 sites)
tile pitch             63.936 um              54.0 + 9.936 um
tile row               501.552 um             8 x 54.0 + 7 x 9.936 um
margin                 2.16 um                each side (8 rows)
die width              505.872 um             501.552 + 2 x 2.16 um, 1,171 steps of
                                              0.432 um
die height             170.64 um              505.872 / 3 = 168.62 um, up to 79 steps
                                              of 2.16 um
die area               86,322 um2             goal at most 86,500 um2 (the top's locked
                                              limits)
core                   501.552 x 166.32 um    83,418 um2; the tile row fills its width
band                   501.552 x 58.32 um     166.32 - 108.0 um, y 2.16 to 60.48 um
standard cells         6,666 um2              floorplan log, less the tiles and SRAMs;
                                              18.4% of the core outside the macros
=====================  =====================  ===========================================

3.3 Tiles and channels
----------------------

The tiles stand R0 at y = 60.48 um, so their north edges meet the north
core edge at 168.48 um. Their origins lie on the 0.432 um grid, so the
tiles' M5 pins and straps stay on the top's tracks. The tiles are placed at
these positions.

======  =====================  ======  =====================
tile    x                      tile    x
======  =====================  ======  =====================
0       2.160 to 56.160 um     4       257.904 to 311.904 um
1       66.096 to 120.096 um   5       321.840 to 375.840 um
2       130.032 to 184.032 um  6       385.776 to 439.776 um
3       193.968 to 247.968 um  7       449.712 to 503.712 um
======  =====================  ======  =====================

Rows stop 2 um short of every macro, so each channel keeps 5.936 um of
rows. The channels carry the repair buffers of nets that cross the row.
Run top_5 could not legalize 17 such buffers over the tiles.

3.4 Band and SRAMs
------------------

The band below the tiles holds:

- the input registers and feeders along the south edge, each lane under its
  own tile;
- ``tiac_ctl``, ``tiac_seq``, ``tiac_spur`` and the six SRAMs in the middle,
  the SRAMs' pin edge facing ``tiac_seq``;
- ``tiac_ring`` at the west end, next to the ring ports.

The SRAMs (``fakeregfile_32x46``, 6.08 x 16.8 um) stand in two groups of
three either side of the centre line (x = 252.936 um), all at y = 22.992 to
39.792 um, centred in the band's height. Their pins are on the LEF's west
edge. The west group stands MY and the east group R0, so both pin edges
face the sequencer between the groups. Each SRAM leaves 12 um at its pin
edge for about five hold buffers a pin, so the SRAM pitch is 18.144 um
(6.08 + 12 um on the 0.432 um grid). The innermost pin edges stand 14.87
and 14.90 um from the centre line.

==================  ===========  =====================  =========
SRAM                orientation  x                      pin edge
==================  ===========  =====================  =========
``u_sram_2``        MY           195.696 to 201.776 um  east
``u_sram_1``        MY           213.840 to 219.920 um  east
``u_sram_0``        MY           231.984 to 238.064 um  east
``u_sram_3``        R0           267.840 to 273.920 um  west
``u_sram_4``        R0           285.984 to 292.064 um  west
``u_sram_5``        R0           304.128 to 310.208 um  west
==================  ===========  =====================  =========

The SRAMs and the tiles are fixed before global placement, and the pins
are placed by edge. The units have no placement regions: their connections
to the SRAMs, the pins and the tiles hold them. Regions were tried in run
top_2 and failed twice. A cell that repair adds joins no region, so the
placer moved it away from its logic, and the global placer diverged inside
a region. scripts/unit_spread.tcl reports where each unit lies after
placement.

Long nets (the wrap paths, ``cb_*``, ``rd_*``) cross the band or fly over
the tiles on M6 and M7. Every input and output port has a buffer beside its
pin. The floorplan gives each output port that no buffer drives a buffer
of its own (402 in run top_6).

3.5 Pins
--------

South and north pins stand on M5 and west and east pins on M4, each on a
routing track. ADC inputs and corrected outputs are in lane order under and
over their tile's lane column (13.5 um, a quarter of the tile), lane 0 at
the west. The top has 765 signal pins, counted by edge in run top_6's
floorplan database below.

=======  ========================================  =====  ========================
edge     pins                                      count  layer and pitch
=======  ========================================  =====  ========================
south    ``adc_data`` (256), ``adc_ovr`` (32),     288    M5, about 1.43 um
         nine under each lane's column                    (1.30 um in lanes 4t+1
                                                          and 4t+2)
south    ``scan_in`` and ``scan_out`` of chains    64     M5, 0.144 um
         0 to 31, eight under the middle of
         their tile
south    ``adc_valid``, ``rst_n``, ``clk``, at     3      M5, 2.0 um
         the middle (x = 250.96 to 254.94 um)
north    ``cor_data`` (320), ``cor_ovr`` (32),     352    M5, about 1.17 um
         eleven over each lane's column
north    ``cor_valid``, at the middle              1      M5
west     ``ring_clk``, ``ring_rst_n``,             39     M4, about 1.24 um
         ``ring_node_id`` (2), ``ring_in_valid``,         (y = 6.78 to 53.87 um)
         ``ring_in_data`` (16),
         ``ring_out_valid``, ``ring_out_data``
         (16), ``link_active``
east     ``scan_en``, ``test_mode``, ``scan_in``   18     M4, about 2.9 um
         and ``scan_out`` of chains 32 to 39              (y = 5.63 to 55.02 um)
=======  ========================================  =====  ========================

The tiles' chains bind straight to the ports (``scan_in[4t+3:4t]`` and
``scan_out[4t+3:4t]`` to tile t). Their ports stand in the middle of the
tile's south strip, under the tile's scan pins, which lie 24.9 to 28.7 um
from the tile's west edge. The inputs stand west of the tile's middle and
the outputs east of it, one every third M5 track (tile 0: inputs at 28.52 to
28.96 um, outputs at 29.39 to 29.83 um). Lanes 4t+1 and 4t+2 leave 1.5 um
each beside the middle for them. In run top_5 these ports stood on the east
edge, 490 um from tile 0, and output setup missed by 90.4 ps. The ADC back
end abuts the south edge and passes these 64 scan nets (integration notes,
section 2). The top's own chains (32 to 38 on ``clk``, 39 on ``ring_clk``)
and the test controls stand on the east edge, in the band. Every
``scan_out`` port of the top is driven through an AND2 with ``test_mode``
ahead of its port buffer, so it is 0 in functional mode; the gates and a
chain of nine ``test_mode`` buffers, one a group of gates, go in at the
top's ECO (scripts/scan_out_gate.tcl, run release_1_2).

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

**Top trunk (release 1.3).** scripts/clock_trunk.tcl builds the trunk
before the tree builder runs. It finds the port and the sinks by query.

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
column tap (8)       BUFx12f beside each tile clock pin, on the  32 um
                     pair node's net; drives its column's gates
channel branch (7)   BUFx12f at the foot of each channel, from   32 um, then
                     the tap west of it, and a BUFx12f repeater  about
                     halfway up, to the gates at the channel's   2 x 55 um up
                     north end
===================  ==========================================  ===========

Each tile pin is reached through the same five BUFx12f stages and the same
wire length (the script stops if the tiles' clock pins are not on one
pitch). Each tap sits on its tile pin's wire, so a column's gates see the
tile pin's arrival plus one stage. The trunk's nets carry single width and
double spacing on M4 to M7 (flow/route.tcl). Double width is not legal in
the kit: its width table allows 1, 5 and 9 times the minimum width on M4
to M7, and the rule deck's W.3 rejects even multiples (run top_6). The
gate feeder of release 1.2 (one BUFx12f from the root to all four gates)
is gone.

**Gate copies.** Release 1.2 had one gate a unit: u_icg_feed's registers
spread over the 500 um row and climbed the channels, its latest leaf hung
127 um from its driver, and one tree net's global route over tiles 5 and 6
set the insertion between 548.5 and 624.9 ps (runs/release_1_2.rst,
section 2). scripts/clone_gates.tcl now splits every ``clk`` gate at
placement by where its registers lie:

- a register in the band goes to the copy of its column (the nearest tile
  clock pin in x); the copy stands at that column's tap;
- a register more than 20 um above the tiles' south edge goes to the copy
  of its channel; the copy stands at the centre of those registers, at the
  channel's north end, fed by the channel branch;
- an SRAM clock pin goes to a copy of its own at its column's tap (a copy
  that also drove registers got one tree for the SRAMs and one for the
  registers, 124 ps apart, in trial clk_2);
- a group of fewer than 8 joins the nearest group of its gate; a group of
  more than 300 is halved across its longer side until none is larger.

Every copy is an ICGx4 on the same enable and test enable as the RTL's
gate, so every copy passes the same edges; sign-off's equivalence check
proves gates as enables. Trial clk_5 (release 1.2's placement) gives 53
``clk`` gates: u_icg_feed 15 (8 columns, 7 channels), u_icg_free 8,
u_icg_seq 19 (2 of them for the SRAMs), u_icg_spur 11. The gates are held
FIRM through the tree builder, which otherwise moves a gate to the centre
of its registers (trial clk_3: up to 53 um from its tap, and the tap's
net, spread over the copies, took 60 ps).

**Local trees.** The tree builder makes only the trees behind the gates
(-clk_nets) and ``ring_clk``'s: a BUFx12f root, BUFx4 and BUFx8 below it,
a buffer every 60 um of wire, leaf clusters of at most 16 sinks and 25 um
(flow/tiac_top/cts.tcl). A local tree spans one column's band (64 um by
about 50 um) or a channel's north end, two or three levels.

**Layers.** The top's clocks route on M4 to M7. No top clock net but the
trunk's has a reason to cross a tile: the gates stand at the taps in the
band or at the channels' north ends, and their trees stay in their column
or channel. scripts/clock_over_tiles.tcl reports each clock net's wire
over a tile on the routed database and fails on any but the trunk's. A
trial with the clocks on M4 and M5 only, under the tiles' blockage (trial
clk_3), detoured the trunk in the band: its east half reached the tile
pins 28 ps after its west half on the global route.

**Balance.** The tiles set the target and are never delayed: their
registers (tile pin plus the tile's insertion from its slow view, times
the late derate of 1.05 that flat timing applies inside the tile) are the
floor of the insertion. scripts/balance_clock.tcl measures every gate's
mean late register arrival at SS, at the tree stage on the placement
estimate and again on the global route, and delays an early gate with the
kit's BUFx2 (about 20 ps a step at SS, a quarter of BUFx12f's input
capacitance; 25 ps is counted on the global route, where the step's wire
adds to it): the steps that every gate under one tap needs go once in
front of the tap, the rest in front of each gate, and a tap whose gates
are all late gives its common steps back. What each step
compensates is the tile's own tree (two gates and four levels, 213 to
224 ps at SS by its view) against a copy's shorter local tree. A gate that
is late gives up its own steps; one that is still late stays, and is
reported. Release 1.2's leaf balance (1,455 BUFx12f raising every leaf to
the latest) is gone; scripts/leaf_report.tcl reports the leaves without
changing them.

**Budget** at SS with the late derate, and at FF, from trial clk_5 on the
global route before the route stage's balance (scripts/clock_segments.tcl,
one corner a session, the trunk's spacing rule applied as the route stage
applies it, release 1.2's tile views) and the limits:

=====================================  ==========  ===================  ===================
segment                                budget, SS  trial clk_5, SS      trial clk_5, FF
=====================================  ==========  ===================  ===================
clk port to the pair nodes' outputs    240 ps      222.1 to 232.4 ps    150.1 to 153.2 ps
pair node to tile clock pin            15 ps       12.0 to 14.8 ps      11.8 to 15.0 ps
tile pin to tile registers (view)      225 ps      213.1 ps (release    127.5 ps
                                                   1.2's view; 224.3
                                                   ps with the trunk's
                                                   slew)
tiles' registers: the floor            480 ps      447.2 to 459.5 ps    289.6 to 294.7 ps
pair node to tap output, delay steps   110 ps      73.5 to 107.2 ps     46.0 to 65.7 ps
included
gate, CLK to GCLK (ICGx4)              55 ps       32.7 to 54.9 ps      16.4 to 25.9 ps
local tree, GCLK to registers          120 ps      47.3 to 120.7 ps     27.7 to 80.1 ps
channel branch, tap to gate CLK        95 ps       51.2 to 93.9 ps      39.6 to 64.5 ps
top registers                          tiles'      439.6 to 490.2 ps    275.8 to 317.4 ps
                                       mean +-35
insertion (target of this release)     520 ps      490.2 ps before the
                                                   route stage's
                                                   balance
skew (target of this release)          75 ps       50.7 ps              41.6 ps
insertion limit                        595 ps
skew limit                             100 ps
=====================================  ==========  ===================  ===================

The floor is the trunk plus the tile's own tree with no delay ahead of
the trunk: 479 to 490 ps flat in release 1.2 without its three delay
buffers (design review, row RV3-1), 447 to 460 ps on trial clk_5's
global route with release 1.2's view, and about 11 ps more with the
trunk's slew in the view. The target of 520 ps leaves the top's
registers about 35 ps above the tiles' mean; a gate later than that is a
structural miss (its tree or its tap), not one that a delay can mend.

At FF the cells' delays scale by about 0.6 to 0.66 of SS and the wires
much less, so the gates' steps of BUFx2 (cells) and the trunk's long wires
(wire) do not keep their SS balance: in trial clk_5 the top's registers
span 7.6 ps under to 50.7 ps over the tiles' earliest register at SS, and
13.8 ps under to 27.8 ps over at FF. Hold between
the trees (the top's registers into the tiles' inputs and back, and the
top's chains, which hop between gate copies) is timed by the flow at FF
and by flat timing through both levels, and the boundary margin of section
4.4 covers the tile side.

4.3 Measured in runs top_6 and release_1_0
------------------------------------------

Through both levels at SS with the late derate (checks/flat_timing.tcl on
each run's final netlists and SPEF; run top_6 with the tile of runs tile_9
and tile_10, run release_1_0 with its own tile, the layout of tile_9):

==================================  ==========  ====================  ====================
segment                             budget      run top_6             run release_1_0
==================================  ==========  ====================  ====================
tile registers                      405 ps      512.4 to 540.4 ps     514.5 to 541.4 ps;
                                                                      each tile within
                                                                      11 ps
top registers                       405 ps      484.3 to 539.8 ps     499.5 to 561.8 ps
                                                (u_feed)              (u_feed); u_seq
                                                                      516.3 to 533.9 ps
SRAM clock pins                                 (counted above)       488.6 to 506.6 ps
spread inside a gate's branch       50 ps       20 to 55 ps           17 to 62 ps (u_feed)
insertion limit                     595 ps      540.4 ps              561.8 ps (FF 352.1)
skew limit                          100 ps      56.2 ps               73.2 ps (FF 66.8)
==================================  ==========  ====================  ====================

Run release_1_1 (the release from an empty build, with the ECO's boundary
hold margin) gives the same tile groups within 0.3 ps; top registers 499.4
to 561.7 ps, SRAM clock pins 485.1 to 506.6 ps, insertion 561.7 ps (FF
352.0) and skew 76.6 ps (FF 66.7), both within their limits. Run
release_1_2 (the same route; the ECO adds the scan-output gates) gives top
registers 499.4 to 561.7 ps, SRAM clock pins 488.6 to 506.6 ps, insertion
561.7 ps (FF 352.0) and skew 73.1 ps (FF 66.7). Run release_1_2_clean,
from an empty build, repeats them exactly.

The registers arrive about 110 ps later than the budget's 405 ps: the leaf
balance delays every leaf to the latest leaf (548.5 ps on the global route
in run release_1_0, 1,455 delay buffers), and the route stage's hold
repair added 2,028 buffers. In run release_1_0 the ECO's leaf splits moved
the feeders' latest registers to 561.8 ps, and the SRAMs' clock pins at
488.6 ps set the other end of the skew. Both limits are met, with 33.2 ps
of insertion and 26.8 ps of skew to spare. Sign-off's port skew at the
top: 23.3 ps against 44.4 ps at SS.

Release 1.3's structure (section 4.1), flat at SS with the late derate:
run release_1_3a puts the tiles' registers at 431.8 to 461.6 ps and the
top's at 402.5 to 472.7 ps (insertion 472.7 ps, skew 70.3 ps; FF 301.7
and 53.1 ps); run release_1_3b, with the tile counted with its derate and
the tap steps given back, puts the tiles at 436.3 to 458.1 ps and the
top's registers at 430.1 to 466.2 ps (insertion 466.2 ps, skew 36.2 ps;
FF 298.7 and 36.0 ps). The budget's 520 ps and 75 ps hold in both
(runs/release_1_3.rst, sections 3 and 4).

4.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers (the ADC back
end and the equalizer share the chip's balanced clock). Port registers sit
within 30 ps of that mean at every corner. The top's output registers are
the tiles' ``q_*`` registers, so the tiles' insertion must equal the mean of
the top's.

4.4 Boundary hold margin
------------------------

The top times the tiles by their Liberty views, in sign-off and in the ECO
stage. Flat timing through both levels (checks/flat_timing.tcl) is the
reference. A view holds a scalar setup and hold arc at each input and a
clock-to-output table at each output, written by ``write_timing_model`` on
the tile's final layout, one corner a session. Three effects separate a path
across a tile's edge in flat timing from the same path through the view:
the clock slew at the tile's ``clk`` pin, the on-chip derate inside the
tile, and at an output the early path. From release 1.3 the views carry the
first. A margin at the tile's pins in the top's ECO stage covers the other
two.

**Clock slew.** The trunk's slew at the eight ``clk`` pins was measured by
scripts/trunk_slew.tcl on run release_1_2's routed top (the same database in
run release_1_2_clean), with sign-off's extraction of each corner and that
run's tile views, one corner a session. The late slew of a rising edge at
each pin, in ps, is listed below.

==============  ==========================  =======  =======  =======
pin             driver                      SS       TT       FF
==============  ==========================  =======  =======  =======
``u_tile_0``    ``trunk_west_pair0``        35.65    28.35    25.14
``u_tile_1``    ``trunk_west_pair0``        36.08    28.87    25.70
``u_tile_2``    ``trunk_west_pair1``        48.29    41.18    38.27
``u_tile_3``    ``trunk_west_pair1``        49.34    42.36    39.50
``u_tile_4``    ``trunk_east_pair0``        41.20    34.23    31.20
``u_tile_5``    ``trunk_east_pair0``        39.93    32.72    29.51
``u_tile_6``    ``trunk_east_pair1``        52.92    46.61    44.30
``u_tile_7``    ``trunk_east_pair1``        42.50    34.76    31.52
==============  ==========================  =======  =======  =======

The late fall is 0.5 to 3.5 ps lower at every pin, and the early slews lie
within 0.2 ps of the late ones. The four pair nodes are the same BUFx12f,
yet the pins differ by up to 19 ps because the routed pair nets are not
equal (9.8 to 14.1 fF of extracted capacitance). flow/views.tcl writes each
corner's view with the largest late slew of the eight pins, on rise and fall
alike (52.9, 46.6 and 44.3 ps, in flow/tiac_tile/trunk_slew.tcl). A slower edge delays the
capture clock inside the tile, so the hold arcs at the inputs are then
conservative at every tile. Release 1.3 keeps the trunk's last stage
(scripts/clock_trunk.tcl), so release 1.2's slews stand until a run of a
changed trunk measures them again.

Views written with these slews by flow/views.tcl on a copy of run
release_1_2's tile database differ from that run's views as listed below
(scripts/lib_arcs.py --shift, first value of each table, in ps). The arcs
of one kind move by the same amount within 0.04 ps.

==========================  ===========  ===========  ===========
arcs                        SS           TT           FF
==========================  ===========  ===========  ===========
hold, every input           +11.18       +7.73        +5.54
setup, every input          -11.29       -7.93        -5.64
clock to output             +11.18       +7.73        +5.54
``max_clock_tree_path``     213.08 to    158.15 to    127.53 to
rise                        224.26       165.88       133.08
==========================  ===========  ===========  ===========

The fast view's hold arcs at ``nb_q0_in[0]``, ``[2]`` and ``[3]`` move by
5.54 ps (fall at ``nb_q0_in[2]``: 89.95 to 95.50 ps), against 5.6 ps at
44.8 ps in run release_1_1's view probe. scripts/balance_clock.tcl counts a
tile's registers late by the slow view's ``max_clock_tree_path`` rise,
224.26 ps from release 1.3 (213.08 ps before). The same slew makes the
clock-to-output arcs later and the setup arcs smaller. For hold from an
output, and for setup at an input, that is optimistic at a tile whose pin
sees a faster edge.

**Derived gap.** scripts/boundary_derate.tcl times the tile's final layout
as flow/views.tcl does and finds each pin's gap at each corner.

* At an input, the view's hold arc is the capture clock's latency inside the
  tile plus the hold time minus the data delay from the pin, worst over the
  pin's ends, with no derate. Flat timing applies the SDC's 1.05 late derate
  to that latency and 0.95 early derate to that delay. The gap is 0.05 times
  each, taken without the derate. At ``nb_q0_in[2]`` at FF the latency is
  134.88 ps and the data delay 35.87 ps with the derate, so the gap is
  6.42 + 1.89 = 8.31 ps (8.2 ps by hand in runs/release_1_1.rst, section 6).
* At an output, the view's clock-to-output table holds the late arrival with
  no derate, and the top's SDC derates it by 0.95 as a cell delay. Flat
  timing launches on the early path with the same derate. The early path is
  timed with the low end of each pin's capacitance range in the kit's
  Liberty (2.18 to 2.71 fF at a BUFx12f input), so it is shorter than the
  late one. The tile's pin may also see the trunk's smallest slew instead of
  the view's. The gap is 0.95 times the late against the early arrival
  (spread), plus the slew's share.

No path runs from one tile to another at the top. Of the 842 hold ends
launched by a tile, none ends at a tile's pin at FF or at SS
(scripts/boundary_hold.tcl with the new views), so no end takes the gaps of
two pins. The worst pins of
each corner are listed below, in ps.

=======  ======================================  ======================================
corner   worst input                             worst output
=======  ======================================  ======================================
FF       ``rd_lane[0]``: latency 134.78, data    ``nb_q0_out[4]``: spread 9.99, slew
         87.53, gap 11.02                        1.61, gap 11.60
TT       ``rd_lane[0]``: latency 168.77, data    ``nb_q0_out[8]``: spread 14.11, slew
         117.30, gap 14.21                       2.06, gap 16.17
SS       ``rd_lane[0]``: latency 229.19, data    ``nb_q0_out[8]``: spread 21.96, slew
         171.29, gap 19.93                       2.33, gap 24.29
=======  ======================================  ======================================

All other inputs lie at 7.7 to 9.6 ps at FF and 13.7 to 17.0 ps at SS.
``rd_lane`` has the longest data path inside the tile (the read-out lane
select). The outputs lie at 9.5 to 11.6 ps at FF and 19.5 to 24.3 ps at
SS.

**Margin.** The tile alone is timed with the SDC's BUFx2 driver at each
input and a 10 fF load at each output. The top's own drivers, loads and
wires at the pins differ. On run release_1_2's top the measured gap exceeded
the pin's derived gap by at most 0.84 ps at FF and 2.42 ps at SS (below).
The margin is the worst pin's derived gap plus that excess, rounded up to
the next whole ps, as listed below.

=======  ===========  ========  ===========  ========
corner   derived      excess    sum          margin
=======  ===========  ========  ===========  ========
FF       11.60        0.84      12.44        13 ps
SS       24.29        2.42      26.71        27 ps
=======  ===========  ========  ===========  ========

flow/eco.tcl adds it to the hold margin of 12 ps at every end at a tile's
input, or starting at a tile's output, in its fast and slow sessions. The
figures are constants in the script, since the ECO stage does not load the
tile's database. scripts/boundary_derate.tcl derives them again when the
tile or the trunk changes. The typical corner (16.17 ps derived) needs none,
because the stage times no hold at TT. Before, one margin of 14 ps at both
corners covered slew and derate together.

**Check against flat timing.** scripts/boundary_hold.tcl timed run
release_1_2's top (sign-off's netlist and extraction, functional mode) by
the views and flat at FF and SS, through each tile pin of least hold slack
by either view (308 pins at FF, 280 at SS). Flat timing read a worst hold
of 11.69 ps at FF and 13.22 ps at SS, and the views of run release_1_2
read 12.08 ps and 13.22 ps, as checks/flat_timing.tcl and sign-off did.
scripts/boundary_gap.py gives the gap (view's hold slack minus flat's)
listed below, in ps.

=======  =========  ========================  ========================
corner   pins       views of run release_1_2  views with the trunk's
                    (ideal clock pin)         slew
=======  =========  ========================  ========================
FF       inputs     1.03 to 14.80             -4.52 to 9.25
FF       outputs    4.89 to 6.85              10.16 to 12.11
SS       inputs     5.63 to 27.42             -5.55 to 16.24
SS       outputs    11.12 to 15.43            21.74 to 26.05
=======  =========  ========================  ========================

The ends of least flat hold slack are listed below, with their hold slack
in ps.

=======  ==========================  =======  =============  ==========
corner   tile pin                    flat     run            new views
                                              release_1_2
=======  ==========================  =======  =============  ==========
FF       ``u_tile_3/fd_data[59]``    11.69    26.12          20.57
FF       ``u_tile_3/nb_q3_in[5]``    12.22    25.91          20.37
FF       ``u_tile_3/fd_data[32]``    13.20    27.21          21.67
FF       ``u_tile_4/nb_q0_out[1]``   20.38    26.62          31.88
SS       ``u_tile_4/nb_q3_out[9]``   26.19    39.69          50.31
SS       ``u_tile_5/nb_q0_out[7]``   28.07    41.88          52.50
SS       ``u_tile_3/nb_q3_in[5]``    48.69    74.49          63.31
=======  ==========================  =======  =============  ==========

Every measured gap lies under the margin of its corner, so an ECO that
mends each boundary end to 12 ps plus the margin by the new views leaves
flat hold at 12 ps or more there. One margin serves inputs and outputs,
and the outputs set it, while the inputs' gap stays under 10 ps at FF. On
release 1.2's database 75 input ends read under 25 ps at FF by the new
views (at most 4.63 ps short), where release 1.2's ECO had left 4 under its
26 ps. The stage's rule of one hold buffer for each 6 ps of deficit gives
each of them one.
The top was not re-timed through its flow with the new views, and no top
stage was run.

Setup at a tile's pins is not covered by any margin. At SS the flat-critical
end is ``u_tile_7/fd_data[79]`` (flat +1.28 ps), where release 1.2's views
read 48.45 ps and the new views 59.74 ps. At the outputs the new views read
2.10 ps at ``u_tile_0/rd_data[60]`` (flat 4.51 ps, release 1.2's views
13.84 ps). The worst setup at SS by the views on release 1.2's database
falls from 10.54 ps (sign-off's figure) to 2.10 ps with the new views.
Flat timing judges setup across the tiles' edges.

4.5 Boundary setup margin
-------------------------

The views read more setup slack at a tile's input pin than flat timing
through both levels does. Runs release_1_3a and release_1_3b gave every
setup end at a tile's pin a constant 30 ps over the ECO's 10 ps target, and
flat setup still missed at SS by 18.2 and 2.3 ps at u_tile_7's
``rd_data`` registers, on the path from ``u_seq/tick[1]`` into
``rd_lane[1]``. The view read 34.2 ps at that pin in run release_1_3b.

Three parts make the gap at an input:

* the derate: flat timing applies 1.05 late to the data inside the tile and
  0.95 early to its capture clock; the view's arc has none;
* the clk slew: the view is taken at the trunk's largest slew (52.9 ps at
  SS), flat timing at the pin's own, down to 35.6 ps, which clocks the
  tile's registers earlier;
* the data slew: the view's setup arcs are scalars, taken with the SDC's
  BUFx2 driver at the pin (about 11 ps at the first cell inside), while the
  top's wires give the worst pins 115 to 167 ps. In run release_1_3b
  u_tile_7's input buffer on ``rd_lane[1]`` took 78 ps at 167 ps.

**Derived gap.** scripts/boundary_setup.tcl times the tile as the views do
and finds each input's setup arc with the derate off at the largest clk
slew and with the SDC's derate at the smallest. On run release_1_3b's tile
(the same database as run release_1_3a's) the gap lies at 15.5 to 29.3 ps
at SS; ``rd_lane`` has the largest (352 ps of data inside, 191 ps of
capture latency); ``scan_en`` reads 48.7 ps on its 763 ps path. The data
slew is not in it.

**Measured gap.** checks/flat_timing.tcl with PIN_SLACK writes the worst
flat setup slack through each tile input pin, and with BLOCK_LIBERTY the
views' slack at the same pin. On run release_1_3b's sign-off netlists and
extraction (SS, functional mode) the view minus flat gap reached, by bus:

==============  =========  =========  ==============
bus             derived    measured   ECO margin
==============  =========  =========  ==============
``fd_data``     16.87      65.34      65.5
``nb_q0_in``    16.78      71.75      72.0
``nb_q3_in``    16.85      65.75      66.0
``cb_data``     17.36      58.72      59.0
``cb_lane``     16.96      59.68      60.0
``rd_lane``     29.29      36.57      37.0
``rst_n``       16.15      43.93      44.0
others          15.50 to   24.19 to   17.0 to 54.5
                19.50      54.04
==============  =========  =========  ==============

The measured gap is the larger at every bus that the top drives over a
long wire. scripts/boundary_table.py writes flow/tiac_top/boundary_setup.tcl
with the larger of the two for each bus, rounded up to 0.5 ps. The table
is measured on run release_1_3b's route stage, which the release run
repeats byte for byte (same inputs, 8 threads); a changed top must measure
it again.

**ECO.** flow/eco.tcl gives each setup end at a tile's input its bus's
margin over the 10 ps target, and paths from a tile's output none: the
view's late clock-to-output at the largest slew, derated late by the top's
SDC, is flat timing's late launch at the slowest clk edge or later. On run
release_1_3b's database three ends fall short of their targets:
``u_tile_7/rd_lane[1]`` (34.4 ps against 47.0), ``u_tile_0/fd_data[28]``
(55.9 against 75.5) and ``u_tile_0/fd_data[26]`` (72.8 against 75.5). The
setup pass swaps their paths' cells to faster flavours; the path into
``rd_lane[1]`` is all SLVT already. The insert pass then puts a repeater
(BUFx6f, SLVT) halfway along each stretch over 75 um of an end still short,
driving the far pin alone: it halves the stretch's wire delay in each half
and gives the tile's pin its own driver's slew.

Attempts at the flat setup miss: release 1.2's ECO had no margin (flat
+1.3 ps); runs release_1_3a and release_1_3b a constant 30 ps (-18.2 and
-2.3 ps); run release_1_3 this margin by bus with the repeaters: 2
repeaters, flat setup +10.0 ps at SS in functional mode, the worst end
the top's own ``u_seq/total_corr[26]`` (runs/release_1_3.rst, sections 5
and 6).

5. Power
========

5.1 IR-drop budget
------------------

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The tile is allotted 1.5% and the top 1.5%. The locked
limits of both levels hold the split (``ir_drop_pct = 1.5``), so sign-off
judges each level against its own 1.5%. checks/ir_split.py reads the two
sign-off reports and holds each level to 1.5% as well. Sign-off solves the
drop statically with ideal supplies at the level's supply pins. At the
0.7 V supply 1.5% is 10.5 mV. Each SRAM is taken at 1.5 mW, as the
specification assumes, so the top's figures rest on that assumption and are
estimates.

5.2 Grid
--------

flow/pdn.tcl connects every cell's ``VDD`` and ``VSS`` pins to the nets of
one domain, builds the level's grid from flow/tiac_tile/pdn.tcl or
flow/tiac_top/pdn.tcl, and checks that every shape of both nets is
connected (check_power_grid). Rails, straps and pins of both levels are listed below, with
the offset from the core edge. A strap entry gives the width of each
rail's strap, the spacing between the VDD and the VSS strap of a pair, and
the pitch of the pairs.

The tile's grid is:

=====  ==========  ========  ========  ======  ======  ==========================
layer  direction   width     spacing   pitch   offset  use
=====  ==========  ========  ========  ======  ======  ==========================
M1     along rows  0.018 um                    0       rails on the row
                                                       boundaries, on the cells'
                                                       supply pins
M2     along rows  0.018 um                    0       rails over M1, vias M1 to
                                                       M2
M5     vertical    0.12 um   0.072 um  5.4 um  0.3 um  10 pairs, vias M2 to M5;
                                                       the tile's supply pins
=====  ==========  ========  ========  ======  ======  ==========================

A pair every 5.4 um keeps each row's M2 rail within 2.7 um of a strap. The
tile's LEF view carries the ten M5 straps of each rail as its ``VDD`` and
``VSS`` pins.

The top's grid is:

=====  ==========  ========  ========  =======  ========  ==========================
layer  direction   width     spacing   pitch    offset    use
=====  ==========  ========  ========  =======  ========  ==========================
M1     along rows  0.018 um                     0         rails on the rows of the
                                                          band and the channels
M2     along rows  0.018 um                     0         rails over M1, vias M1 to
                                                          M2
M5     vertical    0.216 um  0.072 um  2.7 um   0.3 um    band and channels, cut at
                                                          the macros; vias M2 to M5
M6     horizontal  0.288 um  0.096 um  2.7 um   0.513 um  whole core (62 pairs),
                                                          vias M5 to M6 and to the
                                                          tiles' M5 pins
M7     vertical    0.544 um  0.128 um  5.4 um   1.0 um    whole core (93 pairs),
                                                          vias M6 to M7; the top's
                                                          supply pins
M5     vertical    0.12 um   0.072 um  1.08 um  0.46 um   over each SRAM and its
                                                          2 um halo, vias M4 to M5
                                                          to the SRAM's pins and M5
                                                          to M6
=====  ==========  ========  ========  =======  ========  ==========================

The M6 to M7 vias keep the cut pitch of 0.34 x 0.08 um, because the default
arrays break the deck's V6 spacing. Run top_4's grid (M5 0.12 um wide at
5.4 um, M6 at 5.4 um, M7 at 10.8 um, SRAM straps at 2.16 um) dropped 3.946%
on VDD, worst at the SRAMs' two clock leaf buffers. The pitches above came
from a trial outside the flow on run top_4's routed layout, in which the
grid was rebuilt and solved by OpenROAD's analyze_power_grid with the
sources and cell powers of that sign-off run (not kept). There the drop
fell from 3.95% to 1.53%.

5.3 Results
-----------

The last figures of the sign-off's IR check are listed below. Run top_5's
floorplan held the tiles of run tile_8 (54.864 x 110.16 um). Its grid
scripts are those of run top_6.

======  ======  ================  ================  ==========================
level   run     VDD               VSS               worst point
======  ======  ================  ================  ==========================
tile    tile_9  0.227% (1.59 mV)  0.243% (1.70 mV)  VSS, clock buffer
                                                    ``clkbuf_5_15__f_clk_root``
top     top_5   1.608% (11.3 mV)  1.161% (8.12 mV)  VDD, the SRAMs' two clock
                                                    leaf buffers between SRAMs
                                                    3 and 4
                                                    (``clkbuf_leaf_0_clk_seq``);
                                                    VSS, ``u_tile_7``
top     top_6   \-                \-                1.330% (9.31 mV), worse rail;
                                                    runs/top_6.rst
top     rel.    1.227% (8.59 mV)  1.323% (9.26 mV)  VDD at ``u_tile_3``
        1.0                                         (219.84, 114.48 um); VSS at
                                                    ``u_tile_4`` (283.58, 114.48
                                                    um)
======  ======  ================  ================  ==========================

The tile passes its 1.5% with a margin of 1.26 points. Run top_5's sign-off
judged the top against 3% and passed. Its 1.608% on VDD is 0.108 points over
the top's 1.5% share, so checks/ir_split.py fails on it, and the item stands
in signoff/pending. The two levels' worst points (runs tile_9 and top_5) sum
to 1.84% on VDD (0.227 + 1.608) and 1.40% on VSS (0.243 + 1.161), within the
3% per rail. In run release_1_0 sign-off judges each level against 1.5% and
both pass: the tile at 0.243% and the top at 1.323% (VSS); the sums are
1.45% on VDD and 1.57% on VSS, and checks/ir_split.py passes.

6. Spare cells
==============

Both levels carry spare cells for metal-only changes. scripts/spare_cells.tcl
adds them in the placement stage, after global placement, scan stitching and
the clock-gate moves and before repair, and the stage's detailed placement
legalizes them with the rest. Tie cells are not counted as spares.

6.1 Groups
----------

A group holds the cells that a fix usually needs. The kit has no MUX2, so an
AO22 with an inverter on its select stands for a mux, and each group holds a
second inverter for it. The contents of a group are listed below.

=====  ========================  =====  =========  =============
kind   cell                      count  input tie  width
=====  ========================  =====  =========  =============
NAND2  ``NAND2x1_ASAP7_75t_R``   1      low        0.324 um
NOR2   ``NOR2x1_ASAP7_75t_R``    1      high       0.324 um
AND2   ``AND2x2_ASAP7_75t_R``    1      low        0.324 um
OR2    ``OR2x2_ASAP7_75t_R``     1      high       0.324 um
INV    ``INVx1_ASAP7_75t_R``     2      high       0.162 um each
BUF    ``BUFx2_ASAP7_75t_R``     1      high       0.270 um
AO22   ``AO22x1_ASAP7_75t_R``    1      low        0.486 um
AOI21  ``AOI21x1_ASAP7_75t_R``   1      low        0.432 um
OAI21  ``OAI21x1_ASAP7_75t_R``   1      high       0.432 um
XOR2   ``XOR2x2_ASAP7_75t_R``    1      high       0.594 um
flop   ``SDFHx1_ASAP7_75t_L``    1      low        1.350 um
ties   ``TIEHIx1_ASAP7_75t_L``,  2                 0.162 um each
       ``TIELOx1_ASAP7_75t_L``
=====  ========================  =====  =========  =============

A group of 12 spares and its two ties is 5.508 um of row, 1.487 um2. The
gates are RVT, the flavour of most of the design's logic and the one with
the least leakage. No spare is SLVT, because the finishing stage swaps SLVT
cells to RVT and a dont_touch cell refuses a new master (ODB-0368), and
because SLVT counts against the specification's 25%. Each gate has the
smallest size that synthesis and repair use, since the x1p and xp cells are
on the flow's dont-use list. XOR2x2 is narrower than XOR2x1 in this kit. The
flop is the design's scan flop, SDFHx1, in LVT like every flop of the
design. The only ASAP7 flop with a reset, DFFASRHQNx1, has an asynchronous
reset, and the RTL resets synchronously, so a spare flop takes a reset
through a gate of its group.

Every input is tied to the group's own TIEHI or TIELO cell, on the level
where the cell's series stack is off (NAND and AND-OR kinds low, NOR and
OR-AND kinds high). The flop's clock, data, scan input and scan enable are
tied low, so it is on no scan chain and has no clock. Outputs are open. The
gates are dont_touch, so repair and the ECO neither resize nor remove them.
The flops stay free, because a dont_touch flop stops the tree builder. Their
supplies are connected before dont_touch is set, because global_connect
skips a dont_touch cell. A metal-only change clears dont_touch on the cells
it uses before it connects them, because a dont_touch cell refuses a
connection (ODB-0369, ODB-0370).

Spares are named ``spare_GROUP_KIND_N`` (for example ``spare_g07_ao22_0``)
and their ties ``spare_GROUP_tiehi`` and ``spare_GROUP_tielo``.
checks/spare_cells.tcl reads a placed database and reports the spares by
kind and group, their share of the level's cells and the largest distance
from a register to the centre of its nearest group, measured along x plus y.
It fails with no spares, with a share under 1% (at the tile, unless one more
group would put the utilization over 59%, which it then prints), or with a
register more than 30 um from a group. The grids below are drawn for 26 um,
so that legalization and moves out of a macro's halo stay inside the 30 um.

6.2 Tile
--------

The tile's groups stand on a grid of 4 columns and 5 rows over the core,
one column over the middle of each lane column (section 2.3). It is the
smallest grid that holds the 19 groups that 1% of the cells needs, ties
included, with every point of the core within 26 um of a place. The band of
58% +- 1 point leaves room for about 23 groups under 58.9%, so the 1% floor
and the band do not conflict. The places are given below.

====  ====================================
axis  group centres
====  ====================================
x     7.56, 20.52, 33.48, 46.44 um
y     11.66, 32.83, 54.00, 75.17, 96.34 um
====  ====================================

Groups ``g00`` to ``g19`` run from the south-west corner, west to east and
then north. After legalization every group's centre lies within 0.3 um of
its place.

6.3 Top
-------

The top's groups stand in three sets:

- the band below the tiles: a grid of 22 columns and 2 rows (``b00`` to
  ``b43``), at x = 13.56 um + k x 22.80 um and y = 16.74 and 45.90 um, clear
  of the SRAMs and their 2 um halos;
- the channels between the tiles, where the placer puts registers over the
  whole tile height (60.5 to 166.7 um in release 1.2's layout): three
  groups a channel (``hT0`` to ``hT2`` between tiles T and T+1) at the
  channel's middle, at y = 78.0, 113.4 and 148.5 um (channel 4: 81.0, 115.0
  and 149.3 um);
- pools at the placed centroids of ``u_ring``, ``u_seq`` and ``u_ctl``,
  sized below, in sub-groups of at most 12 cells with ties of their own.
  ``u_seq``'s centroid (215.9, 38.8 um) and ``u_ctl``'s (197.0, 31.8 um)
  fall inside SRAM halos, so their pools stand just outside: north of
  ``u_sram_1`` at about y = 42.8 um and west of ``u_sram_2`` at
  (192.0, 31.4 um).

The pools were sized from drafted patches for the findings F-1, F-2 and F-3
of the interface specification (doc/interface.rst, section 6), checked
against release 1.2's synthesized netlist, with twice the gates of each
kind at hand: ``u_ring`` 88 cells (2 flops, 66 AO22, 6 INV, 2 AND2, 6 NOR2,
4 OR2, 2 NAND2), ``u_seq`` 62 (60 AND2, 2 INV) and ``u_ctl`` 8 (2 AND2,
4 NOR2, 2 AOI21). The drafts' F-3 cleared the request at the commit instead
of the launch, which loses a CMD commit written during a running ring
commit (design review, row RV4-4); the patch as written keeps that clear.

Release 1.4 applies the patch as written (eco/rtl.patch) to release 1.3's
routed top by the ECO stage flow/eco_fn.tcl, which finds the registers and
nets by query and maps each function onto a spare. Against release 1.3's
netlist the patch needs the gates below (the stage's edit pass in trial
t39, run eco_d51d1b1, runs/release_1_4.rst; its list is
reports/eco_fn_spares.txt of the ECO's build folder): 123 spares.

====================================  ===================================  ====================
function                              spares                               groups
====================================  ===================================  ====================
F-1 ``skid_valid``                    1 flop                               ring0
F-1 busy for the capture              1 NAND2                              ring7
F-1 capture, inverse                  1 NAND2                              ring7
F-1 capture, two copies               2 NOR2                               ring6
F-1 capture's inverse, two copies     2 INV                                ring5
F-1 ``response`` D mux, 16 bits       16 AO22                              ring0 to ring5
F-1 skid, true                        1 INV                                b23
F-1 output busy, two copies           2 OR2                                b23, b24
F-1 output busy's inverse, two        2 AND2                               b02, b24
F-2 data term AND NOT reset, 29 bits  19 direct (15 AND2, 4 AO22); 10      b09 to b12, b32 to
                                      pairs (5 INV, 2 NAND2, 3 XOR2 as     b34, seq3, seq4
                                      the inverse; 4 NOR2, 3 AOI21, 3
                                      OAI21 as the NOR)
F-2 reset inverse, one a group        8 INV, 1 NAND2                       b09 to b12, b29,
                                                                           b32 to b34, seq5
F-2 reset buffer, one a group         11 BUF                               b09 to b12, b29 to
                                                                           b34, h30
F-2 load OR reset, 11 bits            1 OR2                                b10
F-2 QN OR reset, 18 bits              7 OR2; 11 pairs (4 NOR2, 4 AOI21,    b09, b11, b12, b31
                                      3 OAI21; 3 INV, 5 NAND2, 3 XOR2)     to b33, h30
F-2 D AND NOT reset, bit 17           1 AND2                               b10
F-3 no start, no reset                1 NOR2                               ctl0
F-3 ring commit with the link up      1 NOR2                               ctl0
F-3 missed commit                     1 AND2                               seq4
F-3 next state, inverse               1 AOI21                              ctl0
F-3 next state                        1 NOR2                               ctl0
====================================  ===================================  ====================

Release 1.3's netlist already holds four of the drafts' functions, so
F-1 and F-3 need fewer gates than drafted:

- The output register's D logic reads SEND_DATA on two pins a bit: the
  OA211's ``!SEND_DATA`` input and the SEND_DATA term of its C input (an
  AO221's C pin, or for bit 12 the send OR2 of ``ring_out_valid``). Those
  pins move to the output-busy nets (SEND_DATA or skid, and its inverse),
  and the register takes the response whenever the output is busy. The
  drafts' 16 output AO22s and the valid OR2 are not needed, and the
  registers' own D nets do not change.
- ``state[1]`` is the one-hot SEND_DATA bit, with its inverse on QN and an
  inverter for the true value; ``forward_word`` is an existing AND2 output.
- The response registers' true values exist as inverters on their QN.
- F-3 reads ``link_idle``, ``seq_start``, ``seq_commit_req`` and
  ``commit_mode``'s QN as nets of the needed polarity.

The capture gates and the AO22s come from the ``u_ring`` pool, which
stands beside the response registers (x = 86 to 98 um). The output
registers stand 35 to 50 um west of it (x = 51 to 65 um), so their
output-busy gates come from the band groups b02, b23 and b24.

F-2 needs more than the drafts' 30 AND2s. The holding registers stand
between ``u_sram_0`` and ``u_sram_3`` (x = 241 to 252 um, y = 19 to 31 um);
the band groups b09 to b12 and b31 to b34 lie 13 to 50 um from them, one
AND2 and one NOR2 each, and the ``u_seq`` pool 40 to 60 um away round
``u_sram_0``. Each bit's D is OAI21(QN, load, INV(AND3(load, b, c))), and
the path through the load enable has 105 to 189 ps of setup slack at SS in
the base. An AND on D puts the spare's wire, there and back, on that path:
trials t20 to t25 reached -24.4 ps at best (runs/release_1_4.rst,
section 4). The stage therefore brings the reset in on pins with more
slack, and the load path keeps its cells and wires:

- the AND3's data input with more slack (148 to 315 ps) takes that input
  AND NOT reset, so that the data term is 0 in reset;
- the hold term takes load OR reset on the OAI21's A2 where the bit's load
  copy lies on M1 to M4 (``u_seq/net5509``, 11 bits, one OR2), and QN OR
  reset on A1 elsewhere (18 bits; QN has about 700 ps of slack);
- bit 17, whose load copy and QN both have wire above M4, takes
  D_old AND NOT reset on D.

Each AND is the form of least estimated loss among the spares left, the
tightest path first (45 + 2.3 ps a um for a direct AND2, 65 + 2.3 ps a um
for an inverse and NOR, more for the weaker kinds; fitted on trials t20,
t24 and t25, the AO22's 60 ps on trial t37), each OR the nearest spares
left. Each group's gates read the
reset through a spare buffer of their own, and its direct ANDs through
one inverse of that buffer's output (design review, row RV4-8). The
buffer reads the base copy of ``rst_seq`` on M1 to M4 of least estimated
arrival at the buffer: the copy's arrival at SS in the base, and 2.3 ps a
um from the copy's driver. The holding registers' reset leaves
``u_rst_sync`` at 531 ps and reaches the BUFx5 copy ``u_seq/place5823``
at 712 ps and the BUFx2 copy ``u_seq/place5821`` beside the registers at
825 ps; trial t30 fed every group from the nearest copy, which put
``place5821`` at 921.7 ps and three QN ORs 44 to 58 um away under 0 ps
of setup slack. Now seven of the eleven buffers read ``place5823``, two
``place5821`` and two ``u_seq/place5854``.
The skid flop and the F-3 gates are taken in this order (trials t17 to
t20): within 30 um of their point first; clear of the top grid's M5 strap
pairs; in the ``u_ring`` pool, at most three from one sub-group.

6.4 Placement results
---------------------

The place stage was run on release 1.2's grid databases (its pdn.odb of
each level, the tile's views of release 1.2 at the top) at 4 threads, with
checks/utilization.tcl and checks/spare_cells.tcl on each placed database.
The same stage without spares at 4 threads (the flow of release 1.2) gives
release 1.2's figures exactly, so the differences below are the spares'.

==============================  ==============  =================
quantity                        ``tiac_tile``   ``tiac_top``
==============================  ==============  =================
groups                          20              80 (44 band, 21
                                                channel, 15 pool)
spares                          240             938
ties of the spares              40              160
cells (utilization count)       22,485          49,330
design cells                    22,205          48,232
spare share                     1.07%           1.90%
utilization                     58.8% (58.2%)   19.3%
farthest register from a group  16.8 um         25.7 um
setup before repair             74.4 ps (74.4)  -61.7 ps (-61.7),
                                                TNS -589.4 ps
                                                (-589.4)
setup after repair              74.3 ps (74.3)  1.7 ps (1.7)
hold, placement estimate        11.1 ps (11.1)  -26.8 ps (-26.8)
legalized wire (HPWL)           69,490 um       443,499 um
                                (69,321)        (443,023)
==============================  ==============  =================

Figures in parentheses are those of release 1.2's place stage. Slack does not move at
either level. The tile's utilization stays inside 58% +- 1 point with its
spares.

6.5 Later stages and checks
---------------------------

The stages after placement leave the spares alone, as read from the scripts
and tried where noted:

- Tree stage (flow/cts.tcl): the spare flops' clock pins are on tie nets,
  not on a clock net, so the tree builder and scripts/balance_clock.tcl do
  not see them. A trial of the top's tree stage on the spared placement
  (4 threads) kept all 938 spares, with dont_touch and ties unchanged, and
  gave release 1.2's slack (setup 8.2 ps, hold -7.3 ps) and balance
  targets within 0.1 ps.
- Repair at the tree and route stages (repair_design, repair_timing): the
  spares lie on no timing path and the gates are dont_touch. repair_design
  and setup and hold repair run on the placed tile left every spare's
  master, connections and dont_touch unchanged.
- ECO (flow/eco.tcl): its threshold swaps take cells on failing paths
  only, and its clock pass takes buffers that drive clock pins. The
  remove_buffers of scripts/balance_clock.tcl names its own delay buffers.
- Finish (flow/finish.tcl): its SLVT-to-RVT swap takes SLVT cells only,
  and no spare is SLVT.
- Last ECO step of the top (flow/mend.tcl): every placed cell is LOCKED
  while its repeaters are legalized, and it routes again only the nets of
  those repeaters and the clock nets over a tile.

The project's own checks count the spares as follows.

=========================  ==================================================
check                      spares
=========================  ==================================================
checks/utilization.tcl     counted as cells, so the tile's band includes them
checks/slvt_share.py       counted as cells, none of them SLVT
checks/scan_flush.sh       a spare flop whose clock pin is tied (its CLK net
                           driven by a tie cell, or a constant) is counted
                           apart from the chains; a spare flop with a clock
                           is a scan flop and must be on a chain
scripts/check_targets.tcl  the same rule; every scan flop must be named in
                           the chain list, and every entry of the list must
                           name a scan flop
checks/flat_timing.tcl     a spare flop with a tied clock is counted apart
                           as untimed, and any other flop without a clock
                           edge fails the check
checks/idle_ratio.sh       counted in both runs, with constant inputs
=========================  ==================================================

On the netlists of both spared placements, checks/scan_flush.sh flushes
the top's 40 chains (30,458 flops, as in release 1.2) with 227 spare flops
apart (20 in each tile, 67 at the top), and checks/idle_ratio.sh annotates
activity on every pin, spares included.

Sign-off needs no entry for the spares. Its early run (``signoff run
--early``) on both spared placements passes the constrained, sdc,
exceptions and placement checks. The routed and signed-off levels with
spares have not been run.

A spare flop that a metal-only ECO connects as a register (release 1.4:
its clock from a ``ring_clk`` leaf, its D from new logic, on chain 39 at
its place) is no longer set apart by any of these checks: its clock pin is
on a clock net, not on a tie net. Up to release 1.3 checks/scan_flush.sh
and scripts/check_targets.tcl set apart every flop named ``spare_*``, so
such a flop would have been counted apart while on a chain (one flop more
on the chains than scan flops), and a clocked spare flop left off every
chain would have passed. Both now read the clock pin, as
checks/flat_timing.tcl does.

checks/scan_flush.sh learns the chains from the netlist by simulation:
each chain's length is the lag after which its scan output gives back the
bits shifted in, so a chain that the ECO makes longer is measured as it is,
and the chain count (40 at the top) does not change. With ``CHAIN_LIST``
set to a chain list of the flow (``scan_chains.txt``) it also compares
each listed chain's flushed length with the listed one; ``make
figures-eco`` gives it ``build/tiac_top_eco/scan_chains.txt``.
scripts/check_targets.tcl reads ``$BUILD/scan_chains.txt``, matches the
scan flops by name against it, and with ``STAGE=final`` reads a final
database in place of the placement.

Each changed check was seen to fail on a bad input
(tests/checks/run_bad_inputs.sh, cases in tests/cases/checks/): a clocked
spare flop on no chain (scan_clocked_spare_tile.v: ``CHECK scan_flush FAIL
chains hold 8 of 9 scan flops``), and a spare flop in use on chain 1
against a chain list that misses it (scan_used_spare_tile.v with
scan_used_spare_tile.chains: ``CHECK scan_flush FAIL 1 of 4 listed chains
off their listed length``; check_targets.tcl on the same netlist placed by
tests/checks/make_placed_case.tcl: ``FAIL 1 scan flops on no chain, first
spare_g01_dff_0``). With the list that holds the flop
(scan_used_spare_tile_good.chains) both count it on its chain: ``CHECK
scan_flush PASS 4 chains flushed, 9 flops, longest 4, 1 spare flops
apart``, and no scan fault from check_targets.tcl. Release 1.3's versions
of the two checks pass the first case and fail the good one.

On release 1.3's build (run release_1_3, read only) the changed checks
give release 1.3's figures: scripts/check_targets.tcl 20 spare flops with a
tied clock on the tile's placement and 67 on the top's, PASS at both levels
(and on both final databases with ``STAGE=final``); checks/scan_flush.sh
with each level's chain list: tile 4 chains, 2,904 flops, 20 spare flops
apart, PASS; top 40 chains, 30,458 flops, longest 1,017, 227 spare flops
apart, PASS, every listed chain at its listed length. Each chain's line is
the same as in release 1.3's log.

The ECO's shape was tried at full size on copies of release 1.3's top
(outputs in ``build/checks/eco_case/``, not committed):
tests/cases/checks/make_eco_spare_case.py writes the top's netlist with
``spare_ring0_dff_0`` clocked from a ``ring_clk`` leaf net
(``clknet_4_14__leaf_ring_clk_free``), its D and SE from the first flop of
chain 39, and first on chain 39, with the chain list written again;
tests/cases/checks/make_eco_spare_db.tcl does the same on the final
database. Each can leave the flop clocked but off every chain.

=========================  ==============================  ==============================
check                      flop first on chain 39          flop clocked, on no chain
=========================  ==============================  ==============================
checks/scan_flush.sh       PASS, 40 chains, 30,459 flops,  FAIL, chains hold 30,458 of
                           chain 39 114, 226 spare flops   30,459 scan flops
                           apart
scripts/check_targets.tcl  PASS, 7,227 flops on chains,    FAIL, 7,226 flops on chains of
(``STAGE=final``)          1 spare flop in use, 66 with a  7,227; first off chain
                           tied clock                      spare_ring0_dff_0
release 1.3's              FAIL, chains hold 30,459 of     not run
scan_flush.sh              30,458 scan flops
release 1.3's              7,227 flops on chains of 7,226  7,226 of 7,226 (no fault)
check_targets.tcl          (a fault)
=========================  ==============================  ==============================

Release 1.3's check_targets.tcl reads ``place.odb`` only: it was given the
copy under that name, and its count line is quoted. Its routing-layer
section called ``odb::dbWireShapeItr``, which this OpenROAD lacks, and
stopped there on every routed database; a placed database has no wires, so
that section had never run. It now reads each wire by path and shape, as
scripts/clock_over_tiles.tcl does: on release 1.3's tile final database
with the top layer set to M3 in a copy of the script it lists 3,774 nets
on M4 and 239 on M5.

The own checks run on the ECO top with ``make -j4 figures-eco``: the same
scripts as ``make figures``, pointed at ``build/tiac_top_eco`` and
``build/signoff/tiac_top_eco``, with the tile's netlist, parasitics and
report from ``build/signoff/tiac_tile`` (the tile does not change, so its
own figures are not repeated). Logs are in ``build/checks/eco/``, gathered
in ``build/checks/eco/figures.log``. Each script takes the ECO's files as
follows; every default is the path that it read up to release 1.3.

============================  =================================================
check                         ECO top's files
============================  =================================================
checks/flat_timing.tcl        ``SIGNOFF_TOP`` (netlist and each corner's
                              parasitics) and ``SIGNOFF_BLOCK``; func and
                              shift at SS and FF
checks/scan_flush.sh          ``SIGNOFF_TOP``, ``SIGNOFF_TILE``, ``CHAIN_LIST``
checks/idle_ratio.sh          ``SIGNOFF_TOP``, ``SIGNOFF_TILE``
checks/xprop_netlist.sh       ``SIGNOFF_TOP``, ``SIGNOFF_TILE``
checks/ir_split.py            ``SIGNOFF_TOP``, ``SIGNOFF_TILE`` (each folder's
                              report.json)
checks/slvt_share.py          the netlist, as its argument
scripts/clock_cells.py        ``build/tiac_top_eco/final.v``, as its argument;
                              clk and ring_clk
scripts/clock_over_tiles.tcl  ``ODB=build/tiac_top_eco/final.odb``
scripts/check_targets.tcl     ``BUILD=build/tiac_top_eco STAGE=final``
tests/unit/top/alignment.sh   ``--netlist`` with both netlists, and
                              ``ALIGN_SRC=build/eco/src`` for the ECO's
                              patched bench and model
============================  =================================================

Through these paths pointed at release 1.3's build, flat timing func SS
gave release 1.3's lines unchanged (setup +10.0 ps, hold +24.9 ps, skew
36.2 ps, insertion 466.2 ps, 227 spare flops with a tied clock, PASS), and
the SLVT share (11.7% of 54,953 cells), IR split (0.243% and 1.323%),
clock cells (clk: 1,210 cells, 65 delay buffers; ring_clk: 33 cells, 115
register clock pins, 0 delay buffers), clock wire over the tiles (PASS)
and check_targets.tcl on the top's final database (PASS) gave release
1.3's figures. The other three flat runs, the idle ratio, the four-state
check and the alignment were not run through the new paths. No ECO top
existed when these were run, so ``make figures-eco`` itself has not run on
one.

7. Release 1.4's layout of the top
==================================

Release 1.4 lays the top out from the patched sources (``make eco-src``:
release 1.3's RTL with eco/rtl.patch), by the same scripts and settings as
release 1.3: findings F-1 to F-3 and the three mended defects (the tiles'
N_STAT, the totals' lane select in a restarting update, the crossing
source registers' reset) are in its netlist. The tile does not change.

The mends need two flops on two clock trees and a new reset term in the D
logic of about 60 registers, where synthesis merges the synchronous reset
with the data; the metal-only ECO of section 6.3 had two sign-off items
open (routing and slew) after 40 trials (runs/release_1_4.rst, sections 4
and 5). A new layout carries all the changes at once.

The spare groups of section 6 are placed as before, the pools sized for
F-1 to F-3 included; the new layout uses none of them. The ECO stage
(flow/eco_fn.tcl, scripts/eco_route.sh, signoff/tiac_top_eco.toml) and the
``make eco``, ``make figures-eco`` and ``make eco-images`` targets that ran
it stand at commit ffb806f; the scripts stay in the tree, outside the build
and CI.

The ECO stage (flow/eco.tcl) enlarges a data inverter or buffer whose net
reads over 300 ps of slew at SS, at its output or at any pin that it
drives, in both of its rounds: by one size, or by two beyond 375 ps. The
kit's limit is 320 ps. In run release_1_4a a BUFx2 that round 1's
repair_design put in front of the clk_en copies of tiles 4 to 7, on a
placement estimate, read 391.2 ps at the far pin once routed, while its
own output stayed under 300 ps; sign-off's electrical check failed on it.
In the release run round 1 enlarges three data drivers by this rule and
round 2 one (``u_ctl/wire12217``, BUFx2 to BUFx6f), and the stage ends
with no pin over the slew limit at SS (runs/release_1_4.rst, section 8.5).

A last ECO step of the top (flow/mend.tcl), between the ECO stage and
finishing, takes the two misses that the ECO stage can leave on a new
route. It works on the ECO's routed database and extraction, and is kept
when neither is found.

- A data net whose pins read over 300 ps of slew at SS after the ECO gets
  a repeater (BUFx6f, SLVT) halfway between its driver and those pins,
  and the repeater drives them alone. In run release_1_4c the ECO took
  ``u_seq/_24762_`` from INVx4 to INVx6 over its two rounds, and
  ``place6146/A``, 92 um away on ``cb_data[21]``, still read 0.323 ns
  against sign-off's 0.32 ns. The wire, not the driver, set that slew.
  Nets driven by a tie cell are constants and are left out.
- A clock net other than the trunk's with wire over a tile (by
  scripts/clock_over_tiles.tcl) is made again under its own name and
  routed as a new net on M5 and below, which the tiles' abstract blocks
  over each tile. In run release_1_4c the gated clock
  ``clknet_0_u_icg_feed/u_icg_c3_gclk`` ran 7.4 um on M6 along tile 3's
  south edge, 16 nm inside the outline: the route stage's global cells
  straddle the tile's edge there, and M6 is free over the tiles. The
  incremental global route takes a net again only when its pins move, so
  a destroyed wire alone kept the old guide (the step's first trial).

The step stops with an error when a clock net still has a guide on M6 or
M7, or when clock wire over a tile remains after its route. Its detailed
route retries on DRT-1231 as the ECO stage's does.

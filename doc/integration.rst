.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

================================
Puppis-TIAC integration notes
================================

1. Hand-off views
=================

``make views`` builds both levels to GDS and writes the hand-off views of
each level into ``build/tiac_tile/views/`` and ``build/tiac_top/views/``.
None of them is committed. The views of the release come from the release
run. The tile's figures in this section were read from the views of run
release_1_0 (the layout of run tile_9); the top's from views written on the
layout of run top_5, since ``make signoff`` builds the top's GDS but not its
views (``make views`` does).

The views of each level (``LEVEL`` is ``tiac_tile`` or ``tiac_top``) are
listed below.

=============================  ===========================================  ===========
file                           content                                      run
=============================  ===========================================  ===========
``LEVEL.gds``                  layout, copy of the finishing stage's GDS    release run
``LEVEL.lef``                  abstract: outline, pins, blockages over      release run
                               the used layers (written at slow corner)
``LEVEL_slow.lib``,            timing model, one corner each                release run
``LEVEL_typical.lib``,
``LEVEL_fast.lib``
``LEVEL.v``                    final netlist, copy of the finishing         release run
                               stage's netlist
``LEVEL_slow.spef``,           parasitics of the final layout, one file a   release run
``LEVEL_typical.spef``,        corner
``LEVEL_fast.spef``
``LEVEL.func.sdc``,            constraints of each mode, in ps and fF       release run
``LEVEL.shift.sdc``
=============================  ===========================================  ===========

The corners are those of the kit's libraries:

=========  ==========  =======  ===========
corner     libraries   supply   temperature
=========  ==========  =======  ===========
slow       SS          0.63 V   100 C
typical    TT          0.70 V   25 C
fast       FF          0.77 V   0 C
=========  ==========  =======  ===========

The modes are functional (``func``, ``scan_en`` held at 0, and at the top
``test_mode`` at 0) and scan shift (``shift``, every clock at 100 MHz,
``scan_en`` at 1).

1.1 Liberty
-----------

Each corner's model is written in an OpenROAD session that loads that corner
alone. With several corners loaded, every corner's model takes the slow
corner's clock-to-output, which hides hold misses at the next level. The
model is timed on the level's SPEF and its functional SDC with ``scan_en``
left free, so it keeps the setup and hold arcs of the scan ports for shift
mode. The clock ports carry no driving cell while the model is written,
because ``write_timing_model`` counts a clock port's driving cell into every
arc. On the tile at the slow corner the BUFx4 driver of the sign-off SDC
would add 21 ps to the clock-pin latency.

The latency from each clock pin to the registers, as the models carry it
(``min_clock_tree_path`` and ``max_clock_tree_path``, rise and fall, with
the SDC's 5% early and late derates), is given below.

============  ========  ============  =======================  =======================
level         pin       corner        minimum, rise / fall     maximum, rise / fall
============  ========  ============  =======================  =======================
tiac_tile     clk       slow          187.8 / 194.8 ps         213.1 / 221.5 ps
tiac_tile     clk       typical       140.1 / 142.3 ps         158.1 / 160.7 ps
tiac_tile     clk       fast          113.4 / 114.1 ps         127.5 / 129.5 ps
tiac_top      clk       slow          397.5 / 412.6 ps         586.0 / 605.5 ps
tiac_top      clk       typical       314.0 / 333.3 ps         473.5 / 509.1 ps
tiac_top      clk       fast          267.1 / 287.3 ps         412.3 / 453.7 ps
tiac_top      ring_clk  slow          106.0 / 103.1 ps         125.8 / 122.5 ps
tiac_top      ring_clk  typical       79.5 / 79.3 ps           94.2 / 95.3 ps
tiac_top      ring_clk  fast          64.0 / 65.1 ps           76.7 / 79.4 ps
============  ========  ============  =======================  =======================

The top's ``clk`` figures include the tiles' registers through the tiles'
models.

The models' setup and hold arcs at the input pins are scalars, written with
no driving cell on the clock pin. The release 1.2 models have an ideal
clock pin, so they do not follow the slew of the clock that reaches the
pin, and a path across the tile's edge reads more hold slack through them
than flat: in run release_1_0, 13.6 ps at FF and 14.9 ps at SS on the worst
such paths (fast model's hold arc at ``nb_q0_in[2]`` 90.0 ps, flat
requirement 103.1 ps with the trunk's 44.8 ps clock slew and the on-chip
derate inside the tile). From release 1.3 the tile's models are written with
the trunk's slew at the tiles' clock pins (52.9, 46.6 and 44.3 ps at the
slow, typical and fast corners). That adds 11.2, 7.7 and 5.5 ps to the hold
arcs, the clock-to-output arcs and the rise of the clock tree paths above,
and takes 11.3, 7.9 and 5.6 ps off the setup arcs. The derate inside the
tile and the early clock-to-output path stay out of the models. Through
them a path across the tile's edge reads up to 12.1 ps (FF) and 26.1 ps
(SS) more hold slack than flat on release 1.2's top (doc/plan.rst, section
4.4). An integrator who closes hold at the tile's pins through these models
keeps that margin, or times the paths flat.

1.2 SDC
-------

The SDC of each mode is read from the files that the level's sign-off
configuration lists (the top's functional mode adds the scan inputs' false
paths), and is written again by ``write_sdc`` on the final layout at the slow
corner. Each port budget then names the register whose clock arrival it
counts from (``-reference_pin``), so the files need neither the project's
scripts nor the sign-off tool. Every port delay equals the one that sign-off
applied in runs tile_8 and top_5 (698 port delays in each mode of the tile,
763 at the top). The register named differs from sign-off's own choice by at
most 1.0 ps of clock arrival at the slow corner.

The clock ports carry no driving cell in these files, as in the Liberty
views. Sign-off timed both levels with a BUFx4 on ``clk`` (and on
``ring_clk`` at the top). The chip's own clock driver takes its place.

OpenSTA passes no clock edge through an ICG cell whose ENA or SE pin is held
at 1. In shift mode ``scan_en`` holds every SE pin at 1, so OpenSTA leaves
every gated register untimed with these files unless the SE pins are freed
for the analysis. The session that writes the SDC frees them, so that the
reference registers are chosen among all registers.

1.3 SPEF
--------

The SPEF is extracted from the final database before any timing change to
the netlist, so its nets are those of ``LEVEL.v``. The kit has one set of
extraction rules, so the three corners' files are equal. The
Liberty of a corner is timed on a second extraction, in which the tied
enables of the free clock gates are moved to nets of their own
(``build/LEVEL/views_CORNER.spef``, not handed off).

1.4 Use of the tile's views at the top
--------------------------------------

The top reads the tile's views from ``build/tiac_tile/views/``:

* The floorplan and every later stage read ``tiac_tile.lef`` for the
  tile's outline, pins and blockages.
* Each timing session reads ``tiac_tile_CORNER.lib`` for its corner. The
  top's stage keys hold the content of the LEF and the three models, so a
  tile run that leaves them unchanged does not redo the top.
* The clock balance counts each tile as one branch whose registers are late
  by the slow model's rise maximum, 213.1 ps (``balance_clock: tile
  insertion`` in run release_1_0).
* The top's GDS merges a copy of the tile's GDS whose via cells carry the
  prefix ``tiac_tile_``, so that they cannot clash with the top's own.
* The top's sign-off names the tile as a macro with its LEF, its GDS and its
  three models.
* Flat timing through both levels reads the two netlists and the two
  levels' SPEF files, the tile's once for each of the eight instances.

The top's own views contain the tile as a cell. Its Liberty folds the
tiles' models into its arcs. An integrator who times the top flat needs
``tiac_tile.v`` and ``tiac_tile_CORNER.spef`` next to ``tiac_top.v`` and
``tiac_top_CORNER.spef``.

1.5 Estimates
-------------

The six SRAMs (``fakeregfile_32x46``) have a typical view only. The top's
slow and fast sessions load it with a 10% early and late derate. The
following figures rest on that view and are estimates:

* in ``tiac_top_slow.lib`` and ``tiac_top_fast.lib``, any arc whose path
  passes an SRAM, and the load of the SRAMs' clock pins on the top's
  clock tree at every corner;
* the top's setup and hold slack on paths into and out of the SRAMs;
* the top's power at the typical corner, and its static IR drop, in which
  each SRAM is taken at 1.5 mW.

The tile contains no SRAM, so no figure of the tile's views rests on that
view.

2. Placement in the chip
========================

The ADC back end abuts the south edge and the equalizer the north edge.
``adc_*`` pins lie along the south edge and ``cor_*`` pins along the north
edge, both in lane order with lane 0 at the west end. The ring, link and
``ring_rst_n`` pins are on the west edge, and ``clk``, ``rst_n`` and
``adc_valid`` at the middle of the south edge. The scan ports of the tiles'
chains (``scan_in`` and ``scan_out`` 0 to 31) stand on the south edge under
the middle of their tile, chains 4t to 4t+3 under tile t, so the ADC back
end carries them; the top's own chains (32 to 39), ``scan_en`` and
``test_mode`` are on the east edge.

3. Clocks and budgets
=====================

``clk`` (888.9 ps) and ``ring_clk`` (10 ns) are asynchronous. The port
budgets (355 ps in, 445 ps out, 45% of the clock on the ring and
``link_active``) count from the mean clock arrival at the port registers, so
the chip's clock tree must deliver ``clk`` to this block balanced with the
ADC back end and the equalizer. In scan shift every clock runs at 100 MHz
with ``scan_en`` and ``test_mode`` high. ``scan_out`` is 0 while
``test_mode`` is 0, and shows its chain's last register while ``test_mode``
is 1 (shift and capture): the test equipment holds ``test_mode`` high for
the whole test, unloads included.

4. Resets and start-up
======================

``rst_n`` must be held low for at least 24 cycles of ``clk`` and
``ring_rst_n`` for at least 4 cycles of ``ring_clk``. After ``rst_n``
rises, the block clears its long-term sums in 32 cycles and accepts no sample
for 48 cycles. The first valid sample after release is the one presented
three cycles after ``rst_n`` is sampled high (a two-flop synchronizer and
one distribution register).

5. Power
========

The static IR-drop limit of 3% per rail is shared: 1.5% for the tile grid
and 1.5% for the top grid down to the tiles' M5 pins. The top grid joins the
tiles' M5 supply pins from M6 and M7. Each SRAM is taken at 1.5 mW for the
drop analysis. With the link down and ``clk`` running, the feeders, tiles,
sequencer and spur monitor stop their clocks after a drain of 16 cycles.

6. Release 1.4
==============

The top of release 1.4 is synthesized and laid out again from release 1.3's
RTL with the release 1.4 patch. All its views (GDS, every layer; LEF,
netlist, SPEF, Liberty, SDC and scan chain list) replace release 1.3's, and
come from the release run. The tile and its views do not change.

.. ============================================================================
.. top_1.rst : first top run, synthesis to placement
.. ============================================================================

=============================
Run top_1: top to placement
=============================

1. Run
======

The top was synthesized with the project's ORFS settings (Yosys alone, the
tile a black box) and taken through the project's floorplan, power grid and
placement stages at one thread, beside the tile's run. The stages read the
tile's views of the tile run before tile_2 (same LEF outline and pins).
Each stage ran as ``LEVEL=tiac_top BUILD=... THREADS=1 openroad -no_init
-exit flow/STAGE.tcl``.

2. Synthesis
============

The counts below are Yosys's, from ``synth_stat.txt``.

==============  =======  ==========
unit            cells    area (um2)
==============  =======  ==========
tiac_seq        27,273   3,379
tiac_spur       15,822   1,936
tiac_feed       3,465    597
tiac_ring       935      117
tiac_ctl        370      49
top             47,928   6,579
==============  =======  ==========

The top's total includes the six SRAMs (82 um2 each) and the glue. After
scan replacement the floorplan counts 47,904 cells, 15.6% SLVT, 6,594 um2.

3. Floorplan and grid
=====================

The die is 499.392 x 168.480 um (2.96:1). The eight tiles (54.864 x
110.160 um) stand in one row along the north core edge with 8 um channels.
The band below is 54.0 um high. The six SRAMs stand in the band's middle,
three either side of the centre line, pin edges toward it. Regions, filled
by query on the units' instance names:

==========  ====================================  =======
region      place                                 cells
==========  ====================================  =======
feed        south 16 um of the band, full width   1,757
ring        west 40 um, above the feeders         766
ctl         centre -150 to -100 um                279
seq         centre -100 to +100 um, over SRAMs    23,617
spur        centre +100 to +220 um                14,462
==========  ====================================  =======

The grid joins every tile's M5 pins from M6 and every SRAM's M4 pins through
M5 straps; ``check_power_grid`` passes on VDD and VSS. pdngen reports
PDN-0110 (no M5 to M6 via) at several points over the SRAM grids.

4. Placement
============

Global placement honoured the regions (the placer reads them from their
groups) and converged after an overflow of 0.85 and a large density penalty
near iteration 4,500. Scan stitching made chains 32 to 38 on ``clk`` (983 or
984 flops each) and chain 39 on ``ring_clk`` (113 flops).

``repair_design`` after stitching found 20,366 slew and 7,953 capacitance
violations and inserted 105,436 buffers in 20,319 nets. Legalization of the roughly 150,000 cells had not ended at the
close of this run.

5. Open points
==============

- The buffer count, 2.2 times the logic, follows from a fault of
  scripts/scan_swap.tcl. It destroys each flop and creates its scan twin in
  the top module, so the flops leave their unit's module and miss its
  region: the sequencer region holds 23,617 of 27,273 cells, the difference
  being about its 3,668 flops. The placer then puts every flop outside its
  unit's region, far from its logic. The fix is to add the new instance to
  the old one's module (dbModule addInst) before the regions are made. It
  was diagnosed at the close of this run and is not yet made or tested.
- Timing at placement was not reached, so the worst paths of tiac_seq and
  tiac_spur are not yet measured in the layout.
- Clock tree and routing of the top were not run.

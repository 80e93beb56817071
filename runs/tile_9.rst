.. ============================================================================
.. tile_9.rst : the tile in its RTL-freeze outline, 54.0 x 108.0 um
.. ============================================================================

=====================================================
Run tile_9: the tile in the 54.0 x 108.0 um outline
=====================================================

1. Run
======

``make tile THREADS=8`` from the floorplan on (synthesis kept), with the
outline that the limits copied at RTL freeze ask for: 1:2 at 58% of the
placed cells, at most 5,900 um2. The floorplan now sizes the core from the
scan netlist's cell area times 0.977, the ratio of placed to netlist area
in run tile_7 (3,197.9 to 3,273.7 um2). The flow scripts changed for the
top's clock work reach the tile too: the branch balance reads the late
arrival at every sink and moves a branch off by more than half a buffer
step, and the tree stage pulls cells outside the rows into them before
legalizing (none in the tile). The views are written by the new
flow/views.tcl (one corner a session, no driving cell on the clock).

Three attempts of ``make tile`` were stopped and run again, each because a
flow script changed while the run was going: keys are taken when make
starts, so a script edited later would have left a stage keyed on content
it did not run. One of them stopped with ``invalid command name
"ts/route_drc.rpt"``: OpenROAD reads its script as it goes, and route.tcl
was edited under it. Run tile_9 is the fourth, on unchanged scripts.

``signoff run signoff/tiac_tile.toml --record`` took 5.0 minutes: SIGNOFF
PASS, 27 checks (runs/tiac_tile_signoff.txt). A first sign-off run of this
layout failed one check, design (bench/inside), on an uncommitted bench
change that bound checkers into the clock gates and SRAMs; those checkers
now run outside the sign-off bench (tests/unit/top/gate_check.sh).

2. Figures
==========

==========================  ==================  ==================
figure                      run tile_8          run tile_9
==========================  ==================  ==================
die                         54.864 x 110.16 um  54.0 x 108.0 um
die area (goal 5,900 um2)   6,043.8 um2         5,832.0 um2
utilization (placed)        56.2%               58.2%
setup, SS (sign-off)        +37.3 ps            +53.7 ps
hold, FF (sign-off)         +12.3 ps            +13.2 ps
clock skew (sign-off)                           9.7 ps
static drop (limit 1.5%)    0.257%              0.243%
power (sign-off, TT)        16.23 mW            16.15 mW
cells after routing         23,933              23,879
SLVT share                  21.1%               21.1%
wire                                            85,056 um
==========================  ==================  ==================

The slow view's clock-pin latency is 187.8 to 213.1 ps (rise, minimum to
maximum); run tile_8's was 187.4 to 212.9 ps.

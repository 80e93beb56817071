# Puppis-TIAC

Puppis-TIAC is the background mismatch calibration engine of one 32-way
time-interleaved ADC. Every cycle of a 1.125 GHz clock it takes 32 signed
8-bit samples, removes each subconverter's offset, gain and sample-time skew,
and keeps estimating the three from its own corrected output. It is built on
ASAP7 as the tile `tiac_tile`, placed eight times, and the top `tiac_top`
with six two-port SRAMs.

![Routed top, cells coloured by unit: u_seq green, u_spur orange, u_feed blue, u_ring purple, u_ctl red, other cells, spare groups among them, grey; tiles and SRAMs as outlined boxes (run release_1_3b)](doc/images/tiac_top_final.png)

## Release 1.2

| item | state |
|---|---|
| commit of the release run | 37ad39e from an empty build (run release_1_2_clean), which repeats run release_1_2 at 203251d (the same stage inputs) byte for byte in every database; runs/release_1_2.rst |
| `tiac_tile` | **SIGNOFF PASS**, 27 checks (`signoff run signoff/tiac_tile.toml --record`), lock included |
| `tiac_top` | **SIGNOFF PASS**, 29 checks, with the eight tiles by their views, lock included; `signoff run --release` after the record commit, on the builds of runs release_1_2 and release_1_2_clean: PASS at both levels (tile 28, top 30 checks, record included) |
| own checks | utilization, SLVT share, IR split, flat timing through both levels in both modes at SS and FF, scan flush, idle ratio, the four-state check on the final netlists (checks/xprop_netlist.sh) and commit alignment on the final netlists (tests/unit/top/alignment.sh --netlist): all pass |
| `signoff/pending` | no rows |
| before | release 1.1 (run release_1_1, commit ce3214a, from an empty build) signed off both levels, and its four-state check on the netlists failed on scan_out[37] to [39]; release 1.2 holds every scan output at 0 while `test_mode` is 0 (an AND2 a port, added by the top's ECO) |

Run release_1_2 is one `make signoff` at 8 threads on a clean clone of
203251d, with `build/` a copy of run release_1_1's build less its sign-off
and check results. Run release_1_2_clean is one `make signoff` at 8
threads on a clean clone of 37ad39e with an empty `build/` (2 h 45 min).
Its databases of both levels, the tile's views, the sign-off figures, the
own checks, the commit alignment on the netlists and the pictures equal run
release_1_2's (runs/release_1_2.rst, section 8). Every figure below comes
from run release_1_2 and again from run release_1_2_clean, unless its row
names another run.

## Release 1.3 work (not released)

Release 1.3 rebuilds the top's clock by structure, gives the tile's views
the trunk's clock slew, and designs spare cells into both levels; it
changes no function. The work is in; its release run from an empty build
is not yet made, so release 1.2 above stays the signed-off release.

| item | state |
|---|---|
| clock | every `clk` gate copied by tile column, channel and SRAM group and placed at a tap of the trunk (53 ICGx4 gates); taps beside each tile pin and branches up the channels; local trees; balance against the tiles with BUFx2 steps; no leaf balance (doc/plan.rst, section 4.1) |
| robustness probes | `make clock-probes`: scan-output gates at placement, one site more of padding, density 0.05 higher: latest leaf +0.4, -8.8 and -4.2 ps against the base's 517.2 ps at SS on the global route; no clock guide over a tile (runs/release_1_3.rst, section 2) |
| views, boundary | the tile's views carry the trunk's slew per corner; the ECO's hold margin at a tile's pins is derived: 13 ps at FF, 27 ps at SS (doc/plan.rst, section 4.4); setup ends at a tile's pins take 30 ps more |
| spare cells | counted apart from the design's cells: tile 240 spares (1.07%) and 40 ties in 20 groups, top 938 spares (1.90%) and 160 ties in 80 groups, every register within 30 um of a group (checks/spare_cells.tcl; doc/plan.rst, section 6) |
| run release_1_3a | the first full run (runs/release_1_3.rst, section 3): tile SIGNOFF PASS (28 checks); top not signed off: FF data slew on 19 u_seq pins (334 ps against 320), the levels check (the top's sign-off ran beside the tile's) and the record (new figures); flat setup -18.2 ps into u_tile_7 |
| run release_1_3b | the review's fixes and the ECO's slew and boundary setup margins (section 4 of the record): tile SIGNOFF PASS (28 checks); top: every check passes but `record`, which compares with release 1.2's recorded figures; flat skew 36.2 ps, insertion 466.2 ps; flat setup -2.3 ps into u_tile_7, listed in `signoff/pending` |

Release 1.3's targets against release 1.2 (run release_1_2_clean) and
runs release_1_3a and release_1_3b (runs/release_1_3.rst, sections 3 and
4; flat timing by checks/flat_timing.tcl on each run's final netlists):

| target | release 1.2 | run release_1_3a | run release_1_3b | target |
|---|---|---|---|---|
| insertion through both levels, SS late derate | 561.7 ps | 472.7 ps | 466.2 ps | at most 520 ps |
| skew through both levels, SS / FF | 73.1 / 66.7 ps | 70.3 / 53.1 ps | 36.2 / 36.0 ps | at most 75 ps |
| delay buffers on the top's clk network (scripts/clock_cells.py) | 1,495 of 2,128 clk cells | 44 of 1,189 | 65 of 1,210 | at most 300 |
| top's own clock power, TT (sign-off's clock_power_mw) | 16.54 mW | 8.41 mW | 8.57 mW | at most 9.1 mW |
| hold buffers, route stage + ECO | 2,028 + 234 = 2,262 | 1 + 17 = 18 | 671 + 7 = 678 | at most 1,131 |
| clock wire of the top over a tile, trunk aside (scripts/clock_over_tiles.tcl) | 379.9 um on 5 nets | 0 | 0 | none |
| flat hold, SS / FF | +13.2 / +11.7 ps | +24.6 / +11.5 ps | +24.9 / +11.8 ps | > 0 |
| flat setup, func SS | +1.3 ps | -18.2 ps | -2.3 ps (u_tile_7's rd_data registers) | > 0 |
| scan flush, idle ratio, four-state check on the final netlists | PASS (8.3%) | PASS (8.1%) | PASS (8.1%) | PASS, 15% |
| top sign-off (`signoff run`, no record) | PASS | FAIL: FF data slew, levels order, record | 29 checks pass (setup +10.0 ps, hold +12.0 ps, 200.42 mW with the tiles); only `record` fails, whose figures are release 1.2's (cell area 7,560.7 against 7,826.1 um2, power 200.42 against 208.97 mW) | PASS |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 32 samples per cycle | 32 | release_1_2, sign-off bench (workload) |
| latency, ADC port to output port | at most 14 cycles | 11 | release_1_2, bench |
| commit after window end | at most 128 cycles | 120 | release_1_2, bench |
| commit spread over the 32 lanes | 0 samples | 0; per lane at the ports: 31 commits, every fixed lane at W + 120, CHECK alignment PASS (tests/unit/top/alignment.sh) | release_1_2 bench; per-lane alignment on the RTL and on the final netlists of release_1_2 (doc/verification.rst, section 8.2) |
| estimator hold spread | 0 samples | 0 | release_1_2, bench (overload) |
| tile sign-off | SIGNOFF PASS | PASS: setup +53.7 ps (SS), hold +13.2 ps, 16.15 mW (TT), 27 checks | release_1_2 |
| top sign-off | SIGNOFF PASS | PASS: setup +10.5 ps (SS), hold +11.7 ps, 208.97 mW (TT) with the tiles, 29 checks | release_1_2 |
| compute clock through both levels | 888.9 ps at SS with OCV, setup and hold | PASS in func and shift at SS and FF: setup +1.3 ps (func SS), hold +13.2 ps (SS) and +11.7 ps (FF) (checks/flat_timing.tcl) | release_1_2 |
| clock skew through both levels | 100 ps | 73.1 ps at SS over the 30,357 clk flops and SRAM clock pins; 66.7 ps at FF | release_1_2 |
| insertion delay through both levels | 595 ps | 561.7 ps at SS with the late derate; 352.0 ps at FF | release_1_2 |
| tile cells | 24,000 planned | 23,230 at synthesis (N_STAT 2); 23,879 routed | release_1_2 |
| top cells (own logic) | 48,000 (plan corrected after the first synthesis) | 47,646 at synthesis; 56,438 routed | release_1_2 |
| tile utilization | 58% +- 1 point | 58.2% after placement (checks/utilization.tcl) | release_1_2 |
| die area | tile at most 5,900 um2, top at most 86,500 um2 | tile 5,832 um2 (54.0 x 108.0 um); top 86,322 um2 (505.872 x 170.64 um) | release_1_2 |
| SLVT share | at most 25% of cells | tile 21.1% of 23,884; top 11.6% of 56,451 (checks/slvt_share.py) | release_1_2 |
| idle standard-cell power | at most 15% of full load | 8.3%: 10.435 mW with the link down against 125.817 mW on the workload, standard cells of both levels, activity from a simulation of the final netlists (checks/idle_ratio.sh; SRAMs left out) | release_1_2 |
| scan chain flush | every chain shifts | tile 4 chains, 2,904 flops, longest 726; top 40 chains, 30,458 flops (every scan flop of both netlists), longest 1,017 (checks/scan_flush.sh) | release_1_2 |
| four-state check | no control output unknown after reset | 0 unknown bits in 400 cycles on every output, scan_out included (checks/xprop_netlist.sh on the final netlists; checks/xprop.sh on the RTL in CI) | release_1_2 |
| static IR drop | 3% per rail, 1.5% per level | tile 0.243%, top 1.323% (sign-off); checks/ir_split.py passes | release_1_2 |
| power, typical corner | (no limit) | top 208.97 mW with the eight tiles at 16.15 mW each | release_1_2 |
| RTL line and branch coverage | 90% | tile 100% and 100%; top 98.6% and 97.5% | release_1_2 |
| mutants caught | 85% of 30, 70% of 20 control | tile 96.7% and 90%; top 90% and 85% | release_1_2 |

## Tools

The project needs these installed tools:

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS signs a level off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis |
| OpenROAD | the project's floorplan, grid, placement, tree, routing and finishing stages |
| Yosys with read_slang, Verilator, Icarus Verilog | synthesis, bench, four-state check |
| KLayout | GDS and layout pictures |
| Python 3 with numpy and pytest | reference model, vectors and model tests |

## Use

| command | result |
|---|---|
| `bash .ci/run` | the test command (about 25 minutes on a clean clone at 4 threads): model tests, vectors, bench, coverage and mutants at both levels, the own checks' bad inputs, the four-state check, the clock-gate and SRAM read checks, the tile through placement, early sign-off of both levels |
| `make tile` | the tile to GDS, LEF and Liberty views (8 threads, as the recorded runs; a stage whose inputs' content is unchanged is kept) |
| `make top` | the top to GDS: floorplan, grid, placement, tree with the scripted trunk, routing, ECO (threshold swaps for clock, hold and setup; hold buffers, clock leaf splits and larger drivers, routed incrementally), finish (1 h 35 min at 8 threads in run release_1_1: route 49 min, 24 of them in detailed routing; ECO 35 min; the ECO took 37.7 min in run release_1_2) |
| `make views` | the hand-off views of both levels in `build/LEVEL/views/`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, the final netlist, the SDC of each mode (doc/integration.rst) |
| `make lane-columns` | the lane-column probe of run tile_10: the tile's placement with each lane fenced in its column, against the flow's own, with the wire of each unit and port group (about 7 minutes a probe at 4 threads, in `build/lane_columns/`) |
| `make view-probe` | the tile's fast timing view written with an ideal clock pin, with the clock pin's slew in flat timing, and with the top's derate as well; prints the hold and setup arcs of the pins of the flat hold misses (about 2 minutes a view, in `build/view_probe/`) |
| `make clock-probes` | the top's clock robustness probes on the flow's tree database: a base and three perturbed placements through the route stage's global route, four runs of 2 threads, in `build/clock_probe/` (13 minutes in run release_1_3a) |
| `make excerpts RUN=NAME` | the report excerpts in `runs/` from a run's final databases and sign-off reports |
| `scripts/congestion_image.tcl` | the global route's congestion picture of a level (OpenROAD GUI, offscreen) |
| `make signoff` | both levels from a clean checkout, `signoff run --record` on each (tile 4.4 minutes, top 16.9 minutes in run release_1_2), then the own checks (`make -j4 figures`, one log a check in `build/checks/`; the top's scan flush, idle ratio and four-state check take the longest, 40 minutes in one job in run release_1_2) |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so that every release run starts empty.

## Contents

| folder | content |
|---|---|
| `spec/` | the specification and the unit interfaces inside the top |
| `doc/` | interface, floorplan and clocking plan, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds simulation models of the kit's clock gates (ICGx1, ICGx4) and SRAM |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/` | the top-level bench |
| `tests/` | model tests, unit benches, scenarios (`tests/cases/`), bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis settings and the OpenROAD stages, scan insertion |
| `checks/` | the project's own checks for what `signoff` does not measure |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | the run table and the run records |

## Layout

![Routed tile, cells coloured by unit: lanes 0 to 3 blue, green, purple, brown; statistics orange; coefficients red; tile control cyan; other cells, spares among them, grey (run release_1_3a)](doc/images/tiac_tile_final.png)

![Top, global route congestion after the tree stage (runs release_1_1, release_1_2 and release_1_2_clean; release_1_2 keeps release_1_1's tree stage; byte for byte the picture of runs release_1_0, top_6 and top_7); the tiles read as full because their abstract blocks M1 to M5](doc/images/tiac_top_congestion.png)

Report excerpts of run release_1_3b (release 1.3 work, not released;
`make excerpts RUN=release_1_3b`): `runs/tiac_tile_signoff.txt`,
`runs/tiac_top_signoff.txt` (sign-off checks and worst paths),
`runs/tiac_*_final_paths.txt`, `_area.txt` and `_power.txt` (the flow's
final databases).

## Surviving mutants

| level | mutant | why no test catches it |
|---|---|---|
| top | `spur_start` stuck at 1 in `spur_pending` | holds the spur gate open; no port changes, and sign-off's bench may not reach inside the design; `tests/unit/top/gate_check.sh` catches it (spur gate open in cycle 202) |
| top | `sram_ren[2]` stuck at 1 | an idle SRAM read; no port changes; `gate_check.sh` catches it (SRAM 2 read in cycle 202) |
| top | `total_power[4]` stuck at 0 | moves the skew normaliser only where lead1 changes with that bit |
| top | `names_node` stuck at 1 in the request address register | the address is used only for requests that name the node |
| top | `drain_seq[1]` stuck at 1 | the sequencer's gate never closes after the link drops; outputs are 0 during the drain; `gate_check.sh` catches it (run linkdown, cycle 1284) |
| top | `tick >= T_BCAST_ROUND` stuck at 1 | the rounding flag is used only inside the broadcast window |
| tile | `rd_data[73]` stuck at 0 (lowest bit of Cp) | one fine unit of a skew master; rounding to the broadcast format hides it in short runs, also in the small-signal run |
| tile | reset of the statistics units' accept and window-end delay lines | the minimum reset length flushes both lines with zeros |

## Open items

Both levels sign off in runs release_1_2 and release_1_2_clean (from an
empty build), and every own check passes on their netlists;
`signoff/pending` has no rows. These items stay open by decision or as a
known margin:

| class | item |
|---|---|
| release 1.3 | the release run of release 1.3 from an empty build is not made; run release_1_3a misses flat setup into u_tile_7 and sign-off's FF data slew (runs/release_1_3.rst, section 3), and the changes made for them are listed there |
| clock tree, top | the global route still moves the trunk: re-routing a trial after 37 small buffers moved the tile pins by about 11 ps and a column's gates by up to 25 ps (design review, row R4-3); the probes compare the latest leaf before the balance only |
| timing, boundary | the views carry the trunk's slew from release 1.2's routed top; the taps now load the pair nets, so the slews and the derived margins (13 ps FF, 27 ps SS for hold; 30 ps for setup) rest on release 1.2's and run release_1_3a's figures until the release run measures them again (design review, row R4-10) |
| floorplan | the tile's lanes 1 and 2 each lie in two clusters, not in the four lane columns that doc/plan.rst section 2.3 draws; each lane's median x is in its column (scripts/check_targets.tcl, lane medians 7.8, 18.0, 39.5 and 43.7 um in the release run). Run tile_10 (`make lane-columns`) fenced each lane in its column during global placement: 14.5 to 26.4% more global-route wire, 3.5 to 4.4% more cell area and 60.3 to 60.8% utilization, outside 58% +- 1 point. The tile keeps the placement by connectivity (runs/tile_10.rst) |
| code | the carry-save tree is written out in the lane, the statistics unit, the spur monitor and the sequencer |

## Weaknesses known

- The flow lifts the tie of a free clock gate's enable while it works on
  timing, because OpenSTA disables the gate's clock arc when ENA is tied
  high. Sign-off reads the restored netlist and times those registers.
- The top's units have no placement regions; `scripts/unit_spread.tcl`
  reports where each unit lies. In run release_1_0 after placement, 90% of
  `u_spur`'s 14,646 cells lie within x 194.5 to 382.1 um and y 4.0 to 28.9
  um, one band along the south edge under and east of the SRAM row (run
  top_5: two clusters about 250 um apart); `u_seq` lies within x 118.6 to
  317.6 um, y 17.0 to 57.2 um, around the SRAMs.
- The ECO stage (`flow/eco.tcl`) swaps threshold flavours, then inserts
  hold buffers, splits long clock leaf nets and enlarges weak drivers, and
  routes the changed nets incrementally, in two rounds. The incremental
  detailed route stopped on DRT-1231 (a pin without an access point, on a
  cell it did not touch) on the first attempt of round 1 in runs top_7 and
  release_1_0; the stage then reroutes that cell's nets too and tries
  again, at most three times, and falls back to the previous database
  after a third stop. Round 2 routed at its first attempt in runs
  release_1_0, release_1_1 and release_1_2 (round 1 stopped once in runs
  release_1_1 and release_1_2 too). Round 1 also adds the top's 40
  scan-output gates and test_mode's buffers (scripts/scan_out_gate.tcl).
- The ECO's clock pass oscillates between two states from its fourth
  round (runs top_7 and release_1_0: 51.8 ps and 71.0 ps spreads at the
  top's view); it keeps the best state measured.
- The ECO times the tiles by their views. Release 1.2's views miss the
  trunk's clock slew and the derate inside the tile, and a 14 ps margin at
  the tiles' pins covers the gap. From release 1.3 the views carry the
  trunk's slew, and the margin is derived from the rest: 13 ps at FF and
  27 ps at SS (doc/plan.rst, section 4.4). The top's clock slew at TT is
  57.9 ps against the 60 ps limit (sign-off, runs release_1_1 and
  release_1_2).
- The tile's scan inputs have no port buffer of their own: scan stitching
  connects each port to its chain, and hold repair's buffers on those nets
  stand in for one (sign-off's port_buffers check passes on them). Without
  the hold buffers (run tile_6) the check failed.
- `checks/flat_timing.tcl` prints OpenSTA warning 101 (object 'NULL' not
  found) 2,042 times while it reads the top's SDC on the flat netlist; its
  source is not found. Up to run release_1_1 it also printed warning 363
  for the pin test_mode, which then read nothing; the scan-output gates
  read it now.
- The tile's synthesis reads `rtl/tiac_tree_add.sv`, which only the top
  uses; the tile's file list was left as it was so that the tile's recorded
  run stands.
- doc/interface.rst, section 6, lists five places where the RTL has no
  defined outcome or differs from the specification, found by reading the
  RTL (one confirmed in a ring-node simulation): the node's own response
  word takes priority over a forwarded header (F-1), the LTS holding
  register has no reset (F-2), a ring commit is dropped without a count
  when the link returns during its broadcast (F-3), spur reads stall only
  during the update's SRAM reads (F-4), and a data word in the first cycle
  after ring reset is taken as a header (F-5). None is fixed; the RTL is
  frozen and none breaks a bench run.
- The clock-gate and SRAM read checks run outside sign-off
  (`tests/unit/top/gate_check.sh`, in CI): sign-off's bench may not reach
  inside the design, so the three gate-only mutants stay survivors there.
  The SRAM read rule is the bench's own; the specification does not say
  when an SRAM may be read.

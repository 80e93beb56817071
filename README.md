# Puppis-TIAC

Puppis-TIAC is the background mismatch calibration engine of one 32-way
time-interleaved ADC. Every cycle of a 1.125 GHz clock it takes 32 signed
8-bit samples, removes each subconverter's offset, gain and sample-time skew,
and keeps estimating the three from its own corrected output. It is built on
ASAP7 as the tile `tiac_tile`, placed eight times, and the top `tiac_top`
with six two-port SRAMs.

![Routed tile, cells coloured by unit (run tile_2)](doc/images/tiac_tile_final.png)

![Top floorplan, tiles and SRAMs (run top_1)](doc/images/tiac_top_floorplan.png)

The design is **not signed off**. No whole `signoff run` has been made at
either level yet; the table says which run gave each figure. The tile is
built to GDS, LEF and Liberty by `make tile` (run tile_2). The top has a
floorplan and a power grid (run top_1); its placement is open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 32 samples per cycle | 32 | bench, workload (signoff `--only bench`) |
| latency, ADC port to output port | at most 14 cycles | 11 | bench, workload |
| commit after window end | at most 128 cycles | 120 | bench, workload |
| commit spread over the 32 lanes | 0 samples | 0 | bench, workload |
| estimator hold spread | 0 samples | 0 | bench, overload |
| compute clock, tile | 888.9 ps, SS 0.63 V 100 C, OCV 5% | placement +107.5 ps; after extraction +192.0 ps setup, +0.8 ps hold (flow's own timing, not sign-off) | tile_2 |
| compute clock, top | 888.9 ps | not placed: scan flops leave their unit's region and repair inserts 105,436 buffers | top_1 |
| tile cells | 24,000 planned | 23,230 at synthesis (N_STAT 2) | nstat, tile_2 |
| top cells (own logic) | 16,000 planned | 47,928 (tiac_seq 27,273, tiac_spur 15,822) | top_1 |
| tile utilization | 58% | 56.5% at placement, 58.9% after the tree | tile_2 |
| SLVT share | at most 25% of cells | tile 21.9% final (29.7% at synthesis, before repair) | tile_2 |
| clock skew through both levels | 100 ps | tile alone 44.9 ps setup skew; not measured through the top | tile_2 |
| insertion delay through both levels | 595 ps | tile alone 122 to 258 ps; not measured through the top | tile_2 |
| idle standard-cell power | at most 15% of full load | not measured | - |
| static IR drop | 3% per rail, 1.5% per level | not measured | - |
| RTL line and branch coverage | 90% | top 97.5% lines, 96.2% branches; tile 100%, 100% | CI, `signoff run --only coverage,mutants` |
| mutants caught | 85% of 30, 70% of 20 control | top 90%, 85%; tile 96.7%, 90% | CI, `signoff run --only coverage,mutants` |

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
| `bash .ci/run` | the test command (about 16 minutes on a clean clone at 4 threads): model tests, vectors, bench, coverage and mutants at both levels, own checks, the tile through placement, early sign-off of both levels |
| `make tile` | the tile to GDS, LEF and Liberty views |
| `make top` | the top to GDS |
| `make signoff` | both levels from a clean checkout, then `signoff run` on each |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so that every release run starts empty.

## Contents

| folder | content |
|---|---|
| `spec/` | the specification and the unit interfaces inside the top |
| `doc/` | interface, floorplan and clocking plan, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds simulation models of the kit's clock gate and SRAM |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/` | the top-level bench |
| `tests/` | model tests, unit benches, scenarios (`tests/cases/`), bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis settings and the OpenROAD stages, scan insertion |
| `checks/` | the project's own checks for what `signoff` does not measure |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | the run table and the run records |

## Surviving mutants

| level | mutant | why no test catches it |
|---|---|---|
| top | `spur_start` stuck at 1 in `spur_pending` | holds the spur gate open; no output changes |
| top | `sram_ren[2]` stuck at 1 | an idle SRAM read; no output reads it |
| top | `total_power[4]` stuck at 0 | moves the skew normaliser only where lead1 changes with that bit |
| top | `names_node` stuck at 1 in the request address register | the address is used only for requests that name the node |
| top | `drain_seq[1]` stuck at 1 | changes the drain count of the gates; outputs are 0 during the drain |
| top | `tick >= T_BCAST_ROUND` stuck at 1 | the rounding flag is used only inside the broadcast window |
| tile | `rd_data[73]` stuck at 0 (lowest bit of Cp) | one fine unit of a skew master; rounding to the broadcast format hides it in short runs, also in the small-signal run |
| tile | reset of the statistics units' accept and window-end delay lines | the minimum reset length flushes both lines with zeros |

## Open items

The open items are listed in `signoff/pending` with their figures.

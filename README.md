# Puppis-TIAC

Puppis-TIAC is the background mismatch calibration engine of one 32-way
time-interleaved ADC. Every cycle of a 1.125 GHz clock it takes 32 signed
8-bit samples, removes each subconverter's offset, gain and sample-time skew,
and keeps estimating the three from its own corrected output. It is built on
ASAP7 as the tile `tiac_tile`, placed eight times, and the top `tiac_top`
with six two-port SRAMs.

## Release 1.4

Release 1.4 fixes the interface specification's findings F-1 to F-3
(doc/interface.rst, section 6) and mends three defects of the top's RTL:
the tiles took the package's N_STAT, not the top's; a window update that
restarts a ring commit summed the wrong lanes; the registers that feed a
clock crossing took an asynchronously asserted reset as a synchronous one.
Those registers now take a crossing reset from a register of their own
domain without an asynchronous clear. F-4 and F-5 are settled in the
specification. Release 1.3's RTL, bench, model, scenarios and constraints
stay locked; the changes are patches in eco/ applied to a copy of the tree
(`make eco-src`), and the top is synthesized and laid out again from that
copy. The tile does not change. The record is runs/release_1_4.rst
(section 8 for the mends and the layouts).

Run release_1_4d lays out the RTL of commit 302db0d, with the top's last
ECO step (flow/mend.tcl) on run release_1_4c's route: both levels give
SIGNOFF PASS, and every own check passes, the commit alignment on its
netlists included.

| item | state |
|---|---|
| RTL patch | eco/rtl.patch: skid word in `tiac_ring` (F-1), reset of `holding[45:16]` (F-2), a dropped ring commit pending again (F-3); N_STAT passed to the tiles; lane 0 selected for the totals in the `seq_start` cycle; the crossings' source registers reset by a register of their domain without asynchronous clear (`tiac_rst_sync`, `rst_n_cross`, which samples the synchronizer's second stage), which asserts at an edge and releases with the synchronized reset (compute) or one `ring_clk` edge after it (ring) |
| tests | eco/bench.patch: 55 tests in the locked bench's runs (19 of them the restart cases x+1, x+2, x+21 to x+37); tests/unit/top/nstat.sh and ring_reset.sh for the two mends that sign-off's bench cannot reach (no parameter override, no view inside the design); ring_reset.sh drives the reset pins through the synchronizers and covers a compute reset asserted again in the cycle after its release; each new test fails on its bad input (tests/cases/eco/seq_rd_lane_tick.patch; tests/cases/mends/: top_nstat_default, ring_reset_async and ring_reset_and) and passes on the patched RTL (runs/release_1_4.rst, sections 8.2, 8.6 and 8.8); eco/bench_bad.sh: 10 bad inputs, 0 missed |
| run release_1_4d (commit bebffa0) | run release_1_4c's build through the top's last ECO step (flow/mend.tcl): a repeater on `cb_data[21]` for `place6146/A` (323.0 ps at SS), and `clknet_0_u_icg_feed/u_icg_c3_gclk` routed again on M4 and below; `make top THREADS=8` in a clean clone, 2026-12-28 16:42 to 17:09 UTC, every stage up to the ECO kept (equal keys); the tile's finish and views equal to run release_1_4c's byte for byte. 54,462 cells after finishing, SLVT 12.2%; step end: SS setup +10.7 ps, FF hold +11.1 ps, 0 pins over the slew limit at SS (runs/release_1_4.rst, section 8.10) |
| `tiac_tile` on run release_1_4d's build | **SIGNOFF PASS**, 27 checks passed, figures recorded (`signoff run signoff/tiac_tile.toml -j 4 --record`, 16:09 to 16:30 UTC; setup +50.6 ps, hold +13.1 ps, 16.14 mW) |
| `tiac_top` on run release_1_4d | **SIGNOFF PASS**, 29 checks passed, figures recorded (`signoff run signoff/tiac_top.toml -j 8 --record` after the tile's run, 17:09 to 18:01 UTC): setup +10.7 ps, hold +11.1 ps at SS, 200.39 mW at TT with the tiles, 7,531.5 um2 of cells, 557,661 um of wire; electrical and crossings PASS |
| own checks on run release_1_4d (runs/release_1_4.rst, section 8.10) | flat timing PASS in both modes at SS and FF (func SS setup +10.7 ps, hold +27.1 ps; func FF hold +11.1 ps); insertion 475.8 / 302.8 ps, skew 48.6 / 40.2 ps (SS / FF); utilization 58.8%; spares; SLVT (top 12.2% of 54,641); clock cells (61 delay buffers); clock over tiles; targets; scan flush; idle ratio 8.0%; four-state check; IR split (top 1.323%); commit alignment on the netlists (workload and overload, 17:10 to 18:37 UTC): PASS |
| run release_1_4c (commit 302db0d) | the top laid out with the crossing copy from the synchronizers' second stage: `make top THREADS=8` in a clean clone, 2026-12-28 07:55 to 11:32 UTC, the tile's stages kept from run release_1_4b (equal keys). 54,461 cells after finishing, SLVT 12.2%; ECO end: SS setup +10.7 ps, FF hold +12.0 ps, 1 pin over the slew limit at SS |
| `tiac_tile` on run release_1_4c's build | **SIGNOFF PASS**, 28 checks, record included (setup +50.6 ps, hold +13.1 ps, 16.14 mW) |
| `tiac_top` on run release_1_4c | **SIGNOFF FAIL**, 28 checks passed, failed: electrical (`signoff run signoff/tiac_top.toml -j 8 --record` after the tile's run, 11:32 to 12:24 UTC): `place6146/A`, a repeater 92 um from `u_seq`'s driver of `cb_data[21]`, 0.323 ns against 0.32 ns at SS in both modes; the ECO's slew pass had enlarged the driver to INVx6, and the wire set the slew. Crossings PASS. Setup +10.7 ps, hold +12.0 ps at SS, 200.39 mW at TT with the tiles. runs/signoff.csv keeps run release_1_4's figures |
| own checks on run release_1_4c (runs/release_1_4.rst, section 8.9) | flat timing PASS in both modes at SS and FF (func SS setup +10.7 ps, hold +27.1 ps; func FF hold +11.4 ps); insertion 475.8 / 302.8 ps, skew 48.6 / 40.2 ps (SS / FF); utilization 58.8%; spares; SLVT (top 12.2% of 54,640); clock cells (61 delay buffers); targets; scan flush; idle ratio 8.0%; four-state check; commit alignment on the netlists; IR split (top 1.323%): PASS. Clock over tiles FAIL: `clknet_0_u_icg_feed/u_icg_c3_gclk` runs 7.4 um over a tile |
| run release_1_4b (commit ab41b38) | the top laid out with the crossing reset sampling the ring synchronizer's first stage: `make top THREADS=8` in a clean clone, 2026-12-28 02:54 to 06:22 UTC; the tile's stages at that commit equal run release_1_4's byte for byte (a second clean clone). The place stage moves cells over a macro beside it before legalization (DPL-0036 without it). 54,119 cells after finishing, SLVT 12.2%; ECO end: SS setup +15.1 ps, FF hold +12.1 ps, 0 pins over the slew limit at SS |
| `tiac_tile` on run release_1_4b's build | **SIGNOFF PASS**, 28 checks, record included (setup +50.6 ps, hold +13.1 ps, 16.14 mW) |
| `tiac_top` on run release_1_4b | **SIGNOFF FAIL**, 28 checks passed, failed: crossings (`signoff run signoff/tiac_top.toml -j 8 --record` after the tile's run, 06:23 to 07:22 UTC): the ring synchronizer's first stage `u_ring_rst_sync.meta` fed two flops, `sync` and the crossing copy; commit 302db0d mends it in the RTL. Setup +15.1 ps, hold +12.1 ps at SS, 200.17 mW at TT with the tiles; electrical, levels, power, ir, drc, lvs, equiv, rtl, gatesim, mutants PASS. runs/signoff.csv keeps run release_1_4's figures |
| own checks on run release_1_4b (`make figures`) | flat timing through both levels PASS in both modes at SS and FF (func SS setup +14.6 ps, hold +25.8 ps; func FF setup +264.1 ps, hold +11.5 ps; shift SS +612.0 ps, shift FF +739.0 ps); insertion 466.4 ps at SS and 293.6 ps at FF, skew 52.1 and 42.8 ps; utilization 58.8% (tile); spare cells (tile 240, 1.07%; top 938, 1.90%); SLVT share (tile 20.9% of 24,164; top 12.1% of 54,298); clock cells (clk 1,138 cells, 61 delay buffers; ring_clk 32, 0); clock over tiles; floorplan and scan targets; scan flush (top 40 chains, 30,461 flops); IR split (tile 0.243%, top 1.323%): all PASS. Stopped unfinished at the end of the session, no figure: the idle ratio, the four-state check and the commit alignment on the netlists |
| run release_1_4 (commit 3fc09eb) | tile and top **SIGNOFF PASS** (the top in a second run after the tile's; setup +11.0 ps, hold +12.1 ps at SS, 199.49 mW with the tiles); every own check PASS, the idle ratio (8.1%), the four-state check and the commit alignment on its netlists included (runs/release_1_4.rst, section 8.5); its crossing reset is the reset ANDed with its registered copy |
| metal-only ECO | release 1.3's top with F-1 to F-3 on spare cells (flow/eco_fn.tcl, signoff/tiac_top_eco.toml) runs at commit ffb806f; its sign-off there had two items open (routing, slew; runs/release_1_4.rst, section 5). The mends need two flops on two clock trees and new reset terms in the D logic of about 60 registers, so the top is laid out again instead (doc/plan.rst, section 7) |
| `signoff/pending` | no rows |

![Routed top of run release_1_4d, cells coloured by unit: u_seq green, u_spur orange, u_feed blue, u_ring purple, u_ctl red, other cells, spare groups among them, grey; tiles and SRAMs as outlined boxes](doc/images/tiac_top_final.png)

## Release 1.3

| item | state |
|---|---|
| commit of the release run | 369aaba, from an empty build (run release_1_3, `make -j2 signoff THREADS=8`, 2026-12-26 04:37 to 07:09 UTC, 2 h 32 min); runs/release_1_3.rst, section 6. Later commits change no stage input |
| `tiac_tile` | **SIGNOFF PASS**, 27 checks (`signoff run signoff/tiac_tile.toml --record`), lock included |
| `tiac_top` | **SIGNOFF PASS**, 29 checks, with the eight tiles by their views, lock included (`signoff run signoff/tiac_top.toml --record`, after the tile's); `signoff run --release` after the record commit, on the same build: PASS at both levels (tile 28, top 30 checks, record included) |
| own checks | utilization, spare cells, SLVT share, IR split, flat timing through both levels in both modes at SS and FF, clock cells, scan flush, idle ratio and the four-state check on the final netlists: all pass (`make figures` on run release_1_3) |
| `signoff/pending` | no rows |
| change from release 1.2 | the top's clock rebuilt by structure (gate copies at trunk taps, channel branches, balance against the tiles with BUFx2 steps); views with the trunk's clock slew; derived boundary margins for hold and, by bus, for setup; spare cells in both levels; no function changed (doc/plan.rst, sections 4.1, 4.4, 4.5 and 6) |

Release 1.3's targets against release 1.2 (run release_1_2_clean) and run
release_1_3 (runs/release_1_3.rst, section 6; flat timing by
checks/flat_timing.tcl on each run's sign-off netlists and extraction):

| target | release 1.2 | release 1.3 | target |
|---|---|---|---|
| insertion through both levels, SS late derate | 561.7 ps | 466.2 ps (298.7 ps at FF) | at most 520 ps |
| skew through both levels, SS / FF | 73.1 / 66.7 ps | 36.2 / 36.0 ps | at most 75 ps |
| delay buffers on the top's clk network (scripts/clock_cells.py) | 1,495 of 2,128 clk cells | 65 of 1,210 | at most 300 |
| top's own clock power, TT (sign-off's clock_power_mw) | 16.54 mW | 8.57 mW | at most 9.1 mW |
| total power at TT, top with the tiles | 208.97 mW | 200.43 mW | |
| hold buffers, route stage + ECO | 2,028 + 234 = 2,262 | 671 + 7 = 678 | at most 1,131 |
| clock wire of the top over a tile, trunk aside (scripts/clock_over_tiles.tcl on the final database) | 379.9 um on 5 nets | 0 | none |
| latest leaf on the global route under the three probes (`make clock-probes`: scan-output gates, padding, density) | no probe | +8.6, +5.5, +9.8 ps against 525.9 ps; no clock guide over a tile (run release_1_3's build) | within 20 ps |
| spare cells, tile / top | none | 240 (1.07%) / 938 (1.90%), every register within 16.8 / 25.7 um of a group | 1% a level, 30 um |
| flat setup, func SS | +1.3 ps | +10.0 ps | > 0 |
| flat hold, SS / FF | +13.2 / +11.7 ps | +24.9 / +11.8 ps | > 0 |
| sign-off setup / hold, tile | +53.7 / +13.2 ps | +50.6 / +13.1 ps | > 0 |
| sign-off setup / hold, top | +10.5 / +11.7 ps | +10.0 / +12.0 ps | > 0 |
| top's routed cells | 56,438 | 54,774 | |

Flat setup missed in the two runs before the release (-18.2 ps in run
release_1_3a, -2.3 ps in run release_1_3b) with a constant 30 ps boundary
setup margin at the tiles' pins. The release's ECO gives each input bus of
the tile the larger of its derived and its measured setup gap, and puts
two repeaters on the one path still short (u_tile_7's `rd_lane[1]`, whose
167 ps slew at the pin cost 78 ps in the tile's input buffer); doc/plan.rst,
section 4.5.

## Earlier releases

Each is buildable from its commit with `make signoff` from an empty build.

| release | commit | run | record |
|---|---|---|---|
| 1.2 | 37ad39e (same stage inputs as 203251d) | release_1_2_clean, release_1_2 | runs/release_1_2.rst |
| 1.1 | ce3214a | release_1_1 | runs/release_1_1.rst |
| 1.0 | 08d9a78 | release_1_0 | runs/release_1_0.rst |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 32 samples per cycle | 32 | release_1_3, sign-off bench (workload) |
| latency, ADC port to output port | at most 14 cycles | 11 | release_1_3, bench |
| commit after window end | at most 128 cycles | 120 | release_1_3, bench |
| commit spread over the 32 lanes | 0 samples | 0; per lane at the ports: 31 commits, every fixed lane at W + 120, CHECK alignment PASS (tests/unit/top/alignment.sh) | release_1_2 bench; per-lane alignment on the RTL and on the final netlists of release_1_2 (doc/verification.rst, section 8.2) |
| estimator hold spread | 0 samples | 0 | release_1_3, bench (overload) |
| tile sign-off | SIGNOFF PASS | PASS: setup +50.6 ps (SS), hold +13.1 ps, 16.14 mW (TT), 28 checks | release_1_4 (release_1_3: the same figures) |
| top sign-off | SIGNOFF PASS | release_1_3: PASS, setup +10.0 ps (SS), hold +12.0 ps, 200.43 mW (TT) with the tiles, 29 checks; release_1_4: FAIL in `make signoff` (a stale pending row, and levels and record from a top judged beside the tile's unfinished run), setup +11.0 ps, hold +12.1 ps; second run on the same build: **SIGNOFF PASS**, 29 checks (`signoff run signoff/tiac_top.toml -j 8 --record`, 23:47 to 00:49 UTC): setup +11.0 ps, hold +12.1 ps at SS, 199.49 mW at TT with the tiles, electrical, levels and power PASS; `--record` wrote its figures to runs/signoff.csv (record N/A in that run); release_1_4b (crossing reset from a flop without clear): FAIL on crossings alone, setup +15.1 ps, hold +12.1 ps, 200.17 mW, mended in the RTL at 302db0d, not laid out | release_1_3, release_1_4, release_1_4b |
| compute clock through both levels | 888.9 ps at SS with OCV, setup and hold | PASS in func and shift at SS and FF: setup +10.0 ps (func SS), hold +22.7 ps (SS) and +11.5 ps (FF) (checks/flat_timing.tcl) | release_1_4 (release_1_3: +10.0, +24.9, +11.8 ps) |
| clock skew through both levels | 100 ps | 46.2 ps at SS; 37.6 ps at FF (release_1_3: 36.2 and 36.0 ps) | release_1_4 |
| insertion delay through both levels | 595 ps | 468.8 ps at SS with the late derate; 298.8 ps at FF (release_1_3: 466.2 and 298.7 ps) | release_1_4 |
| tile cells | 24,000 planned | 23,230 at synthesis (N_STAT 2); 24,164 placed by sign-off's count, 240 spares among them | release_1_3 |
| top cells (own logic) | 48,000 (plan corrected after the first synthesis) | 47,881 at synthesis; 54,128 routed, 938 spares among them | release_1_4 |
| tile utilization | 58% +- 1 point | 58.8% after placement, spares included (checks/utilization.tcl) | release_1_3 |
| die area | tile at most 5,900 um2, top at most 86,500 um2 | tile 5,832 um2 (54.0 x 108.0 um); top 86,322 um2 (505.872 x 170.64 um) | release_1_3 |
| SLVT share | at most 25% of cells | tile 20.9% of 24,164; top 12.2% of 54,307 (checks/slvt_share.py) | release_1_4 |
| idle standard-cell power | at most 15% of full load | 8.1%: 9.694 mW with the link down against 119.335 mW on the workload, standard cells of both levels, activity from a simulation of the final netlists (checks/idle_ratio.sh; SRAMs left out) | release_1_3 |
| scan chain flush | every chain shifts | tile 4 chains, 2,904 flops, longest 726; top 40 chains, 30,461 flops (every scan flop of both netlists), longest 1,017; spare flops counted apart (checks/scan_flush.sh) | release_1_4a (release_1_3: 30,458 top flops) |
| four-state check | no control output unknown after reset | 0 unknown bits in 400 cycles on every output, scan_out included (checks/xprop_netlist.sh on the final netlists; checks/xprop.sh on the RTL in CI) | release_1_3 |
| static IR drop | 3% per rail, 1.5% per level | tile 0.243%, top 1.323% (sign-off); checks/ir_split.py passes | release_1_3, release_1_4a (the same figures) |
| power, typical corner | (no limit) | top 199.49 mW with the eight tiles at 16.14 mW each (release_1_3: 200.43 mW; the top's own clock cells 8.57 mW there) | release_1_4a |
| RTL line and branch coverage | 90% | tile 100% and 100%; top 98.8% and 98.2% on the patched RTL | release_1_3 (tile); CI sign-off run of commit 0390dfd (top) |
| mutants caught | 85% of 30, 70% of 20 control | tile 96.7% and 90%; top 90% and 85% on the patched RTL | release_1_3 (tile); CI sign-off run of commit 0390dfd (top) |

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
| `bash .ci/run` | the test command: model tests, vectors, bench, coverage and mutants at both levels (the top's on the patched sources), the unit tests of the mends with their bad inputs (`tests/unit/top/mends.sh`), the own checks' bad inputs, the four-state check, the clock-gate and SRAM read checks and the commit alignment on the patched RTL, the tile through placement, early sign-off of both levels |
| `make tile` | the tile to GDS, LEF and Liberty views (8 threads, as the recorded runs; a stage whose inputs' content is unchanged is kept) |
| `make top` | the top from the patched sources (`build/eco/src`) to GDS: synthesis, floorplan, grid, placement, tree with the scripted trunk, routing, ECO (threshold swaps for clock, hold and setup; hold buffers, clock leaf splits and larger drivers, routed incrementally), a last ECO step (flow/mend.tcl: a repeater for data pins over 300 ps of slew at SS, clock nets over a tile routed again on M5 and below; 25 min in run release_1_4d), finish (1 h 35 min at 8 threads in run release_1_1: route 49 min, 24 of them in detailed routing; ECO 35 min; the ECO took 37.7 min in run release_1_2) |
| `make views` | the hand-off views of both levels in `build/LEVEL/views/`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, the final netlist, the SDC of each mode (integration notes, section 1) |
| `make lane-columns` | the lane-column probe of run tile_10: the tile's placement with each lane fenced in its column, against the flow's own, with the wire of each unit and port group (about 7 minutes a probe at 4 threads, in `build/lane_columns/`) |
| `make view-probe` | the tile's fast timing view written with an ideal clock pin, with the clock pin's slew in flat timing, and with the top's derate as well; prints the hold and setup arcs of the pins of the flat hold misses (about 2 minutes a view, in `build/view_probe/`) |
| `make clock-probes` | the top's clock robustness probes on the flow's tree database: a base and three perturbed placements through the route stage's global route, four runs of 2 threads, in `build/clock_probe/` (13 minutes in run release_1_3a, 26 minutes beside sign-off on run release_1_3's build) |
| `make excerpts RUN=NAME` | the report excerpts in `runs/` from a run's final databases and sign-off reports |
| `make boundary-table RUN=NAME` | the boundary setup table of the top's ECO stage (flow/eco.tcl) (flow/tiac_top/boundary_setup.tcl) from a build's tile database and view and the top's sign-off results: derived gap by scripts/boundary_setup.tcl, views against flat timing by checks/flat_timing.tcl (about 15 minutes) |
| `scripts/congestion_image.tcl` | the global route's congestion picture of a level (OpenROAD GUI, offscreen) |
| `make eco-src` | the patched source copies: `build/eco/src/` with every patch of `eco/` applied (`eco/rtl.patch` first, then the others by name), and `build/eco/base/` with release 1.3's RTL and the patched bench, model and scenarios; each copy's `design.json` names its own files. Redone when a patch or a source changes |
| `make eco-vectors` | the patched model's vectors; its new runs join `build/vectors`, and a run of the release's own scenarios must come out unchanged |
| `sh eco/bench_eco.sh eco` and `sh eco/bench_eco.sh rel13` | the patched bench on a patched copy of the tree, with the patched RTL or with release 1.3's; prints each release 1.4 test's line (55 in six runs) and fails when a run fails or a test is missing (about 1 minute each) |
| `sh eco/bench_bad.sh` | the patched bench on each bad input of `tests/cases/eco/` (mutants of the RTL patch, a skipped test); each must fail a run (about 10 minutes) |
| `sh tests/unit/top/mends.sh` | the unit tests of the N_STAT and crossing-reset mends (`nstat.sh`, `ring_reset.sh`) on `build/eco/src/rtl`, and each on its bad input of `tests/cases/mends/`, which must fail (about 3 minutes) |
| `make signoff` | both levels from a clean checkout, `signoff run` on each without `--record`, so that their figures are compared with the recorded ones (runs/signoff.csv); then the own checks (`make -j4 figures`, one log a check in `build/checks/`; the top's scan flush, idle ratio and four-state check take the longest, 40 minutes in one job in run release_1_2) |
| metal-only ECO of release 1.3's top | `make eco`, `make figures-eco`, `make eco-images` and `signoff run signoff/tiac_top_eco.toml` at commit ffb806f (flow/eco_fn.tcl, scripts/eco_route.sh, eco_free.py, eco_count.py, eco_image.py stay in the tree, outside the build and CI; runs/release_1_4.rst, sections 3 to 7) |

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
| `tests/` | model tests, unit benches, scenarios (`tests/cases/`), bad inputs of the own checks, of the patched bench (`tests/cases/eco/`) and of the mends' unit tests (`tests/cases/mends/`) |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis settings and the OpenROAD stages, scan insertion |
| `checks/` | the project's own checks for what `signoff` does not measure |
| `eco/` | the patches of release 1.4 (RTL, bench), applied to a copy of the sources by `make eco-src`; the top is built from that copy |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | the run table and the run records |

## Layout

![Routed tile, cells coloured by unit: lanes 0 to 3 blue, green, purple, brown; statistics orange; coefficients red; tile control cyan; other cells, spares among them, grey (runs release_1_3a, release_1_3b and release_1_3: the same database)](doc/images/tiac_tile_final.png)

![Top, global route congestion after the tree stage (run release_1_4a, scripts/congestion_image.tcl; run release_1_4's route log is the same); the tiles read as full because their abstract blocks M1 to M5; the strip under the tiles' south edges is the congested one](doc/images/tiac_top_congestion.png)

Report excerpts of run release_1_4d (`make excerpts RUN=release_1_4d THREADS=4` on its build and sign-off folders): `runs/tiac_tile_signoff.txt`,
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

Both levels sign off in run release_1_3 (from an empty build), and every
own check passes on its netlists. Run release_1_4d lays out release 1.4's
RTL (commit 302db0d): both levels sign off and every own check passes
(section "Release 1.4"). Run release_1_4d is not a run from an empty build:
it takes the stages up to the ECO from runs release_1_4b and
release_1_4c by equal keys. These items stay open by decision or as a
known margin:

| class | item |
|---|---|
| clock tree, top | the global route still moves the trunk: re-routing a trial after 37 small buffers moved the tile pins by about 11 ps and a column's gates by up to 25 ps (design review, row R4-3); the probes compare the latest leaf before the balance only |
| timing, boundary | the views carry the trunk's slew from release 1.2's routed top (largest 52.9 ps at SS, 44.3 ps at FF); run release_1_3's trunk gives up to 58.5 and 48.7 ps, run release_1_4's up to 57.2 and 47.2 ps (scripts/trunk_slew.tcl on its final database and extraction), so the views understate the hold arcs at u_tile_4's inputs by about 0.7 ps at SS and 0.5 ps at FF, within the inputs' room under the hold margins (4.6 and 1.1 ps); flat hold, which times the real slews, reads +24.9 and +11.8 ps. A new slew table changes the tile's views and repeats the top from its floorplan (design review, row R4-10) |
| timing, boundary | the ECO's setup margin at the tile's inputs is measured on run release_1_3b's route stage, which run release_1_3 repeats; a top with another route must measure it again (`make boundary-table`). Runs release_1_4a, release_1_4, release_1_4b and release_1_4c (whose route run release_1_4d keeps) have another route and were not measured again; flat setup through both levels passes (+10.0 ps at SS in run release_1_4, +14.6 ps in run release_1_4b, +10.7 ps in run release_1_4d). The views' setup arcs are scalars taken at the tile's own input slew, so only flat timing shows a slow edge at a tile pin (doc/plan.rst, section 4.5) |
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
- The ECO's data slew pass enlarges a driver by one or two sizes a round;
  where the wire sets the slew, a pin can stay over the limit, as in run
  release_1_4c. The top's last ECO step (flow/mend.tcl) puts a repeater
  on such a net. A clock net that the route puts over a tile on M6 or M7
  is routed again by that step, not kept off the tiles by the route stage
  itself: the route stage's clock range stays M4 to M7, which the trunk
  needs (doc/plan.rst, section 7).
- The ECO's clock pass oscillates between two states from its fourth
  round (runs top_7 and release_1_0: 51.8 ps and 71.0 ps spreads at the
  top's view); it keeps the best state measured.
- The ECO times the tiles by their views. Release 1.2's views miss the
  trunk's clock slew and the derate inside the tile, and a 14 ps margin at
  the tiles' pins covers the gap. From release 1.3 the views carry the
  trunk's slew, and the hold margin is derived from the rest: 13 ps at FF
  and 27 ps at SS (doc/plan.rst, section 4.4). Setup ends at a tile's
  inputs take their bus's gap from flow/tiac_top/boundary_setup.tcl (17.0
  to 72.0 ps), and an end still short after the swaps gets a repeater on
  each stretch over 75 um (2 in run release_1_3; doc/plan.rst, section
  4.5). The top's clock slew at TT is 48.0 ps against the 60 ps limit
  (sign-off, run release_1_3; 57.9 ps in release 1.2).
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
  after ring reset is taken as a header (F-5). Release 1.3 fixes none; the
  release 1.4 ECO fixes F-1 to F-3 and the specification settles F-4 and
  F-5 (section "Release 1.4").
- The clock-gate and SRAM read checks run outside sign-off
  (`tests/unit/top/gate_check.sh`, in CI): sign-off's bench may not reach
  inside the design, so the three gate-only mutants stay survivors there.
  The SRAM read rule is the bench's own; the specification does not say
  when an SRAM may be read.

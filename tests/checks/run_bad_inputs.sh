#!/bin/sh
# ============================================================================
# run_bad_inputs.sh : every check must fail on its bad input
# ============================================================================
# Usage: tests/checks/run_bad_inputs.sh   (from the project's root)
# A check passes this test when it exits non-zero and its CHECK line (FIGURE
# line for a report) says FAIL with a measured figure; a check that could
# not run does not count.

cases=tests/cases/checks
work=build/checks/bad
mkdir -p "$work" || exit 1
missed=0

# Runs one check, given its name and command, on a bad input
expect_failure() {
  name=$1
  shift
  log=$work/$name.log
  "$@" > "$log" 2>&1
  status=$?
  line=$(grep "^CHECK \|^FIGURE " "$log" | tail -1)
  case "$line" in
    *"no figure"*)
      echo "BAD $name: could not judge its input: $line"
      missed=$((missed + 1))
      ;;
    "CHECK "*" FAIL "*|"FIGURE "*" FAIL "*)
      if [ $status -ne 0 ]; then
        echo "BAD $name: failed as expected: $line"
      else
        echo "BAD $name: printed FAIL but exited 0"
        missed=$((missed + 1))
      fi
      ;;
    *)
      echo "BAD $name: did not fail: ${line:-no CHECK line}; see $log"
      missed=$((missed + 1))
      ;;
  esac
}

# Runs one check, given its name and command, on a good input that a
# changed check must still pass
expect_pass() {
  name=$1
  shift
  log=$work/$name.log
  "$@" > "$log" 2>&1
  status=$?
  line=$(grep "^CHECK \|^FIGURE " "$log" | tail -1)
  case "$line" in
    "CHECK "*" PASS "*)
      if [ $status -eq 0 ]; then
        echo "GOOD $name: passed as expected: $line"
      else
        echo "GOOD $name: printed PASS but exited $status"
        missed=$((missed + 1))
      fi
      ;;
    *)
      echo "GOOD $name: did not pass: ${line:-no CHECK line}; see $log"
      missed=$((missed + 1))
      ;;
  esac
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Output toggle that reset never reaches
expect_failure xprop env WORK=$work/xprop sh checks/xprop.sh $cases/xprop_top_unreset.json

# 40 inverters placed at 30% utilization, against the tile's 58%
NETLIST=$cases/util_chain.v TOP=util_chain UTILIZATION=30 OUT=$work/util_chain_30.odb \
  openroad -no_init -exit tests/checks/make_placed_case.tcl > $work/util_case.log 2>&1
expect_failure utilization env ODB=$work/util_chain_30.odb \
  openroad -no_init -exit checks/utilization.tcl

# The same 40 inverters: no spare cell
expect_failure spare_cells env ODB=$work/util_chain_30.odb \
  openroad -no_init -exit checks/spare_cells.tcl

# 4 SLVT cells of 7 in a netlist, 2 of 4 in a DEF
expect_failure slvt_share_netlist python3 checks/slvt_share.py $cases/slvt_heavy.v
expect_failure slvt_share_def python3 checks/slvt_share.py $cases/slvt_heavy.def

# Two blocks whose second flop sits behind 12 clock buffers
expect_failure flat_timing env TOP=flat_top BLOCK=flat_tile \
  TOP_NETLIST=$cases/flat_top.v BLOCK_NETLIST=$cases/flat_tile.v \
  TOP_SPEF=$cases/flat_top.spef BLOCK_SPEF=$cases/flat_tile.spef \
  SDC=$cases/flat_top.sdc WORK=$work/flat_timing \
  sta -no_init -exit checks/flat_timing.tcl

# A spare flop with a tied clock, counted apart, and a flop whose clock
# is tied without being a spare
expect_failure flat_timing_spare env TOP=flat_top BLOCK=flat_tile \
  TOP_NETLIST=$cases/flat_top.v BLOCK_NETLIST=$cases/flat_spare_tile.v \
  TOP_SPEF=$cases/flat_top.spef BLOCK_SPEF=$cases/flat_spare_tile.spef \
  SDC=$cases/flat_top.sdc WORK=$work/flat_timing_spare \
  sta -no_init -exit checks/flat_timing.tcl

# Registers that keep running with the link down
expect_failure idle_ratio env TOP_NETLIST=$cases/idle_top_ungated.v BLOCK_NETLIST= \
  CYCLES=3000 WORK=$work/idle_ratio sh checks/idle_ratio.sh

# Chain 3 cut at the scan output
expect_failure scan_flush env SCAN_CYCLES=512 WORK=$work/scan_flush \
  sh checks/scan_flush.sh tiac_tile $cases/scan_broken_tile.v

# Clock gated by a plain AND2, which is no clock cell of the kit
expect_failure clock_cells python3 scripts/clock_cells.py $cases/clock_and_gate.v

# A spare flop, counted apart, and a scan flop on no chain
expect_failure scan_flush_spare env SCAN_CYCLES=512 WORK=$work/scan_flush_spare \
  sh checks/scan_flush.sh tiac_tile $cases/scan_spare_tile.v

# A spare flop with its clock connected that no chain holds: counted as a
# scan flop, not set apart
expect_failure scan_flush_clocked_spare env SCAN_CYCLES=512 WORK=$work/scan_flush_clocked_spare \
  sh checks/scan_flush.sh tiac_tile $cases/scan_clocked_spare_tile.v

# A spare flop in use on chain 1, against a chain list that misses it
expect_failure scan_flush_chain_list env SCAN_CYCLES=512 WORK=$work/scan_flush_chain_list \
  CHAIN_LIST=$cases/scan_used_spare_tile.chains \
  sh checks/scan_flush.sh tiac_tile $cases/scan_used_spare_tile.v

# The same netlist against the list that holds the spare flop at its place
# must pass: a used spare flop is counted on its chain
expect_pass scan_flush_used_spare env SCAN_CYCLES=512 WORK=$work/scan_flush_used_spare \
  CHAIN_LIST=$cases/scan_used_spare_tile_good.chains \
  sh checks/scan_flush.sh tiac_tile $cases/scan_used_spare_tile.v

# Tile drop of 1.8%, over its 1.5% share
expect_failure ir_split python3 checks/ir_split.py $cases/ir_tile_over.json $cases/ir_top_within.json

# The ECO's boundary setup table: a view list with a pin that the flat list
# lacks. boundary_table.py is a generator with no CHECK line: it must exit
# non-zero and say why.
python3 scripts/boundary_table.py $cases/boundary_derived.tsv $cases/boundary_flat.tsv \
  $cases/boundary_view_extra.tsv case > $work/boundary_table.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "boundary_table: FAIL 1 pins in one list only" $work/boundary_table.log; then
  echo "BAD boundary_table: failed as expected: $(grep FAIL $work/boundary_table.log)"
else
  echo "BAD boundary_table: did not fail on a pin missing from the flat list; see $work/boundary_table.log"
  missed=$((missed + 1))
fi

# The same netlist placed, against the chain list that misses the spare
# flop in use: scripts/check_targets.tcl prints no CHECK line, and its
# small case breaks the tile's other targets too, so the scan fault itself
# is looked for. With the list that holds the flop, no scan fault may show.
for list in scan_used_spare_tile scan_used_spare_tile_good; do
  dir=$work/check_targets_$list
  rm -rf "$dir" && mkdir -p "$dir" && cp $cases/$list.chains "$dir/scan_chains.txt"
  NETLIST=$cases/scan_used_spare_tile.v TOP=tiac_tile UTILIZATION=30 OUT=$dir/place.odb \
    openroad -no_init -exit tests/checks/make_placed_case.tcl > "$dir.case.log" 2>&1
  LEVEL=tiac_tile BUILD=$dir THREADS=1 openroad -no_init -exit scripts/check_targets.tcl > "$dir.log" 2>&1
  status=$?
  counted=$(grep -c "check_targets: 4 chains, .* 9 scan flops (1 spare flops in use), 0 plain flops, 1 spare flops with a tied clock" "$dir.log")
  faults=$(grep "check_targets: FAIL .*\(scan flops\|chain entries\)" "$dir.log")
  if [ $list = scan_used_spare_tile ]; then
    if [ $status -ne 0 ] && [ "$counted" = 1 ] && echo "$faults" | grep -q "FAIL 1 scan flops on no chain, first spare_g01_dff_0"; then
      echo "BAD check_targets_spare: failed as expected: $(echo "$faults" | tr '\n' ';')"
    else
      echo "BAD check_targets_spare: did not fail on a spare flop in use that the chain list misses; see $dir.log"
      missed=$((missed + 1))
    fi
  else
    if [ "$counted" = 1 ] && [ -z "$faults" ]; then
      echo "GOOD check_targets_used_spare: the spare flop in use is counted on its chain"
    else
      echo "GOOD check_targets_used_spare: did not count the spare flop in use on its chain; see $dir.log"
      missed=$((missed + 1))
    fi
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ $missed -ne 0 ]; then
  echo "BAD INPUTS FAIL: $missed checks did not fail on their bad input or pass on their good one"
  exit 1
fi
echo "BAD INPUTS PASS: every check failed on its bad input"

#!/bin/bash
# ============================================================================
# eco_route.sh : route rounds of the top's functional ECO
# ============================================================================
# Usage: scripts/eco_route.sh BUILD "ENV" "OPENROAD"   (from the project's root)
#   BUILD     the ECO's build folder, with the edit pass's outputs
#   ENV       the stage's environment (LEVEL, BASE, BUILD, THREADS)
#   OPENROAD  the OpenROAD command line
#
# Round 1 routes the changed nets with every other net held. Each round
# ends with the router's checker in a session of its own (flow/eco_fn.tcl,
# check pass), which sees the changed nets against the held nets' wires.
# When the router or the checker leaves violations, the next round starts
# from that routing: the nets that the violations name (scripts/eco_free.py)
# are routed again from their pins, on M1 to M4, and the changed nets keep
# their wires. At most three rounds; violations after the third stop the
# stage. Each round's logs and reports are kept (eco_route_N.log,
# eco_check_N.log, reports/eco_fn_round_N.rpt).

set -u
build=$1
stage_env=$2
openroad=$3
rounds=3
# The router stops after its 16th iteration: its 17th, an optimization
# pass that rips up every net in its tiles, also rips up held FIXED nets
# and cannot route them again on M1 to M4 (DRT-0255 on held nets in
# trials t34 and t36, whose counts had stopped falling by then at 37 and
# 11); the next round frees the nets in the way
iterations=16

free=""
from=""
: > "$build/eco_free_nets.txt"
# Files of an earlier run's rounds would read as this run's
rm -f "$build"/eco_route_[0-9]*.log "$build"/eco_routed_[0-9]*.odb "$build"/eco_free_[0-9]*.txt \
  "$build"/eco_check_[0-9]*.log "$build"/reports/eco_fn_round_[0-9]*.rpt
for round in $(seq 1 $rounds); do
  log="$build/eco_route_$round.log"
  env $stage_env PASS=route ECO_FREE="$free" ECO_FROM="$from" ECO_DRT_END_ITER=$iterations \
    $openroad flow/eco_fn.tcl > "$log" 2>&1 || {
    echo "eco_route: round $round failed, see $log"
    exit 1
  }
  # The router's last count; its report may be left out when it is 0
  total=$(grep "DRT-0199" "$log" | tail -1 | sed -n 's/.*Number of violations = \([0-9]*\)\..*/\1/p')
  [ -n "$total" ] || { echo "eco_route: round $round gives no violation count, see $log"; exit 1; }
  report="$build/reports/eco_fn_round_$round.rpt"
  : > "$report"
  count=0
  if [ "$total" -gt 0 ]; then
    [ -f "$build/reports/eco_fn_drc.rpt" ] || { echo "eco_route: round $round wrote no router report"; exit 1; }
    # Only the violations on a changed or free net count: the held shapes
    # cannot change (scripts/eco_count.py)
    count=$(python3 scripts/eco_count.py "$build/reports/eco_fn_drc.rpt" \
              "$build/eco_nets.txt" "$build/eco_free_nets.txt") || {
      echo "eco_route: scripts/eco_count.py failed: $count"
      exit 1
    }
    cat "$build/reports/eco_fn_drc.rpt" >> "$report"
  fi
  # The router's checker in a session of its own (flow/eco_fn.tcl, check
  # pass) sees what the route session cannot: the changed nets against
  # the held nets' wires
  check_log="$build/eco_check_$round.log"
  env $stage_env PASS=check $openroad flow/eco_fn.tcl > "$check_log" 2>&1 || {
    echo "eco_route: check of round $round failed, see $check_log"
    exit 1
  }
  checked=$(sed -n 's/^eco_fn: check violations: \([0-9]*\)$/\1/p' "$check_log")
  [ -n "$checked" ] || { echo "eco_route: check of round $round gives no count, see $check_log"; exit 1; }
  cat "$build/reports/eco_fn_check.rpt" >> "$report"
  echo "eco_route: round $round, $count router violations on changed or free nets ($total in all), $checked checker violations on changed nets"
  if [ "$count" -eq 0 ] && [ "$checked" -eq 0 ]; then
    exit 0
  fi
  next="$build/eco_free_$((round + 1)).txt"
  python3 scripts/eco_free.py "$report" "$build/eco_nets.txt" ${free:+"$free"} > "$next" || {
    echo "eco_route: scripts/eco_free.py failed"
    exit 1
  }
  free=$next
  # The next round starts from this round's routing
  cp "$build/eco_routed.odb" "$build/eco_routed_$round.odb"
  from="$build/eco_routed_$round.odb"
done
echo "eco_route: FAIL $count router and $checked checker violations after $rounds rounds"
exit 1

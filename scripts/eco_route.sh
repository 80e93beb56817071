#!/bin/bash
# ============================================================================
# eco_route.sh : route rounds of the top's functional ECO
# ============================================================================
# Usage: scripts/eco_route.sh BUILD "ENV" "OPENROAD"   (from the project's root)
#   BUILD     the ECO's build folder, with the edit pass's outputs
#   ENV       the stage's environment (LEVEL, BASE, BUILD, THREADS)
#   OPENROAD  the OpenROAD command line
#
# Round 1 routes the changed nets with every other net held. When the
# router ends with violations, the next round starts from that routing:
# the nets that the violations name (scripts/eco_free.py) are routed again
# from their pins, on M1 to M4, and the changed nets keep their wires.
# At most three rounds; violations after the third stop the stage. Each
# round's log and report are kept (eco_route_N.log, eco_fn_drc_N.rpt).

set -u
build=$1
stage_env=$2
openroad=$3
rounds=3
# The router's count stops falling after 20 to 25 iterations when every
# other net is held (run eco_dev on release 1.3's top: 15 violations left
# from iteration 24 to 32); the next round frees the nets in the way
iterations=30

free=""
from=""
: > "$build/eco_free_nets.txt"
for round in $(seq 1 $rounds); do
  log="$build/eco_route_$round.log"
  env $stage_env PASS=route ECO_FREE="$free" ECO_FROM="$from" ECO_DRT_END_ITER=$iterations \
    $openroad flow/eco_fn.tcl > "$log" 2>&1 || {
    echo "eco_route: round $round failed, see $log"
    exit 1
  }
  # The router's last count; its report may be left out when it is 0
  count=$(grep "DRT-0199" "$log" | tail -1 | sed -n 's/.*Number of violations = \([0-9]*\)\..*/\1/p')
  [ -n "$count" ] || { echo "eco_route: round $round gives no violation count, see $log"; exit 1; }
  report="$build/reports/eco_fn_drc.rpt"
  if [ "$count" -gt 0 ]; then
    [ -f "$report" ] || { echo "eco_route: round $round wrote no $report"; exit 1; }
    cp "$report" "$build/reports/eco_fn_drc_$round.rpt"
  fi
  echo "eco_route: round $round, $count violations"
  if [ "$count" -eq 0 ]; then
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
echo "eco_route: FAIL $count violations after $rounds rounds"
exit 1

#!/bin/sh
# ============================================================================
# bench_bad.sh : the ECO bench must fail on each bad input
# ============================================================================
# Usage: sh eco/bench_bad.sh   (from the project's root)
# Plays eco/bench_eco.sh eco once for each tests/cases/eco/*.patch, applied
# after the patches of eco/. A bad input passes this test when some run
# fails with BENCH FAIL; one that leaves every run passing, or that cannot
# be played, is a miss.

work=build/eco_bench
mkdir -p "$work" || exit 1
missed=0
count=0

for file in tests/cases/eco/*.patch; do
  [ -f "$file" ] || continue
  count=$((count + 1))
  name=$(basename "$file" .patch)
  log=$work/bad_$name.log
  ECO_EXTRA_PATCH=$file sh eco/bench_eco.sh eco "$work/bad_$name" > "$log" 2>&1
  status=$?

  # First failing run and the ECO lines that failed
  run_line=$(grep "^run .*BENCH FAIL" "$log" | head -1)
  test_line=$(grep "^  ECO .* FAIL " "$log" | head -1 | sed "s/^  //" | cut -c1-160)
  if grep -q "FAIL (cannot run)" "$log"; then
    echo "BAD $name: could not be played; see $log"
    missed=$((missed + 1))
  elif [ $status -ne 0 ] && [ -n "$run_line" ]; then
    echo "BAD $name: failed as expected: $run_line${test_line:+ | $test_line}"
  else
    echo "BAD $name: every run passed; see $log"
    missed=$((missed + 1))
  fi
done

[ $count -gt 0 ] || { echo "bench_bad: no bad input in tests/cases/eco"; exit 1; }
echo "bench_bad: $count bad inputs, $missed missed"
[ $missed = 0 ]

#!/bin/sh
# ============================================================================
# mends.sh : unit tests of the top's mends, each with its bad input
# ============================================================================
# Usage: sh tests/unit/top/mends.sh   (from the project's root, after
#        make eco-src, which writes the patched RTL in build/eco/src/rtl)
#
# Sign-off's bench builds tiac_top with no parameter override and may not
# reach inside the design, so two mends of eco/rtl.patch are tested by unit
# benches of their own:
#   nstat.sh       tiac_top at N_STAT = 4 and 2: every lane's window sums
#                  (the tiles take the top's N_STAT)
#   ring_reset.sh  tiac_ring's crossing source registers against a reset
#                  that rises in an edge's setup window, also in the cycle
#                  after a release (they take the crossing reset of
#                  tiac_rst_sync, a register without asynchronous clear)
# Each must pass on the patched RTL and fail on it with each of its bad
# inputs of tests/cases/mends/ applied: ring_reset_async.patch (the
# synchronized reset itself) and ring_reset_and.patch (the reset ANDed with
# its registered copy). The third mend (the totals' lane select in a
# window update that restarts a ring commit) is tested by sign-off's bench;
# its bad input is tests/cases/eco/seq_rd_lane_tick.patch (eco/bench_bad.sh).

set -u

src=build/eco/src/rtl
work=build/topctl/mends
cases=tests/cases/mends
failed=0

[ -f "$src/tiac_top.sv" ] || { echo "mends: no $src (make eco-src)"; echo "mends: FAIL"; exit 1; }
rm -rf "$work"
mkdir -p "$work" || exit 1

# Expect a pass on the patched RTL
expect_pass() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "PASS $name: $(tail -1 "$work/$name.log")"
  else
    echo "FAIL $name: $(tail -1 "$work/$name.log"); see $work/$name.log"
    failed=1
  fi
}

# Expect a failure on a bad input; a run that cannot build or run is a miss
expect_fail() {
  name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  status=$?
  if grep -q "cannot run" "$work/$name.log"; then
    echo "MISS $name: could not run; see $work/$name.log"
    failed=1
  elif [ $status -ne 0 ]; then
    echo "PASS $name: failed as expected: $(tail -1 "$work/$name.log")"
  else
    echo "MISS $name: passed on its bad input; see $work/$name.log"
    failed=1
  fi
}

# Patched RTL with the N_STAT bad input, in a copy
mkdir -p "$work/bad_nstat"
cp -r "$src" "$work/bad_nstat/rtl"
if ! patch -p1 --fuzz=0 --batch -s -d "$work/bad_nstat" -i "$PWD/$cases/top_nstat_default.patch" \
     > "$work/bad_nstat/patch.log" 2>&1; then
  echo "MISS nstat_bad: $cases/top_nstat_default.patch does not apply"
  failed=1
fi

expect_pass nstat      sh tests/unit/top/nstat.sh "$src" "$work/nstat"
expect_fail nstat_bad  sh tests/unit/top/nstat.sh "$work/bad_nstat/rtl" "$work/nstat_bad"
expect_pass ring_reset sh tests/unit/top/ring_reset.sh "$src" "$work/ring_reset"
expect_fail ring_reset_bad env RING_RESET_PATCH="$cases/ring_reset_async.patch" \
  sh tests/unit/top/ring_reset.sh "$src" "$work/ring_reset_bad"
expect_fail ring_reset_and env RING_RESET_PATCH="$cases/ring_reset_and.patch" \
  sh tests/unit/top/ring_reset.sh "$src" "$work/ring_reset_and"

if [ $failed = 0 ]; then
  echo "mends: PASS"
else
  echo "mends: FAIL"
fi
exit $failed

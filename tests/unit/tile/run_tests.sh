#!/bin/sh
# ============================================================================
# run_tests.sh : tile lint, build and unit tests
# ============================================================================
# Run from the project's root. Prints TILE TESTS PASS or TILE TESTS FAIL.

set -u

here=tests/unit/tile
work=build/tile
rtl="rtl/tiac_pkg.sv rtl/tiac_icg.sv rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/tiac_lane.sv rtl/tiac_coef.sv rtl/tiac_stat.sv rtl/tiac_tctl.sv rtl/tiac_tile.sv"
failed=0
mkdir -p "$work"

for n_stat in 4 2; do
  # Lint
  if ! verilator --lint-only -Wall -GN_STAT=$n_stat "$here/lint.vlt" $rtl \
       --top-module tiac_tile --Mdir "$work/lint_$n_stat"; then
    echo "LINT FAIL N_STAT=$n_stat"
    failed=1
  fi

  # Bench
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       -GN_STAT=$n_stat $rtl "$here/tile_tb.sv" --top-module tile_tb \
       --Mdir "$work/obj_$n_stat" -o tile_tb > "$work/build_$n_stat.log" 2>&1; then
    echo "BUILD FAIL N_STAT=$n_stat (see $work/build_$n_stat.log)"
    failed=1
    continue
  fi

  # Cases: name, tile_id, seed. Tile 0 has its own pair rule on lane 0.
  for spec in random:3:11 commit:5:12 window:0:13 window:6:14 window:7:15; do
    name=$(echo "$spec" | cut -d: -f1)
    tile=$(echo "$spec" | cut -d: -f2)
    seed=$(echo "$spec" | cut -d: -f3)
    out=$work/vectors/${name}_n${n_stat}_t${tile}
    python3 "$here/tile_model.py" "$name" "$n_stat" "$tile" "$seed" "$out"
    "$work/obj_$n_stat/tile_tb" +vectors="$out" > "$out/run.log" 2>&1
    result=$(grep -E "^BENCH" "$out/run.log" | tail -n 1)
    echo "N_STAT=$n_stat case=$name tile=$tile: $result"
    if [ "$result" != "BENCH PASS" ]; then
      head -n 12 "$out/run.log"
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "TILE TESTS PASS"
else
  echo "TILE TESTS FAIL"
  exit 1
fi

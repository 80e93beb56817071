#!/bin/sh
# ============================================================================
# run_tests.sh : benches of tiac_ctl, tiac_feed, tiac_ring and tiac_top
# ============================================================================
# Usage: tests/unit/top/run_tests.sh   (from the project's root)

set -u

work=build/topctl/unit
bench=tests/unit/top
mkdir -p "$work"
failed=0

# Build one bench; warnings are reported by the lint run, not here
build() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${name}_tb" --Mdir "$work/$name" -o "${name}_tb" "$@" \
    > "$work/$name.build.log" 2>&1
}

# Run one bench with its plusargs; a run passes on its TEST PASS line
run() {
  name=$1
  shift
  if "$work/$name/${name}_tb" "$@" > "$work/$name.run.log" 2>&1 && grep -q "^TEST PASS" "$work/$name.run.log"; then
    echo "PASS $name $*"
  else
    echo "FAIL $name $*"
    failed=1
  fi
}

build ctl rtl/tiac_pkg.sv rtl/tiac_ctl.sv $bench/ctl_tb.sv || { echo "FAIL ctl build"; failed=1; }
run ctl

build feed rtl/tiac_pkg.sv rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/tiac_icg.sv rtl/tiac_feed.sv rtl/tiac_ctl.sv $bench/feed_tb.sv || { echo "FAIL feed build"; failed=1; }
run feed

# Crossings at several clock ratios and phases
build ring rtl/tiac_sync.sv rtl/tiac_ring.sv $bench/ring_tb.sv || { echo "FAIL ring build"; failed=1; }
run ring +clk_ps=889 +phase_ps=0
run ring +clk_ps=889 +phase_ps=3333
run ring +clk_ps=889 +phase_ps=7501
run ring +clk_ps=1000 +phase_ps=0
run ring +clk_ps=1000 +phase_ps=500
run ring +clk_ps=3100 +phase_ps=7000

# Whole top with reset coefficients: latency, gating, ring through the top
top_files="rtl/tiac_pkg.sv rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv"
for file in rtl/*.sv; do
  [ "$file" = rtl/tiac_pkg.sv ] || top_files="$top_files $file"
done
build top $top_files $bench/top_tb.sv || { echo "FAIL top build"; failed=1; }
run top

# Lint of the three units and the top's own waivers
if verilator --lint-only -Wall $bench/lint.vlt rtl/tiac_pkg.sv rtl/tiac_sync.sv rtl/tiac_feed.sv rtl/tiac_ctl.sv rtl/tiac_ring.sv --top-module tiac_feed > "$work/lint_feed.log" 2>&1 \
  && verilator --lint-only -Wall $bench/lint.vlt rtl/tiac_pkg.sv rtl/tiac_ctl.sv --top-module tiac_ctl > "$work/lint_ctl.log" 2>&1 \
  && verilator --lint-only -Wall $bench/lint.vlt rtl/tiac_sync.sv rtl/tiac_ring.sv --top-module tiac_ring > "$work/lint_ring.log" 2>&1; then
  echo "PASS lint units"
else
  echo "FAIL lint units"
  failed=1
fi

exit $failed

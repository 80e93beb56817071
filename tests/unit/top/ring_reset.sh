#!/bin/sh
# ============================================================================
# ring_reset.sh : reset race at the source registers of tiac_ring's crossings
# ============================================================================
# Usage: sh tests/unit/top/ring_reset.sh [RTL_DIR [WORK_DIR]]
#   (from the project's root)
#   RTL_DIR           folder with tiac_sync.sv, tiac_rst_sync.sv and
#                     tiac_ring.sv (default build/eco/src/rtl, written by
#                     make eco-src)
#   WORK_DIR          build folder (default build/topctl/ring_reset)
#   RING_RESET_PATCH  one more patch (a bad input such as
#                     tests/cases/mends/ring_reset_async.patch), applied with
#                     -p1 to a copy of RTL_DIR in WORK_DIR/src/rtl
#
# Builds tests/unit/top/ring_reset_tb.sv over tiac_ring and the reset
# synchronizers with Verilator, and plays it at the clock ratios and ring
# phases of the ring bench. Each run passes on its TEST PASS line. The
# script exits 0 only when every run passes; a run or build that cannot be
# done is a failure.

set -u

rtl=${1:-build/eco/src/rtl}
work=${2:-build/topctl/ring_reset}
patch_file=${RING_RESET_PATCH:-}
bench=tests/unit/top/ring_reset_tb.sv

# Compute clock period and ring phase in ps, as in the ring bench's runs
settings="889:0 889:3333 889:7501 1000:0 1000:500 3100:7000"

fail() {
  echo "ring_reset: $1"
  echo "TEST FAIL ring_reset: cannot run"
  exit 1
}

[ -f "$bench" ] || fail "no $bench (run from the project's root)"
for file in tiac_sync.sv tiac_rst_sync.sv tiac_ring.sv; do
  [ -f "$rtl/$file" ] || fail "no $rtl/$file (make eco-src writes build/eco/src/rtl)"
done
mkdir -p "$work" || fail "cannot make $work"

# The bad input is applied to a copy, never to RTL_DIR itself. Its paths
# name rtl/FILE, so the copy sits in WORK_DIR/src/rtl.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no $patch_file"
  rm -rf "$work/src"
  mkdir -p "$work/src/rtl" || fail "cannot make $work/src/rtl"
  cp "$rtl"/*.sv "$work/src/rtl/" || fail "cannot copy $rtl"
  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$work/src" -i "$(pwd)/$patch_file" \
    > "$work/patch.log" 2>&1 || fail "$patch_file does not apply; see $work/patch.log"
  rtl=$work/src/rtl
  echo "ring_reset: RTL $rtl ($patch_file applied)"
else
  echo "ring_reset: RTL $rtl"
fi

# Build; warnings are the lint run's business, not this bench's
rm -rf "$work/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_reset_tb --Mdir "$work/obj" -o ring_reset_tb \
  "$rtl/tiac_sync.sv" "$rtl/tiac_rst_sync.sv" "$rtl/tiac_ring.sv" "$bench" \
  > "$work/build.log" 2>&1 || fail "build failed; see $work/build.log"

failed=0
runs=0
for setting in $settings; do
  clk_ps=${setting%%:*}
  phase_ps=${setting##*:}
  log=$work/run_${clk_ps}_${phase_ps}.log
  runs=$((runs + 1))
  "$work/obj/ring_reset_tb" +clk_ps="$clk_ps" +phase_ps="$phase_ps" > "$log" 2>&1
  # The bench's own verdict line, with its figures
  verdict=$(grep "^TEST \(PASS\|FAIL\) ring_reset" "$log" | head -1)
  if echo "$verdict" | grep -q "^TEST PASS"; then
    echo "PASS clk $clk_ps ps, phase $phase_ps ps: ${verdict#TEST PASS ring_reset: }"
  else
    failed=$((failed + 1))
    echo "FAIL clk $clk_ps ps, phase $phase_ps ps: ${verdict:-no verdict line}; see $log"
    # The first mixed settings copy, the first mixed response and the
    # first other mismatch
    grep "^MISMATCH.*settings copy mixed" "$log" | head -1 | sed "s/^/  /"
    grep "^MISMATCH.*response .* is neither" "$log" | head -1 | sed "s/^/  /"
    grep "^MISMATCH" "$log" | grep -v "settings copy mixed\|is neither" | head -1 | sed "s/^/  /"
  fi
done

if [ $failed -eq 0 ]; then
  echo "TEST PASS ring_reset: $runs of $runs runs pass"
  exit 0
fi
echo "TEST FAIL ring_reset: $failed of $runs runs fail"
exit 1

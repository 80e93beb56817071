#!/bin/sh
# ============================================================================
# nstat.sh : every lane's window sums through tiac_top at N_STAT = 4 and 2
# ============================================================================
# Usage: sh tests/unit/top/nstat.sh [RTL_DIR [WORK_DIR]]   (from the project's root)
#   RTL_DIR   RTL to simulate (default build/eco/src/rtl, written by
#             make eco-src), so that a broken copy can be checked
#   WORK_DIR  build folder (default build/topctl/nstat)
#
# nstat_tb.sv holds tiac_top twice, built with N_STAT = 4 and N_STAT = 2.
# Each copy closes window 0 and window 1 and reads back words 0 to 2 of the
# long-term sums S1, S2 and C of all 32 lanes after each, with AVG = 0, and
# compares them with the window sums of the samples that the bench drove.
# The script passes on the bench's TEST PASS line and fails on anything
# else, including a build that does not finish.

set -u

rtl=${1:-build/eco/src/rtl}
work=${2:-build/topctl/nstat}
bench=tests/unit/top

fail() {
  echo "nstat: $1"
  echo "CHECK nstat FAIL (cannot run)"
  exit 1
}

[ -f "$rtl/tiac_top.sv" ] || fail "no $rtl/tiac_top.sv (make eco-src writes build/eco/src/rtl)"
mkdir -p "$work" || fail "cannot make $work"

# The kit models sit beside the RTL in a patched copy, else in the project
sim=$rtl/sim
[ -f "$sim/ICGx1_ASAP7_75t_R.sv" ] || sim=rtl/sim

# Package first, then every other module and the kit models
files="$rtl/tiac_pkg.sv $sim/ICGx1_ASAP7_75t_R.sv $sim/fakeregfile_32x46.sv"
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/tiac_pkg.sv" ] || files="$files $file"
done

# Same random-start settings as the sign-off bench. The C++ is compiled at
# -O1: the build time dominates the run.
began=$(date +%s)
rm -rf "$work/obj"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module nstat_tb \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
  --Mdir "$work/obj" -o nstat_tb $files $bench/nstat_tb.sv \
  > "$work/build.log" 2>&1
[ -x "$work/obj/nstat_tb" ] || fail "Verilator failed; see $work/build.log"
echo "nstat: bench built from $rtl in $(( $(date +%s) - began )) s"

began=$(date +%s)
"$work/obj/nstat_tb" > "$work/run.log" 2>&1
# Per-window lines and the first mismatches of each N_STAT
grep -E "^N_STAT=" "$work/run.log" | grep -v MISMATCH
grep -E "MISMATCH" "$work/run.log" | head -12
echo "nstat: run in $(( $(date +%s) - began )) s; log $work/run.log"

if [ "$(grep -c '^TEST PASS nstat' "$work/run.log")" = 1 ]; then
  echo "CHECK nstat PASS"
  exit 0
fi
grep -E "^TEST FAIL" "$work/run.log"
echo "CHECK nstat FAIL"
exit 1

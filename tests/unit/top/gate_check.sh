#!/bin/sh
# ============================================================================
# gate_check.sh : clock gate and SRAM read rules on the bench's runs
# ============================================================================
# Usage: tests/unit/top/gate_check.sh [RTL folder]   (from the project's root)
#
# The sign-off bench may not reach inside the design, and a gate held open
# or shut changes no port. This script builds the top-level bench with
# checkers bound into every clock gate and every SRAM, and plays every run
# of design.json on the vectors in build/vectors (make vectors). The RTL
# folder lets a broken copy be checked; it defaults to rtl.

set -u

rtl=${1:-rtl}
work=${GATE_WORK:-build/topctl/gates}
bench=tests/unit/top
mkdir -p "$work"
failed=0

# Package first, then every other module and the kit models
files="$rtl/tiac_pkg.sv rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv"
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/tiac_pkg.sv" ] || files="$files $file"
done

# Same random-start settings as the sign-off bench
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module tiac_tb \
    --Mdir "$work/obj" -o tiac_tb $files tb/tiac_tb.sv $bench/gate_check.sv $bench/sram_check.sv \
    > "$work/build.log" 2>&1; then
  echo "FAIL build (see $work/build.log)"
  exit 1
fi

# The runs of design.json, one a line
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs.txt"

while read -r args; do
  name=$(echo "$args" | tr ' +' '_.')
  log="$work/run$name.log"
  # shellcheck disable=SC2086
  "$work/obj/tiac_tb" $args +period_ns=0.8889 > "$log" 2>&1
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $args: $(grep '^gate rules' "$log")"
  else
    echo "FAIL $args: $(grep -B1 'BENCH FAIL' "$log" | head -1)"
    failed=1
  fi
done < "$work/runs.txt"

exit $failed

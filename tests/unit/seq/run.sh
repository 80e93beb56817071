#!/bin/sh
# ============================================================================
# run.sh : sequencer unit tests, both statistics-unit counts
# ============================================================================
# Usage, from the repository root: sh tests/unit/seq/run.sh [OUT]
# OUT defaults to build/seq.

set -e

out=${1:-build/seq}
status=0

for n_stat in 4 2; do
  dir=$out/n$n_stat
  python3 tests/unit/seq/gen_seq_cases.py --n-stat $n_stat --out $dir

  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -GN_STAT=$n_stat --top-module tb_seq -Mdir $dir/obj \
    rtl/tiac_pkg.sv rtl/sim/fakeregfile_32x46.sv rtl/tiac_sram.sv rtl/tiac_tree_add.sv rtl/tiac_seq.sv rtl/tiac_spur.sv \
    tests/unit/seq/tb_seq.sv > $dir/build.log 2>&1

  $dir/obj/Vtb_seq +dir=$dir > $dir/run.log 2>&1 || true
  grep -E "ERROR|BENCH|cycles, N_STAT|decode check" $dir/run.log | tail -n 12
  if grep -q "BENCH FAIL" $dir/run.log || ! grep -q "BENCH PASS" $dir/run.log; then
    status=1
  fi
done

exit $status

#!/bin/sh
# ============================================================================
# alignment.sh : commit and estimator-hold alignment at the ports
# ============================================================================
# Usage: tests/unit/top/alignment.sh [--rtl FOLDER] [--netlist TOP BLOCK]
#   (from the project's root)
#   --rtl FOLDER        RTL to simulate (default rtl), so that a broken copy
#                       can be checked
#   --netlist TOP BLOCK top and tile netlists instead of the RTL, over the
#                       kit's cell models of checks/cell_models.sh
#   ALIGN_WORK          build folder (default build/topctl/alignment)
#   ALIGN_RUNS          bench runs (default "workload overload")
#   ALIGN_JOBS          Verilator build jobs (default 4)
#   ALIGN_SRC           tree that holds the bench (tb/tiac_tb.sv) and the
#                       model (model/vectors.py) (default the project's
#                       root; the ECO's patched copy is build/eco/src)
#
# The top-level bench plays its own runs with alignment_rec.sv bound into
# it, which records cor_valid, cor_ovr and cor_data of every cycle.
# alignment.py then finds, for every commit and every lane, the first
# sample whose output is the new set's, and for every estimator hold the
# sample at which each lane's hold starts and ends, from those outputs.

set -u

rtl=rtl
top_netlist=""
block_netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      rtl=$2
      shift 2
      ;;
    --netlist)
      top_netlist=$2
      block_netlist=$3
      shift 3
      ;;
    *)
      echo "usage: $0 [--rtl FOLDER] [--netlist TOP BLOCK]"
      exit 2
      ;;
  esac
done

root=$(pwd)
work=${ALIGN_WORK:-build/topctl/alignment}
runs=${ALIGN_RUNS:-workload overload}
bench=tests/unit/top
jobs=${ALIGN_JOBS:-4}
src=${ALIGN_SRC:-.}
# alignment.py reads the model from the same tree
export ALIGN_SRC="$src"
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)

fail() {
  echo "alignment: $1"
  echo "CHECK alignment FAIL no figure (cannot run)"
  exit 1
}

for file in "$src/model/vectors.py" "$src/tb/tiac_tb.sv"; do
  [ -f "$file" ] || fail "no $file"
done

# ----------------------------------------------------------------------------
# Vectors of the runs, in the work folder's own build/vectors
# ----------------------------------------------------------------------------
# The bench reads build/vectors/NAME from its working folder, so the runs
# start in $work and never read the project's build/vectors.
run_args=""
for run in $runs; do
  run_args="$run_args --run $run"
done
# shellcheck disable=SC2086
python3 "$src/model/vectors.py" --out "$work/build/vectors" $run_args > "$work/vectors.log" 2>&1 ||
  fail "vector generation failed; see $work/vectors.log"

# ----------------------------------------------------------------------------
# Bench build: RTL, or the netlists flattened over the kit's cell models
# ----------------------------------------------------------------------------
if [ -z "$top_netlist" ]; then
  design="$rtl/tiac_pkg.sv rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/tiac_pkg.sv" ] || design="$design $file"
  done
  level=rtl
else
  for file in "$top_netlist" "$block_netlist"; do
    [ -f "$file" ] || fail "no $file"
  done
  sh checks/cell_models.sh "$work/cells" || fail "no cell models"
  design="$work/cells/cells.v rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/ICGx4_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv"
  design="$design $top_netlist $block_netlist"
  level=netlist
fi

# A netlist keeps every module whole (-fno-inline), so the eight tiles and
# the cells share code, and its C++ is compiled at -O0: the build time
# dominates, not the runs.
options="-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1"
if [ "$level" = netlist ]; then
  options="-fno-inline -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
fi

began=$(date +%s)
rm -rf "$work/obj"
# shellcheck disable=SC2086
verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module tiac_tb \
  --output-split 20000 --output-split-cfuncs 1000 $options \
  --Mdir "$work/obj" -o tiac_tb $design "$src/tb/tiac_tb.sv" $bench/alignment_rec.sv \
  > "$work/build.log" 2>&1
[ -x "$work/obj/tiac_tb" ] || fail "Verilator failed; see $work/build.log"
echo "alignment: $level bench built in $(( $(date +%s) - began )) s"

# ----------------------------------------------------------------------------
# Runs and the alignment tables
# ----------------------------------------------------------------------------
failed=0
for run in $runs; do
  log="$work/$run.log"
  began=$(date +%s)
  (cd "$work" && ./obj/tiac_tb +test="$run" +period_ns=0.8889 +align_out="$work/$run.outputs") > "$log" 2>&1
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ]; then
    echo "alignment: $run on $level: BENCH PASS in $(( $(date +%s) - began )) s"
  else
    echo "alignment: $run on $level: bench failed: $(grep -B1 'BENCH FAIL' "$log" | head -1)"
    failed=1

    # The bench stops at its first mismatch. The record for the tables is
    # then taken again with every output compare bit (expect.hex bit 353)
    # and ring data compare bit (ring.hex bit 46) cleared, so that the run
    # goes to its end.
    open=$work/build/vectors/open/$run
    rm -rf "$open"
    mkdir -p "$open"
    cp "$work/build/vectors/$run"/*.hex "$open/"
    python3 - "$open/expect.hex" "$open/ring.hex" <<'EOF'
import sys

for path, bit, digits in ((sys.argv[1], 353, 89), (sys.argv[2], 46, 21)):
    lines = open(path).read().splitlines()
    with open(path, "w") as stream:
        for line in lines:
            if line and not line.startswith("//"):
                line = f"{int(line, 16) & ~(1 << bit):0{digits}x}"
            stream.write(line + "\n")
EOF
    (cd "$work" && ./obj/tiac_tb +test="open/$run" +period_ns=0.8889 +align_out="$work/$run.outputs") > "$work/$run.open.log" 2>&1
    echo "alignment: $run on $level: outputs recorded again without compares, $(wc -l < "$work/$run.outputs") cycles"
  fi
  python3 $bench/alignment.py --run "$run" --vectors "$work/build/vectors/$run" \
    --outputs "$work/$run.outputs" --level "$level" || failed=1
done

if [ $failed = 0 ]; then
  echo "CHECK alignment PASS"
else
  echo "CHECK alignment FAIL"
fi
exit $failed

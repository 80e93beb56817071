#!/bin/sh
# ============================================================================
# bench_eco.sh : release 1.4 bench on a patched copy of the tree
# ============================================================================
# Usage: sh eco/bench_eco.sh rel13|eco [FOLDER]   (from the project's root)
#   rel13   the bench, model and scenario patches of eco/ on release 1.3's
#           RTL (every eco/*.patch except eco/rtl.patch)
#   eco     every eco/*.patch, the RTL patch included
#   FOLDER  work folder (default build/eco_bench/VARIANT)
#   ECO_EXTRA_PATCH=FILE  a patch applied after those of eco/, for a bad
#           input of the ECO tests (tests/cases/eco/*.patch); the run must
#           then fail
#
# The copy is the tree as it stands, without build/ and .git. The bench is
# built with Verilator as the sign-off bench check builds it and played once
# for each plusargs entry of the copy's design.json, with +verilator+seed+1
# first and +period_ns last. Each run's "ECO" lines and verdict are
# printed, then the total run time.

set -u

variant=${1:-}
case "$variant" in
  rel13|eco) ;;
  *)
    echo "usage: $0 rel13|eco [FOLDER]"
    exit 2
    ;;
esac
work=${2:-build/eco_bench/$variant}
jobs=${ECO_JOBS:-4}

# ECO tests over all runs: ring 7, anticorr 1, linkdown 18, reset 4,
# smallsignal 19, resets 2 in each of three runs
expected_tests=55

fail() {
  echo "bench_eco: $1"
  echo "bench_eco $variant: FAIL (cannot run)"
  exit 1
}

# ----------------------------------------------------------------------------
# Copy and patches
# ----------------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work/src" || fail "cannot make $work"
work=$(cd "$work" && pwd)
src=$work/src
tar --exclude=./build --exclude=./.git -cf - . | (cd "$src" && tar -xf -) || fail "copy failed"
mkdir -p "$src/build"

patches=""
for file in eco/*.patch; do
  [ -f "$file" ] || continue
  if [ "$variant" = rel13 ] && [ "$file" = eco/rtl.patch ]; then
    continue
  fi
  patches="$patches $file"
done
[ -n "$patches" ] || fail "no patch in eco/"
for file in $patches; do
  patch -p1 -s -d "$src" < "$file" > "$work/patch.log" 2>&1 || fail "$file does not apply; see $work/patch.log"
  echo "bench_eco: applied $file"
done
if [ -n "${ECO_EXTRA_PATCH:-}" ]; then
  patch -p1 -s -d "$src" < "$ECO_EXTRA_PATCH" > "$work/patch.log" 2>&1 ||
    fail "$ECO_EXTRA_PATCH does not apply; see $work/patch.log"
  echo "bench_eco: applied $ECO_EXTRA_PATCH (bad input)"
fi

# ----------------------------------------------------------------------------
# Vectors and bench build
# ----------------------------------------------------------------------------
(cd "$src" && python3 model/vectors.py --out build/vectors) > "$work/vectors.log" 2>&1 ||
  fail "vector generation failed; see $work/vectors.log"

files=$(cd "$src" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') ||
  fail "design.json unreadable"
began=$(date +%s)
# shellcheck disable=SC2086
(cd "$src" && verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module tiac_tb \
  --output-split 20000 --output-split-cfuncs 1000 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
  --Mdir "$work/obj" -o tiac_tb rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv $files) \
  > "$work/build.log" 2>&1
[ -x "$work/obj/tiac_tb" ] || fail "Verilator failed; see $work/build.log"
echo "bench_eco: bench built in $(( $(date +%s) - began )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
(cd "$src" && python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]') \
  > "$work/runs.txt" || fail "design.json unreadable"
failed=0
total_ms=0
number=0
tests=0
while read -r plusargs; do
  number=$((number + 1))
  log=$work/run_$number.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  (cd "$src" && "$work/obj/tiac_tb" +verilator+seed+1 $plusargs +period_ns=0.8889) > "$log" 2>&1
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  grep "^ECO " "$log" | sed "s/^/  /"
  tests=$((tests + $(grep -c "^ECO .* \(PASS\|FAIL\) " "$log")))
  if [ "$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "run $number ($plusargs): BENCH PASS, $ms ms"
  else
    echo "run $number ($plusargs): BENCH FAIL, $ms ms: $(grep -B1 '^BENCH FAIL' "$log" | head -1)"
    failed=$((failed + 1))
  fi
done < "$work/runs.txt"
echo "bench_eco $variant: $number runs, $failed failed, $tests of $expected_tests ECO tests reported, runs took $total_ms ms together (logs in $work)"
[ "$number" -gt 0 ] || exit 1
[ "$tests" = "$expected_tests" ] || exit 1
[ $failed = 0 ]

#!/bin/bash
# ============================================================================
# eco_vectors.sh : vectors of the patched model for the ECO's bench
# ============================================================================
# Usage: eco_vectors.sh TREE OUT VECTORS
# Writes the vectors of TREE's model and scenarios to OUT, then copies each
# new run into VECTORS, where every bench reads them. A run of the release's
# own scenarios (tests/cases/RUN.toml) must come out equal to the release's
# vectors in VECTORS, since the patches add tests and change no locked run.
set -euo pipefail

tree=$1
out=$2
vectors=$3

test -d "$vectors" || { echo "eco_vectors: FAIL $vectors missing (make vectors)"; exit 1; }
rm -rf "$out"
python3 "$tree/model/vectors.py" --out "$out"

for run_dir in "$out"/*/; do
  run=$(basename "$run_dir")
  if [ -f "tests/cases/$run.toml" ]; then
    if ! diff -rq "$run_dir" "$vectors/$run" > /dev/null; then
      echo "eco_vectors: FAIL run $run differs from the release's model"
      exit 1
    fi
    echo "eco_vectors: run $run equal to the release's"
  else
    rm -rf "${vectors:?}/$run"
    cp -r "$run_dir" "$vectors/$run"
    echo "eco_vectors: run $run added"
  fi
done

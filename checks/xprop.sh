#!/bin/sh
# ============================================================================
# xprop.sh : no unknown top output after reset, in Icarus
# ============================================================================
# Usage: checks/xprop.sh [DESIGN_JSON]   (from the project's root; default design.json)
#   WORK sets the build folder (build/checks/xprop).

design=${1:-design.json}
work=${WORK:-build/checks/xprop}
bench=tests/checks/xprop_tb.sv

fail() {
  echo "xprop: $1"
  echo "CHECK xprop FAIL no figure ($2)"
  exit 1
}

[ -f "$design" ] || fail "no $design" "cannot run"
[ -f "$bench" ] || fail "no $bench" "cannot run"
mkdir -p "$work" || fail "cannot make $work" "cannot run"

# ----------------------------------------------------------------------------
# Sources: design.json's files, then the simulation models, then the bench
# ----------------------------------------------------------------------------
python3 - "$design" > "$work/files.txt" <<'EOF' || fail "cannot read the files of $design" "cannot run"
import glob
import json
import sys

with open(sys.argv[1]) as stream:
    design = json.load(stream)
files = list(design["files"])
for model in sorted(glob.glob("rtl/sim/*.sv")):
    if model not in files:
        files.append(model)
print("\n".join(files))
EOF

for file in $(cat "$work/files.txt"); do
  [ -f "$file" ] || fail "no $file, named by $design" "cannot run"
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Icarus reports constructs it cannot take as "error" or "sorry ... not
# supported"; each such line names the file and line for the RTL's owner.
rm -f "$work/xprop.vvp"
iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" $(cat "$work/files.txt") "$bench" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$work/xprop.vvp" ]; then
  grep -E "error|Error" "$work/compile.log" | head -40
  fail "Icarus cannot compile the design; see $work/compile.log" "cannot run"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
# 460 cycles of the whole top take well under the time-out.
timeout 1200 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1
status=$?
grep "^XPROP cycle" "$work/sim.log"
result=$(grep "^XPROP RESULT" "$work/sim.log")
[ $status -eq 0 ] || fail "vvp stopped with status $status; see $work/sim.log" "cannot run"
[ -n "$result" ] || fail "no result line in $work/sim.log" "cannot run"

cycles=$(echo "$result" | sed -n 's/.*cycles=\([0-9]*\).*/\1/p')
unknown=$(echo "$result" | sed -n 's/.*unknown=\([0-9]*\).*/\1/p')
valid=$(echo "$result" | sed -n 's/.*valid=\([0-9]*\).*/\1/p')
[ -n "$cycles" ] && [ -n "$unknown" ] && [ -n "$valid" ] || fail "unparsed result line: $result" "cannot run"
[ "$cycles" -gt 0 ] || fail "no cycle was checked" "cannot run"

echo "xprop: $result"
if [ "$unknown" -ne 0 ]; then
  echo "CHECK xprop FAIL $unknown unknown output bits in $cycles cycles after reset"
  exit 1
fi

# Without a valid output the data bits were never driven by a sample
[ "$valid" -gt 0 ] || fail "cor_valid never rose, so the stimulus reached no output" "stimulus ineffective"
echo "CHECK xprop PASS 0 unknown output bits in $cycles cycles after reset"
exit 0

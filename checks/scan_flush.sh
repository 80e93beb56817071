#!/bin/sh
# ============================================================================
# scan_flush.sh : flush of every scan chain of a netlist
# ============================================================================
# Usage: checks/scan_flush.sh LEVEL [NETLIST [BLOCK_NETLIST]]   (from the project's root)
#   LEVEL tiac_tile or tiac_top; netlists default to the sign-off runs' final.v.
#   SCAN_CYCLES sets the shift cycles (4096), WORK the build folder.

level=${1:-tiac_tile}
work=${WORK:-build/checks/scan_flush/$level}
cycles=${SCAN_CYCLES:-4096}

fail() {
  echo "scan_flush: $1"
  echo "CHECK scan_flush FAIL no figure ($2)"
  exit 1
}

# ----------------------------------------------------------------------------
# Level: netlists, chain count and the bench's wrapper
# ----------------------------------------------------------------------------
case "$level" in
  tiac_tile)
    netlist=${2:-build/signoff/tiac_tile/layout/final.v}
    block_netlist=""
    chains=4
    wrapper=tests/checks/scan_flush_tile_dut.sv
    ;;
  tiac_top)
    netlist=${2:-build/signoff/tiac_top/layout/final.v}
    block_netlist=${3:-build/signoff/tiac_tile/layout/final.v}
    chains=40
    wrapper=tests/checks/scan_flush_top_dut.sv
    ;;
  *)
    fail "LEVEL is $level, not tiac_tile or tiac_top" "cannot run"
    ;;
esac

for file in $netlist $block_netlist $wrapper tests/checks/scan_flush_tb.sv; do
  [ -f "$file" ] || fail "no $file" "cannot run"
done
mkdir -p "$work" || fail "cannot make $work" "cannot run"

# ----------------------------------------------------------------------------
# Build: kit cells from Liberty, the clock gate and SRAM models, the netlists
# ----------------------------------------------------------------------------
sh checks/cell_models.sh build/checks/cells || fail "no cell models" "cannot run"

# Each module is kept whole (-fno-inline), so the eight tiles share code.
rm -rf "$work/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -fno-inline \
  --top-module scan_flush_tb -GCHAINS=$chains -Mdir "$work/obj" \
  build/checks/cells/cells.v rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/ICGx4_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv \
  $netlist $block_netlist $wrapper tests/checks/scan_flush_tb.sv \
  > "$work/build.log" 2>&1
[ -x "$work/obj/Vscan_flush_tb" ] || fail "Verilator failed; see $work/build.log" "cannot run"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
rm -f "$work/trace.txt"
"$work/obj/Vscan_flush_tb" +cycles=$cycles +trace="$work/trace.txt" > "$work/sim.log" 2>&1
grep -q "SCAN FLUSH DONE" "$work/sim.log" || fail "the shift did not finish; see $work/sim.log" "cannot run"

# ----------------------------------------------------------------------------
# Judge: each chain gives back its input after its length, every stage
# inverting, and the chains hold every scan flop of the netlist
# ----------------------------------------------------------------------------
python3 - "$work/trace.txt" "$chains" "$level" $netlist $block_netlist <<'EOF'
import re
import sys

import numpy

sys.path.insert(0, "checks")
import slvt_share

trace, chains, level = sys.argv[1], int(sys.argv[2]), sys.argv[3]
netlists = sys.argv[4:]

# The shortest run of bits that must agree after the lag
COMPARED = 256


def finish(verdict, figure):
    print(f"CHECK scan_flush {verdict} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


# Trace: one line a cycle, bit strings with chain 0 on the right
applied = []
seen = []
with open(trace) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
            print(f"scan_flush: unparsed trace line {number}: {line.strip()!r}")
            finish("FAIL", "no figure (cannot run)")
        applied.append([int(bit) for bit in reversed(fields[0])])
        seen.append([int(bit) if bit in "01" else 2 for bit in reversed(fields[1])])
applied = numpy.array(applied, dtype=numpy.int8)
seen = numpy.array(seen, dtype=numpy.int8)
cycles = len(applied)

# Scan flops of the flattened netlist. Spare flops (instances named
# spare_*, scripts/spare_cells.tcl) stand outside the chains with their
# inputs tied: each module counts them as a cell of their own, so that the
# flattening multiplies them by the module's copies.
SPARE_FLOP = re.compile(r"\b(SDFH\w*)\s+\\?spare_[\w$]*\s*\(")
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
text = "".join(open(path).read() for path in netlists)
try:
    modules = slvt_share.parse_verilog(text)
    for found in MODULE.finditer(text):
        spares = len(SPARE_FLOP.findall(found.group(2)))
        if spares and found.group(1) in modules:
            modules[found.group(1)]["spare SDFH"] = spares
    _, cells = slvt_share.flatten_verilog(modules, level)
except (slvt_share.CannotJudge, IndexError) as error:
    print(f"scan_flush: cannot count the scan flops: {error}")
    finish("FAIL", "no figure (cannot run)")
spare_flops = cells.get("spare SDFH", 0)
scan_flops = sum(count for cell, count in cells.items() if cell.startswith("SDFH")) - spare_flops

lengths = []
broken = []
for chain in range(chains):
    found = None
    for lag in range(1, cycles - COMPARED + 1):
        source = applied[:cycles - lag, chain]
        result = seen[lag:, chain]
        if numpy.array_equal(result, source) or numpy.array_equal(result, 1 - source):
            found = (lag, int(result[0] != source[0]))
            break
    if found is None:
        broken.append(chain)
        print(f"scan_flush: chain {chain}: no lag up to {cycles - COMPARED} cycles gives the input back")
        continue
    lag, inverted = found
    # SDFH has only QN, so a chain of odd length inverts
    if inverted != lag % 2:
        broken.append(chain)
        print(f"scan_flush: chain {chain}: length {lag}, {'inverted' if inverted else 'not inverted'}, expected the opposite")
        continue
    lengths.append(lag)
    print(f"scan_flush: chain {chain}: length {lag}, {'inverted' if inverted else 'not inverted'}")

total = sum(lengths)
print(f"scan_flush: {total} flops on the chains, {scan_flops} scan flops in the netlist, {spare_flops} spare flops apart")
if broken:
    finish("FAIL", f"{len(broken)} of {chains} chains broken, first {broken[0]}")
if total != scan_flops:
    finish("FAIL", f"chains hold {total} of {scan_flops} scan flops ({spare_flops} spare flops apart)")
finish("PASS", f"{chains} chains flushed, {total} flops, longest {max(lengths)}, {spare_flops} spare flops apart")
EOF

#!/bin/sh
# ============================================================================
# scan_flush.sh : flush of every scan chain of a netlist
# ============================================================================
# Usage: checks/scan_flush.sh LEVEL [NETLIST [BLOCK_NETLIST]]   (from the project's root)
#   LEVEL tiac_tile or tiac_top; netlists default to the sign-off runs' final.v
#   under SIGNOFF_TOP (build/signoff/tiac_top; the ECO top's is
#   build/signoff/tiac_top_eco) and SIGNOFF_TILE (build/signoff/tiac_tile).
#   SCAN_CYCLES sets the shift cycles (4096), WORK the build folder.
#   CHAIN_LIST names a chain list written by the flow (scan_chains.txt:
#   "chain N LENGTH CLOCK", then one flop a line); each chain it lists must
#   flush at its listed length. Without it no list is read.
#
# The chains are learnt from the netlist by simulation: random bits go in
# at every scan input, and each chain's length is the lag after which its
# scan output gives them back. A chain that the ECO makes longer (the
# ring_clk chain 39 with a spare flop put to use) is measured as it is.

level=${1:-tiac_tile}
work=${WORK:-build/checks/scan_flush/$level}
cycles=${SCAN_CYCLES:-4096}
signoff_top=${SIGNOFF_TOP:-build/signoff/tiac_top}
signoff_tile=${SIGNOFF_TILE:-build/signoff/tiac_tile}
chain_list=${CHAIN_LIST:-}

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
    netlist=${2:-$signoff_tile/layout/final.v}
    block_netlist=""
    chains=4
    wrapper=tests/checks/scan_flush_tile_dut.sv
    ;;
  tiac_top)
    netlist=${2:-$signoff_top/layout/final.v}
    block_netlist=${3:-$signoff_tile/layout/final.v}
    chains=40
    wrapper=tests/checks/scan_flush_top_dut.sv
    ;;
  *)
    fail "LEVEL is $level, not tiac_tile or tiac_top" "cannot run"
    ;;
esac

for file in $netlist $block_netlist $chain_list $wrapper tests/checks/scan_flush_tb.sv; do
  [ -f "$file" ] || fail "no $file" "cannot run"
done
echo "scan_flush: $level, netlists $netlist $block_netlist"
[ -n "$chain_list" ] && echo "scan_flush: chain list $chain_list"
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
python3 - "$work/trace.txt" "$chains" "$level" "$chain_list" $netlist $block_netlist <<'EOF'
import re
import sys

import numpy

sys.path.insert(0, "checks")
import slvt_share

trace, chains, level, chain_list = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
netlists = sys.argv[5:]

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

# Scan flops of the flattened netlist. A spare flop (scripts/spare_cells.tcl:
# an instance named spare_*) stands outside the chains while its clock pin
# is tied: its CLK net is driven by a tie cell, or is a constant, as
# checks/flat_timing.tcl reads it. Each module counts those as a cell of
# their own, so that the flattening multiplies them by the module's copies.
# A spare flop with a clock (one that a metal-only ECO has put to use) is a
# scan flop and must be on a chain.
DECLARATIONS = slvt_share.DECLARATIONS | {"module"}
CONSTANT = re.compile(r"^[0-9]*'[sS]?[bB][01]+$")


def instances(text):
    """(module, master, name, {pin: net}) of every instance of a netlist."""
    stream = list(slvt_share.tokens(text))
    module = None
    index = 0
    while index < len(stream):
        if stream[index] == "endmodule":
            module = None
            index += 1
            continue
        end = index
        depth = 0
        while end < len(stream) and (stream[end] != ";" or depth):
            if stream[end] in "({[":
                depth += 1
            elif stream[end] in ")}]":
                depth -= 1
            end += 1
        statement = stream[index:end]
        index = end + 1
        if not statement:
            continue
        if statement[0] == "module":
            module = statement[1]
            continue
        if statement[0] in DECLARATIONS or module is None or len(statement) < 3 or statement[1] == "#":
            continue
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == "." and position + 2 < len(statement) and statement[position + 2] == "(":
                depth = 0
                net = []
                for cursor in range(position + 2, len(statement)):
                    if statement[cursor] == "(":
                        depth += 1
                        if depth == 1:
                            continue
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net.append(statement[cursor])
                pins[statement[position + 1]] = "".join(net)
                position = cursor + 1
            else:
                position += 1
        yield module, statement[0], statement[1].lstrip("\\"), pins


text = "".join(open(path).read() for path in netlists)
tied_spares = {}
used_spares = []
try:
    modules = slvt_share.parse_verilog(text)
    tie_nets = {}
    flops = []
    for module, master, name, pins in instances(text):
        if master.startswith("TIE"):
            tie_nets.setdefault(module, set()).update(net for net in pins.values() if net)
        elif master.startswith("SDFH") and name.split("/")[-1].startswith("spare_"):
            flops.append((module, name, pins.get("CLK", "")))
    for module, name, clock in flops:
        if clock and (clock in tie_nets.get(module, set()) or CONSTANT.match(clock)):
            tied_spares[module] = tied_spares.get(module, 0) + 1
        else:
            used_spares.append(f"{module}/{name}")
    for module, count in tied_spares.items():
        if module in modules:
            modules[module]["spare SDFH"] = count
    _, cells = slvt_share.flatten_verilog(modules, level)
except (slvt_share.CannotJudge, IndexError) as error:
    print(f"scan_flush: cannot count the scan flops: {error}")
    finish("FAIL", "no figure (cannot run)")
spare_flops = cells.get("spare SDFH", 0)
scan_flops = sum(count for cell, count in cells.items() if cell.startswith("SDFH")) - spare_flops
for name in used_spares:
    print(f"scan_flush: spare flop {name} has a clock, counted as a scan flop")

# The chain list, where given: {chain: length}
listed = {}
if chain_list:
    try:
        with open(chain_list) as stream:
            for line in stream:
                found = re.match(r"^chain (\d+) (\d+) (\S+)$", line)
                if found:
                    listed[int(found.group(1))] = int(found.group(2))
                elif not re.match(r"^\s+\S+$", line):
                    raise ValueError(f"unparsed line {line.strip()!r}")
    except (OSError, ValueError) as error:
        print(f"scan_flush: cannot read the chain list {chain_list}: {error}")
        finish("FAIL", "no figure (cannot run)")
    if not listed or max(listed) >= chains:
        print(f"scan_flush: the chain list {chain_list} lists chains {sorted(listed)}, not within 0 to {chains - 1}")
        finish("FAIL", "no figure (cannot run)")

lengths = []
broken = []
off_list = []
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
    if chain in listed and listed[chain] != lag:
        off_list.append(chain)
        print(f"scan_flush: chain {chain}: length {lag}, the chain list gives {listed[chain]}")

total = sum(lengths)
print(f"scan_flush: {total} flops on the chains, {scan_flops} scan flops in the netlist, {spare_flops} spare flops apart")
if listed:
    print(f"scan_flush: {len(listed)} chains of the chain list compared with their flushed length")
if broken:
    finish("FAIL", f"{len(broken)} of {chains} chains broken, first {broken[0]}")
if off_list:
    finish("FAIL", f"{len(off_list)} of {len(listed)} listed chains off their listed length, first {off_list[0]}")
if total != scan_flops:
    finish("FAIL", f"chains hold {total} of {scan_flops} scan flops ({spare_flops} spare flops apart)")
finish("PASS", f"{chains} chains flushed, {total} flops, longest {max(lengths)}, {spare_flops} spare flops apart")
EOF

#!/usr/bin/env python3
# ============================================================================
# make_eco_spare_case.py : a top netlist with one spare flop put to use
# ============================================================================
# Usage: tests/cases/checks/make_eco_spare_case.py TOP_NETLIST CHAIN_LIST
#            OUT_NETLIST OUT_CHAIN_LIST [--spare NAME] [--chain N] [--off-chain]
#
# Writes a copy of a top's final netlist in which one spare flop
# (scripts/spare_cells.tcl, default spare_ring0_dff_0) is connected as a
# register, in the shape of release 1.4's ECO: its CLK, D and SE from the
# first flop of chain N (default 39, the ring_clk chain, so the clock is a
# ring_clk leaf net), and the chain's first place: the spare takes that
# flop's SI, and that flop takes the spare's QN. The chain list is written
# again with the chain one flop longer and the spare first.
# With --off-chain the spare gets its clock, D and SE the same way but stays
# off the chain (its SI stays tied), and the chain list is copied unchanged:
# the bad case that checks/scan_flush.sh must fail.
# The inputs are read only; nothing is committed from the outputs.

import argparse
import re
import sys

NEW_NET = "eco_spare_scan"


def statement_span(text, name):
    """Start and end (after ';') of the instance statement named name."""
    escaped = "\\" + name + " " if re.search(r"[^\w$]", name) else name + " "
    found = re.search(r"\n\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"make_eco_spare_case: no instance {name} in the netlist")
    end = text.index(";", found.end())
    return found.start() + 1, end + 1


def pins(statement):
    """{pin: net} of one instance statement. An escaped name keeps the space
    that ends it, so that it can stand before a parenthesis again."""
    found = {}
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", statement):
        net = net.strip()
        found[pin] = net + " " if net.startswith("\\") else net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("out_netlist")
    parser.add_argument("out_chain_list")
    parser.add_argument("--spare", default="spare_ring0_dff_0")
    parser.add_argument("--chain", type=int, default=39)
    parser.add_argument("--off-chain", action="store_true")
    args = parser.parse_args()

    # The chain's first flop, in the chain list's (database) spelling
    lines = open(args.chain_list).read().splitlines()
    header = None
    for index, line in enumerate(lines):
        found = re.match(r"^chain (\d+) (\d+) (\S+)$", line)
        if found and int(found.group(1)) == args.chain:
            header = index
            length, clock = int(found.group(2)), found.group(3)
    if header is None:
        raise SystemExit(f"make_eco_spare_case: no chain {args.chain} in {args.chain_list}")
    first = lines[header + 1].strip()
    first_netlist = first.replace("\\[", "[").replace("\\]", "]")

    text = open(args.netlist).read()
    start, end = statement_span(text, first_netlist)
    first_statement = text[start:end]
    first_pins = pins(first_statement)
    for pin in ("CLK", "D", "SE", "SI"):
        if pin not in first_pins:
            raise SystemExit(f"make_eco_spare_case: {first} has no {pin} connection")

    spare_start, spare_end = statement_span(text, args.spare)
    spare_statement = text[spare_start:spare_end]
    master = spare_statement.split()[0]
    if not master.startswith("SDFH"):
        raise SystemExit(f"make_eco_spare_case: {args.spare} is a {master}, not a scan flop")
    spare_pins = pins(spare_statement)

    if args.off_chain:
        connected = (f"{master} {args.spare} (.CLK({first_pins['CLK']}),\n"
                     f"    .D({first_pins['D']}),\n    .SE({first_pins['SE']}),\n"
                     f"    .SI({spare_pins['SI']}));")
        edits = [(spare_start, spare_end, connected)]
    else:
        connected = (f"{master} {args.spare} (.CLK({first_pins['CLK']}),\n"
                     f"    .D({first_pins['D']}),\n    .SE({first_pins['SE']}),\n"
                     f"    .SI({first_pins['SI']}),\n    .QN({NEW_NET}));")
        rewired = re.sub(r"\.SI\([^()]*\)", f".SI({NEW_NET})", first_statement, count=1)
        edits = [(start, end, rewired), (spare_start, spare_end, connected)]

    # Later edits first, so the earlier offsets hold
    for edit_start, edit_end, new in sorted(edits, reverse=True):
        text = text[:edit_start] + new + text[edit_end:]
    if not args.off_chain:
        first_wire = text.index("\n wire ")
        text = text[:first_wire] + f"\n wire {NEW_NET};" + text[first_wire:]
        lines[header] = f"chain {args.chain} {length + 1} {clock}"
        lines.insert(header + 1, f"  {args.spare}")

    with open(args.out_netlist, "w") as stream:
        stream.write(text)
    with open(args.out_chain_list, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    where = "off every chain" if args.off_chain else f"first on chain {args.chain}"
    print(f"make_eco_spare_case: {args.spare} clocked by {first_pins['CLK']}, {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# clock_power.py : sign-off's clock power of the top by cell group
# ============================================================================
# Usage: scripts/clock_power.py NETLIST FOLDER
#   NETLIST is the top's final netlist (build/tiac_top/final.v), FOLDER
#   sign-off's folder of the top (build/signoff/tiac_top). The clock cells
#   are those of the clk and ring_clk networks as scripts/clock_cells.py
#   traces them; their power comes from FOLDER/power/instances.tsv and is
#   set against report.json's clock_power_mw. Groups by instance name are
#   labels for the record only: membership comes from the trace.
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_cells  # noqa: E402

CLOCKS = ["clk", "ring_clk"]
NAME_GROUPS = ["leafbuf", "balancebuf", "clkbuf", "trunk", "clkload"]


def fail(text):
    print(f"clock_power: FAIL {text}")
    sys.exit(1)


def name_group(instance):
    leaf = instance.lstrip("\\").rsplit("/", 1)[-1]
    for group in NAME_GROUPS:
        if leaf.startswith(group):
            return group + "_*"
    return "other"


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_power.py NETLIST FOLDER")
    netlist_path, folder = sys.argv[1:]
    instances_path = os.path.join(folder, "power", "instances.tsv")
    report_path = os.path.join(folder, "report.json")
    for path in (netlist_path, instances_path, report_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    try:
        cells = {}
        for path in clock_cells.kit_liberty_files():
            clock_cells.read_liberty(path, cells)
        with open(netlist_path) as handle:
            netlist = clock_cells.Netlist(handle.read())
        network = {}
        for clock in CLOCKS:
            found, _, _ = clock_cells.trace(netlist, cells, {"tiac_tile": "clk"}, clock)
            for name, entry in found.items():
                network[name] = entry + (clock,)
    except clock_cells.CannotCount as error:
        fail(str(error))

    # Instance names in the power list carry no Verilog escape
    power = {}
    with open(instances_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{instances_path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{instances_path} line {number}: {len(fields)} fields")
            power[fields[0]] = float(fields[total_column])

    groups = defaultdict(lambda: [0, 0.0])
    kinds = defaultdict(lambda: [0, 0.0])
    total = 0.0
    for name, (master, kind, clock) in network.items():
        plain = re.sub(r"^\\", "", name)
        if plain not in power:
            fail(f"clock cell {plain} is not in {instances_path}")
        watts = power[plain]
        total += watts
        groups[(clock, name_group(plain))][0] += 1
        groups[(clock, name_group(plain))][1] += watts
        kinds[(clock, kind, master)][0] += 1
        kinds[(clock, kind, master)][1] += watts

    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "clock_power_mw" not in figures:
        fail(f"{report_path} has no clock_power_mw")

    print(f"clock_power: {netlist_path}, {instances_path}")
    print()
    print("Clock-network cells by instance name (a label only), power from sign-off's workload:")
    print(f"{'clock':<9} {'name':<13} {'cells':>6} {'mW':>9}")
    for (clock, group), (count, watts) in sorted(groups.items()):
        print(f"{clock:<9} {group:<13} {count:>6} {watts * 1e3:>9.3f}")
    print()
    print("By kind and master:")
    print(f"{'clock':<9} {'kind':<9} {'master':<26} {'cells':>6} {'mW':>9}")
    for (clock, kind, master), (count, watts) in sorted(kinds.items()):
        print(f"{clock:<9} {kind:<9} {master:<26} {count:>6} {watts * 1e3:>9.3f}")
    print()
    print(f"clock-network cells {len(network)}: {total * 1e3:.3f} mW; sign-off's clock_power_mw "
          f"{figures['clock_power_mw']:.3f} mW, macro_power_mw {figures.get('macro_power_mw', float('nan')):.3f} mW, "
          f"power_mw {figures.get('power_mw', float('nan')):.3f} mW")


if __name__ == "__main__":
    main()

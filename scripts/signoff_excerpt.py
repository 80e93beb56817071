#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short excerpt of a level's sign-off reports
# ============================================================================
# Usage: scripts/signoff_excerpt.py LEVEL FOLDER RUN > runs/LEVEL_signoff.txt
#   FOLDER is sign-off's folder of the level (build/signoff/LEVEL), RUN the
#   run that made it. Reads report.json and, for each mode, the slow
#   corner's setup report and the fast corner's hold report with their
#   per-endpoint slack lists (sta.tsv). Any missing file, mode or path, or a
#   line that does not parse, stops the script with exit 1.
import json
import os
import sys

MODES = ["func", "shift"]
CLOCK = "clk"


def fail(text):
    print(f"signoff_excerpt: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def instance_of(pin):
    # A port has no instance; names hold no escaped separator in these lists
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------
def print_checks(report):
    print("== checks (status, items passed, time of the check)")
    passed = []
    not_applicable = []
    for name, check in report["checks"].items():
        status = check["status"]
        label = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A"}.get(status, status.upper())
        items = check["items"]
        if status == "n/a":
            not_applicable.append(name)
            print(f"{label:<5} {name:<12} {'; '.join(check['notes'])}")
            continue
        if status == "pass":
            passed.append(name)
        good = sum(1 for item in items if item["status"] == "pass")
        print(f"{label:<5} {name:<12} {good} of {len(items)} items passed, {check['seconds']:.0f} s")
        for item in items:
            if item["status"] != "pass":
                print(f"      {item['status']} {item['name']}: {item['text'][:300]}")

    recorded = []
    for check in report["checks"].values():
        for name, figure in check["figures"].items():
            if figure.get("recorded"):
                recorded.append(f"{name}={figure['value']:.5g}")
    print("figures (those recorded in runs/signoff.csv): " + " ".join(recorded))
    print(f"verdict {report['verdict']} {report['name']}: {len(passed)} passed; "
          f"not applicable: {', '.join(not_applicable)}")


# ----------------------------------------------------------------------------
# Worst clk register-to-register path
# ----------------------------------------------------------------------------
def read_facts(path):
    """Sinks of each clock and the per-endpoint slack lines of one corner."""
    sinks = {}
    slacks = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                fail(f"{path} line {number}: sink line with {len(fields)} fields")
            sinks.setdefault(fields[1], set()).add(instance_of(fields[2]))
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path} line {number}: slack line with {len(fields)} fields")
            side, role, is_port, slack, end, start = fields[1:]
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path} line {number}: slack '{slack}' is not a number")
            slacks.append((side, role, is_port == "1", value, end, start))
    return sinks, slacks


def worst_register_path(facts_path, side, role):
    """Worst slack, endpoint, startpoint and the clock's registers."""
    sinks, slacks = read_facts(facts_path)
    registers = sinks.get(CLOCK, set())
    if not registers:
        fail(f"{facts_path}: no sink of {CLOCK}")
    best = None
    for entry_side, entry_role, is_port, slack, end, start in slacks:
        if entry_side != side or entry_role != role or is_port:
            continue
        if instance_of(end) not in registers or instance_of(start) not in registers:
            continue
        if best is None or slack < best[0]:
            best = (slack, end, start)
    if best is None:
        fail(f"{facts_path}: no {role} path between {CLOCK} registers")
    return best + (registers,)


def report_paths(path):
    """Full paths of a report_checks listing, each with its group and ends."""
    paths = []
    current = None
    for line in read_text(path).splitlines():
        if line.startswith("Startpoint:"):
            current = {"lines": [], "start": line.split()[1]}
            paths.append(current)
        if current is None:
            continue
        current["lines"].append(line)
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        if line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
    for entry in paths:
        if "end" not in entry or "group" not in entry:
            fail(f"{path}: a path without endpoint or group")
    return paths


def print_path(folder, mode, corner, role, side):
    base = os.path.join(folder, "timing", mode, corner)
    slack, end, start, registers = worst_register_path(os.path.join(base, "sta.tsv"), side, role)
    print()
    print(f"== {mode}: worst {CLOCK} register-to-register {role} path, {corner}")
    print(f"endpoint {end}, startpoint {start}, slack {slack * 1000:.1f} ps (sta.tsv)")
    report = os.path.join(base, f"{role}.rpt")
    outside = []
    for entry in report_paths(report):
        if entry["group"] != CLOCK:
            continue
        if entry["start"] == instance_of(start) and entry["end"] == instance_of(end):
            text = entry["lines"]
            while text and not text[-1].strip():
                text.pop()
            print("\n".join(text))
            return
        for name in (entry["start"], entry["end"]):
            if name not in registers and name not in outside:
                outside.append(name)
    print(f"Not printed in full: sign-off's {role}.rpt prints the five worst endpoints of each "
          f"group, and those of group {CLOCK} are paths from or to {', '.join(outside)}. "
          f"The full path is in runs/{os.path.basename(folder)}_final_paths.txt, from the "
          f"flow's timing of the same final database.")


def main():
    if len(sys.argv) != 4:
        fail("usage: signoff_excerpt.py LEVEL FOLDER RUN")
    level, folder, run = sys.argv[1:]
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    if report.get("name") != level:
        fail(f"{folder}/report.json is of {report.get('name')}, not {level}")

    print(f"Generated by: scripts/signoff_excerpt.py {level} {folder} {run}")
    print(f"Source: run {run}, sign-off's reports of {level} (report.json; timing/MODE/SS "
          f"and timing/MODE/FF: setup.rpt, hold.rpt, sta.tsv)")
    print(f"Registers are the flip-flops that sign-off lists as sinks of {CLOCK}; the tiles' and "
          f"SRAMs' pins are not among them. The path shown is that of the worst endpoint whose "
          f"worst {CLOCK} path starts at such a register. The asynchronous group's recovery and "
          f"removal paths are left out; report.json's slack figures cover every group.")
    print()
    print_checks(report)
    for mode in MODES:
        print_path(folder, mode, "SS", "setup", "max")
        print_path(folder, mode, "FF", "hold", "min")


if __name__ == "__main__":
    main()

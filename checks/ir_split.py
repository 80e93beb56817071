#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static IR drop of tile and top, shared
# ============================================================================
# Usage: checks/ir_split.py [TILE_REPORT TOP_REPORT]   (from the project's root)
# The reports default to report.json in the levels' sign-off folders:
# SIGNOFF_TILE (build/signoff/tiac_tile) and SIGNOFF_TOP
# (build/signoff/tiac_top; the ECO top's is build/signoff/tiac_top_eco).

import json
import os
import re
import sys

# The 3% per rail of the specification, shared equally by the two levels,
# because their drops add.
LEVEL_LIMIT_PCT = 1.5

DEFAULT_REPORTS = [
    ("tiac_tile", os.path.join(os.environ.get("SIGNOFF_TILE") or "build/signoff/tiac_tile", "report.json")),
    ("tiac_top",  os.path.join(os.environ.get("SIGNOFF_TOP") or "build/signoff/tiac_top", "report.json")),
]


class CannotJudge(Exception):
    pass


def worst_drop(level, path):
    """Worst static drop of the level over its rails, in % of the supply."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotJudge(f"{level}: cannot read {path}: {error}")

    if report.get("top") != level:
        raise CannotJudge(f"{level}: {path} is a report of {report.get('top')!r}")
    if report.get("early"):
        raise CannotJudge(f"{level}: {path} is an early run, with no IR drop")

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise CannotJudge(f"{level}: {path} has no ir check")
    if ir.get("status") == "error" or any(item.get("status") == "error" for item in ir.get("items", [])):
        raise CannotJudge(f"{level}: the ir check of {path} could not run")

    # Per rail: items named drop/NET, whose text starts with the figure
    rails = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not found:
            raise CannotJudge(f"{level}: unparsed item {item.get('name')}: {item.get('text')!r}")
        rails[item["name"][len("drop/"):]] = float(found.group(1))
    if len(rails) < 2:
        raise CannotJudge(f"{level}: {path} gives {len(rails)} rails, expected power and ground")

    # The figure is the maximum over the rails; both must agree
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CannotJudge(f"{level}: {path} has no figure ir_drop_pct")
    if abs(figure - max(rails.values())) > 1e-3 * max(1.0, figure):
        raise CannotJudge(f"{level}: figure {figure} differs from the rails' worst {max(rails.values())}")
    return rails


def main(argv):
    if len(argv) == 0:
        reports = DEFAULT_REPORTS
    elif len(argv) == 2:
        reports = [(DEFAULT_REPORTS[0][0], argv[0]), (DEFAULT_REPORTS[1][0], argv[1])]
    else:
        print("usage: checks/ir_split.py [TILE_REPORT TOP_REPORT]", file=sys.stderr)
        print("CHECK ir_split FAIL no figure (bad arguments)")
        return 1

    parts = []
    passed = True
    try:
        for level, path in reports:
            print(f"ir_split: {level} report {path}")
            rails = worst_drop(level, path)
            for rail, share in sorted(rails.items()):
                print(f"ir_split: {level} {rail} {share:.3f}% of the supply")
            worst = max(rails.values())
            passed = passed and worst <= LEVEL_LIMIT_PCT
            parts.append(f"{level} {worst:.3f}%")
    except CannotJudge as error:
        print(f"ir_split: {error}")
        print("CHECK ir_split FAIL no figure (cannot run)")
        return 1

    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK ir_split {verdict} {', '.join(parts)} (limit {LEVEL_LIMIT_PCT}% each)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# eco_free.py : nets in the way of the ECO's changed nets
# ============================================================================
# Usage: eco_free.py DRC_REPORT NETS [FREE]
#   DRC_REPORT  the route pass's violations (reports/eco_fn_drc.rpt)
#   NETS        the changed nets (eco_nets.txt)
#   FREE        the free nets of the round before, if any
# Prints, one a line, every net named in a violation but the supply nets,
# together with FREE's nets: the next route round routes them again from
# their pins on M1 to M4 (flow/eco_fn.tcl, route pass), a changed net too
# (a tie net's violations against itself stayed through the route rounds
# of trial t37).
# A report line that names a source the script cannot read stops it.

import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        print("eco_free: FAIL usage: eco_free.py DRC_REPORT NETS [FREE]")
        sys.exit(1)
    with open(sys.argv[2]) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    free = []
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as stream:
            free = [line.strip() for line in stream if line.strip()]
    with open(sys.argv[1]) as stream:
        for line in stream:
            if not line.strip().startswith("srcs:"):
                continue
            for source in line.split()[1:]:
                kind, _, name = source.partition(":")
                if kind == "net":
                    if name not in ("VDD", "VSS") and name not in free:
                        free.append(name)
                elif kind not in ("inst", "iterm", "bterm", "obs", "blockage"):
                    print(f"eco_free: FAIL unread source {source}")
                    sys.exit(1)
    for name in free:
        print(name)


if __name__ == "__main__":
    main()

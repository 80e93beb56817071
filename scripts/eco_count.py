#!/usr/bin/env python3
# ============================================================================
# eco_count.py : violations of a router report that concern the ECO
# ============================================================================
# Usage: eco_count.py DRC_REPORT LIST...
#   DRC_REPORT  the router's violations (reports/eco_fn_drc.rpt)
#   LIST        files of net names, one a line (the changed nets, the nets
#               that the round left free)
# Prints the number of violations that name a net of the lists. The route
# session holds the port nets above M4 as special shapes, and the router
# reports held shapes against each other there (end-of-line keep-out on
# M3 and M6 at the die's edge, trial t37; none of them names a routed
# net): those cannot change and are not counted. A violation without a
# source, or a source that the script cannot read, stops it.

import sys


def main():
    if len(sys.argv) < 3:
        print("eco_count: FAIL usage: eco_count.py DRC_REPORT LIST...")
        sys.exit(1)
    names = set()
    for path in sys.argv[2:]:
        with open(path) as stream:
            names |= {line.strip() for line in stream if line.strip()}
    count = 0
    violations = 0
    sources = None
    with open(sys.argv[1]) as stream:
        lines = stream.read().splitlines()
    for line in lines + ["violation type: end"]:
        text = line.strip()
        if text.startswith("violation type:"):
            if sources is not None:
                if not sources:
                    print("eco_count: FAIL a violation without sources")
                    sys.exit(1)
                if any(kind == "net" and name in names for kind, name in sources):
                    count += 1
                violations += 1
            sources = []
        elif text.startswith("srcs:"):
            if sources is None:
                print(f"eco_count: FAIL sources before a violation type: {text}")
                sys.exit(1)
            for source in text.split()[1:]:
                kind, _, name = source.partition(":")
                if kind not in ("net", "inst", "iterm", "bterm", "obs", "blockage"):
                    print(f"eco_count: FAIL unread source {source}")
                    sys.exit(1)
                sources.append((kind, name.replace("\\", "")))
    print(count)


if __name__ == "__main__":
    main()

"""boundary_gap.py : hold slack by the tile's views against flat timing.

Usage: python3 scripts/boundary_gap.py FLAT_TSV VIEW_TSV [DERATE_TSV] [COUNT]
FLAT_TSV and VIEW_TSV are tables of scripts/boundary_hold.tcl at one corner
(flat, and with the tiles by a view), DERATE_TSV the table of
scripts/boundary_derate.tcl at the same corner. For every tile pin timed
flat, the gap is the view's hold slack minus the flat hold slack, in ps.
Prints the COUNT pins (20) of least flat hold slack with both slacks, the
gap and, with DERATE_TSV, the gap derived for that pin of the tile (the
worse of its rise and fall); then the largest gap of inputs and outputs
and the number of pins whose gap exceeds the derived one. Fails when a pin
is missing from a table.
"""
import csv
import re
import sys


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    flat_path, view_path = sys.argv[1], sys.argv[2]
    derate_path = sys.argv[3] if len(sys.argv) > 3 and not sys.argv[3].isdigit() else None
    count = int(sys.argv[-1]) if sys.argv[-1].isdigit() else 20

    view = {row["pin"]: row for row in read(view_path)}
    derived = {}
    if derate_path:
        for row in read(derate_path):
            gap = float(row["gap_ps"])
            derived[row["pin"]] = max(gap, derived.get(row["pin"], gap))

    rows = []
    for row in read(flat_path):
        name = row["pin"]
        if name not in view:
            print("boundary_gap: FAIL %s not in %s" % (name, view_path))
            sys.exit(1)
        tile_pin = name.split("/", 1)[1]
        if derate_path and tile_pin not in derived:
            print("boundary_gap: FAIL %s not in %s" % (tile_pin, derate_path))
            sys.exit(1)
        flat = float(row["hold_ps"])
        by_view = float(view[name]["hold_ps"])
        direction = "out" if re.match(r"(nb_q\d_out|q_|rd_data|scan_out)", tile_pin) else "in"
        rows.append((flat, name, direction, by_view, by_view - flat, derived.get(tile_pin)))

    rows.sort()
    print("boundary_gap: %-26s %-3s %8s %8s %7s %8s" % ("pin", "dir", "view", "flat", "gap", "derived"))
    for flat, name, direction, by_view, gap, bound in rows[:count]:
        print("boundary_gap: %-26s %-3s %8.2f %8.2f %7.2f %8s"
              % (name, direction, by_view, flat, gap, "" if bound is None else "%.2f" % bound))
    for direction in ("in", "out"):
        chosen = [row for row in rows if row[2] == direction]
        if not chosen:
            continue
        worst = max(chosen, key=lambda row: row[4])
        over = [row for row in chosen if row[5] is not None and row[4] > row[5]]
        print("boundary_gap: %-3s %d pins, gap %.2f to %.2f ps (largest at %s), least flat slack %.2f ps, %s"
              % (direction, len(chosen), min(row[4] for row in chosen), worst[4], worst[1],
                 min(row[0] for row in chosen),
                 "%d over the derived gap" % len(over) if derate_path else "no derived gap read"))


if __name__ == "__main__":
    main()

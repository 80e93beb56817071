"""lib_arcs.py : setup and hold arcs of named pins in a Liberty view.

Usage: python3 scripts/lib_arcs.py LIB PIN [PIN ...]
       python3 scripts/lib_arcs.py --shift OLD_LIB NEW_LIB
Prints, for each pin, each timing group's type and its first values row
(rise, then fall), in the view's time unit. Fails when a pin or its
setup and hold groups are missing.

With --shift, prints for each timing type and edge how far the arcs of
NEW_LIB lie from those of OLD_LIB over all pins (first value of each
table, so the smallest load of a clock-to-output table): count, smallest,
mean and largest shift. Fails when the two views do not hold the same arcs.
"""
import re
import sys


def pin_block(text, pin):
    """Text of the pin's group, up to the next pin group."""
    start = text.find('pin("%s")' % pin)
    if start < 0:
        start = text.find("pin(%s)" % pin)
    if start < 0:
        return None
    end = text.find("pin(", start + 4)
    return text[start:end if end > 0 else len(text)]


def first_values(text):
    """{(pin, timing type, edge): first value} of every pin's timing groups."""
    arcs = {}
    starts = [match for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        block = text[match.start():end]
        for group in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind:
                continue
            for table in re.finditer(
                    r'\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^",]*)',
                    group):
                edge = "rise" if "rise" in table.group(1) else "fall"
                arcs[(match.group(1), kind.group(1), edge)] = float(table.group(2))
    return arcs


def shift(old_lib, new_lib):
    with open(old_lib) as handle:
        old = first_values(handle.read())
    with open(new_lib) as handle:
        new = first_values(handle.read())
    if not old or set(old) != set(new):
        print("lib_arcs: FAIL %d arcs in %s, %d in %s, %d in only one"
              % (len(old), old_lib, len(new), new_lib, len(set(old) ^ set(new))))
        sys.exit(1)
    groups = {}
    for key in old:
        groups.setdefault(key[1:], []).append(new[key] - old[key])
    print("lib_arcs: %-22s %-4s %6s %9s %9s %9s" % ("timing type", "edge", "arcs", "smallest", "mean", "largest"))
    for (kind, edge), shifts in sorted(groups.items()):
        print("lib_arcs: %-22s %-4s %6d %9.2f %9.2f %9.2f"
              % (kind, edge, len(shifts), min(shifts), sum(shifts) / len(shifts), max(shifts)))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--shift":
        shift(sys.argv[2], sys.argv[3])
        return
    lib, pins = sys.argv[1], sys.argv[2:]
    with open(lib) as handle:
        text = handle.read()
    failed = False
    for pin in pins:
        block = pin_block(text, pin)
        if block is None:
            print("lib_arcs: FAIL pin %s not in %s" % (pin, lib))
            failed = True
            continue
        kinds = set()
        for group in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            values = re.findall(r'values\s*\(\s*"([^"]*)"', group)
            if not kind or not values:
                continue
            kinds.add(kind.group(1))
            print("lib_arcs: %s %s %s" % (pin, kind.group(1), " ".join(v.strip() for v in values[:2])))
        if not {"setup_rising", "hold_rising"} <= kinds:
            print("lib_arcs: FAIL pin %s lacks a setup or hold arc" % pin)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

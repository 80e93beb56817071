"""lib_arcs.py : setup and hold arcs of named pins in a Liberty view.

Usage: python3 scripts/lib_arcs.py LIB PIN [PIN ...]
Prints, for each pin, each timing group's type and its first values row
(rise, then fall), in the view's time unit. Fails when a pin or its
setup and hold groups are missing.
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


def main():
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

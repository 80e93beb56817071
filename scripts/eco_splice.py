#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : the ECO's routed nets into the edited DEF
# ============================================================================
# Usage: eco_splice.py EDIT_DEF ROUTED_DEF NETS FREE OUT_DEF
#   EDIT_DEF    the edit pass's DEF (flow/eco_fn.tcl): every net of the base
#               with its wiring, the changed nets without wiring
#   ROUTED_DEF  the route pass's DEF: the changed nets routed as regular nets,
#               every other net special
#   NETS        the changed nets' names, one a line (eco_nets.txt)
#   FREE        the nets near the change that the router was free to move
#               on M2 to M4 (eco_free_nets.txt)
#   OUT_DEF     EDIT_DEF with each changed and free net's entry taken from
#               ROUTED_DEF, and the via definitions that the router added
#
# Both DEFs come from OpenROAD's writer, so a net's entry starts with a line
# "- NAME" inside NETS and ends with a line ";". Every changed and free net
# must be found once in each DEF, and ROUTED_DEF's NETS section must hold no
# other net; anything else stops the script.

import sys


def fail(text):
    print(f"eco_splice: FAIL {text}")
    sys.exit(1)


def section(lines, name):
    """Start and end line index of a DEF section (its header to END name)."""
    start = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if start is None and stripped.startswith(name + " ") and stripped.endswith(";"):
            start = index
        elif start is not None and stripped == "END " + name:
            return start, index
    fail(f"no section {name}")


def entries(lines, start, end):
    """Net or via entries of a section: name, first and last line index."""
    found = []
    index = start + 1
    while index < end:
        stripped = lines[index].strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
                if index >= end:
                    fail(f"entry {name} has no end")
            found.append((name, first, index))
        elif stripped:
            fail(f"unparsed line {index + 1}: {stripped[:60]}")
        index += 1
    return found


def main():
    if len(sys.argv) != 6:
        fail("usage: eco_splice.py EDIT_DEF ROUTED_DEF NETS FREE OUT_DEF")
    edit_path, routed_path, nets_path, free_path, out_path = sys.argv[1:]
    with open(edit_path) as stream:
        edit = stream.read().split("\n")
    with open(routed_path) as stream:
        routed = stream.read().split("\n")
    with open(nets_path) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    with open(free_path) as stream:
        free = [line.strip() for line in stream if line.strip()]
    spliced = changed + free

    # The routed nets, by name
    start, end = section(routed, "NETS")
    routed_nets = {}
    for name, first, last in entries(routed, start, end):
        routed_nets[name] = routed[first:last + 1]
    missing = [name for name in spliced if name not in routed_nets]
    if missing:
        fail(f"{len(missing)} changed or free nets not in the routed DEF, first {missing[0]}")
    extra = [name for name in routed_nets if name not in spliced]
    if extra:
        fail(f"{len(extra)} nets of the routed DEF are neither changed nor free, first {extra[0]}")
    unrouted = [name for name in spliced if not any("ROUTED" in line for line in routed_nets[name])]

    # Via definitions that the router added
    routed_vias = {}
    if any(line.startswith("VIAS ") for line in routed):
        start, end = section(routed, "VIAS")
        for name, first, last in entries(routed, start, end):
            routed_vias[name] = routed[first:last + 1]
    new_vias = []
    if routed_vias:
        known = set()
        if any(line.startswith("VIAS ") for line in edit):
            start, end = section(edit, "VIAS")
            known = {name for name, first, last in entries(edit, start, end)}
        new_vias = [name for name in routed_vias if name not in known]

    # Output: the edit DEF, its changed nets' entries replaced
    start, end = section(edit, "NETS")
    replace = {}
    for name, first, last in entries(edit, start, end):
        if name in routed_nets:
            if name in replace:
                fail(f"net {name} appears twice in the edited DEF")
            replace[name] = (first, last)
    if len(replace) != len(spliced):
        lost = [name for name in spliced if name not in replace]
        fail(f"{len(lost)} changed or free nets not in the edited DEF, first {lost[0]}")
    by_first = {first: (name, last) for name, (first, last) in replace.items()}
    out = []
    index = 0
    while index < len(edit):
        if index in by_first:
            name, last = by_first[index]
            out.extend(routed_nets[name])
            index = last + 1
            continue
        line = edit[index]
        if new_vias and line.startswith("VIAS "):
            count = int(line.split()[1])
            out.append(f"VIAS {count + len(new_vias)} ;")
            index += 1
            continue
        if new_vias and line.strip() == "END VIAS":
            for name in new_vias:
                out.extend(routed_vias[name])
        out.append(line)
        index += 1
    if new_vias and not any(line.startswith("VIAS ") for line in edit):
        fail("the router added vias and the edited DEF has no VIAS section")
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))
    print(f"eco_splice: {len(replace)} nets spliced, {len(unrouted)} without wiring, "
          f"{len(new_vias)} via definitions added")
    if unrouted:
        fail(f"{len(unrouted)} spliced nets have no wiring, first {unrouted[0]}")
    print("eco_splice: PASS")


if __name__ == "__main__":
    main()

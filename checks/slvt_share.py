#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ============================================================================
# Usage: checks/slvt_share.py FILE [TOP]   (a Verilog netlist or a DEF)

import re
import sys

# The specification's limit
SLVT_LIMIT_PCT = 25.0

# Standard cells end in the threshold flavour: L, R or SL
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")

# Physical-only cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

# Statements of a module body that declare and do not instantiate
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri",
                "supply0", "supply1", "assign", "parameter", "localparam",
                "defparam", "genvar", "integer", "specify", "endspecify"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"[^"]*")
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>[0-9]*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|[0-9][0-9_]*)
  | (?P<symbol>[()\[\]{},;:.#=+\-*/&|^~!<>?@`])
""", re.S | re.X)


class CannotJudge(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise CannotJudge(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        position = found.end()
        if found.lastgroup not in ("space", "comment", "attribute"):
            yield found.group()


def parse_verilog(text):
    """{module: ({cell: count}, {child module: count})} of a structural netlist."""
    modules = {}
    stream = list(tokens(text))
    index = 0
    while index < len(stream):
        if stream[index] != "module":
            raise CannotJudge(f"unexpected {stream[index]!r} outside a module")
        name = stream[index + 1]
        cells = {}
        index += 2

        # Skip the port list up to its semicolon
        while stream[index] != ";":
            index += 1
        index += 1

        # Body: one statement a semicolon, up to endmodule
        while stream[index] != "endmodule":
            head = stream[index]
            end = index
            depth = 0
            while stream[end] != ";" or depth:
                if stream[end] in "({[":
                    depth += 1
                elif stream[end] in ")}]":
                    depth -= 1
                end += 1
            if head not in DECLARATIONS:
                # An instance: TYPE [#( ... )] NAME ( ... )
                statement = stream[index:end]
                type_ok = re.fullmatch(r"[A-Za-z_\\][^\s]*", head) is not None
                open_at = 1
                if len(statement) > 1 and statement[1] == "#":
                    depth = 0
                    for position in range(2, len(statement)):
                        if statement[position] == "(":
                            depth += 1
                        elif statement[position] == ")":
                            depth -= 1
                            if depth == 0:
                                open_at = position + 1
                                break
                shape_ok = (len(statement) > open_at + 1 and statement[open_at + 1] == "("
                            and statement[-1] == ")")
                if not (type_ok and shape_ok):
                    raise CannotJudge(f"unparsed statement in {name}: {' '.join(statement[:8])}")
                cells[head] = cells.get(head, 0) + 1
            index = end + 1
        modules[name] = cells
        index += 1
    return modules


def flatten_verilog(modules, top):
    """{cell: count} of the whole hierarchy under top."""
    if top is None:
        children = {child for cells in modules.values() for child in cells if child in modules}
        roots = [name for name in modules if name not in children]
        if len(roots) != 1:
            raise CannotJudge(f"no single top module ({', '.join(roots)}); name one")
        top = roots[0]
    if top not in modules:
        raise CannotJudge(f"no module {top}")

    totals = {}

    def visit(name, copies, path):
        if name in path:
            raise CannotJudge(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                visit(cell, copies * count, path + [name])
            else:
                totals[cell] = totals.get(cell, 0) + copies * count

    visit(top, 1, [])
    return top, totals


def parse_def(text):
    """{cell: count} of the COMPONENTS section of a DEF."""
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not found:
        raise CannotJudge("no COMPONENTS section")
    declared = int(found.group(1))
    totals = {}
    listed = 0
    for entry in found.group(2).split(";"):
        if not entry.strip():
            continue
        component = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not component:
            raise CannotJudge(f"unparsed component: {entry.strip()[:60]!r}")
        totals[component.group(2)] = totals.get(component.group(2), 0) + 1
        listed += 1
    if listed != declared:
        raise CannotJudge(f"COMPONENTS declares {declared} and lists {listed}")
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return (name.group(1) if name else "?"), totals


def main(argv):
    if len(argv) not in (1, 2):
        print("usage: checks/slvt_share.py FILE [TOP]", file=sys.stderr)
        print("CHECK slvt_share FAIL no figure (bad arguments)")
        return 1
    path = argv[0]

    try:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CannotJudge(f"cannot read {path}: {error}")
        if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
            top, totals = parse_def(text)
        else:
            top, totals = flatten_verilog(parse_verilog(text), argv[1] if len(argv) == 2 else None)
    except IndexError:
        print(f"slvt_share: {path}: the netlist ends inside a module or statement")
        print("CHECK slvt_share FAIL no figure (cannot run)")
        return 1
    except CannotJudge as error:
        print(f"slvt_share: {path}: {error}")
        print("CHECK slvt_share FAIL no figure (cannot run)")
        return 1

    # Count by flavour; macros and blocks are reported, not counted
    flavours = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    others = {}
    for cell, count in totals.items():
        flavour = CELL_NAME.match(cell)
        if flavour and PHYSICAL.match(cell):
            physical += count
        elif flavour:
            flavours[flavour.group(1)] += count
        else:
            others[cell] = count
    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt_share: {path}: no standard cell found")
        print("CHECK slvt_share FAIL no figure (cannot run)")
        return 1

    share = 100.0 * flavours["SL"] / cells
    print(f"slvt_share: {top}: {cells} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"slvt_share: {physical} physical-only cells left out")
    for cell, count in sorted(others.items()):
        print(f"slvt_share: not a standard cell, left out: {cell} x{count}")

    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"CHECK slvt_share {verdict} {share:.1f}% SLVT of {cells} cells (limit {SLVT_LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

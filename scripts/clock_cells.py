#!/usr/bin/env python3
# ============================================================================
# clock_cells.py : cells and delay buffers of a netlist's clock network
# ============================================================================
# Usage: scripts/clock_cells.py NETLIST [--clock PORT] [--block MASTER:PIN]...
#                               [--liberty FILE]...
# NETLIST is a flat structural Verilog netlist (build/tiac_top/final.v).
# Cell kinds come from the kit's Liberty files ($FLOW_HOME/platforms/asap7,
# typical corner, the families and flavours that flow/load.tcl reads, and
# the SRAM); a hardened block is a black box whose named pin is a clock sink
# (default tiac_tile:clk). Exit 1, with a FIGURE line saying FAIL, when the
# netlist has no such clock port, a line does not parse, or the clock
# reaches a cell that is neither buffer, inverter, clock gate, register nor
# macro.
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict


class CannotCount(Exception):
    pass


class NotAClockCell(CannotCount):
    pass


# ----------------------------------------------------------------------------
# Liberty: cell kinds and pins
# ----------------------------------------------------------------------------
FAMILIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def kit_liberty_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotCount("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotCount(f"{len(found)} Liberty files of {family} {flavour} at TT in {folder}")
            files.append(found[0])
    files.append(os.path.join(folder, "fakeregfile_32x46.lib"))
    return files


def read_liberty(path, cells):
    """Adds each cell of a Liberty file: its kind, pin directions and clock pins."""
    opener = gzip.open if path.endswith(".gz") else open
    if not os.path.isfile(path):
        raise CannotCount(f"missing Liberty file {path}")
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            opened = GROUP.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "clock_pins": set(), "functions": {},
                            "gating": False, "sequential": False, "memory": False}
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                    cell["pins"].setdefault(pin, None)
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                elif kind == "memory" and cell is not None:
                    cell["memory"] = True
                depth_change = line.count("{") - 1 - line.count("}")
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell" and len(stack) == 2:
                        cell["gating"] = True
                    elif pin is not None and len(stack) == 3:
                        if key == "direction":
                            cell["pins"][pin] = value
                        elif key == "function":
                            cell["functions"][pin] = value
                        elif key == "clock" and value == "true":
                            cell["clock_pins"].add(pin)
                depth_change = line.count("{") - line.count("}")
            # Close groups; a line may close more than one
            while depth_change < 0:
                closed = stack.pop()
                if len(stack) == 2 and closed in ("pin", "bus"):
                    pin = None
                if len(stack) == 1 and closed == "cell":
                    cell = None
                depth_change += 1
            for _ in range(depth_change):
                stack.append("group")


def cell_kind(cell):
    if cell["gating"]:
        return "gate"
    if cell["memory"]:
        return "macro"
    if cell["sequential"]:
        return "register"
    inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
    outputs = [name for name, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


# ----------------------------------------------------------------------------
# Verilog: instances and their connections
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>[0-9]*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|[0-9][0-9_]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.S | re.X)

DECLARATIONS = {"wire", "tri", "supply0", "supply1"}
PORTS = {"input", "output", "inout"}


def tokens(text):
    found_tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise CannotCount(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        if found.lastgroup not in ("space", "comment", "attribute"):
            found_tokens.append((found.group(), found.lastgroup, position))
        position = found.end()
    return found_tokens


class Netlist:
    def __init__(self, text):
        self.text = text
        self.stream = tokens(text)
        self.index = 0
        self.ports = {}                        # port bit -> direction
        self.instances = {}                    # name -> (master, {pin: net})
        self.parse()

    def where(self):
        position = self.stream[min(self.index, len(self.stream) - 1)][2]
        return self.text.count("\n", 0, position) + 1

    def fail(self, what):
        raise CannotCount(f"line {self.where()}: {what}")

    def peek(self):
        if self.index >= len(self.stream):
            self.fail("unexpected end of the netlist")
        return self.stream[self.index][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f"expected {expected!r}, found {word!r}")
        self.index += 1
        return word

    def name(self):
        word, kind, _ = self.stream[self.index]
        if kind not in ("word", "escaped"):
            self.fail(f"expected a name, found {word!r}")
        self.index += 1
        return word

    def number(self):
        word, kind, _ = self.stream[self.index]
        if kind != "number" or "'" in word:
            self.fail(f"expected a number, found {word!r}")
        self.index += 1
        return int(word.replace("_", ""))

    def parse(self):
        modules = 0
        while self.index < len(self.stream):
            self.take("module")
            modules += 1
            if modules > 1:
                self.fail("more than one module: the netlist must be flat")
            self.name()
            self.skip_header()
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise CannotCount("no module in the netlist")

    def skip_header(self):
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")

    def range(self):
        """[msb:lsb] as a list of bit indices, or None without a range."""
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def statement(self):
        word = self.peek()
        if word in PORTS:
            self.take()
            bits = self.range()
            names = [self.name()]
            while self.peek() == ",":
                self.take(",")
                names.append(self.name())
            self.take(";")
            for port in names:
                for bit in ([port] if bits is None else [f"{port}[{index}]" for index in bits]):
                    self.ports[bit] = word
        elif word in DECLARATIONS:
            while self.take() != ";":
                pass
        elif word == "assign":
            self.fail("assign statements are not read; write the netlist without them")
        else:
            self.instance()

    def net_bits(self):
        """The nets of one connection, most significant first."""
        word, kind, _ = self.stream[self.index]
        if word == "{":
            self.take("{")
            bits = self.net_bits()
            while self.peek() == ",":
                self.take(",")
                bits += self.net_bits()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return [None]
        if kind == "escaped":
            self.take()
            return [word]
        if kind == "word":
            self.take()
            if self.peek() == "[":
                self.take("[")
                high = self.number()
                if self.peek() == ":":
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{word}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{word}[{high}]"]
            return [word]
        self.fail(f"unexpected {word!r} in a connection")

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameterised instance")
        instance = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.net_bits()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if instance in self.instances:
            self.fail(f"instance {instance} appears twice")
        self.instances[instance] = (master, {pin: net for pin, net in pins.items() if net is not None})


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def base_pin(pin):
    return pin.split("[", 1)[0]


def trace(netlist, cells, blocks, clock):
    """Clock-network cells by name, and every sink pin by kind."""
    if netlist.ports.get(clock) != "input":
        raise CannotCount(f"the netlist has no input port {clock}")

    connections = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            connections[net].append((name, pin))

    network = {}
    sinks = defaultdict(list)
    queue = [clock]
    seen = {clock}
    while queue:
        net = queue.pop()
        for name, pin in connections[net]:
            master = netlist.instances[name][0]
            if master in blocks:
                kind = "block clock pin" if pin == blocks[master] else "block other pin"
                sinks[kind].append((name, pin, master))
                continue
            if master not in cells:
                raise NotAClockCell(f"unknown cell {master} ({name}) on the clock path at pin {pin}")
            cell = cells[master]
            direction = cell["pins"].get(base_pin(pin))
            if direction == "output":
                continue
            kind = cell_kind(cell)
            if kind in ("buffer", "inverter") or (kind == "gate" and pin in cell["clock_pins"]):
                network[name] = (master, kind)
                outputs = [out for out, way in cell["pins"].items() if way == "output"]
                for out in outputs:
                    out_net = netlist.instances[name][1].get(out)
                    if out_net is not None and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
            elif kind == "gate":
                sinks["gate other pin"].append((name, pin, master))
            elif kind == "register":
                label = "register clock pin" if pin in cell["clock_pins"] else "register other pin"
                sinks[label].append((name, pin, master))
            elif kind == "macro":
                label = "SRAM clock pin" if base_pin(pin) in cell["clock_pins"] else "SRAM other pin"
                sinks[label].append((name, pin, master))
            else:
                raise NotAClockCell(f"cell {master} ({name}) on the clock path at pin {pin} is "
                                    f"neither buffer, inverter, clock gate, register nor macro")
        for port, direction in netlist.ports.items():
            if port == net and direction == "output":
                sinks["output port"].append((port, "", "port"))
    return network, sinks, connections


def load_count(netlist, cells, connections, name, net):
    """Input pins and output ports on a net, the driver left out."""
    count = 0
    for load_name, load_pin in connections.get(net, []):
        if load_name == name:
            continue
        load_master = netlist.instances[load_name][0]
        if load_master in cells and cells[load_master]["pins"].get(base_pin(load_pin)) == "output":
            continue
        count += 1
    return count + sum(1 for port, way in netlist.ports.items() if port == net and way == "output")


def unloaded_cells(netlist, cells, network, connections):
    """Clock-network cells whose outputs drive nothing (dummy loads)."""
    found = []
    for name, (master, kind) in network.items():
        outputs = [pin for pin, way in cells[master]["pins"].items() if way == "output"]
        nets = [netlist.instances[name][1].get(pin) for pin in outputs]
        if all(net is None or load_count(netlist, cells, connections, name, net) == 0 for net in nets):
            found.append(name)
    return sorted(found)


def delay_buffers(netlist, cells, blocks, network, connections):
    """Buffers and inverters whose output drives exactly one clock cell,
    gate clock pin or block clock pin, with that pin."""
    found = []
    for name, (master, kind) in network.items():
        if kind not in ("buffer", "inverter"):
            continue
        cell = cells[master]
        output = [pin for pin, way in cell["pins"].items() if way == "output"][0]
        net = netlist.instances[name][1].get(output)
        loads = []
        for load_name, load_pin in connections.get(net, []):
            if load_name == name:
                continue
            load_master = netlist.instances[load_name][0]
            if load_master in cells and cells[load_master]["pins"].get(base_pin(load_pin)) == "output":
                continue
            loads.append((load_name, load_pin, load_master))
        loads += [(port, "", "port") for port, way in netlist.ports.items() if port == net and way == "output"]
        if len(loads) != 1:
            continue
        load_name, load_pin, load_master = loads[0]
        if load_master in blocks:
            driven = "block clock pin" if load_pin == blocks[load_master] else None
        elif load_name in network and network[load_name][1] in ("buffer", "inverter"):
            driven = "buffer or inverter"
        elif load_name in network and network[load_name][1] == "gate":
            driven = "gate clock pin"
        else:
            driven = None
        if driven:
            found.append((driven, f"{load_name}/{load_pin}", load_master, name, master))
    return sorted(found)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="clock-network cells of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--block", action="append", default=None,
                        help="MASTER:PIN of a hardened block and its clock pin")
    parser.add_argument("--liberty", action="append", default=None,
                        help="Liberty files instead of the kit's")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block or ["tiac_tile:clk"]:
        if ":" not in entry:
            raise CannotCount(f"--block {entry}: give MASTER:PIN")
        master, pin = entry.split(":", 1)
        blocks[master] = pin

    cells = {}
    for path in arguments.liberty or kit_liberty_files():
        read_liberty(path, cells)
    if not cells:
        raise CannotCount("no cell in the Liberty files")

    if not os.path.isfile(arguments.netlist):
        raise CannotCount(f"missing netlist {arguments.netlist}")
    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())

    network, sinks, connections = trace(netlist, cells, blocks, arguments.clock)
    delays = delay_buffers(netlist, cells, blocks, network, connections)
    unloaded = unloaded_cells(netlist, cells, network, connections)

    print(f"clock_cells: {arguments.netlist}, clock port {arguments.clock}, "
          f"{len(cells)} Liberty cells, blocks {', '.join(f'{m}:{p}' for m, p in blocks.items())}")
    print()
    print(f"Cells of the {arguments.clock} network by kind and master:")
    print(f"{'kind':<10} {'master':<26} {'count':>6}")
    by_master = Counter((kind, master) for master, kind in network.values())
    for (kind, master), count in sorted(by_master.items()):
        print(f"{kind:<10} {master:<26} {count:>6}")
    by_kind = Counter(kind for _, kind in network.values())
    print(f"{'total':<10} {'':<26} {len(network):>6}  (buffers {by_kind['buffer']}, "
          f"inverters {by_kind['inverter']}, gates {by_kind['gate']})")
    print()
    print(f"Sinks of the {arguments.clock} network:")
    for label in sorted(sinks):
        print(f"  {label:<20} {len(sinks[label]):>6}")
    for label in ("register other pin", "gate other pin", "SRAM other pin", "block other pin", "output port"):
        for name, pin, master in sinks.get(label, [])[:20]:
            print(f"  {label}: {name}/{pin} ({master})")
    print(f"  {'cells driving nothing':<20} {len(unloaded):>6}  (dummy loads; they count as cells "
          f"of the network)")
    print()
    driven = Counter(entry[0] for entry in delays)
    print(f"Delay buffers (a buffer or inverter whose output drives exactly one load, a buffer or "
          f"inverter of the network, a gate's clock pin or a block's clock pin): {len(delays)}")
    for label in ("buffer or inverter", "gate clock pin", "block clock pin"):
        print(f"  driving a {label:<20} {driven[label]:>6}")
    print()

    # A chain of delay buffers ends at the first pin that is not a delay
    # buffer's input: a gate's or block's clock pin, or a tree buffer
    driven_by = {entry[3]: entry for entry in delays}
    chains = Counter()
    for entry in delays:
        end = entry
        while end[1].rsplit("/", 1)[0] in driven_by:
            end = driven_by[end[1].rsplit("/", 1)[0]]
        chains[(end[1], end[2])] += 1
    idle = {pin: count for (pin, master), count in chains.items() if pin.rsplit("/", 1)[0] in unloaded}
    print(f"Chains of delay buffers that end at a cell driving nothing: {len(idle)}, "
          f"{sum(idle.values())} delay buffers")
    for pin, count in sorted(idle.items()):
        print(f"  {pin:<40} {count:>4}")
    print()
    print(f"Chains of delay buffers by the pin they end at: {len(chains)}")
    print(f"  {'end pin (master)':<60} {'buffers':>7}")
    for (pin, master), count in sorted(chains.items()):
        print(f"  {pin + ' (' + master + ')':<60} {count:>7}")
    print()
    print("Every delay buffer by the pin it drives: driven pin (master) <- buffer (master)")
    for label, pin, load_master, name, master in delays:
        print(f"  {pin} ({load_master}) <- {name} ({master})")
    print()
    print(f"FIGURE clock_cells {arguments.clock}: {len(network)} cells (buffers {by_kind['buffer']}, "
          f"inverters {by_kind['inverter']}, gates {by_kind['gate']}), {len(delays)} delay buffers")


if __name__ == "__main__":
    try:
        main()
    except NotAClockCell as error:
        print(f"FIGURE clock_cells FAIL {error}")
        sys.exit(1)
    except CannotCount as error:
        # The harness of the bad inputs reads "no figure" as a run that
        # could not judge its input
        print(f"FIGURE clock_cells FAIL no figure: {error}")
        sys.exit(1)

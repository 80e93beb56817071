# ============================================================================
# eco_wires.py : the ECO's routed wires into the edited database
# ============================================================================
# Usage: openroad -python -no_init -exit scripts/eco_wires.py
#   with EDIT_ODB, ROUTED_ODB, NETS, FREE and OUT_ODB in the environment:
#   EDIT_ODB    the edit pass's database (flow/eco_fn.tcl): the base with the
#               spares connected, the changed nets without wires; it keeps
#               the design's hierarchy, which a DEF does not carry
#   ROUTED_ODB  the route pass's scratch database: the changed and free nets
#               routed, every other net special
#   NETS, FREE  the changed and free nets, one a line
#   OUT_ODB     EDIT_ODB with each changed and free net's wire copied from
#               ROUTED_ODB
#
# A wire is copied by decoding it and encoding the same paths, points, vias,
# rectangles and pin connections in the other database; layers, vias and
# non-default rules are found by name there. A changed net without a wire
# in ROUTED_ODB that has two pins or more, a free net without one, or an
# item that the copy cannot map stops the script.

import os
import sys

import odb


def fail(text):
    print(f"eco_wires: FAIL {text}")
    sys.exit(1)


def read(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None:
        fail(f"cannot read {path}")
    return database


def names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def copy_wire(source, target, block, tech):
    """Encodes source (a dbWire of the routed database) into target's net."""
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(target))
    junctions = {}
    items = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        items += 1
        if op == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            rule = decoder.getRule()
            if rule is not None:
                encoder.newPath(layer, decoder.getWireType(), block.findNonDefaultRule(rule.getName()))
            else:
                encoder.newPath(layer, decoder.getWireType())
        elif op == odb.dbWireDecoder.JUNCTION:
            start = junctions.get(decoder.getJunctionValue())
            if start is None:
                fail(f"{target.getName()}: junction {decoder.getJunctionValue()} before its point")
            rule = decoder.getRule()
            if rule is not None:
                encoder.newPath(start, decoder.getWireType(), block.findNonDefaultRule(rule.getName()))
            else:
                encoder.newPath(start, decoder.getWireType())
        elif op == odb.dbWireDecoder.SHORT:
            start = junctions.get(decoder.getJunctionValue())
            layer = tech.findLayer(decoder.getLayer().getName())
            if start is None:
                fail(f"{target.getName()}: short junction before its point")
            encoder.newPathShort(start, layer, decoder.getWireType())
        elif op == odb.dbWireDecoder.VWIRE:
            start = junctions.get(decoder.getJunctionValue())
            layer = tech.findLayer(decoder.getLayer().getName())
            if start is None:
                fail(f"{target.getName()}: virtual wire junction before its point")
            encoder.newPathVirtualWire(start, layer, decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            # The encoder's addPoint takes a third number as a property, not
            # an extension: a wire with extended points is not copied
            fail(f"{target.getName()}: a point with an extension")
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"{target.getName()}: no technology via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"{target.getName()}: no via {decoder.getVia().getName()} in the edited database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == odb.dbWireDecoder.RECT:
            x0, y0, x1, y1 = decoder.getRect()
            encoder.addRect(x0, y0, x1, y1)
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            target_iterm = inst.findITerm(iterm.getMTerm().getName()) if inst else None
            if target_iterm is None:
                fail(f"{target.getName()}: pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} not found")
            encoder.addITerm(target_iterm)
        elif op == odb.dbWireDecoder.BTERM:
            bterm = block.findBTerm(decoder.getBTerm().getName())
            if bterm is None:
                fail(f"{target.getName()}: port {decoder.getBTerm().getName()} not found")
            encoder.addBTerm(bterm)
        else:
            fail(f"{target.getName()}: wire item {op} not copied")
    encoder.end()
    return items


def main():
    for key in ("EDIT_ODB", "ROUTED_ODB", "NETS", "FREE", "OUT_ODB"):
        if key not in os.environ:
            fail(f"{key} is not set")
    edit = read(os.environ["EDIT_ODB"])
    routed = read(os.environ["ROUTED_ODB"])
    block = edit.getChip().getBlock()
    tech = edit.getTech()
    routed_block = routed.getChip().getBlock()
    changed = names(os.environ["NETS"])
    free = names(os.environ["FREE"])
    copied = 0
    single = 0
    for name in changed + free:
        source_net = routed_block.findNet(name)
        target_net = block.findNet(name)
        if source_net is None or target_net is None:
            fail(f"net {name} is missing from a database")
        source = source_net.getWire()
        if source is None:
            if name in changed and pin_count(target_net) < 2:
                single += 1
                continue
            fail(f"net {name} has no wire in the routed database")
        if target_net.getWire() is not None:
            if name in changed:
                fail(f"changed net {name} already has a wire in the edited database")
            odb.dbWire.destroy(target_net.getWire())
        copy_wire(source, target_net, block, tech)
        copied += 1
    odb.write_db(edit, os.environ["OUT_ODB"])
    print(f"eco_wires: {copied} wires copied ({len(changed)} changed, {len(free)} free nets), "
          f"{single} changed nets with one pin left unrouted")
    print("eco_wires: PASS")


main()

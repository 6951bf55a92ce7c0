# Routed wires against pins, on a level's final database: each signal net's routed wire must
# reach every pin of its own and must not cover a pin of another net on any cell that it
# serves. A pin swap whose nets were not routed again leaves both faults: the old wire ends on
# the pin that now belongs to the other net.
#
# Usage: openroad -python -no_splash -exit scripts/pin_wires.py DATABASE.odb
# With PIN_WIRES_SWAP_DEMO=1 the first NAND2x1 whose two inputs are on different nets has its
# inputs swapped in memory, without routing, before the check (the failing demonstration).
# Prints one line for each fault, then the counts and PIN WIRES PASS or PIN WIRES FAIL; exit 1 on
# FAIL or when the database cannot be read.
import os
import sys

import odb

SUPPLY = ("POWER", "GROUND")


def wire_boxes(net):
    """Every routed shape of the net, vias as their boxes on each layer: (layer, x0, y0, x1, y1)."""
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                origin = via.getBBox()
                dx = shape.xMin() - origin.xMin()
                dy = shape.yMin() - origin.yMin()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        boxes.append((box.getTechLayer().getName(), box.xMin() + dx, box.yMin() + dy,
                                      box.xMax() + dx, box.yMax() + dy))
            else:
                boxes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax()))
    return boxes


def pin_boxes(iterm):
    """The pin's shapes as placed: (layer, x0, y0, x1, y1)."""
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries() if layer is not None]


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getSigType() not in SUPPLY]


def swap_demo(block):
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("NAND2x1"):
            continue
        a = inst.findITerm("A")
        b = inst.findITerm("B")
        net_a = a.getNet()
        net_b = b.getNet()
        if net_a is not None and net_b is not None and net_a != net_b:
            a.disconnect()
            b.disconnect()
            a.connect(net_b)
            b.connect(net_a)
            print("demo: swapped the inputs of %s (%s, %s) without routing"
                  % (inst.getName(), net_a.getName(), net_b.getName()))
            return
    print("demo: no NAND2x1 with two input nets")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        print("pin_wires: usage: pin_wires.py DATABASE.odb")
        sys.exit(1)
    if not os.path.isfile(sys.argv[1]):
        print("pin_wires: FAIL missing database %s" % sys.argv[1])
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        print("pin_wires: no block in %s" % sys.argv[1])
        sys.exit(1)
    if os.environ.get("PIN_WIRES_SWAP_DEMO") == "1":
        swap_demo(block)
    nets = unrouted = opens = foreign = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in SUPPLY:
            continue
        iterms = signal_iterms(net)
        if len(iterms) + len(net.getBTerms()) < 2:
            continue
        nets += 1
        wires = wire_boxes(net)
        if not wires:
            unrouted += 1
            print("unrouted %s" % net.getName())
            continue
        for iterm in iterms:
            name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            if not any(touches(pin, wire) for pin in pin_boxes(iterm) for wire in wires):
                opens += 1
                print("open %s: no wire reaches %s" % (net.getName(), name))
            for other in iterm.getInst().getITerms():
                other_net = other.getNet()
                if other_net is None or other_net == net or other.getMTerm().getSigType() in SUPPLY:
                    continue
                if any(overlaps(pin, wire) for pin in pin_boxes(other) for wire in wires):
                    foreign += 1
                    print("foreign pin %s: its wire covers %s/%s of %s"
                          % (net.getName(), other.getInst().getName(), other.getMTerm().getName(),
                             other_net.getName()))
    print("pin_wires: %s: %d nets, %d unrouted, %d open pins, %d foreign pins"
          % (sys.argv[1], nets, unrouted, opens, foreign))
    if nets == 0 or unrouted or opens or foreign:
        print("PIN WIRES FAIL")
        sys.exit(1)
    print("PIN WIRES PASS")


main()

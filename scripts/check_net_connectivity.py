# Geometric connectivity of routed signal nets, for nets whose extracted parasitics come out split.
#
# Run with OpenROAD's Python: openroad -python -no_init -no_splash -exit scripts/check_net_connectivity.py
# with DB (the database) and NETS (net names, space separated) in the environment.
#
# For each net the wire is decoded into its drawn shapes: every path segment as a rectangle of its layer's
# width about the centre line, every via as its boxes on the layers below and above, and every pin of the
# net's cells as the master's pin boxes placed by the instance. Shapes on one layer that touch or overlap
# are joined. The net passes when every pin lies in one group. The check fails on a net that does not
# exist, has no wire, has fewer than two pins or leaves a pin apart, and on any opcode that it cannot read.
import os
import sys

import odb
from openroad import Design, Tech


class Groups:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def wire_shapes(net):
    """(layer name, rectangle) for every drawn segment and via box of the net's wire."""
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"{net.getName()}: no wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    vias = []
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            half = layer.getWidth() // 2
            if point is None:
                shapes.append((layer.getName(), (x - half, y - half, x + half, y + half)))
            else:
                (px, py) = point
                shapes.append((layer.getName(), (min(px, x) - half, min(py, y) - half,
                                                 max(px, x) + half, max(py, y) + half)))
            point = (x, y)
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            group = []
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is None or box_layer.getType() == "CUT":
                    continue
                group.append((box_layer.getName(), (point[0] + box.xMin(), point[1] + box.yMin(),
                                                    point[0] + box.xMax(), point[1] + box.yMax())))
            vias.append(group)
            layer = via.getTopLayer()
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE,
                    odb.dbWireDecoder.RECT):
            pass
        else:
            raise SystemExit(f"{net.getName()}: wire opcode {op} not read")
    return shapes, vias


def placed(inst, box):
    """A master's box as placed: the orientations of rows only, with the origin at the lower left."""
    outline = inst.getBBox()
    left, bottom = outline.xMin(), outline.yMin()
    width, height = outline.xMax() - left, outline.yMax() - bottom
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient == "R0":
        return (left + x1, bottom + y1, left + x2, bottom + y2)
    if orient == "MX":
        return (left + x1, bottom + height - y2, left + x2, bottom + height - y1)
    if orient == "MY":
        return (left + width - x2, bottom + y1, left + width - x1, bottom + y2)
    if orient == "R180":
        return (left + width - x2, bottom + height - y2, left + width - x1, bottom + height - y1)
    raise SystemExit(f"{inst.getName()}: orientation {orient} not read")


def pin_shapes(net):
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        boxes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                boxes.append((box.getTechLayer().getName(), placed(inst, box)))
        if not boxes:
            raise SystemExit(f"{net.getName()}: pin {inst.getName()}/{iterm.getMTerm().getName()} has no shape")
        pins.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", boxes))
    return pins


def check(block, name):
    net = block.findNet(name)
    if net is None:
        return f"{name}: no such net"
    shapes, vias = wire_shapes(net)
    pins = pin_shapes(net)
    if len(pins) < 2:
        return f"{name}: {len(pins)} pins"
    groups = Groups()
    items = []  # (group id, layer, rectangle)
    for layer, rect in shapes:
        items.append((groups.add(), layer, rect))
    for boxes in vias:
        node = groups.add()
        items += [(node, layer, rect) for layer, rect in boxes]
    pin_nodes = []
    for _, boxes in pins:
        node = groups.add()
        pin_nodes.append(node)
        items += [(node, layer, rect) for layer, rect in boxes]
    for i, (node_a, layer_a, rect_a) in enumerate(items):
        for node_b, layer_b, rect_b in items[i + 1:]:
            if layer_a == layer_b and touch(rect_a, rect_b):
                groups.join(node_a, node_b)
    roots = {groups.find(node) for node in pin_nodes}
    if len(roots) != 1:
        apart = [pin for (pin, _), node in zip(pins, pin_nodes)
                 if groups.find(node) != groups.find(pin_nodes[0])]
        return f"{name}: pins in {len(roots)} groups; apart from {pins[0][0]}: {' '.join(apart)}"
    print(f"{name}: {len(pins)} pins joined by {len(shapes)} segments and {len(vias)} vias")
    return None


def main():
    database = os.environ.get("DB", "")
    names = os.environ.get("NETS", "").split()
    if not database or not os.path.isfile(database) or not names:
        raise SystemExit("DB (an existing database) and NETS are needed")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    failures = [message for message in (check(block, name) for name in names) if message]
    for message in failures:
        print(f"FAIL {message}")
    print(f"net connectivity: {len(names) - len(failures)} of {len(names)} nets joined")
    sys.exit(1 if failures else 0)


main()

# Writes the wire of each named net again as one ordered tree from its driver, with the same segments, vias
# and patches, so that the extraction's own ordering of the router's segments cannot leave the net in pieces.
#
# Run with OpenROAD's Python (openroad -python -no_init -no_splash -exit flow/mend_wires.py) with DB (read and
# written again) and NETS (space separated) in the environment. The script stops on an opcode or a shape that
# it cannot carry over, on a pin that no wire node reaches, and when the rewritten wire differs in its drawn
# shapes or is not one piece.
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"mend wires: {message}")
    sys.exit(1)


# GEOMETRY OF THE ROUTER'S WIRE
# A patch's offsets from its point are read from the wire's own data, since the decoder returns them only
# through reference arguments: the patch opcode carries the first and three operands follow it.
PATCH_OPCODE = 14
OPERAND_OPCODE = 11


def patch_offsets(wire, index):
    codes = [wire.getOpcode(index + k) & 0x1F for k in range(4)]
    if codes != [PATCH_OPCODE] + [OPERAND_OPCODE] * 3:
        fail(f"{wire.getNet().getName()}: patch at {index} is stored as opcodes {codes}")
    return tuple(wire.getData(index + k) for k in range(4))


def decode(net):
    """Segments, vias and patches of a wire, each on nodes (layer name, x, y)."""
    wire = net.getWire()
    if wire is None:
        fail(f"{net.getName()} has no wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = {}
    segments = []
    vias = []
    patches = []
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            point = None
        elif op == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer().getName()
            point = shapes[decoder.getJunctionValue()][1]
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            if point is not None and (x, y) != point:
                segments.append((layer, point, (x, y)))
            point = (x, y)
            shapes[decoder.getJunctionId()] = (layer, point)
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if layer not in (bottom, top):
                fail(f"{net.getName()}: via {via.getName()} does not touch {layer}")
            vias.append((bottom, top, point, via, op == odb.dbWireDecoder.TECH_VIA))
            layer = top if layer == bottom else bottom
            shapes[decoder.getJunctionId()] = (layer, point)
        elif op == odb.dbWireDecoder.RECT:
            patches.append((layer, point, patch_offsets(wire, decoder.getJunctionId())))
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pass
        else:
            fail(f"{net.getName()}: wire opcode {op} is not carried over")
    return segments, vias, patches


def split_at_nodes(segments, nodes):
    """Segments cut wherever another node of their layer lies inside them."""
    result = []
    for layer, a, b in segments:
        inside = [(x, y) for (node_layer, x, y) in nodes if node_layer == layer and (x, y) not in (a, b)
                  and min(a[0], b[0]) <= x <= max(a[0], b[0]) and min(a[1], b[1]) <= y <= max(a[1], b[1])
                  and (a[0] == b[0] == x or a[1] == b[1] == y)]
        inside.sort(key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
        chain = [a] + inside + [b]
        result += [(layer, chain[i], chain[i + 1]) for i in range(len(chain) - 1)]
    return result


def drawn(segments, vias, patches):
    """The wire's drawn content, independent of its order and direction."""
    return (sorted((layer, min(a, b), max(a, b)) for layer, a, b in segments),
            sorted((bottom, top, point, via.getName()) for bottom, top, point, via, _ in vias),
            sorted((layer, point, offsets) for layer, point, offsets in patches))


# PINS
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
    fail(f"{inst.getName()}: orientation {orient} is not read")


def pin_nodes(net, nodes):
    """The first wire node that lies on each pin's shapes."""
    found = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        hit = None
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                left, bottom, right, top = placed(inst, box)
                for node in sorted(nodes):
                    layer, x, y = node
                    if layer == box.getTechLayer().getName() and left <= x <= right and bottom <= y <= top:
                        hit = node
                        break
                if hit:
                    break
            if hit:
                break
        if hit is None:
            fail(f"{net.getName()}: no wire node on pin {inst.getName()}/{iterm.getMTerm().getName()}")
        found.setdefault(hit, []).append(iterm)
    return found


# ORDERED TREE
def encode(net, segments, vias, patches):
    tech = net.getBlock().getDb().getTech()
    edges = {}
    for index, (layer, a, b) in enumerate(segments):
        edges.setdefault((layer, *a), []).append(("segment", index, (layer, *b)))
        edges.setdefault((layer, *b), []).append(("segment", index, (layer, *a)))
    for index, (bottom, top, point, via, _) in enumerate(vias):
        edges.setdefault((bottom, *point), []).append(("via", index, (top, *point)))
        edges.setdefault((top, *point), []).append(("via", index, (bottom, *point)))
    node_patches = {}
    for layer, point, offsets in patches:
        node_patches.setdefault((layer, *point), []).append(offsets)
    pins = pin_nodes(net, set(edges))

    if net.getBTerms():
        fail(f"{net.getName()} reaches a port, whose pin is not carried over")
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        fail(f"{net.getName()} has no driver")
    start = next(node for node, iterms in pins.items() if driver in iterms)

    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    used = set()
    junction = {}
    placed_pins = set()

    def arrive(node, shape_id):
        junction.setdefault(node, shape_id)
        if node not in placed_pins:
            for iterm in pins.get(node, []):
                encoder.addITerm(iterm)
            placed_pins.add(node)

    def walk(node):
        while True:
            step = next(((kind, index, other) for kind, index, other in edges[node] if (kind, index) not in used),
                        None)
            if step is None:
                return
            kind, index, other = step
            used.add((kind, index))
            if kind == "segment":
                shape_id = encoder.addPoint(other[1], other[2])
            else:
                via, is_tech = vias[index][3], vias[index][4]
                shape_id = encoder.addTechVia(via) if is_tech else encoder.addVia(via)
            arrive(other, shape_id)
            node = other

    encoder.newPath(tech.findLayer(start[0]), "ROUTED")
    arrive(start, encoder.addPoint(start[1], start[2]))
    walk(start)
    while True:
        branch = next((node for node in junction
                       if any((kind, index) not in used for kind, index, _ in edges[node])), None)
        if branch is None:
            break
        encoder.newPath(junction[branch], "ROUTED")
        walk(branch)

    # A patch inside a path cut the extraction's resistor chain at the next via, so each patch stands on a
    # branch of its own from its point.
    for node, offsets_list in sorted(node_patches.items()):
        if node not in junction:
            fail(f"{net.getName()}: patch at {node} is not on the wire")
        for offsets in offsets_list:
            encoder.newPath(junction[node], "ROUTED")
            encoder.addRect(*offsets)
    encoder.end()

    # The extraction orders every wire that is not marked as ordered, and its ordering is what split the net
    net.setWireOrdered(True)

    if len(used) != len(segments) + len(vias):
        fail(f"{net.getName()}: {len(segments) + len(vias) - len(used)} shapes are not reached from the driver")
    if set(pins) - placed_pins:
        fail(f"{net.getName()}: pins not reached from the driver")


def main():
    database = os.environ.get("DB", "")
    names = os.environ.get("NETS", "").split()
    if not database or not os.path.isfile(database) or not names:
        fail("DB (an existing database) and NETS are needed")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        segments, vias, patches = decode(net)
        nodes = {(layer, *point) for layer, a, b in segments for point in (a, b)}
        nodes |= {(layer, *point) for bottom, top, point, _, _ in vias for layer in (bottom, top)}
        segments = split_at_nodes(segments, nodes)
        before = drawn(segments, vias, patches)
        length = net.getWire().getLength()
        encode(net, segments, vias, patches)
        segments_after, vias_after, patches_after = decode(net)
        if drawn(split_at_nodes(segments_after, nodes), vias_after, patches_after) != before:
            fail(f"{name}: the rewritten wire differs from the routed one")
        print(f"mend wires: {name} written as one tree of {len(segments)} segments, {len(vias)} vias and "
              f"{len(patches)} patches, length {length} before and {net.getWire().getLength()} after")
    design.writeDb(database)


main()

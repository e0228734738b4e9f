# Decodes a routed net's wire as OpenDB stores it: its paths, the junction or short that starts each one, the
# points, vias and pin references along it, and the pieces that the wire's own topology joins. Extraction
# follows this topology, while the drawn-connectivity check joins shapes by geometry.
#
# Run with OpenROAD's Python (openroad -python -no_init -no_splash -exit scripts/wire_graph.py) with DB and
# NETS in the environment. The script ends with one line a net, "wire graph NET: N pieces", and exits 1 if a
# net is missing, has no wire, or uses an opcode that it cannot read.
import os
import sys

import odb
from openroad import Design, Tech


class Groups:
    def __init__(self):
        self.parent = {}

    def add(self, item):
        self.parent.setdefault(item, item)

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def decode(net):
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"{net.getName()}: no wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    path = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            kind = {odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction",
                    odb.dbWireDecoder.SHORT: "short", odb.dbWireDecoder.VWIRE: "virtual"}[op]
            start = decoder.getJunctionValue() if kind in ("junction", "short") else None
            path = {"kind": kind, "from": start, "layer": decoder.getLayer().getName(), "items": []}
            paths.append(path)
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            path["items"].append(("point", decoder.getJunctionId(), (x, y)))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            path["items"].append(("via", decoder.getJunctionId(), via.getName()))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            path["items"].append(("pin", None, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        elif op == odb.dbWireDecoder.BTERM:
            path["items"].append(("pin", None, decoder.getBTerm().getName()))
        elif op == odb.dbWireDecoder.RECT:
            path["items"].append(("rect", decoder.getJunctionId(), "patch"))
        elif op == odb.dbWireDecoder.RULE:
            pass
        else:
            raise SystemExit(f"{net.getName()}: wire opcode {op} not read")
    return paths


def pieces(paths):
    """Pieces of the wire's topology: shapes in one path, a junction or short to its shape, pins where named."""
    groups = Groups()
    members = {}
    for index, path in enumerate(paths):
        node = ("path", index)
        groups.add(node)
        if path["from"] is not None:
            groups.add(("shape", path["from"]))
            groups.join(node, ("shape", path["from"]))
        for kind, shape, value in path["items"]:
            if shape is not None:
                groups.add(("shape", shape))
                groups.join(node, ("shape", shape))
            if kind == "pin":
                members.setdefault(node, []).append(value)
    result = {}
    for index in range(len(paths)):
        root = groups.find(("path", index))
        entry = result.setdefault(root, {"paths": [], "pins": []})
        entry["paths"].append(index)
        entry["pins"] += members.get(("path", index), [])
    return list(result.values())


def main():
    database = os.environ.get("DB", "")
    names = os.environ.get("NETS", "").split()
    if not database or not os.path.isfile(database) or not names:
        raise SystemExit("DB (an existing database) and NETS are needed")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    summary = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"{name}: no such net")
        paths = decode(net)
        print(f"net {name}: {len(paths)} paths, pins {len(list(net.getITerms()))}")
        for index, path in enumerate(paths):
            start = "" if path["from"] is None else f" at shape {path['from']}"
            print(f"  path {index}: {path['kind']}{start} on {path['layer']}")
            for kind, shape, value in path["items"]:
                label = "" if shape is None else f"shape {shape} "
                print(f"    {label}{kind} {value}")
        parts = pieces(paths)
        for number, part in enumerate(parts):
            print(f"  piece {number}: paths {part['paths']}, pins {' '.join(part['pins']) or '-'}")
        summary.append(f"wire graph {name}: {len(parts)} pieces")
    for line in summary:
        print(line)


main()

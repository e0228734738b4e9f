# Pieces of a net's resistor network in a SPEF file: nodes joined by *RES entries, with the *CONN pins
# that each piece holds. A net extracted whole gives one piece.
#
# Usage: python3 scripts/spef_net_pieces.py FILE.spef NET [NET ...] prints the pieces of the nets named, and
# exits 1 if one is missing or has no resistor section. Without net names every net with a resistor section
# is read, each net in more than one piece is printed as "split NET PIECES", and a last line counts them.
import sys


def read_nets(path, wanted):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for raw in spef:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                name = line.split()[1]
                name = names.get(name, name).replace("\\", "")
                current = {"pins": [], "res": []} if wanted is None or name in wanted else None
                if current is not None:
                    nets[name] = current
                section = None
                continue
            if current is None:
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            if line == "*END":
                current = None
                continue
            fields = line.split()
            if section == "*CONN" and fields[0] in ("*I", "*P"):
                current["pins"].append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                current["res"].append((fields[1], fields[2]))
    return names, nets


def resolve(names, node):
    head, _, tail = node.partition(":")
    head = names.get(head, head)
    return f"{head}:{tail}" if tail else head


def pieces(names, net):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in net["res"]:
        parent[find(resolve(names, a))] = find(resolve(names, b))
    for pin in net["pins"]:
        find(resolve(names, pin))
    groups = {}
    for node in list(parent):
        groups.setdefault(find(node), []).append(node)
    return list(groups.values())


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: spef_net_pieces.py FILE.spef [NET ...]")
    if len(sys.argv) == 2:
        names, nets = read_nets(sys.argv[1], None)
        routed = [name for name, net in nets.items() if net["res"]]
        if not routed:
            raise SystemExit(f"{sys.argv[1]}: no net with a resistor section")
        split = 0
        for name in routed:
            count = len(pieces(names, nets[name]))
            if count > 1:
                print(f"split {name} {count}")
                split += 1
        print(f"spef pieces: {len(routed)} nets with resistors, {split} split")
        return
    wanted = set(sys.argv[2:])
    names, nets = read_nets(sys.argv[1], wanted)
    failed = False
    for name in sys.argv[2:]:
        net = nets.get(name)
        if net is None or not net["res"]:
            print(f"{name}: no resistor section in {sys.argv[1]}")
            failed = True
            continue
        groups = pieces(names, net)
        pins = [resolve(names, pin) for pin in net["pins"]]
        print(f"{name}: {len(net['res'])} resistors in {len(groups)} pieces")
        for number, nodes in enumerate(groups):
            held = [pin for pin in pins if pin in nodes]
            print(f"  piece {number}: {len(nodes)} nodes, pins {' '.join(held) or '-'}")
    sys.exit(1 if failed else 0)


main()

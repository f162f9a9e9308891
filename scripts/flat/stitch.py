#!/usr/bin/env python3
"""Stitch the partitions' port nets into the top's nets that cross their pins.

usage: stitch.py TOP_SPEF INSTANCE=PARTITION_SPEF ... > BOUNDARY_SPEF

In the hierarchy, sta keys the parasitics of a net that crosses a partition pin on
the top's net, which holds the top's wire alone, so the driver or the loads inside
the partition are left without their wire. Each such net is written again with
the top's wire and the partition's wire joined at the pin, and coupling
capacitance is grounded at the net's own node, as sta does on reading.
"""

import sys


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.nets = []

    def name(self, token):
        return self.names.get(token, token)


def read(path, keep):
    """Read the header, the name map and the nets for which keep(conn) is true."""
    spef = Spef(path)
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if net is None and word in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                spef.header[word] = " ".join(fields[1:])
                continue
            if word == "*NAME_MAP":
                section = "map"
                continue
            if word == "*PORTS":
                section = "ports"
                continue
            if word == "*D_NET":
                net = {"name": fields[1], "conn": [], "cap": [], "res": []}
                section = None
                continue
            if word == "*END":
                if net is None:
                    raise SystemExit(f"stitch: *END outside a net in {path}")
                if keep(net["conn"]):
                    spef.nets.append(net)
                net = None
                section = None
                continue
            if net is not None:
                if word in ("*CONN", "*CAP", "*RES"):
                    section = word[1:].lower()
                elif word.startswith("*") and word not in ("*P", "*I") and not word[1:].split(":")[0].isdigit():
                    section = "other"
                elif section == "conn":
                    net["conn"].append((word, fields[1], fields[2]))
                elif section == "cap":
                    net["cap"].append(fields[1:])
                elif section == "res":
                    net["res"].append(fields[1:])
                continue
            if section == "map" and word.startswith("*") and len(fields) == 2:
                spef.names[word] = fields[1]
    for word in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if word not in spef.header:
            raise SystemExit(f"stitch: no {word} in {path}")
    return spef


def resolve(spef, node):
    """A node as instance:pin, port or net:index with every mapped name written out."""
    if ":" in node:
        prefix, suffix = node.rsplit(":", 1)
        return spef.name(prefix), suffix
    return spef.name(node), None


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__.strip().splitlines()[2])
    top_path = sys.argv[1]
    copies = {}
    for argument in sys.argv[2:]:
        instance, _, path = argument.partition("=")
        if not path:
            raise SystemExit(f"stitch: {argument} is not INSTANCE=SPEF")
        copies[instance] = path

    # top nets with a pin on a partition instance
    top_probe = read(top_path, lambda conn: False)
    instance_tokens = {token for token, name in top_probe.names.items() if name in copies}
    top = read(top_path, lambda conn: any(kind == "*I" and pin.rsplit(":", 1)[0] in instance_tokens for kind, pin, _ in conn))
    if not top.nets:
        raise SystemExit("stitch: no top net reaches a partition pin")

    # each partition's port nets, read once for every copy of the same file
    partitions = {}
    for path in sorted(set(copies.values())):
        spef = read(path, lambda conn: any(kind == "*P" for kind, _, _ in conn))
        for word in ("*C_UNIT", "*R_UNIT"):
            if spef.header[word] != top.header[word]:
                raise SystemExit(f"stitch: {word} of {path} differs from the top's")
        ports = {}
        for net in spef.nets:
            for kind, pin, _ in net["conn"]:
                if kind == "*P":
                    ports[spef.name(pin)] = net
        partitions[path] = (spef, ports)

    out = sys.stdout
    # the header in the order that the standard gives
    out.write('*SPEF "ieee 1481-1999"\n*DESIGN "darter"\n*DATE ""\n*VENDOR ""\n*PROGRAM "stitch.py"\n*VERSION ""\n')
    out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
    for word in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
        if word not in top.header:
            raise SystemExit(f"stitch: no {word} in {top_path}")
        out.write(f"{word} {top.header[word]}\n")
    out.write("\n")

    divider = top.header["*DIVIDER"]
    stitched_pins = 0
    empty_pins = 0
    for net in top.nets:
        net_name = top.name(net["name"])
        conn = []
        ground = {}
        resistors = []
        junctions = {}

        def own(node):
            return f"{net_name}:{node}"

        # the top's wire, with each partition pin as a junction node
        for kind, pin, direction in net["conn"]:
            prefix, suffix = resolve(top, pin)
            if kind == "*I" and prefix in copies:
                junctions[f"{prefix}:{suffix}"] = own(1000000 * (len(junctions) + 1))
            else:
                conn.append((kind, f"{prefix}:{suffix}" if suffix is not None else prefix, direction))
        members = {node for _, node, _ in conn}

        def top_node(node):
            prefix, suffix = resolve(top, node)
            if suffix is None:
                return prefix
            if prefix == net_name:
                return own(suffix)
            full = f"{prefix}:{suffix}"
            return junctions.get(full, full)

        def add_caps(records, map_node, belongs):
            for fields in records:
                if len(fields) == 2:
                    node = map_node(fields[0])
                    ground[node] = ground.get(node, 0.0) + float(fields[1])
                elif len(fields) == 3:
                    first, second = map_node(fields[0]), map_node(fields[1])
                    node = first if belongs(first) else second
                    if not belongs(node):
                        raise SystemExit(f"stitch: coupling capacitor {fields} is on neither node of {net_name}")
                    ground[node] = ground.get(node, 0.0) + float(fields[2])
                else:
                    raise SystemExit(f"stitch: unread capacitor {fields} of {net_name}")

        def belongs_top(node):
            return node in members or node in junctions.values() or node.startswith(net_name + ":")

        add_caps(net["cap"], top_node, belongs_top)
        for fields in net["res"]:
            resistors.append((top_node(fields[0]), top_node(fields[1]), fields[2]))

        # each partition's wire from its port to its own pins
        for index, (pin, junction) in enumerate(junctions.items()):
            instance, port = pin.rsplit(":", 1)
            spef, ports = partitions[copies[instance]]
            inner = ports.get(port)
            if inner is None:
                empty_pins += 1
                continue
            stitched_pins += 1
            inner_name = spef.name(inner["name"])
            offset = 1000000 * (index + 1)
            inner_members = set()
            for kind, node, direction in inner["conn"]:
                prefix, suffix = resolve(spef, node)
                if kind == "*P":
                    continue
                full = f"{instance}{divider}{prefix}:{suffix}"
                conn.append(("*I", full, direction))
                inner_members.add(full)

            def inner_node(node, instance=instance, inner_name=inner_name, offset=offset, spef=spef):
                prefix, suffix = resolve(spef, node)
                if suffix is None:
                    return junction if prefix == port else f"{instance}{divider}{prefix}"
                if prefix == inner_name:
                    return own(offset + 1 + int(suffix))
                return f"{instance}{divider}{prefix}:{suffix}"

            def belongs_inner(node, offset=offset, inner_members=inner_members):
                if node == junction or node in inner_members:
                    return True
                if node.startswith(net_name + ":"):
                    number = int(node.rsplit(":", 1)[1])
                    return offset < number < offset + 1000000
                return False

            add_caps(inner["cap"], inner_node, belongs_inner)
            for fields in inner["res"]:
                resistors.append((inner_node(fields[0]), inner_node(fields[1]), fields[2]))

        total = sum(ground.values())
        out.write(f"*D_NET {net_name} {total:.6g}\n*CONN\n")
        for kind, node, direction in conn:
            out.write(f"{kind} {node} {direction}\n")
        out.write("*CAP\n")
        for number, (node, value) in enumerate(ground.items(), 1):
            out.write(f"{number} {node} {value:.6g}\n")
        out.write("*RES\n")
        for number, (first, second, value) in enumerate(resistors, 1):
            out.write(f"{number} {first} {second} {value}\n")
        out.write("*END\n\n")

    print(f"stitch: {len(top.nets)} top nets, {stitched_pins} partition pins joined, "
          f"{empty_pins} partition pins without a net inside", file=sys.stderr)


if __name__ == "__main__":
    main()

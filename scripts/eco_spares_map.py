#!/usr/bin/env python3
"""Map the gates of a metal-only patch to the nearest free spares of a routed level.

Usage: eco_spares_map.py PATCH_NETLIST PORTS ROUTED_DEF OUT_TCL OUT_REPORT

The patch netlist holds only spare gate types; a pin on 1'b0 stays on its spare's tie. Each gate gets a place: the mean of the
places of what it connects to, the routed cells for its ports and the other gates for its
own nets, settled over a number of rounds. The gates are then taken in order of their
nets' weight and their ports' pull, and each takes the nearest free spare of its type, or an inverter or buffer
of higher drive. The Tcl file lists every spare with its new connections; the report
gives every gate, its spare and the distance.
"""
import collections
import re
import sys

SUBSTITUTES = {"sg13g2_inv_2": ["sg13g2_inv_2", "sg13g2_inv_4"], "sg13g2_buf_2": ["sg13g2_buf_2", "sg13g2_buf_4"]}
OUTPUT_PINS = {"X", "Y", "Q"}
CONSTANT = "1'b0"  # a pin that stays on its spare's tie


def fail(text):
    print(f"eco-spares: FAIL: {text}")
    sys.exit(1)


def read_patch(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    directions = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = direction
            else:
                directions[name] = direction
    gates = {}
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.replace(" ", "")
        gates[name.lstrip("\\")] = (master, connections)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    if assigns:
        fail(f"the patch netlist has assignments ({assigns[0][0]}), which spares cannot make")
    return directions, gates


def read_ports(path):
    ports = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        port, kind, target = words[0], words[1], words[2]
        pin = words[3] if len(words) > 3 else "Q" if kind in ("q", "qn") else ""
        if kind not in ("q", "qn", "net", "pin", "drive"):
            fail(f"unknown kind {kind} in {path}: {line.strip()}")
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", port)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = (kind, target.replace("*", str(bit)), pin)
        else:
            ports[port] = (kind, target, pin)
    return ports


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        name = name.replace("\\", "")
        places[name] = (int(x) / units, int(y) / units)
        masters[name] = master
    drivers = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for name, body in re.findall(r"^\s*- (\S+)((?:.|\n)*?);", nets, re.M):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]):
            if pin in OUTPUT_PINS:
                drivers[name.replace("\\", "")] = instance.replace("\\", "")
    return places, masters, drivers


def main():
    if len(sys.argv) != 6:
        print(__doc__, file=sys.stderr)
        return 2
    patch_path, ports_path, def_path, tcl_path, report_path = sys.argv[1:]
    directions, gates = read_patch(patch_path)
    ports = read_ports(ports_path)
    places, masters, drivers = read_def(def_path)

    missing = sorted(set(directions) - set(ports))
    if missing:
        fail(f"patch ports without a place on the top: {' '.join(missing[:8])}")
    anchors = {}
    for port, (kind, target, _) in ports.items():
        if port not in directions:
            fail(f"{ports_path} names {port}, which the patch does not have")
        instance = drivers.get(target) if kind == "net" else target
        if instance not in places:
            fail(f"{port}: {target} is not on the routed top")
        anchors[port] = places[instance]

    # Gates behind a released next-state net lengthen a path that was timed without them,
    # so the nets from such a net forward to the patch's outputs count five times.
    weight = collections.defaultdict(lambda: 1.0)
    critical = {net for net, (kind, _, _) in ports.items() if kind == "pin"}
    grown = True
    while grown:
        grown = False
        for name, (master, connections) in gates.items():
            inputs = [net for pin, net in connections.items() if pin not in OUTPUT_PINS]
            outputs = [net for pin, net in connections.items() if pin in OUTPUT_PINS]
            if any(net in critical for net in inputs) and not all(net in critical for net in outputs):
                critical.update(outputs)
                grown = True
    for net in critical:
        weight[net] = 5.0

    # PLACES OF THE GATES
    loads = collections.defaultdict(list)
    for name, (master, connections) in gates.items():
        for pin, net in connections.items():
            if net != CONSTANT:
                loads[net].append(name)
    where = {}
    for name, (master, connections) in gates.items():
        fixed = [anchors[net] for net in connections.values() if net in anchors]
        where[name] = tuple(sum(axis) / len(fixed) for axis in zip(*fixed)) if fixed else None
    for _ in range(50):
        for name, (master, connections) in gates.items():
            points = []
            for net in connections.values():
                copies = int(weight[net]) if net in weight else 1
                if net in anchors:
                    points += [anchors[net]] * copies
                points += [where[other] for other in loads[net] if other != name and where[other]] * copies
            if points:
                where[name] = tuple(sum(axis) / len(points) for axis in zip(*points))
    if any(point is None for point in where.values()):
        fail("a gate of the patch connects to nothing")

    # ASSIGNMENT
    free = collections.defaultdict(list)
    for name, master in masters.items():
        if name.startswith("spare_") and not re.search(r"_(lo\d+|hi)$", name):
            free[master].append(name)
    # Gates on weighted nets choose first, so that the spares nearest a tight path go to
    # its gates rather than to gates with more fixed pins and time to spare.
    order = sorted(gates, key=lambda name: (-max(weight[net] for net in gates[name][1].values()),
                                            -sum(net in anchors for net in gates[name][1].values()), name))
    chosen = {}
    rows = []
    for name in order:
        master = gates[name][0]
        best = None
        for kind in SUBSTITUTES.get(master, [master]):
            for spare in free[kind]:
                distance = abs(places[spare][0] - where[name][0]) + abs(places[spare][1] - where[name][1])
                if best is None or distance < best[0]:
                    best = (distance, spare, kind)
        if best is None:
            fail(f"no free spare for {name} ({master})")
        distance, spare, kind = best
        free[kind].remove(spare)
        chosen[name] = spare
        rows.append((name, master, spare, kind, where[name], places[spare], distance))

    # REFINEMENT
    # Gates move to free spares, or trade spares with gates of the same type, wherever the
    # half-perimeter of their nets falls, until no move gains.
    nets = collections.defaultdict(list)
    for name, (master, connections) in gates.items():
        for net in connections.values():
            if net != CONSTANT:
                nets[net].append(name)

    def net_length(net, moved=None):
        points = [anchors[net]] if net in anchors else []
        for name in nets[net]:
            spare = moved.get(name, chosen[name]) if moved else chosen[name]
            points.append(places[spare])
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * weight[net]

    def cost(names, moved=None):
        # A sorted list, since the order of a set of names changes from run to run and the
        # sum's rounding with it.
        return sum(net_length(net, moved) for net in sorted({net for name in names for net in gates[name][1].values() if net != CONSTANT}))

    kind_of = {name: row[3] for name, row in zip([row[0] for row in rows], rows)}
    for _ in range(8):
        gained = False
        for name in order:
            master = gates[name][0]
            kinds = SUBSTITUTES.get(master, [master])
            present = cost([name])
            best = None
            for kind in kinds:
                for spare in free[kind]:
                    change = cost([name], {name: spare}) - present
                    if change < -0.01 and (best is None or change < best[0]):
                        best = (change, "free", spare, kind)
            for other in gates:
                if other == name or kind_of[other] not in kinds or kind_of[name] not in SUBSTITUTES.get(gates[other][0], [gates[other][0]]):
                    continue
                before_pair = cost([name, other])
                change = cost([name, other], {name: chosen[other], other: chosen[name]}) - before_pair
                if change < -0.01 and (best is None or change < best[0]):
                    best = (change, "swap", other, None)
            if best is None:
                continue
            gained = True
            if best[1] == "free":
                _, _, spare, kind = best
                free[kind_of[name]].append(chosen[name])
                free[kind].remove(spare)
                chosen[name] = spare
                kind_of[name] = kind
            else:
                other = best[2]
                chosen[name], chosen[other] = chosen[other], chosen[name]
                kind_of[name], kind_of[other] = kind_of[other], kind_of[name]
        if not gained:
            break
    rows = []
    for name in order:
        spare = chosen[name]
        distance = abs(places[spare][0] - where[name][0]) + abs(places[spare][1] - where[name][1])
        rows.append((name, gates[name][0], spare, kind_of[name], where[name], places[spare], distance))
    wire = sum(net_length(net) / weight[net] for net in nets)

    # OUTPUT
    def net_of(net):
        if net == CONSTANT:
            return ["tie"]
        if net in ports:
            kind, target, pin = ports[net]
            if kind == "drive":
                return ["new", "eco2_" + re.sub(r"\W", "_", net)]
            return [kind, target, pin]
        return ["new", "eco2_" + re.sub(r"\W", "_", net)]

    with open(tcl_path, "w") as out:
        out.write("# Written by scripts/eco_spares_map.py from the patch netlist, its ports and the routed top.\n")
        out.write("set eco_spares {\n")
        for name, master, spare, kind, _, _, _ in rows:
            words = " ".join(f"{pin} {{{' '.join('{' + word + '}' for word in net_of(net))}}}" for pin, net in sorted(gates[name][1].items()))
            out.write(f"    {{{spare} {kind} {{{words}}}}}\n")
        out.write("}\n")
        out.write("set eco_drives {\n")
        for port, (kind, target, pin) in sorted(ports.items()):
            if kind == "drive":
                out.write(f"    {{{{{target}}} {pin} {net_of(port)[1]}}}\n")
        out.write("}\n")
    with open(report_path, "w") as out:
        out.write("gate master spare spare_master gate_x gate_y spare_x spare_y distance_um\n")
        for name, master, spare, kind, (gx, gy), (sx, sy), distance in rows:
            out.write(f"{name} {master} {spare} {kind} {gx:.1f} {gy:.1f} {sx:.1f} {sy:.1f} {distance:.1f}\n")
    distances = sorted(row[6] for row in rows)
    used = collections.Counter(row[3] for row in rows)
    print(f"eco-spares: {len(rows)} gates on spares, {wire:.0f} um of net half-perimeter, distance median {distances[len(distances) // 2]:.0f} um, "
          f"largest {distances[-1]:.0f} um; " + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())

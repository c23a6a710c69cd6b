#!/usr/bin/env python3
"""Write the script that puts the wiring of the routed scratch layout into the database.

Usage: eco2_wires.py ROUTED_DEF CONNECTED_DEF KEPT TOP_LAYER LEF OUT_TCL

ROUTED_DEF is the scratch layout after routing (flow/eco2_route.tcl), CONNECTED_DEF the
database's own layout before it, and KEPT the released wiring of the held nets that
change (scripts/eco2_scratch_def.py). Each regular net of the scratch layout whose wiring
differs from the database's gets that wiring; the parts of a split net join the kept
wiring of that net above the ECO's layers. OUT_TCL encodes the wires with OpenROAD's wire encoder, one
procedure call a net. The script fails if new wiring lies above TOP_LAYER, on a net with
a non-default rule, or in a form that it does not read.
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"eco2-wires: {message}")


def nets_of(path):
    """Net name (as written) -> (header, routing statements)."""
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path}: no NETS section")
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", text[start.end():end]):
        body = entry.strip()
        if not body:
            continue
        if not body.endswith(";"):
            fail(f"{path}: unterminated net {body[:60]}")
        header, _, route = body[:-1].partition("+ ROUTED")
        name = header.split()[1]
        steps = [s.strip() for s in re.split(r"\bNEW\b", route) if s.strip()] if route else []
        nets[name] = (header, steps)
    if len(nets) != int(start.group(1)):
        fail(f"{path}: {len(nets)} nets read, {start.group(1)} declared")
    return nets


def normal(step):
    """A statement with '*' written out, to compare two layouts' wiring."""
    words = step.split()
    points = POINT.findall(step)
    if len(points) == 2 and points[1][0] == "*":
        step = step.replace(f"( * {points[1][1]}", f"( {points[0][0]} {points[1][1]}", 1)
    if len(points) == 2 and points[1][1] == "*":
        step = re.sub(r"\(\s*(-?\d+)\s+\*\s*\)", lambda m: f"( {m.group(1)} {points[0][1]} )", step, count=1)
    return " ".join(step.split()) if words else step


def routing_layers(lef_path):
    layers = []
    name = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"] and words[1].rstrip(";") == "ROUTING":
            layers.append(name)
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return layers


def encode(name, steps, allowed, keep_count, rule=""):
    """Tcl for one net: its wire made anew from the statements; the first keep_count are
    released wiring, the rest new and held to the allowed layers. With a non-default rule,
    a statement without TAPER takes the rule's width on its layer."""
    out = [f"eco2_wire {{{name}}} {{{rule}}} {{"]
    for index, step in enumerate(steps):
        taper = "TAPER" in step.split()
        if rule and not taper:
            out.append("    {rule}")
        words = step.replace("TAPER", " ").split()
        layer = words[0]
        if index >= keep_count and layer not in allowed:
            fail(f"{name}: new wiring on {layer}")
        rest = " ".join(words[1:])
        points = POINT.findall(rest)
        tail = POINT.sub(" ", rest).split()
        if any(point[2] for point in points):
            fail(f"{name}: a point with an extension: {step}")
        if len(points) == 2 and not tail:
            (x1, y1), (x2, y2) = points[0][:2], points[1][:2]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            out.append(f"    {{path {layer} {x1} {y1} {x2} {y2}}}")
        elif len(points) == 1 and len(tail) == 1 and tail[0] != "RECT":
            if index >= keep_count and not via_allowed(tail[0], allowed):
                fail(f"{name}: new via {tail[0]} reaches above the ECO's layers")
            out.append(f"    {{via {layer} {points[0][0]} {points[0][1]} {tail[0]}}}")
        elif len(points) == 1 and tail[:1] == ["RECT"]:
            box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            if not box:
                fail(f"{name}: unparsed rectangle {step}")
            out.append(f"    {{rect {layer} {points[0][0]} {points[0][1]} {' '.join(box.groups())}}}")
        else:
            fail(f"{name}: unparsed routing {step}")
    out.append("}")
    return "\n".join(out)


VIA_TOP = {}
VIA_BOXES = {}


def patch_inside_vias(step, kept_steps, units):
    """A rectangle that the router drew under an anchor pin and that lies inside the
    metal of a kept via at that layer, which the database has anyway."""
    words = step.replace("TAPER", " ").split()
    box = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", step)
    if not box:
        return False
    x, y, a, b, c, d = map(int, box.groups())
    rect = (x + a, y + b, x + c, y + d)
    for kept in kept_steps:
        parts = kept.split()
        via = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*$", kept)
        if not via or via.group(3) not in VIA_BOXES:
            continue
        vx, vy = int(via.group(1)), int(via.group(2))
        for layer, (p, q, r, s) in VIA_BOXES[via.group(3)]:
            if layer == words[0]:
                outer = (vx + round(p * units), vy + round(q * units), vx + round(r * units), vy + round(s * units))
                if outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]:
                    return True
    return False


def joins_at_anchors(name, kept_steps, added_steps, top_layer, units):
    """The new wiring with each wire end that lies in the metal of a kept via brought to
    that via's point. The router ends its wire anywhere on the anchor pin that stood for
    the via, short of the via's point or past it, which joins by overlap alone; the
    router's check of the database then counts a tie or a dead end there and cannot
    follow the net through it. A free end on the via's axis moves to the point, inside
    the via's own metal; any other end that is not yet joined to it gets a short path.
    Returns the steps and the count of ends joined."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[find(first)] = find(second)

    def on(point, start, stop):
        return (start[0] == stop[0] == point[0] or start[1] == stop[1] == point[1]) and \
            min(start[0], stop[0]) <= point[0] <= max(start[0], stop[0]) and \
            min(start[1], stop[1]) <= point[1] <= max(start[1], stop[1])

    anchors, paths, touches = [], [], {}
    for index, step in enumerate(kept_steps + added_steps):
        added = index >= len(kept_steps)
        words = step.replace("TAPER", " ").split()
        layer = words[0]
        points = POINT.findall(step)
        tail = POINT.sub(" ", " ".join(words[1:])).split()
        if len(points) == 2 and not tail:
            (x1, y1), (x2, y2) = points[0][:2], points[1][:2]
            ends = [(int(x1), int(y1)), (int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2))]
            join((layer, *ends[0]), (layer, *ends[1]))
            paths.append((index - len(kept_steps) if added else None, layer, ends))
            for end in ends:
                touches.setdefault((layer, end), []).append(index)
        elif len(points) == 1 and len(tail) == 1 and tail[0] != "RECT":
            point = (int(points[0][0]), int(points[0][1]))
            top = VIA_TOP.get(tail[0])
            if top is None:
                fail(f"{name}: unknown via {tail[0]}")
            join((layer, *point), (top, *point))
            touches.setdefault((layer, point), []).append(index)
            touches.setdefault((top, point), []).append(index)
            if not added and layer == top_layer:
                for cut_layer, (a, b, c, d) in VIA_BOXES[tail[0]]:
                    if cut_layer == layer:
                        anchors.append((point, (point[0] + round(a * units), point[1] + round(b * units),
                                                point[0] + round(c * units), point[1] + round(d * units))))
    # A point on the inside of a path of its layer is joined to it.
    for _, layer, (start, stop) in paths:
        for node in list(parent):
            if node[0] == layer and on(node[1:], start, stop):
                join(node, (layer, *start))

    def anchor_of(point):
        for centre, (x0, y0, x1, y1) in anchors:
            if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                return centre
        return None

    # Free ends first, so that a path added for another end is not laid beside one moved
    steps, extra, joined = list(added_steps), [], 0
    for index, layer, ends in paths:
        if index is None or layer != top_layer:
            continue
        moved = list(ends)
        for side, end in enumerate(ends):
            centre = anchor_of(end)
            other = ends[1 - side]
            if centre is None or end == centre or len(touches[(layer, end)]) != 1 or \
                    not (end[0] == other[0] == centre[0] or end[1] == other[1] == centre[1]):
                continue
            # Short of the point or past it, on the path's own line
            moved[side] = centre
            join((layer, *end), (layer, *centre))
            joined += 1
        if moved != ends:
            steps[index] = None if moved[0] == moved[1] else \
                f"{layer} ( {moved[0][0]} {moved[0][1]} ) ( {moved[1][0]} {moved[1][1]} )"
    for index, layer, ends in paths:
        if index is None or layer != top_layer:
            continue
        for end in ends:
            centre = anchor_of(end)
            if centre is None or find((layer, *end)) == find((layer, *centre)):
                continue
            if end[0] != centre[0] and end[1] != centre[1]:
                fail(f"{name}: wire end {end[0]} {end[1]} in the via at {centre[0]} {centre[1]} is off both its axes")
            extra.append(f"{layer} ( {end[0]} {end[1]} ) ( {centre[0]} {centre[1]} )")
            join((layer, *end), (layer, *centre))
            joined += 1
    # A via from below that lands in the kept via's metal with no wire there
    for (layer, point), users in sorted(touches.items()):
        centre = anchor_of(point) if layer == top_layer else None
        if centre is None or point == centre or find((layer, *point)) == find((layer, *centre)):
            continue
        if point[0] != centre[0] and point[1] != centre[1]:
            fail(f"{name}: via at {point[0]} {point[1]} in the via at {centre[0]} {centre[1]} is off both its axes")
        extra.append(f"{layer} ( {point[0]} {point[1]} ) ( {centre[0]} {centre[1]} )")
        join((layer, *point), (layer, *centre))
        joined += 1
    return [step for step in steps if step is not None] + extra, joined


def via_allowed(via, allowed):
    return VIA_TOP.get(via, "?") in allowed


def via_layers(lef_path):
    name = None
    layers = []
    for line in open(lef_path):
        words = line.split()
        if words[:1] and words[0].upper() == "VIA" and len(words) >= 2 and not line.rstrip().endswith(";"):
            name, layers = words[1], []
            VIA_BOXES[name] = []
        elif name and words[:1] == ["LAYER"]:
            layers.append(words[1].rstrip(";"))
        elif name and words[:1] == ["RECT"] and layers:
            VIA_BOXES[name].append((layers[-1], tuple(float(v) for v in words[1:5])))
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            if layers:
                VIA_TOP[name] = layers[-1]
            name = None


def main():
    if len(sys.argv) != 7:
        fail("usage: eco2_wires.py ROUTED_DEF CONNECTED_DEF KEPT TOP_LAYER LEF OUT_TCL")
    routed_path, connected_path, kept_path, top_layer, lef_path, out_path = sys.argv[1:]
    layers = routing_layers(lef_path)
    if top_layer not in layers:
        fail(f"no routing layer {top_layer}")
    allowed = layers[:layers.index(top_layer) + 1]
    via_layers(lef_path)
    routed = nets_of(routed_path)
    connected = nets_of(connected_path)
    kept = {}
    for line in open(kept_path).read().split(";"):
        line = line.strip()
        if not line or line.startswith("#"):
            line = "\n".join(part for part in line.splitlines() if not part.startswith("#")).strip()
            if not line:
                continue
        header, _, route = line.partition("+ ROUTED")
        kept[header.split()[1]] = [s.strip() for s in re.split(r"\bNEW\b", route) if s.strip()] if route else []

    calls, new_nets, moved, split, patches, anchor_joins = [], 0, 0, 0, 0, 0
    units = 1000
    for line in open(lef_path):
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2].rstrip(";"))
    parts = {}
    for name in sorted(routed):
        match = re.match(r"(.*)_eco2_part\d+$", name)
        if match:
            parts.setdefault(match.group(1), []).extend(routed[name][1])
    for base in sorted(parts):
        if base not in kept or base not in connected:
            fail(f"{base}: parts without kept wiring")
        # The router fills the anchor pins' area; the kept via already has that metal.
        added = [step for step in parts[base] if not patch_inside_vias(step, kept[base], units)]
        patches += len(parts[base]) - len(added)
        if sorted(map(normal, connected[base][1])) == sorted(map(normal, kept[base] + added)):
            continue
        added, joined = joins_at_anchors(base, kept[base], added, top_layer, units)
        anchor_joins += joined
        final = kept[base] + added
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", connected[base][0])
        calls.append(encode(base, final, allowed, len(kept[base]), rule.group(1) if rule else ""))
        split += 1
    for name in sorted(routed):
        if re.match(r"(.*)_eco2_part\d+$", name):
            continue
        header, steps = routed[name]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        if name not in connected:
            fail(f"{name}: not in the database's layout")
        old = connected[name][1]
        if sorted(map(normal, old)) == sorted(map(normal, steps)):
            continue
        if not steps:
            # A net of one pin (a driver whose load moved to the patch) keeps no wiring.
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) > 1:
                fail(f"{name}: left without wiring")
            calls.append(f"eco2_unwire {{{name}}}")
            moved += 1
            continue
        calls.append(encode(name, steps, allowed, 0, rule.group(1) if rule else ""))
        if old:
            moved += 1
        else:
            new_nets += 1
    with open(out_path, "w") as handle:
        handle.write("# Written by scripts/eco2_wires.py from the routed scratch layout: each call makes one\n"
                     "# net's wire anew (eco2_wire in flow/eco2_wires.tcl).\n")
        handle.write("\n".join(calls) + "\n")
        handle.write(f"set eco2_counts {{new {new_nets} rerouted {moved} split {split}}}\n")
    print(f"eco2-wires: {new_nets} new nets; wiring on {', '.join(allowed)} changed on {moved} released nets "
          f"that lie there alone and on {split} that reach above them; {patches} patches inside kept vias left out, "
          f"{anchor_joins} wire ends joined to their kept vias")


if __name__ == "__main__":
    main()

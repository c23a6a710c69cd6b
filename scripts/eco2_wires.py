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

    calls, new_nets, moved, split, patches = [], 0, 0, 0, 0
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
        final = kept[base] + added
        if sorted(map(normal, connected[base][1])) == sorted(map(normal, final)):
            continue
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
          f"that lie there alone and on {split} that reach above them; {patches} patches inside kept vias left out")


if __name__ == "__main__":
    main()

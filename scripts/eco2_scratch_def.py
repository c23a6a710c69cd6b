#!/usr/bin/env python3
"""Write the scratch layout in which the metal ECO of release 1.3.1 is routed, and the
wiring above the ECO's layers that each net split in it keeps.

Usage: eco2_scratch_def.py CONNECTED_DEF NETS TOP_LAYER OUT_DEF OUT_KEPT LEF...

CONNECTED_DEF is the routed release 1.3 top with the patch's connections made (written
by flow/eco2.tcl, with NETS, the list of the nets that change). The router may change
wiring on the layers up to TOP_LAYER and nothing above them:

- The patch's new nets are routed in full.
- A released net with all its wiring on those layers, near the ECO (within NEAR of a
  cell of a changed net) or changed itself, stays a regular net with its wiring, which
  the router keeps unless it has to move it to make way. One that lost pins (a tie that
  a spare leaves, a register input that moves to the patch) loses its wiring, which
  still runs to those pins, and is routed again in full.
- A released net with wiring above those layers keeps that wiring as special wiring,
  which the router can neither move nor route again. Near the ECO, and wherever the net
  itself changes, each group of its wiring on
  the ECO's layers becomes a regular net of its own: the pins that the group touches and
  an anchor pin on each via that joins it to the wiring above, the via itself left out.
  New pins join the group nearest to them; a group that reached a lost pin loses its
  wiring. A group with no pin and one via at most stays held.
- Every other released net is held whole as special wiring of the same shapes.

OUT_KEPT lists the held wiring of each split net, in the NETS syntax;
scripts/eco2_wires.py adds the routed groups to it.
"""
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"eco2-scratch: {message}")


def plain(name):
    return name.replace("\\", "")


# LEF: layers, vias and the cells' pins, in database units.
class Lef:
    def __init__(self):
        self.units = 1000
        self.grid = None
        self.widths = {}
        self.layers = []
        self.vias = {}
        self.pins = {}
        self.sizes = {}

    def read(self, path):
        lines = open(path).read().splitlines()
        i = 0
        block = None
        while i < len(lines):
            words = lines[i].replace(";", " ; ").split()
            i += 1
            if not words:
                continue
            key = words[0].upper()
            if key == "DATABASE" and len(words) > 2:
                self.units = int(words[2])
            elif key == "MANUFACTURINGGRID":
                self.grid = round(float(words[1]) * self.units)
            elif key == "LAYER" and block is None and len(words) >= 2 and words[-1] != ";":
                name = words[1]
                routing = False
                while i < len(lines):
                    inner = lines[i].replace(";", " ; ").split()
                    i += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["TYPE"] and inner[1] == "ROUTING":
                        routing = True
                    if inner[:1] == ["WIDTH"] and routing and name not in self.widths:
                        self.widths[name] = round(float(inner[1]) * self.units)
                if routing:
                    self.layers.append(name)
            elif key == "VIA" and len(words) >= 2 and words[-1] != ";":
                name = words[1]
                layer = None
                boxes = []
                while i < len(lines):
                    inner = lines[i].replace(";", " ; ").split()
                    i += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and layer:
                        x1, y1, x2, y2 = (round(float(v) * self.units) for v in inner[1:5])
                        boxes.append((layer, (x1, y1, x2, y2)))
                self.vias[name] = boxes
            elif key == "MACRO" and len(words) == 2:
                macro = words[1]
                pin = None
                layer = None
                while i < len(lines):
                    inner = lines[i].replace(";", " ; ").split()
                    i += 1
                    if inner[:2] == ["END", macro]:
                        break
                    if inner[:1] == ["SIZE"]:
                        self.sizes[macro] = (round(float(inner[1]) * self.units), round(float(inner[3]) * self.units))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] == ["END"] and pin and inner[1:2] == [pin]:
                        pin = None
                    elif inner[:1] == ["LAYER"] and pin:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin and layer:
                        x1, y1, x2, y2 = (round(float(v) * self.units) for v in inner[1:5])
                        self.pins.setdefault((macro, pin), []).append((layer, (x1, y1, x2, y2)))
                    elif inner[:1] == ["POLYGON"] and pin and layer:
                        values = [round(float(v) * self.units) for v in inner[1:] if v != ";"]
                        xs, ys = values[0::2], values[1::2]
                        self.pins.setdefault((macro, pin), []).append((layer, (min(xs), min(ys), max(xs), max(ys))))


def placed(box, origin, orient, size):
    x1, y1, x2, y2 = box
    x, y = origin
    w, h = size
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x + w - x2, y + h - y2, x + w - x1, y + h - y1)
    if orient == "FN":
        return (x + w - x2, y + y1, x + w - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + h - y2, x + x2, y + h - y1)
    fail(f"orientation {orient} is not read")


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# The manufacturing grid in database units is set from the technology LEF.
GRID = 5
# Around every cell of a changed net, the released nets that reach above the ECO's layers
# let the router move their wiring on those layers within this distance (database units).
NEAR = 20000

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def statements(route):
    return [s.strip() for s in re.split(r"\bNEW\b", route.replace("+ ROUTED", " ", 1)) if s.strip()]


def shape_of(statement, lef, name):
    """A routing statement as (kind, layer, width, box) for a wire or a rectangle, or
    ("via", layer, x, y, via). Wires include their ends."""
    words = statement.split()
    layer = words[0]
    if layer not in lef.widths:
        fail(f"{name}: routing on {layer}, not a routing layer")
    rest = " ".join(w for w in words[1:] if w != "TAPER")
    points = POINT.findall(rest)
    tail = POINT.sub(" ", rest).split()
    width = lef.widths[layer]
    half = width // 2
    if len(points) == 2 and not tail:
        (x1, y1), (x2, y2) = points
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2:
            return ("seg", layer, width, (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half))
        if x1 == x2:
            return ("seg", layer, width, (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half))
        fail(f"{name}: diagonal segment {statement}")
    if len(points) == 1 and len(tail) == 1 and tail[0] != "RECT":
        if tail[0] not in lef.vias:
            fail(f"{name}: via {tail[0]} is not in the LEF")
        return ("via", layer, int(points[0][0]), int(points[0][1]), tail[0])
    if len(points) == 1 and tail[:1] == ["RECT"]:
        x, y = int(points[0][0]), int(points[0][1])
        box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not box:
            fail(f"{name}: unparsed rectangle {statement}")
        dx1, dy1, dx2, dy2 = map(int, box.groups())
        return ("rect", layer, None, (x + dx1, y + dy1, x + dx2, y + dy2))
    fail(f"{name}: unparsed routing {statement}")


def metal(shape, lef):
    """The metal boxes of a shape, by layer."""
    if shape[0] == "via":
        _, _, x, y, via = shape
        return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in lef.vias[via] if layer in lef.widths]
    return [(shape[1], shape[3])]


def special_text(shape):
    """A shape as special wiring: ('path', text) for a wire or a via, ('rect', text) for a
    rectangle. The DEF reader takes a special rectangle only if one side is an even number
    of units; a rectangle with both sides odd grows by one grid step on its narrower side,
    which leaves it on the grid (in the scratch layout it is only an obstacle)."""
    if shape[0] == "via":
        _, layer, x, y, via = shape
        return ("path", f"{layer} 0 ( {x} {y} ) {via}")
    _, layer, _, (x1, y1, x2, y2) = shape
    if shape[0] == "rect":
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            if x2 - x1 <= y2 - y1:
                x2 += GRID
            else:
                y2 += GRID
        return ("rect", f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    if x2 - x1 >= y2 - y1:
        yc = (y1 + y2) // 2
        return ("path", f"{layer} {y2 - y1} ( {x1} {yc} ) ( {x2} {yc} )")
    xc = (x1 + x2) // 2
    return ("path", f"{layer} {x2 - x1} ( {xc} {y1} ) ( {xc} {y2} )")


def special_statement(token, pins, properties, shapes):
    texts = [special_text(shape) for shape in shapes]
    rects = [text for kind, text in texts if kind == "rect"]
    paths = [text for kind, text in texts if kind == "path"]
    statement = f"    - {token} " + " ".join(f"( {i} {p} )" for i, p in pins) + f" {properties}"
    for rect in rects:
        statement += "\n      " + rect
    if paths:
        statement += "\n      + ROUTED " + "\n      NEW ".join(paths)
    return statement + " ;"


def components(shapes, lef):
    """The groups of shapes that touch one another on a layer, as lists of indices."""
    boxes = [metal(shape, lef) for shape in shapes]
    by_layer = defaultdict(list)
    for index, shape_boxes in enumerate(boxes):
        for layer, box in shape_boxes:
            by_layer[layer].append((index, box))
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for items in by_layer.values():
        items.sort(key=lambda item: item[1][0])
        for a in range(len(items)):
            for b in range(a + 1, len(items)):
                if items[b][1][0] > items[a][1][2]:
                    break
                if touch(items[a][1], items[b][1]):
                    parent[root(items[a][0])] = root(items[b][0])
    groups = defaultdict(list)
    for index in range(len(shapes)):
        groups[root(index)].append(index)
    return sorted(groups.values())


def read_nets_list(path):
    routes, branches, losers = set(), {}, {}
    for line in open(path):
        words = [plain(word) for word in line.split()]
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "route" and len(words) == 2:
            routes.add(words[1])
        elif words[0] == "prune" and len(words) >= 4 and len(words) % 2 == 0:
            losers[words[1]] = [(words[i], words[i + 1]) for i in range(2, len(words), 2)]
        elif words[0] == "branch" and len(words) >= 4 and len(words) % 2 == 0:
            branches[words[1]] = [(words[i], words[i + 1]) for i in range(2, len(words), 2)]
        else:
            fail(f"{path}: unparsed line: {line.strip()}")
    return routes, branches, losers


def main():
    global GRID
    if len(sys.argv) < 7:
        fail("usage: eco2_scratch_def.py CONNECTED_DEF NETS TOP_LAYER OUT_DEF OUT_KEPT LEF...")
    def_path, nets_path, top_layer, out_path, kept_path = sys.argv[1:6]
    lef = Lef()
    for path in sys.argv[6:]:
        lef.read(path)
    if lef.grid is None or not lef.layers:
        fail("no manufacturing grid or routing layers in the LEFs")
    GRID = lef.grid
    if top_layer not in lef.layers:
        fail(f"no routing layer {top_layer}")
    eco_layers = set(lef.layers[:lef.layers.index(top_layer) + 1])
    routes, branches, losers = read_nets_list(nets_path)

    text = open(def_path).read()
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        places[plain(match.group(1))] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    nets_at = re.search(r"^NETS (\d+) ;\n", text, re.M)
    nets_end = text.find("\nEND NETS", nets_at.end() if nets_at else 0)
    special_at = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    special_end = text.find("\nEND SPECIALNETS", special_at.end() if special_at else 0)
    pins_at = re.search(r"^PINS (\d+) ;\n", text, re.M)
    pins_end = text.find("\nEND PINS", pins_at.end() if pins_at else 0)
    if not (pins_at and pins_end > 0 and special_at and special_end > 0 and nets_at and nets_end > 0
            and pins_end < special_at.start() < special_end < nets_at.start()):
        fail(f"{def_path}: no PINS, SPECIALNETS and NETS sections in that order")
    entries = [entry for entry in re.split(r"\n(?=\s*- )", text[nets_at.end():nets_end]) if entry.strip()]
    if len(entries) != int(nets_at.group(1)):
        fail(f"{def_path}: {len(entries)} nets read, {nets_at.group(1)} declared")

    def pin_boxes(inst, pin, name):
        if inst == "PIN":
            return []
        if inst not in places:
            fail(f"{name}: no placed component {inst}")
        master, origin, orient = places[inst]
        if (master, pin) not in lef.pins or master not in lef.sizes:
            fail(f"{name}: no LEF pin {master} {pin}")
        return [(layer, placed(box, origin, orient, lef.sizes[master])) for layer, box in lef.pins[(master, pin)]]

    # The places where the ECO works: every cell of a changed net, with a margin.
    parsed = []
    changed = routes | set(branches) | set(losers)
    near = []
    for entry in entries:
        body = entry.strip()
        if not body.endswith(";"):
            fail(f"unterminated net: {body[:80]}")
        header, _, route = body[:-1].partition("+ ROUTED")
        token = header.split()[1]
        name = plain(token)
        if not route and re.search(r"\+ (FIXED|COVER|NOSHIELD)\b", body):
            fail(f"{name}: wiring of a kind this script does not read")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        parsed.append((entry, header, route, token, name, pins))
        if name in changed:
            for inst, pin in pins + [pin for pin in losers.get(name, [])]:
                inst = plain(inst)
                if inst != "PIN":
                    master, (x, y), _ = places[inst]
                    w, h = lef.sizes[master]
                    near.append((x - NEAR, y - NEAR, x + w + NEAR, y + h + NEAR))
    cell = 4 * NEAR
    grid = defaultdict(list)
    for box in near:
        for gx in range(box[0] // cell, box[2] // cell + 1):
            for gy in range(box[1] // cell, box[3] // cell + 1):
                grid[(gx, gy)].append(box)

    def is_near(box):
        for gx in range(box[0] // cell, box[2] // cell + 1):
            for gy in range(box[1] // cell, box[3] // cell + 1):
                if any(touch(box, other) for other in grid.get((gx, gy), ())):
                    return True
        return False

    special, regular, anchors, kept_out = [], [], [], []
    movable = split = 0
    seen = set()
    for entry, header, route, token, name, pins in parsed:
        properties = " ".join(re.findall(r"\+ USE \S+", header))
        if name in routes:
            if route:
                fail(f"{name}: a new net has wiring")
            regular.append(entry)
            seen.add(name)
            continue
        if name in changed:
            seen.add(name)
        steps = statements(route) if route else []
        shapes = [shape_of(step, lef, name) for step in steps]
        layers_used = {layer for shape in shapes for layer, _ in metal(shape, lef)}
        all_boxes = [box for shape in shapes for _, box in metal(shape, lef)]
        if layers_used <= eco_layers and (name in changed or any(is_near(box) for box in all_boxes)):
            # Wiring on the ECO's layers alone, near the ECO: the router may move it to
            # make way. A net that lost pins is routed again in full, since its wiring
            # still runs to them.
            if name in losers:
                rule = re.search(r"\+ NONDEFAULTRULE \S+", header)
                regular.append(f"    - {token} " + " ".join(f"( {i} {p} )" for i, p in pins)
                               + f" {properties}" + (" " + rule.group(0) if rule else "") + " ;")
            else:
                regular.append(entry)
            movable += 1
            continue
        lower = [i for i, shape in enumerate(shapes) if {l for l, _ in metal(shape, lef)} <= eco_layers]
        if not (name in changed or any(is_near(box) for i in lower for _, box in metal(shapes[i], lef))):
            special.append(special_statement(token, pins, properties, shapes))
            continue
        # A net that reaches above the ECO's layers near the ECO: the wiring above stays,
        # and each group of its wiring on the ECO's layers becomes a net of its own, of
        # the pins that it touches and an anchor pin on each via that joins it to the
        # wiring above, so that the router may move it.
        split += 1
        lower_set = set(lower)
        upper = [i for i in range(len(shapes)) if i not in lower_set]
        joints = [i for i in upper if shapes[i][0] == "via"
                  and any(l in eco_layers for l, _ in metal(shapes[i], lef))]
        groups = components([shapes[i] for i in lower], lef)
        group_boxes = [[(l, b) for j in group for l, b in metal(shapes[lower[j]], lef)] for group in groups]
        new_pins = set(branches.get(name, []))
        members = [[] for _ in groups]
        above_pins = []
        for inst, pin in pins:
            key = (plain(inst), plain(pin))
            boxes = pin_boxes(*key, name)
            if key in new_pins:
                continue
            hits = [k for k, gb in enumerate(group_boxes)
                    if any(l == pl and touch(b, pb) for l, b in gb for pl, pb in boxes)]
            if hits:
                members[hits[0]].append((inst, pin))
            else:
                above_pins.append((inst, pin))
        # New pins join the group nearest to them.
        for inst, pin in pins:
            key = (plain(inst), plain(pin))
            if key not in new_pins:
                continue
            x, y = places[key[0]][1]
            if not groups:
                fail(f"{name}: no wiring on the ECO's layers for a new pin")
            def distance(k):
                return min(max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]) for _, b in group_boxes[k])
            members[min(range(len(groups)), key=distance)].append((inst, pin))
        joint_of = defaultdict(list)
        for i in joints:
            for l, b in metal(shapes[i], lef):
                if l not in eco_layers:
                    continue
                for k, gb in enumerate(group_boxes):
                    if any(gl == l and touch(b, g) for gl, g in gb):
                        joint_of[k].append((i, l, b))
                        break
        # A group with no pin and at most one via to the wiring above is a stub: it stays
        # held, with its via.
        stubs = {k for k in range(len(groups)) if not members[k] and len(joint_of[k]) <= 1}
        stub_shapes = {lower[j] for k in stubs for j in groups[k]}
        stub_joints = {i for k in stubs for i, _, _ in joint_of[k]}
        kept_out.append(f"    - {token}" + ("\n      + ROUTED " + "\n      NEW ".join(
            steps[i] for i in sorted(set(upper) | stub_shapes)) if upper or stub_shapes else "") + " ;")
        held = [shapes[i] for i in sorted(set(upper) | stub_shapes) if i not in set(joints) - stub_joints]
        special.append(special_statement(token, above_pins, properties, held))
        rule = re.search(r"\+ NONDEFAULTRULE \S+", header)
        part_properties = properties + (" " + rule.group(0) if rule else "")
        for k, group in enumerate(groups):
            if k in stubs:
                continue
            part = f"{token}_eco2_part{k}"
            pin_text = " ".join(f"( {i} {p} )" for i, p in members[k])
            for j, (i, l, b) in enumerate(joint_of[k]):
                x, y = shapes[i][2], shapes[i][3]
                anchors.append(f"    - {part}_anchor{j} + NET {part} + DIRECTION INOUT + USE SIGNAL\n"
                               f"      + LAYER {l} ( {b[0] - x} {b[1] - y} ) ( {b[2] - x} {b[3] - y} ) + FIXED ( {x} {y} ) N ;")
                pin_text += f" ( PIN {part}_anchor{j} )"
            # A group that reached a lost pin is routed again between its pins and anchors.
            lost_boxes = [box for inst, pin in losers.get(name, []) for box in pin_boxes(inst, pin, name)]
            if any(l == pl and touch(b, pb) for l, b in group_boxes[k] for pl, pb in lost_boxes):
                regular.append(f"    - {part} {pin_text} {part_properties} ;")
                continue
            regular.append(f"    - {part} {pin_text} {part_properties}\n      + ROUTED "
                           + "\n      NEW ".join(steps[lower[j]] for j in group) + " ;")
    if seen != changed:
        fail(f"nets of the list not in the layout: {' '.join(sorted(changed - seen)[:5])}")

    out = (text[:pins_at.start()] + f"PINS {int(pins_at.group(1)) + len(anchors)} ;\n"
           + text[pins_at.end():pins_end].rstrip("\n") + "\n" + "\n".join(anchors)
           + text[pins_end:special_at.start()]
           + f"SPECIALNETS {int(special_at.group(1)) + len(special)} ;\n"
           + text[special_at.end():special_end].rstrip("\n") + "\n" + "\n".join(special)
           + text[special_end:nets_at.start()]
           + f"NETS {len(regular)} ;\n" + "\n".join(regular) + text[nets_end:])
    with open(out_path, "w") as handle:
        handle.write(out)
    with open(kept_path, "w") as handle:
        handle.write("# Written by scripts/eco2_scratch_def.py: the wiring above the ECO's layers of each split net.\n")
        handle.write("\n".join(kept_out) + "\n")
    print(f"eco2-scratch: {len(routes)} new nets to route; {movable} released nets near the ECO on "
          f"{', '.join(sorted(eco_layers))} alone that the router may move; {split} nets that reach above them split near the ECO, with "
          f"{len(anchors)} anchor pins; {len(special)} held whole as special wiring")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draws a metal-only ECO: the wires of every net whose routing changed, and the spares.

Usage: eco2_picture.py START_DEF FINAL_DEF MAP_REPORT OUT_MVG LEF...

The upper panel is the whole die with the partitions and memories as outlines, named,
and the region of the change as a box. The drawing is written in ImageMagick's vector
format, which keeps the colours that its own SVG reader drops. The lower panel is that region: spares that the
ECO uses are drawn red, the unused ones grey, changed wires blue, and the outlines of
the blocks and memories that reach into it. The LEF files give the sizes of the blocks
and memories.
"""
import collections
import re
import sys


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    orients = {}
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
            orients[name.replace("\\", "")] = place.group(3)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for name, body in re.findall(r"^\s*- (\S+)((?:.|\n)*?);", section, re.M):
        nets[name] = collections.Counter(re.findall(r"(?:ROUTED|NEW)\s+[^\n]*", body))
    return units, components, nets, die, orients


def segments(line, units):
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
    return list(zip(points, points[1:]))


def main():
    if len(sys.argv) < 6:
        print(__doc__, file=sys.stderr)
        return 2
    start_path, final_path, map_path, out_path = sys.argv[1:5]
    sizes = macro_sizes(sys.argv[5:])
    units, start_cells, start_nets, _, _ = read(start_path)
    _, final_cells, final_nets, die, orients = read(final_path)
    used = {line.split()[2] for line in open(map_path).readlines()[1:] if line.strip()}
    changed = [name for name in final_nets if final_nets[name] != start_nets.get(name)]
    wires = []
    for name in changed:
        for line in final_nets[name] - start_nets.get(name, collections.Counter()):
            wires += segments(line, units)
    spots = [final_cells[name][1:] for name in used if name in final_cells]
    xs = [point[0] for wire in wires for point in wire] + [x for x, _ in spots]
    ys = [point[1] for wire in wires for point in wire] + [y for _, y in spots]
    margin = 40.0
    region = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    # Blocks and memories as boxes; a quarter turn swaps the sides.
    boxes = []
    for name, (master, x, y) in sorted(final_cells.items()):
        if master not in sizes:
            continue
        if master.startswith("RM_IHPSG13") or master == "tga_port":
            width, height = sizes[master]
            if orients[name] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, master, (x, y, x + width, y + height)))
    missing = [name for name, (master, _, _) in final_cells.items()
               if (master.startswith("RM_IHPSG13") or master == "tga_port") and master not in sizes]
    if missing:
        print(f"eco2-picture: no LEF size for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    width = 1600.0
    out = []

    def panel(window, top, draw_spares, labels):
        x_min, y_min, x_max, y_max = window
        scale = width / (x_max - x_min)
        height = (y_max - y_min) * scale

        def at(x, y):
            return (x - x_min) * scale, top + (y_max - y) * scale

        out.append(f"fill white stroke black stroke-width 1 rectangle 0.5,{top + 0.5:.1f} {width - 0.5:.1f},{top + height - 0.5:.1f}")
        for name, master, (a, b, c, d) in boxes:
            if c < x_min or a > x_max or d < y_min or b > y_max:
                continue
            (p, q), (r, t) = at(max(a, x_min), min(d, y_max)), at(min(c, x_max), max(b, y_min))
            fill = "#e8eef8" if master == "tga_port" else "#f4e8d0"
            out.append(f"fill '{fill}' stroke '#404040' stroke-width 1 rectangle {p:.1f},{q:.1f} {r:.1f},{t:.1f}")
            if labels:
                label = name if master == "tga_port" else name.split(".")[-2] if "." in name else name
                out.append(f"fill black stroke none font-size 12 text {p + 4:.1f},{q + 14:.1f} '{label}'")
        for (x1, y1), (x2, y2) in wires:
            (a, b), (c, d) = at(x1, y1), at(x2, y2)
            out.append(f"fill none stroke '#1f5fbf' stroke-width 1.2 line {a:.1f},{b:.1f} {c:.1f},{d:.1f}")
        for name, (master, x, y) in final_cells.items():
            if name.startswith("spare_") and x_min <= x <= x_max and y_min <= y <= y_max and (draw_spares or name in used):
                px, py = at(x, y)
                colour = "#d01010" if name in used else "#b0b0b0"
                size = 5 if name in used else 3
                out.append(f"fill '{colour}' stroke none rectangle {px - size / 2:.1f},{py - size / 2:.1f} {px + size / 2:.1f},{py + size / 2:.1f}")
        return at, height

    at, die_height = panel(die, 0.0, False, True)
    (a, b), (c, d) = at(region[0], region[3]), at(region[2], region[1])
    out.append(f"fill none stroke '#d01010' stroke-width 2 rectangle {a:.1f},{b:.1f} {c:.1f},{d:.1f}")
    _, region_height = panel(region, die_height + 20.0, True, False)
    total = die_height + 20.0 + region_height + 24.0
    out.append(f"fill black stroke none font-size 13 text 6,{total - 7:.1f} "
               f"'tga_top, release 1.3.1 metal ECO: changed wires blue, spares used red, spares left grey; "
               f"below, the region in the red box ({region[2] - region[0]:.0f} x {region[3] - region[1]:.0f} um)'")
    out[0:0] = [f"viewbox 0 0 {width:.0f} {total:.0f}", "font 'DejaVu-Sans'",
                f"fill white stroke none rectangle 0,0 {width:.0f},{total:.0f}"]
    open(out_path, "w").write("\n".join(out) + "\n")
    print(f"eco2-picture: {len(changed)} nets with changed wires, {len(wires)} segments, {len(used)} spares used, "
          f"region {region[0]:.0f}-{region[2]:.0f} x {region[1]:.0f}-{region[3]:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

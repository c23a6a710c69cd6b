#!/usr/bin/env python3
"""Draws a metal-only ECO: the wires of every net whose routing changed, and the spares.

Usage: eco2_picture.py START_DEF FINAL_DEF MAP_REPORT OUT_SVG

Spares that the ECO uses are drawn red, the unused ones grey, changed wires blue, and the
blocks and memories as outlines, over the region that the change covers.
"""
import collections
import re
import sys


def read(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for name, body in re.findall(r"^\s*- (\S+)((?:.|\n)*?);", section, re.M):
        nets[name] = collections.Counter(re.findall(r"(?:ROUTED|NEW)\s+[^\n]*", body))
    return units, components, nets


def segments(line, units):
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
    return list(zip(points, points[1:]))


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    start_path, final_path, map_path, out_path = sys.argv[1:]
    units, start_cells, start_nets = read(start_path)
    _, final_cells, final_nets = read(final_path)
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
    x_min, x_max, y_min, y_max = min(xs) - margin, max(xs) + margin, min(ys) - margin, max(ys) + margin
    scale = 1600.0 / (x_max - x_min)

    def at(x, y):
        return (x - x_min) * scale, (y_max - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{(x_max - x_min) * scale:.0f}" '
           f'height="{(y_max - y_min) * scale:.0f}"><rect width="100%" height="100%" fill="white"/>']
    for name, (master, x, y) in final_cells.items():
        if master.startswith("RM_IHPSG13") or master == "tga_port":
            px, py = at(x, y)
            out.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="4" fill="none" stroke="black"/>')
    for (x1, y1), (x2, y2) in wires:
        (a, b), (c, d) = at(x1, y1), at(x2, y2)
        out.append(f'<line x1="{a:.1f}" y1="{b:.1f}" x2="{c:.1f}" y2="{d:.1f}" stroke="#1f5fbf" stroke-width="1.2"/>')
    for name, (master, x, y) in final_cells.items():
        if name.startswith("spare_") and x_min <= x <= x_max and y_min <= y <= y_max:
            px, py = at(x, y)
            colour = "#d01010" if name in used else "#b0b0b0"
            size = 5 if name in used else 3
            out.append(f'<rect x="{px - size / 2:.1f}" y="{py - size / 2:.1f}" width="{size}" height="{size}" fill="{colour}"/>')
    out.append("</svg>")
    open(out_path, "w").write("\n".join(out) + "\n")
    print(f"eco2-picture: {len(changed)} nets with changed wires, {len(wires)} segments, {len(used)} spares used, "
          f"region {x_min:.0f}-{x_max:.0f} x {y_min:.0f}-{y_max:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

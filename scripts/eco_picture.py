#!/usr/bin/env python3
import argparse
import re

# CELLS OF A DEF


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            cells[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the release")
parser.add_argument("--final", required=True, help="DEF after the ECO")
parser.add_argument("--out", required=True, help="SVG file")
parser.add_argument("--margin", type=float, default=30.0)
arguments = parser.parse_args()

start = components(arguments.start)
final = components(arguments.final)
added = {name: cell for name, cell in final.items() if name not in start and not cell[0].startswith("sg13g2_fill")}
removed = {name: cell for name, cell in start.items() if name not in final and not cell[0].startswith("sg13g2_fill")}

# AREA OF THE CHANGE
changed = list(added.values()) + list(removed.values())
x_min = min(cell[1] for cell in changed) - arguments.margin
x_max = max(cell[1] for cell in changed) + arguments.margin
y_min = min(cell[2] for cell in changed) - arguments.margin
y_max = max(cell[2] for cell in changed) + arguments.margin
scale = 1200.0 / (x_max - x_min)
width = 1200
height = int((y_max - y_min) * scale) + 1


def dot(cell, colour, size):
    x = (cell[1] - x_min) * scale
    y = height - (cell[2] - y_min) * scale
    return f'<rect x="{x:.1f}" y="{y - size:.1f}" width="{size}" height="{size}" fill="{colour}"/>'


# DRAWING
# Released cells grey, the ECO's cells red and the cells it removed blue.
shapes = []
for name, cell in final.items():
    if name in added or cell[0].startswith("sg13g2_fill"):
        continue
    if x_min <= cell[1] <= x_max and y_min <= cell[2] <= y_max:
        shapes.append(dot(cell, "#c8c8c8", 1.5))
shapes += [dot(cell, "#1f4fd0", 3) for cell in removed.values()]
shapes += [dot(cell, "#e02020", 3) for cell in added.values()]
with open(arguments.out, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">\n')
    out.write(f'<rect width="{width}" height="{height}" fill="white"/>\n')
    out.write("\n".join(shapes) + "\n</svg>\n")
print(f"eco-picture: {len(added)} cells added and {len(removed)} removed in {x_max - x_min:.0f} x {y_max - y_min:.0f} um "
      f"from ({x_min:.0f}, {y_min:.0f})")

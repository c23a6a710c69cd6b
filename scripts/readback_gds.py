# Run as: klayout -b -r scripts/readback_gds.py -rd gds=G -rd def=D -rd lef=L -rd top=T -rd map=M
import re
import sys

import pya

TOLERANCE_UM = 0.001


def fail(text):
    print(f"readback-gds: FAIL: {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")


# ROUTED DEF
def_text = read_text(globals()["def"])
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", def_text, re.M | re.S)
if not (units and die and components):
    fail(f"{globals()['def']} has no units, rectangular die area or components")
scale = int(units.group(1))
die_um = [int(value) / scale for value in die.groups()]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M))
routing = "\n".join(re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;\n(.*?)^END (?:SPECIALNETS|NETS)", def_text, re.M | re.S))

# ABSTRACT LEF
lef_text = read_text(lef)
size = re.search(rf"^MACRO {re.escape(top)}\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M | re.S)
if not size:
    fail(f"{lef} has no macro {top} with a size")
lef_um = [0.0, 0.0, float(size.group(1)), float(size.group(2))]

# LAYER MAP
# Drawing layers of each metal and cut, in the order of the stack.
stack = []
for line in read_text(globals()["map"]).splitlines():
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and fields[3] == "0" and \
            ("NET" in fields[1].split(",") or fields[1] == "VIA"):
        stack.append((fields[0], int(fields[2])))
if not stack:
    fail(f"{globals()['map']} names no drawing layers")
used_metals = [name for name, _ in stack if re.search(rf"\b{name}\b", routing)]
if not used_metals:
    fail("the DEF routes on no layer of the map")
names = [name for name, _ in stack]
lowest = names.index(used_metals[0])
highest = names.index(used_metals[-1])
expected_layers = {number: name for name, number in stack[lowest:highest + 1]}

# GDS
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} cannot be read: {str(error).splitlines()[0]}")
tops = [cell.name for cell in layout.top_cells()]
print(f"readback-gds: {gds}: top cells {' '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu} um")
if tops != [top]:
    fail(f"top cell is {' '.join(tops) or 'missing'}, expected {top}")
top_cell = layout.cell(top)

# CELLS
cell_names = {cell.name for cell in layout.each_cell()}
missing = sorted(masters - cell_names)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and "_BITKIT_" not in cell.name)
print(f"readback-gds: {len(masters)} masters placed in the DEF, {len(missing)} missing from the GDS, "
      f"{len(empty)} empty cells")
if missing:
    fail(f"masters without a cell: {' '.join(missing[:8])}")
if empty:
    fail(f"cells without layout: {' '.join(empty[:8])}")

# LAYERS
present = sorted({(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                  if not top_cell.bbox_per_layer(index).empty()})
print(f"readback-gds: {len(present)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in present)}")
absent = [f"{name} ({number}/0)" for number, name in expected_layers.items() if (number, 0) not in present]
print(f"readback-gds: routed {used_metals[0]} to {used_metals[-1]}, "
      f"{len(expected_layers) - len(absent)} of {len(expected_layers)} metal and cut layers drawn")
if absent:
    fail(f"layers routed in the DEF but not drawn: {', '.join(absent)}")

# OUTLINE
box = top_cell.dbbox()
gds_um = [box.left, box.bottom, box.right, box.top]
print("readback-gds: outline GDS {:.3f} {:.3f} {:.3f} {:.3f}, DEF {:.3f} {:.3f} {:.3f} {:.3f}, "
      "LEF {:.3f} {:.3f} {:.3f} {:.3f} um".format(*gds_um, *die_um, *lef_um))
for name, other in (("DEF die area", die_um), ("LEF size", lef_um)):
    if max(abs(a - b) for a, b in zip(gds_um, other)) > TOLERANCE_UM:
        fail(f"the GDS outline differs from the {name}")
print(f"readback-gds: PASS: {top}")

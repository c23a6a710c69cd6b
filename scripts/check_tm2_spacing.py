import argparse
import sys

import klayout.db as db

# RULE TM2.bR
# A line wider than 5.0 um that runs beside another for more than 50 um keeps 5.0 um from it.
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"tm2-spacing: FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--map")
args = parser.parse_args()

# READ
layout = db.Layout()
options = db.LoadLayoutOptions()
options.warn_level = 0
if args.layout.endswith(".def") or args.layout.endswith(".def.gz"):
    if not args.map or not args.lef:
        fail("a DEF needs --map and --lef")
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
try:
    layout.read(args.layout, options)
except Exception as error:
    fail(f"cannot read {args.layout}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{args.layout} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cells()[0]
dbu = layout.dbu

def to_dbu(value):
    return int(round(value / dbu))

layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {args.layout}")
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 shape in {args.layout}")

# WIDE LINES
# An opening by just over half the width keeps the parts of a line wider than 5.0 um.
half = to_dbu(WIDE_UM / 2) + 1
wide = metal.sized(-half).sized(half) & metal
wide_edges = wide.edges()

# SPACING
pairs = metal.space_check(to_dbu(SPACE_UM), False, db.Metrics.Projection, None, to_dbu(RUN_UM) + 1, None)
faults = []
for pair in pairs.each():
    beside_wide = any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second))
    if beside_wide:
        faults.append(pair)

print(f"tm2-spacing: {args.layout}: {metal.count()} TopMetal2 shapes after merging, "
      f"{wide.count()} parts wider than {WIDE_UM} um, {pairs.count()} pairs closer than {SPACE_UM} um "
      f"over more than {RUN_UM} um")
for pair in faults[:20]:
    box = pair.bbox()
    print(f"tm2-spacing: fault: space {pair.distance() * dbu:.3f} um at "
          f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if faults:
    places = "1 place" if len(faults) == 1 else f"{len(faults)} places"
    print(f"tm2-spacing: FAIL: a line wider than {WIDE_UM} um runs beside another for more than {RUN_UM} um "
          f"closer than {SPACE_UM} um at {places}")
    sys.exit(1)
print("tm2-spacing: PASS")

import argparse
import os
import sys

import klayout.db as db

NETS = ("VDD", "VSS")
TOP_STRAP_LAYER = "TopMetal2"
BLOCK_STRAP_LAYER = "TopMetal1"
JOIN_VIA_LAYER = "TopVia2"
# A top strap counts as reaching the die edge when its end lies within the die margin.
EDGE_MARGIN_UM = 20.0


def fail(text):
    print(f"supply-feeds: FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top-def", default="build/tga_top/final.def")
parser.add_argument("--block-def", default="build/tga_port/final.def")
parser.add_argument("--top-out", default="signoff/tga_top.feeds.toml")
parser.add_argument("--block-out", default="signoff/tga_port.feeds.toml")
parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
parser.add_argument("--tech-lef",
                    default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                         "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
args = parser.parse_args()


# READ
# Only the special wires, their vias and the die outline are read, each wire with its net.
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [args.tech_lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.instance_property_name = "name"
    for kind in ("routing", "pins", "lef_pins", "obstructions", "blockages", "placement_blockages",
                 "regions", "labels", "fills"):
        setattr(config, "produce_" + kind, False)
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    try:
        layout.read(path, options)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, expected one")
    return layout


def layer_of(layout, name, path):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        fail(f"no {name} layer in {path}")
    return index


def straps(layout, name, path):
    """Special wires of each supply net on one layer, as boxes."""
    top = layout.top_cell()
    found = {net: [] for net in NETS}
    for shape in top.shapes(layer_of(layout, name, path)).each():
        net = shape.property("net")
        if net in found:
            found[net].append(shape.bbox())
    for net in NETS:
        if not found[net]:
            fail(f"no {name} strap of {net} in {path}")
    return found


def die_box(layout, path):
    outline = layout.top_cell().bbox_per_layer(layer_of(layout, "OUTLINE", path))
    if outline.empty():
        fail(f"no die outline in {path}")
    return outline


def um(value, layout):
    return round(value * layout.dbu, 3)


top_layout = read_def(args.top_def)
block_layout = read_def(args.block_def)
top_cell = top_layout.top_cell()
block_name = block_layout.top_cell().name

# TOP FEEDS
# Each TopMetal2 strap is fed at its west and east ends, half a width in from each end.
top_straps = straps(top_layout, TOP_STRAP_LAYER, args.top_def)
die = die_box(top_layout, args.top_def)
edge = EDGE_MARGIN_UM / top_layout.dbu
top_feeds = {net: [] for net in NETS}
for net in NETS:
    for strap in top_straps[net]:
        if strap.width() <= strap.height():
            fail(f"{TOP_STRAP_LAYER} strap of {net} at {strap.to_dtype(top_layout.dbu)} is not horizontal")
        if strap.left - die.left > edge or die.right - strap.right > edge:
            fail(f"{TOP_STRAP_LAYER} strap of {net} at {strap.to_dtype(top_layout.dbu)} "
                 "stops short of the die edges")
        inset = strap.height() // 2
        y = strap.center().y
        for x in (strap.left + inset, strap.right - inset):
            top_feeds[net].append((TOP_STRAP_LAYER, um(x, top_layout), um(y, top_layout)))

# PARTITION FEEDS
# Each partition is fed where a TopMetal2 strap of the top crosses one of its TopMetal1
# straps of the same net, and only where a TopVia2 cut joins the two there.
block_straps = straps(block_layout, BLOCK_STRAP_LAYER, args.block_def)
join_cuts = db.Region(top_cell.begin_shapes_rec(layer_of(top_layout, JOIN_VIA_LAYER, args.top_def)))
if top_layout.dbu != block_layout.dbu:
    fail(f"{args.top_def} and {args.block_def} differ in database unit")

instances = [instance for instance in top_cell.each_inst() if instance.cell.name == block_name]
if not instances:
    fail(f"no instance of {block_name} in {args.top_def}")

block_feeds = None
for instance in instances:
    name = instance.property("name") or str(instance.trans)
    crossings = {net: [] for net in NETS}
    for net in NETS:
        for local in block_straps[net]:
            placed = local.transformed(instance.trans)
            for strap in top_straps[net]:
                crossing = placed & strap
                if not crossing.empty() and crossing.width() > 0 and crossing.height() > 0:
                    crossings[net].append(crossing)
    every = db.Region()
    every.merged_semantics = False
    for net in NETS:
        for crossing in crossings[net]:
            every.insert(crossing)
    joined = {polygon.bbox() for polygon in every.interacting(join_cuts).each()}

    feeds = {net: [] for net in NETS}
    for net in NETS:
        for crossing in crossings[net]:
            if crossing not in joined:
                fail(f"{net} crossing at {crossing.to_dtype(top_layout.dbu)} over {block_name} {name} "
                     f"has no {JOIN_VIA_LAYER} cut")
            centre = instance.trans.inverted() * crossing.center()
            feeds[net].append((BLOCK_STRAP_LAYER, um(centre.x, block_layout), um(centre.y, block_layout)))
        if not feeds[net]:
            fail(f"no {TOP_STRAP_LAYER} strap of {net} crosses {block_name} {name}")
        feeds[net].sort(key=lambda point: (point[1], point[2]))
    # The one list serves every partition, so they must all see the same crossings.
    if block_feeds is None:
        block_feeds = feeds
    elif feeds != block_feeds:
        fail(f"{block_name} {name} meets the top's straps at other places than the first instance")


# WRITE
def write(path, feeds, sources):
    lines = [
        f"# Generated by scripts/supply_feeds.py from {args.top_def} and {args.block_def}.",
        "# Do not edit; run the script again after either layout changes.",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for layer, x, y in sorted(feeds[net], key=lambda point: (point[1], point[2])):
            lines.append(f'    ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    text = "\n".join(lines) + "\n"
    counts = ", ".join(f"{len(feeds[net])} on {net}" for net in NETS)
    print(f"supply-feeds: {path}: {counts}, {sources}")
    if not args.check:
        with open(path, "w") as output:
            output.write(text)
        return True
    if not os.path.isfile(path):
        print(f"supply-feeds: FAIL: no {path}")
        return False
    with open(path) as committed:
        if committed.read() != text:
            print(f"supply-feeds: FAIL: {path} differs from the feed points of the layouts")
            return False
    return True


current = [
    write(args.top_out, top_feeds,
          f"at both ends of {sum(len(top_straps[net]) for net in NETS)} {TOP_STRAP_LAYER} straps"),
    write(args.block_out, block_feeds,
          f"where the top's {TOP_STRAP_LAYER} straps cross {sum(len(block_straps[net]) for net in NETS)} "
          f"{BLOCK_STRAP_LAYER} straps, the same in all {len(instances)} instances"),
]
if not all(current):
    sys.exit(1)
print("supply-feeds: PASS")

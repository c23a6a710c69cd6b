#!/usr/bin/env python3
"""Which masks differ between two GDS files of the same top cell.

Usage: mask_diff.py BEFORE.gds AFTER.gds TOP LAYER_MAP [--keep NAME ...]

LAYER_MAP lists 'NAME LAYER DATATYPE' lines: the drawn layers of the masks to compare.
The top cells must place the same cells, vias aside (cells named VIA_*), at the same
places (else the script fails, since the base layers changed); each layer of the top
cell's own shapes and its vias is then compared by exclusive or, and a layer that differs
prints its name with the area of the difference. --keep names layers that must not differ: the script then fails if any of
them does. It also fails on a missing top cell, an empty layer map, or a layer that is
empty in both files (a map that names no real layer).
Needs the klayout Python module.
"""
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"mask-diff: FAIL: {message}")


def main():
    args = sys.argv[1:]
    keep = []
    if "--keep" in args:
        at = args.index("--keep")
        keep = args[at + 1:]
        args = args[:at]
    if len(args) != 4:
        fail("usage: mask_diff.py BEFORE.gds AFTER.gds TOP LAYER_MAP [--keep NAME ...]")
    before_path, after_path, top, map_path = args
    layers = []
    for line in open(map_path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"{map_path}: unparsed line: {line.strip()}")
        layers.append((words[0], int(words[1]), int(words[2])))
    if not layers:
        fail(f"{map_path}: no layers")
    unknown = set(keep) - {name for name, _, _ in layers}
    if unknown:
        fail(f"--keep names layers not in the map: {' '.join(sorted(unknown))}")
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(top)
        if cell is None:
            fail(f"{path}: no cell {top}")
        layouts.append((layout, cell))
    placements = []
    for layout, cell in layouts:
        placements.append(sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb}"
                                 for inst in cell.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA_")))
    if placements[0] != placements[1]:
        fail(f"the top cells place different cells ({len(placements[0])} and {len(placements[1])} placements)")
    vias = {}
    for layout, cell in layouts:
        by_cell = {}
        for inst in cell.each_inst():
            if layout.cell(inst.cell_index).name.startswith("VIA_"):
                by_cell.setdefault(inst.cell_index, []).append(inst.cplx_trans)
        vias[id(layout)] = by_cell
    changed = []
    for name, number, datatype in layers:
        regions = []
        for layout, cell in layouts:
            index = layout.find_layer(number, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(cell.shapes(index))
                for via, places in vias[id(layout)].items():
                    shapes = db.Region(layout.cell(via).shapes(index))
                    if not shapes.is_empty():
                        for place in places:
                            region.insert(shapes.transformed(place))
                region.merge()
            regions.append(region)
        if regions[0].is_empty() and regions[1].is_empty():
            fail(f"layer {name} ({number}/{datatype}) is empty in both files")
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0][0].dbu ** 2
        if difference.is_empty():
            print(f"mask-diff: {name}: unchanged")
        else:
            print(f"mask-diff: {name}: changed, {difference.count()} polygons of difference, {area:.3f} um2")
            changed.append(name)
    print(f"mask-diff: {len(changed)} of {len(layers)} masks changed: {' '.join(changed) or 'none'}")
    bad = [name for name in keep if name in changed]
    if bad:
        fail(f"layers that must not change did: {' '.join(bad)}")


if __name__ == "__main__":
    main()

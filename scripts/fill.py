#!/usr/bin/env python3
"""Metal, Activ and GatPoly fill of the chip GDS, inside the seal ring."""

import argparse
import sys
import time

import klayout.db as db

FILLER = 22
GRID = 0.005
SEAL_CLEARANCE = 10.0
CELL_CLEARANCE = 1.5

# Metal fill: name, GDS layer, clearance to the layer's own shapes (um) and
# the passes, each with shape width, height and space to other fill. The
# first pass is kept sparse, so that open areas stay below the maximum
# density. The smaller shapes that follow lie along the routing direction
# and fill the tracks between wires.
ALONG_X = [(5.0, 2.0, 1.2), (4.0, 1.0, 0.6), (2.0, 1.0, 0.6), (1.0, 1.0, 0.6)]
ALONG_Y = [(5.0, 2.0, 1.2), (1.0, 4.0, 0.6), (1.0, 2.0, 0.6), (1.0, 1.0, 0.6)]
METALS = [
    ("Metal1", 8, 0.6, [(5.0, 2.0, 1.2), (4.0, 2.0, 0.6)] + ALONG_X[1:]),
    ("Metal2", 10, 0.6, ALONG_Y),
    ("Metal3", 30, 0.6, ALONG_X),
    ("Metal4", 50, 0.6, ALONG_Y),
    ("Metal5", 67, 0.6, ALONG_X),
    ("TopMetal1", 126, 7.5, [(5.0, 10.0, 3.2)]),
    ("TopMetal2", 134, 7.5, [(5.0, 10.0, 3.2)]),
]

# Front-end tiles: footprint and shapes (um). GatPoly shapes keep 0.41 from
# the footprint edge and Activ shapes 0.22, so that tiles which abut keep
# GFil.c (0.8) and AFil.b (0.42) with 10 nm to spare for the grid rounding.
# Activ under GatPoly stays 0.2 inside it (GFil.j asks 0.18). Both global
# densities need the stacked shapes, because front-end fill may only go
# where no cell is.
ACTIV = 1
GATPOLY = 5
FRONT = [
    ("pair", 5.72, 10.85, [
        (GATPOLY, 0.41, 0.41, 5.31, 5.31),
        (ACTIV, 0.61, 0.61, 5.11, 5.11),
        (ACTIV, 0.41, 5.73, 5.31, 10.63),
    ]),
    ("stack", 3.22, 3.22, [
        (GATPOLY, 0.41, 0.41, 2.81, 2.81),
        (ACTIV, 0.61, 0.61, 2.61, 2.61),
    ]),
    ("activ", 1.44, 1.44, [
        (ACTIV, 0.22, 0.22, 1.22, 1.22),
    ]),
]


def placed_cells(top):
    """Direct children of the top cell by kind."""
    logic, fillers, macros, others = set(), set(), set(), set()
    for instance in top.each_inst():
        name = instance.cell.name
        index = instance.cell_index
        if name.startswith("RM_IHPSG13_"):
            macros.add(index)
        elif name.startswith("sg13g2_fill_"):
            fillers.add(index)
        elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            logic.add(index)
        else:
            others.add(index)
    return logic, fillers, macros, others


def own_shapes(layout, top, layer, skipped):
    """Shapes of a layer on datatypes 0 and 2, leaving out the skipped cells.

    The skipped cells are unselected by index, not by name: the pads hold
    subcells named sg13g2_* whose Metal2 must be seen."""
    region = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(skipped))
        region += db.Region(shapes)
    return region


def outlines(top, cells, layout=None, layer=None):
    """Instance boxes of the given cells, or of those with shapes on a layer."""
    region = db.Region()
    for instance in top.each_inst():
        if instance.cell_index not in cells:
            continue
        if layer is not None:
            index = layout.find_layer(layer, 0)
            if index is None or instance.cell.bbox_per_layer(index).empty():
                continue
        region.insert(instance.bbox())
    region.merge()
    return region


def fill_tiles(layout, top, area, tiles, name, um):
    """Fill the area with each tile in turn, the next in what is left."""
    left = area
    count = 0
    for tile_name, width, height, shapes in tiles:
        cell = layout.create_cell(f"fill_{name}_{tile_name}")
        for layer, x0, y0, x1, y1 in shapes:
            cell.shapes(layout.layer(layer, FILLER)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
        parts = db.Region()
        unfilled = db.Region()
        before = top.child_instances()
        top.fill_region(left, cell.cell_index(), db.Box(0, 0, um(width), um(height)),
                        db.Vector(um(width), 0), db.Vector(0, um(height)), None,
                        parts, db.Vector(0, 0), unfilled)
        count += top.child_instances() - before
        left = parts + unfilled
    return count


def snap_fill(top, grid):
    """Round the start of every fill array onto the grid.

    Tiles start at the corners of the polygons that they fill, which can lie
    off the grid where an edge is skewed. The few nanometres come off the
    margins."""
    moved = []
    for instance in top.each_inst():
        shift = instance.trans.disp
        if instance.cell.name.startswith("fill_") and (shift.x % grid or shift.y % grid):
            moved.append((instance, db.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid) - shift))
    for instance, offset in moved:
        instance.transform(db.Trans(offset))
    return len(moved)


def fill_area(layout, top, layer):
    index = layout.find_layer(layer, FILLER)
    if index is None:
        return 0.0
    region = db.Region(top.begin_shapes_rec(index))
    return region.area() * layout.dbu ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="kwango")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.input}")
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # Area to fill: the seal ring's opening, less a margin
    seal = [instance for instance in top.each_inst() if "seal" in instance.cell.name.lower()]
    if not seal:
        sys.exit("no seal ring instance in the top cell")
    ring = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 0:
            ring += db.Region(seal[0].cell.begin_shapes_rec(index)).transformed(seal[0].trans)
    ring.merge()
    holes = [db.Polygon(list(polygon.each_point_hole(hole)))
             for polygon in ring.each() for hole in range(polygon.holes())]
    if not holes:
        sys.exit("the seal ring has no opening")
    inner = db.Region(min(holes, key=lambda hole: hole.area())).sized(-um(SEAL_CLEARANCE))

    # Cells by kind, taken before any fill is placed
    logic, fillers, macros, others = placed_cells(top)
    everything = outlines(top, (logic | fillers | macros | others) - {seal[0].cell_index})
    die = top.bbox().area() * dbu ** 2

    for name, layer, clearance, passes in METALS:
        start = time.time()
        skipped = logic | macros if name == "Metal1" else logic | fillers | macros
        keep_out = own_shapes(layout, top, layer, skipped)
        keep_out += outlines(top, skipped, layout, layer)
        margin = min(space for _, _, space in passes) / 2
        area = inner.sized(um(margin)) - keep_out.sized(um(clearance - margin))
        tiles = [(f"{width:g}x{height:g}", width + space, height + space,
                  [(layer, space / 2, space / 2, space / 2 + width, space / 2 + height)])
                 for width, height, space in passes]
        count = fill_tiles(layout, top, area, tiles, name, um)
        print(f"{name}: {count} fill arrays or cells, {fill_area(layout, top, layer) / die * 100:.1f}% of the die"
              f" in {time.time() - start:.0f} s", flush=True)

    # Front end: off every cell, pad and macro
    start = time.time()
    area = inner - everything.sized(um(CELL_CLEARANCE))
    count = fill_tiles(layout, top, area, FRONT, "front", um)
    print(f"Activ and GatPoly: {count} fill arrays or cells, Activ {fill_area(layout, top, ACTIV) / die * 100:.1f}%"
          f" and GatPoly {fill_area(layout, top, GATPOLY) / die * 100:.1f}% of the die in {time.time() - start:.0f} s",
          flush=True)

    moved = snap_fill(top, um(GRID))
    print(f"{moved} fill arrays moved onto the {GRID} um grid")

    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Metal, Activ and GatPoly fill of the chip GDS, inside the seal ring.

fill.py IN.gds OUT.gds [--top kwango]

Fill shapes go on each layer's filler datatype (22), as rectangles in a
regular grid, kept clear of the layer's own shapes and of the seal ring.
Metal1, Activ and GatPoly fill stays off every cell, pad and macro, so it
is placed in the gaps of the pad ring and the keep-outs around the SRAMs.
"""

import argparse
import fnmatch
import sys
import time

import klayout.db as db

# layer, datatype, fill width and height, space between fills, clearance
# to the layer's own shapes (um); sizes from the kit's filler rules
METALS = [
    ("Metal1", 8, 5.0, 2.0, 1.2, 3.1),
    ("Metal2", 10, 5.0, 2.0, 1.2, 3.1),
    ("Metal3", 30, 5.0, 2.0, 1.2, 3.1),
    ("Metal4", 50, 5.0, 2.0, 1.2, 3.1),
    ("Metal5", 67, 5.0, 2.0, 1.2, 3.1),
    ("TopMetal1", 126, 5.0, 10.0, 3.0, 7.5),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 7.5),
]
FRONT = [
    ("Activ", 1, 3.4, 3.4, 1.6, 2.5),
    ("GatPoly", 5, 5.0, 1.4, 3.6, 2.5),
]
FILLER = 22
RING_CELLS = ("sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*")
SEAL_CLEARANCE = 10.0
CELL_CLEARANCE = 2.0


def ring_cells(layout):
    """Pad, corner and I/O filler cells with every cell below them."""
    cells = set()
    for cell in layout.each_cell():
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in RING_CELLS):
            cells.add(cell.cell_index())
            cells.update(cell.called_cells())
    return sorted(cells)


def region_of(layout, top, layer, datatype, ring):
    """Shapes of a layer outside the standard cells and SRAMs, which are kept
    out as a whole on the layers that they use."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells("RM_IHPSG13_*")

    # The pads draw most of their metal in subcells that are also named
    # sg13g2_* (sg13g2_LevelDown, sg13g2_SecondaryProtection), so the whole
    # ring hierarchy is selected again by index.
    shapes.select_cells(ring)
    return db.Region(shapes)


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

    # Area to fill: inside the seal ring's inner edge
    seal = None
    for instance in top.each_inst():
        if "seal" in instance.cell.name.lower():
            seal = instance.bbox()
    if seal is None:
        sys.exit("no seal ring instance in the top cell")
    inner = db.Region(seal.enlarged(-um(60.0), -um(60.0)))

    # Every placed cell, pad and macro, for the front-end keep-out
    outlines = db.Region()
    for instance in top.each_inst():
        if "seal" not in instance.cell.name.lower():
            outlines.insert(instance.bbox())
    outlines.merge()
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            macros.insert(instance.bbox())

    ring = ring_cells(layout)
    for name, layer, width, height, space, clearance in METALS + FRONT:
        start = time.time()
        own = region_of(layout, top, layer, 0, ring)
        own += region_of(layout, top, layer, 2, ring)
        blocked = own.sized(um(clearance))
        if name == "Metal1" or (name, layer) in [(item[0], item[1]) for item in FRONT]:
            blocked += outlines.sized(um(CELL_CLEARANCE))
        elif name in ("Metal2", "Metal3", "Metal4"):
            blocked += macros.sized(um(clearance))
        area = inner - blocked
        fill_cell = layout.create_cell(f"fill_{name}")
        fill_cell.shapes(layout.layer(layer, FILLER)).insert(db.Box(0, 0, um(width), um(height)))
        box = db.Box(0, 0, um(width + space), um(height + space))
        before = top.child_instances()
        top.fill_region(area, fill_cell.cell_index(), box, inner.bbox().p1)
        added = top.child_instances() - before
        print(f"{name}: {added} fill arrays or cells in {time.time() - start:.0f} s", flush=True)

    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

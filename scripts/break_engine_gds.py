"""Deliberately broken copies of a GDS, for the self-test of engine_in_top.py.

Usage: $PYTHON_EXE break_engine_gds.py KIND IN.gds OUT.gds CELL
"""
import sys

import klayout.db as db

kind, source, target, name = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
block = layout.cell(name)
metal1 = layout.layer(19, 0)
metal4 = layout.layer(40, 0)


def largest(shapes):
    return max(shapes.each(db.Shapes.SRegions), key=lambda shape: shape.polygon.area())


# The first cell below the block that draws on M1
children = sorted((layout.cell(index) for index in block.called_cells()), key=lambda cell: cell.name)
child = next(cell for cell in children if not cell.shapes(metal1).is_empty())

if kind == "shape_moved":
    # Largest M1 shape of that cell moved by 0.1 um
    shape = largest(child.shapes(metal1))
    shape.transform(db.Trans(400, 0))
    print(f"moved one 19/0 shape of {child.name}")
elif kind == "shape_deleted":
    # Largest M4 shape of the block cell itself
    shape = largest(block.shapes(metal4))
    print(f"deleted the 40/0 shape {shape.polygon.bbox()} of {name}")
    block.shapes(metal4).erase(shape)
elif kind == "instance_moved":
    # One placement in the block cell moved by one database unit
    instance = next(block.each_inst())
    instance.transform(db.Trans(1, 0))
    print(f"moved one instance of {instance.cell.name} in {name}")
elif kind == "cell_renamed":
    print(f"renamed {child.name}")
    layout.rename_cell(child.cell_index(), child.name + "_renamed")
elif kind == "top_intrusion":
    # A 5 um M4 square of the top cell over the middle of the first block instance
    top = layout.top_cell()
    instance = next(item for item in top.each_inst() if item.cell_index == block.cell_index())
    middle = instance.bbox().center()
    top.shapes(metal4).insert(db.Box(middle.x - 10000, middle.y - 10000, middle.x + 10000, middle.y + 10000))
    print(f"drew a 40/0 square in {top.name} at {middle}")
else:
    sys.exit(f"break_engine_gds: unknown kind {kind}")

layout.write(target)

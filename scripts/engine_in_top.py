"""Checks that the hardened block inside the top's GDS is the block's own GDS, cell for cell.

Usage: $PYTHON_EXE engine_in_top.py [TOP.gds [BLOCK.gds [CELL]]] [--instances N] [--top-cell NAME]
"""
import argparse
import os
import sys
import time

import klayout.db as db

# Layers that the top may draw inside a block's outline
PIN_LABEL_DATATYPES = {2, 251}
OUTLINE_LAYERS = {(235, 0)}

# Failures listed of one kind before the rest are only counted
SHOWN = 10

failures = []


def fail(message):
    failures.append(message)


def finish():
    for message in failures:
        print(f"engine_in_top FAIL: {message}")
    sys.exit(1 if failures else 0)


def read_layout(path, role):
    if not os.path.isfile(path):
        fail(f"{role} GDS {path} does not exist")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{role} GDS {path} cannot be read ({error})")
        return None
    return layout


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def subtree(layout, cell):
    return {layout.cell(index).name: layout.cell(index)
            for index in list(cell.called_cells()) + [cell.cell_index()]}


def instance_set(cell):
    instances = set()
    for instance in cell.each_inst():
        array = instance.cell_inst
        if array.is_regular_array():
            steps = (str(array.a), str(array.b), array.na, array.nb)
        else:
            steps = ()
        instances.add((instance.cell.name, str(array.cplx_trans), steps))
    return instances


def text_set(shapes):
    return {(text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror())
            for text in db.Texts(shapes).each()}


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


def report(kind, lines):
    for line in lines[:SHOWN]:
        fail(line)
    if len(lines) > SHOWN:
        fail(f"{len(lines) - SHOWN} more {kind}")


parser = argparse.ArgumentParser()
parser.add_argument("top_gds", nargs="?", default="build/crd_top/final.gds")
parser.add_argument("block_gds", nargs="?", default="build/crd_engine/final.gds")
parser.add_argument("cell", nargs="?", default="crd_engine")
parser.add_argument("--instances", type=int, default=8)
parser.add_argument("--top-cell", default=None)
arguments = parser.parse_args()
start = time.time()

# Both layouts and the block cell in each
top_layout = read_layout(arguments.top_gds, "top")
block_layout = read_layout(arguments.block_gds, "block")
if top_layout is None or block_layout is None:
    finish()
if top_layout.dbu != block_layout.dbu:
    fail(f"database units differ: {top_layout.dbu} in the top, {block_layout.dbu} in the block")
    finish()
dbu = top_layout.dbu
top_block = top_layout.cell(arguments.cell)
block = block_layout.cell(arguments.cell)
if block is None:
    fail(f"cell {arguments.cell} is not in the block GDS {arguments.block_gds}")
if top_block is None:
    fail(f"cell {arguments.cell} is not in the top GDS {arguments.top_gds}")
if failures:
    finish()

# Cells below the block, by name
block_cells = subtree(block_layout, block)
top_cells = subtree(top_layout, top_block)
missing = sorted(set(block_cells) - set(top_cells))
extra = sorted(set(top_cells) - set(block_cells))
if missing:
    fail(f"{len(missing)} cells below {arguments.cell} are missing in the top: {' '.join(missing[:SHOWN])}")
if extra:
    fail(f"{len(extra)} cells below {arguments.cell} in the top are not in the block: {' '.join(extra[:SHOWN])}")

# Instances and shapes of every cell
# The merge joins cells of one name, so a via or standard cell that the top's DEF also uses can
# hold every shape twice. Shapes are therefore compared as merged regions per layer, which a
# repeated shape leaves unchanged, and instances as sets.
top_layers = layer_indexes(top_layout)
block_layers = layer_indexes(block_layout)
layers = sorted(set(top_layers) | set(block_layers))
instance_faults = []
shape_faults = []
cells_compared = 0
shapes_compared = 0
instances_compared = 0
layers_compared = set()
doubled_cells = set()
empty = db.Shapes()
for name in sorted(set(block_cells) & set(top_cells)):
    block_cell = block_cells[name]
    top_cell = top_cells[name]
    cells_compared += 1

    block_children = {block_layout.cell(index).name for index in block_cell.each_child_cell()}
    top_children = {top_layout.cell(index).name for index in top_cell.each_child_cell()}
    if block_children != top_children:
        instance_faults.append(f"cell {name} has other child cells in the top "
                               f"({len(block_children - top_children)} missing, {len(top_children - block_children)} extra)")
    else:
        block_instances = instance_set(block_cell)
        top_instances = instance_set(top_cell)
        instances_compared += len(block_instances)
        if block_instances != top_instances:
            moved = sorted(block_instances ^ top_instances)[0]
            instance_faults.append(f"cell {name} places its children differently in the top "
                                   f"({len(block_instances - top_instances)} instances missing, "
                                   f"{len(top_instances - block_instances)} extra, first {moved[0]} at {moved[1]} in database units)")

    for layer in layers:
        block_shapes = block_cell.shapes(block_layers[layer]) if layer in block_layers else empty
        top_shapes = top_cell.shapes(top_layers[layer]) if layer in top_layers else empty
        if block_shapes.is_empty() and top_shapes.is_empty():
            continue
        layers_compared.add(layer)
        shapes_compared += block_shapes.size()
        if top_shapes.size() > block_shapes.size():
            doubled_cells.add(name)
        label = f"{layer[0]}/{layer[1]}"
        block_region = db.Region(block_shapes)
        top_region = db.Region(top_shapes)
        block_texts = text_set(block_shapes)
        top_texts = text_set(top_shapes)
        for role, shapes, region, texts in (("block", block_shapes, block_region, block_texts),
                                            ("top", top_shapes, top_region, top_texts)):
            if shapes.size() != region.count() + db.Texts(shapes).count():
                shape_faults.append(f"cell {name} holds shapes on {label} in the {role} GDS that are neither "
                                    f"polygons, boxes, paths nor texts")
        difference = block_region ^ top_region
        if not difference.is_empty():
            shape_faults.append(f"cell {name} differs on {label}: {difference.count()} polygons "
                                f"({difference.area() * dbu * dbu:.4f} um2) in one file only, "
                                f"first at {microns(difference.bbox(), dbu)}")
        if block_texts != top_texts:
            shape_faults.append(f"cell {name} differs in its texts on {label} "
                                f"({len(block_texts - top_texts)} missing, {len(top_texts - block_texts)} extra)")
report("cells with other instances", instance_faults)
report("shape differences", shape_faults)

# Placements of the block
if arguments.top_cell:
    top = top_layout.cell(arguments.top_cell)
    if top is None:
        fail(f"top cell {arguments.top_cell} is not in {arguments.top_gds}")
        finish()
else:
    tops = list(top_layout.each_top_cell())
    if len(tops) != 1:
        fail(f"{arguments.top_gds} has {len(tops)} top cells, so --top-cell must name one")
        finish()
    top = top_layout.cell(tops[0])
if top.cell_index() == top_block.cell_index():
    fail(f"{arguments.top_gds} has {arguments.cell} as its top cell")
    finish()
parents = sorted(top_layout.cell(index).name for index in top_block.each_parent_cell())
if parents != [top.name]:
    fail(f"{arguments.cell} is placed in {' '.join(parents) or 'no cell'}, not only in {top.name}")
placements = []
for instance in top.each_inst():
    if instance.cell_index == top_block.cell_index():
        placements.extend(instance.cell_inst.each_cplx_trans())
if len(placements) != arguments.instances:
    fail(f"{top.name} places {arguments.cell} {len(placements)} times, expected {arguments.instances}")

# Top shapes inside the block outlines
# Every shape of the top outside the block instances counts: its own and those of its other
# cells. On a layer that the block draws, such a shape must lie on the block's own shapes (a
# wire end on a pin, a via's lower enclosure on a strap), so that the merged layer inside the
# outline is the block's. Layers that the block never draws (the top's power mesh above it)
# are listed with their area, since the block's own checks say nothing about them either way.
outline = db.Region()
for placement in placements:
    outline.insert(top_block.bbox().transformed(placement))
drawn = {layer for layer, index in block_layers.items()
         if any(not cell.shapes(index).is_empty() for cell in block_cells.values())}

# The block instances leave the top in memory only, so that the shape iterator skips them.
for instance in list(top.each_inst()):
    if instance.cell_index == top_block.cell_index():
        instance.delete()

# The band along the outline's edge, in um, where the top's wires meet the block's pins
EDGE_BAND_UM = 0.2
deep_outline = outline.sized(-round(EDGE_BAND_UM / dbu))
at_edge = {}
intrusions = []
above = {}
on_block = {}
for layer, index in sorted(top_layers.items()):
    if layer[1] in PIN_LABEL_DATATYPES or layer in OUTLINE_LAYERS or outline.is_empty():
        continue
    inside = db.Region(db.RecursiveShapeIterator(top_layout, top, index, outline, True)) & outline
    if inside.is_empty():
        continue
    label = f"{layer[0]}/{layer[1]}"
    if layer not in drawn:
        above[label] = inside.area() * dbu * dbu
        continue
    block_flat = db.Region(block.begin_shapes_rec(block_layers[layer]))
    covered = db.Region()
    for placement in placements:
        covered += block_flat.transformed(placement)
    loose = inside - covered
    on_block[label] = (inside - loose).area() * dbu * dbu
    # The top's wires end on the block's pins at its edge, and their line ends and via
    # enclosures can reach a few tens of nanometres past the outline; the top's own drc judges
    # them with the block's pins beside them. Only what lies deeper than the band counts.
    edge = loose - deep_outline
    if not edge.is_empty():
        at_edge[label] = (edge.count(), edge.area() * dbu * dbu)
    loose = loose & deep_outline
    if not loose.is_empty():
        intrusions.append(f"{top.name} draws on {label} inside the {arguments.cell} outlines off the block's own shapes: "
                          f"{loose.count()} polygons ({loose.area() * dbu * dbu:.4f} um2), first at "
                          f"{microns(loose.bbox(), dbu)}")
report("layers with top shapes inside the outlines", intrusions)

# Verdict
above_text = ", ".join(f"{label} {area:.1f} um2" for label, area in above.items()) or "none"
print(f"engine_in_top: top shapes inside the {arguments.cell} outlines on layers the block does not draw: {above_text}")
on_block_text = ", ".join(f"{label} {area:.1f} um2" for label, area in on_block.items()) or "none"
print(f"engine_in_top: top shapes inside the {arguments.cell} outlines on the block's own shapes: {on_block_text}")
edge_text = ", ".join(f"{label} {count} polygons {area:.4f} um2" for label, (count, area) in at_edge.items()) or "none"
print(f"engine_in_top: top shapes off the block's own shapes within {EDGE_BAND_UM} um of its outline's edge: {edge_text}")
print(f"engine_in_top: {len(doubled_cells)} cells hold repeated shapes in the top GDS from the merge")
if failures:
    finish()
print(f"engine_in_top PASS: {arguments.cell} is placed {len(placements)} times in {top.name}; {cells_compared} cells, "
      f"{len(layers_compared)} layers, {shapes_compared} shapes and {instances_compared} instances alike in "
      f"{arguments.top_gds} and {arguments.block_gds}; no top shape off the block's own shapes on its layers deeper than {EDGE_BAND_UM} um inside its outlines "
      f"({time.time() - start:.0f} s)")

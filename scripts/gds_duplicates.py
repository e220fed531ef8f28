# Coincident duplicates in a GDS

import argparse
import sys
from collections import Counter

import klayout.db as db


def read(path):
    layout = db.Layout()
    print(f"gds_duplicates: reading {path}")
    layout.read(path)
    if layout.cells() == 0:
        sys.exit(f"gds_duplicates: no cells in {path}")
    return layout


# Two shapes are coincident when their polygons are equal, whatever their
# type (box, path or polygon) or properties. Texts compare by string and place.
def shape_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counts[(info.layer, info.datatype, shape.text if shape.is_text() else shape.polygon)] += 1
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--reference", nargs="*", default=[],
                    help="GDS files whose cells may keep the duplicates they have there")
parser.add_argument("--cells", nargs="*", default=[], help="cells whose shapes are counted by layer")
parser.add_argument("--list", type=int, default=10, help="cells listed with duplicates")
args = parser.parse_args()

layout = read(args.gds)

# shape counts of the cells asked for
for name in args.cells:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds_duplicates: no cell {name} in {args.gds}")
    by_layer = Counter()
    for (layer, datatype, _), count in shape_counts(layout, cell).items():
        by_layer[f"{layer}/{datatype}"] += count
    listed = " ".join(f"{layer}:{count}" for layer, count in sorted(by_layer.items()))
    print(f"gds_duplicates: cell {name}: {sum(by_layer.values())} shapes ({listed})")

# The ASAP7 library's own GDS has coincident shapes in some cells. A cell
# that a reference file defines may hold each shape as often as the first
# such file does, and every other cell each shape once, the design's own cell
# too.
references = {}
for path in args.reference:
    reference = read(path)
    if reference.dbu != layout.dbu:
        sys.exit(f"gds_duplicates: {path} has a database unit of {reference.dbu}, {args.gds} of {layout.dbu}")
    for cell in reference.each_cell():
        if cell.name not in references and layout.cell(cell.name) is not None:
            references[cell.name] = shape_counts(reference, cell)
print(f"gds_duplicates: {len(references)} cells compared with their reference")

shapes = 0
instances = 0
allowed_total = 0
found = []
for cell in layout.each_cell():
    counts = shape_counts(layout, cell)
    allowed = references.get(cell.name, Counter())
    shape_copies = 0
    for key, count in counts.items():
        limit = max(allowed[key], 1)
        shape_copies += max(count - limit, 0)
        allowed_total += min(count, limit) - 1
    shapes += sum(counts.values())
    seen = set()
    instance_copies = 0
    for inst in cell.each_inst():
        key = (inst.cell_index, str(inst.cell_inst))
        if key in seen:
            instance_copies += 1
        else:
            seen.add(key)
        instances += 1
    if shape_copies or instance_copies:
        found.append((shape_copies, instance_copies, cell.name))

print(f"gds_duplicates: {layout.cells()} cells, {shapes} shapes, {instances} instances")
if references:
    print(f"gds_duplicates: {allowed_total} duplicate shapes as in the reference files")
found.sort(reverse=True)
for shape_copies, instance_copies, name in found[:args.list]:
    print(f"gds_duplicates: cell {name}: {shape_copies} duplicate shapes, {instance_copies} duplicate instances")
if len(found) > args.list:
    print(f"gds_duplicates: and {len(found) - args.list} more cells")
shape_total = sum(item[0] for item in found)
instance_total = sum(item[1] for item in found)
print(f"gds_duplicates: {len(found)} cells with duplicates, "
      f"{shape_total} duplicate shapes, {instance_total} duplicate instances")
print("gds_duplicates: FAIL" if found else "gds_duplicates: PASS")
sys.exit(1 if found else 0)

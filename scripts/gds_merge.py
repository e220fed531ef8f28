# GDS merge of a routed level

import argparse
import os
import re
import sys

import klayout.db as db


def content(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        keys = shapes.setdefault((info.layer, info.datatype), set())
        for shape in cell.shapes(layer).each():
            keys.add(str(shape.dtext) if shape.is_text() else str(shape.dpolygon))
    shapes = {layer: keys for layer, keys in shapes.items() if keys}
    children = set((layout.cell(inst.cell_index).name, str(inst.dcplx_trans), str(inst.da), str(inst.db), inst.na, inst.nb)
                   for inst in cell.each_inst())
    return shapes, children


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--layer-map", default="")
parser.add_argument("--allow-empty", default=os.environ.get("GDS_ALLOW_EMPTY", ""))
parser.add_argument("--out", required=True)
parser.add_argument("gds", nargs="+")
args = parser.parse_args()
errors = 0

# read the routed DEF
tech = db.Technology()
tech.load(args.tech)
def_options = tech.load_layout_options
if args.layer_map:
    def_options.lefdef_config.map_file = args.layer_map
layout = db.Layout()
print(f"gds_merge: reading {args.def_file}")
layout.read(args.def_file, def_options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"gds_merge: no cell {args.design} in {args.def_file}")

# Empty the macros, which hold their LEF views. They are made ghost cells,
# so the first GDS that defines a cell fills it and a later one is skipped.
# Reading every file into the same cells would add each copy of a cell
# that several files carry, such as a standard cell inside a block's GDS.
macros = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cell.ghost_cell = True
    macros += 1
print(f"gds_merge: {layout.cells()} cells from the DEF, {macros} of them macros")

# merge each GDS, first definition kept
skip_options = db.LoadLayoutOptions()
skip_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    source = db.Layout()
    source.read(path)
    filled = 0
    skipped = 0
    for cell in source.each_cell():
        kept = layout.cell(cell.name)
        if kept is None:
            continue
        if kept.is_ghost_cell():
            filled += 1
            continue
        skipped += 1
        if content(source, cell) != content(layout, kept):
            print(f"gds_merge: ERROR: cell {cell.name} of {path} differs from the one already merged")
            errors += 1
    layout.read(path, skip_options)
    print(f"gds_merge: {path}: {source.cells()} cells, {filled} filled, {skipped} already merged and skipped")

# keep the design's tree alone
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

# check for empty cells
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for index in top.called_cells():
    cell = layout.cell(index)
    empty = cell.is_ghost_cell() or cell.is_empty()
    cell.ghost_cell = False
    if not empty:
        continue
    if allowed is not None and allowed.match(cell.name):
        print(f"gds_merge: cell {cell.name} is empty, as GDS_ALLOW_EMPTY allows")
    else:
        print(f"gds_merge: ERROR: cell {cell.name} has no GDS")
        errors += 1

print(f"gds_merge: writing {args.out}, {len(top.called_cells()) + 1} cells")
layout.write(args.out)
print(f"gds_merge: {errors} errors")
sys.exit(1 if errors else 0)

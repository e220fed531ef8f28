# Comparison of two GDS files of one design

import argparse
import sys
import time

import klayout.db as db


def read(path):
    layout = db.Layout()
    print(f"gds_compare: reading {path}")
    layout.read(path)
    return layout


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def cell_content(layout, cell, layers):
    shapes = set()
    for key, index in layers.items():
        for shape in cell.shapes(index).each():
            shapes.add((key, shape.text if shape.is_text() else shape.polygon))
    children = set((layout.cell(inst.cell_index).name, str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb)
                   for inst in cell.each_inst())
    return shapes, children


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--tile", type=float, default=50.0, help="tile edge of the XOR in um")
args = parser.parse_args()

first = read(args.first)
second = read(args.second)
differences = 0
if first.dbu != second.dbu:
    sys.exit(f"gds_compare: database units differ, {first.dbu} and {second.dbu}")
first_top = first.cell(args.top)
second_top = second.cell(args.top)
if first_top is None or second_top is None:
    sys.exit(f"gds_compare: no cell {args.top} in both files")

# Cells, their distinct shapes (texts among them) and their instances. Equal
# cells with equal instances make equal flat texts, which the XOR skips.
first_names = set(cell.name for cell in first.each_cell())
second_names = set(cell.name for cell in second.each_cell())
for name in sorted(first_names ^ second_names):
    print(f"gds_compare: cell {name} is in one file only")
    differences += 1
first_layers = layer_indexes(first)
second_layers = layer_indexes(second)
for name in sorted(first_names & second_names):
    if cell_content(first, first.cell(name), first_layers) != cell_content(second, second.cell(name), second_layers):
        print(f"gds_compare: cell {name} differs in its distinct shapes or instances")
        differences += 1
print(f"gds_compare: {len(first_names & second_names)} cells in both files compared by distinct shapes and instances")

# XOR of the flattened layouts, one layer at a time
layers = sorted(set(first_layers) | set(second_layers))
empty_first = first.layer()
empty_second = second.layer()
for key in layers:
    processor = db.TilingProcessor()
    processor.input("a", first, first_top.cell_index(), first_layers.get(key, empty_first))
    processor.input("b", second, second_top.cell_index(), second_layers.get(key, empty_second))
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    xor = db.Region()
    processor.output("o", xor)
    processor.queue("var x = a ^ b; _output(o, _tile ? x & _tile : x)")
    start = time.monotonic()
    processor.execute(f"XOR {key[0]}/{key[1]}")
    xor.merge()
    area = xor.area() * first.dbu * first.dbu
    print(f"gds_compare: layer {key[0]}/{key[1]}: XOR {xor.count()} polygons, {area:.6f} um2, "
          f"{time.monotonic() - start:.0f} s")
    if not xor.is_empty():
        differences += 1

print(f"gds_compare: {differences} differences")
print("gds_compare: FAIL" if differences else "gds_compare: PASS")
sys.exit(1 if differences else 0)

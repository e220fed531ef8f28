#!/usr/bin/env python3
# Layout targets of the array

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (FILL, ORIENTATIONS, PHYSICAL_ONLY, Design, InputError, Library,
                           latest_def, platform_lefs)

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.8
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT_PCT = 25.0
TILE_COUNT = 8
TILE_MASTER = "tf_tile"

failures = 0


def check(condition, text):
    global failures
    if condition:
        print(f"  pass  {text}")
    else:
        failures += 1
        print(f"  FAIL  {text}")


def standard_cells(design, library):
    cells = []
    for component in design.components.values():
        master = library.master(component.master)
        if master.kind == "CORE" and not PHYSICAL_ONLY.match(component.master):
            cells.append(component)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Checks the layout targets that sign-off does not judge.")
    parser.add_argument("--stage", choices=["latest", "place", "final"], default="latest")
    parser.add_argument("--tile-def")
    parser.add_argument("--top-def")
    parser.add_argument("--tile-lef", default="build/tf_tile/views/tf_tile.lef")
    parser.add_argument("--lef", action="append", help="technology, cell and SRAM LEF; default the platform's")
    options = parser.parse_args()

    # read the layouts
    tile_def = options.tile_def or latest_def("tf_tile", options.stage)
    top_def = options.top_def or latest_def("ness_tf", options.stage)
    print(f"check_targets: tile {tile_def}")
    print(f"check_targets: top  {top_def}")
    library = Library((options.lef or platform_lefs()) + [options.tile_lef])
    tile = Design(tile_def, nets=False)
    top = Design(top_def, nets=False)

    # measure the tile utilization
    print("tile utilization")
    area = 0.0
    for component in tile.components.values():
        master = library.master(component.master)
        if master.kind in ("CORE", "BLOCK") and not FILL.match(component.master):
            area += master.width * master.height
    left, bottom, right, top_edge = tile.core(library)
    core_area = tile.um(right - left) * tile.um(top_edge - bottom)
    utilization = 100.0 * area / core_area
    print(f"  note  cells, taps and macros {area:.1f} um2, core {core_area:.1f} um2")
    # Hold only the lower side, because the target is set for die cost and the
    # clock tree and repairs add cells after placement.
    check(utilization >= UTILIZATION_PCT - UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}%, at least {UTILIZATION_PCT - UTILIZATION_TOLERANCE:.0f}% "
          f"(the target of {UTILIZATION_PCT:.0f}% less {UTILIZATION_TOLERANCE:.0f} points)")

    # measure the die aspect ratio
    print("die")
    width = top.um(top.die[2] - top.die[0])
    height = top.um(top.die[3] - top.die[1])
    ratio = height / width
    check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
          f"aspect ratio {height:.2f} / {width:.2f} um = {ratio:.3f}, {ASPECT_RATIO} within "
          f"{100 * ASPECT_TOLERANCE:.0f}%")

    # check the tile placements
    print("tile placements")
    blocks = [component for component in top.components.values()
              if library.master(component.master).kind == "BLOCK"]
    masters = sorted({block.master for block in blocks})
    check(masters == [TILE_MASTER], f"every block of the top is {TILE_MASTER} ({', '.join(masters) or 'none'})")
    tiles = [block for block in blocks if block.master == TILE_MASTER]
    check(len(tiles) == TILE_COUNT, f"{len(tiles)} tile instances, {TILE_COUNT} wanted")
    middle = (top.die[0] + top.die[2]) / 2
    rows = {}
    for block in sorted(tiles, key=lambda block: block.name):
        if block.x is None:
            check(False, f"{block.name} is placed")
            continue
        box = top.box(block, library)
        orientation = ORIENTATIONS.get(block.orient, block.orient)
        right_side = (box[0] + box[2]) / 2 > middle
        wanted = "R0" if right_side else "MY"
        check(orientation == wanted and block.status == "FIXED",
              f"{block.name} {'right' if right_side else 'left'} of the spine is {orientation}, {block.status.lower()}")
        rows.setdefault(box[1], []).append(box)

    # measure the channels between tile rows
    print("channels")
    bottoms = sorted(rows)
    check(len(bottoms) == TILE_COUNT // 2 and all(len(rows[y]) == 2 for y in bottoms),
          f"{len(bottoms)} rows of tile pairs at equal height")
    for index in range(1, len(bottoms)):
        below = max(box[3] for box in rows[bottoms[index - 1]])
        channel = top.um(bottoms[index] - below)
        check(0 < channel <= CHANNEL_LIMIT_UM,
              f"channel between rows {index - 1} and {index} is {channel:.3f} um, at most {CHANNEL_LIMIT_UM:.0f} um")

    # compare the tile abstract with the tile layout
    print("tile abstract")
    abstract = library.master(TILE_MASTER)
    tile_width = tile.um(tile.die[2] - tile.die[0])
    tile_height = tile.um(tile.die[3] - tile.die[1])
    check(abs(abstract.width - tile_width) < 0.001 and abs(abstract.height - tile_height) < 0.001,
          f"abstract {abstract.width} x {abstract.height} um, layout {tile_width} x {tile_height} um")
    layout_pins = {name: direction for name, direction in tile.ports.items() if name not in ("VDD", "VSS")}
    abstract_pins = {name: direction for name, direction in abstract.pins.items() if name not in ("VDD", "VSS")}
    differing = sorted(set(layout_pins.items()) ^ set(abstract_pins.items()))
    check(not differing, f"abstract and layout have the same {len(layout_pins)} signal pins "
                         f"{' '.join(name for name, _ in differing[:4])}")

    # count SLVT cells over both levels
    print("threshold voltages")
    tile_cells = standard_cells(tile, library)
    top_cells = standard_cells(top, library)
    tile_slvt = sum(1 for cell in tile_cells if cell.master.endswith("_SL"))
    top_slvt = sum(1 for cell in top_cells if cell.master.endswith("_SL"))
    total = len(tiles) * len(tile_cells) + len(top_cells)
    slvt = len(tiles) * tile_slvt + top_slvt
    print(f"  note  tile {tile_slvt} of {len(tile_cells)} cells SLVT, top {top_slvt} of {len(top_cells)}")
    share = 100.0 * slvt / total if total else 100.0
    check(total > 0 and share <= SLVT_LIMIT_PCT,
          f"SLVT {slvt} of {total} cells over {len(tiles)} tiles and the top, {share:.1f}%, at most "
          f"{SLVT_LIMIT_PCT:.0f}%")

    if failures:
        print(f"check_targets: FAILED, {failures} checks")
        return 1
    print("check_targets: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"check_targets: FAILED, {error}")
        sys.exit(1)

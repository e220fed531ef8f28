#!/usr/bin/env python3
# Small placed levels with spare clusters

import argparse
import json
import os

UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
CELL_PITCH = 4000
WIDTHS = {"TIELOx1": 0.162, "TIEHIx1": 0.162, "INVx1": 0.162, "INVx3": 0.27, "BUFx2": 0.27, "BUFx4": 0.378,
          "HB1xp67": 0.216, "NAND2x1": 0.324, "NAND2x2": 0.54, "NOR2x1": 0.324, "AND4x1": 0.378,
          "AOI21x1": 0.432, "OAI21x1": 0.432, "AOI22x1": 0.54, "OAI22x1": 0.54, "AO22x1": 0.486,
          "OA332x1": 0.594, "XOR2x1": 0.648, "XNOR2x1": 0.648, "SDFHx1": 1.35, "SDFHx2": 1.404,
          "TAPCELL": 0.108, "FILLER": 0.108}

# tile outline and the placements of the top, in nm
TILE_SIZE = (138672, 137970)
TILE_CORE = (1080, 1080, 137592, 136890)
SRAM = ("fakeram_256x64", (11080, 25008), (16720, 42000))
TOP_DIE = (328320, 599940)
TOP_CORE = (1296, 1080, 327024, 598860)
TOP_TILES = [(1320 if index % 2 == 0 else 188352, 17280 + (index // 2) * 146112) for index in range(8)]


def write_lef(path, masters):
    with open(path, "w") as lef:
        lef.write("VERSION 5.8 ;\nSITE asap7sc7p5t\n  CLASS CORE ;\n  SIZE 0.054 BY 0.27 ;\nEND asap7sc7p5t\n\n")
        for name in masters:
            base = name.split("_")[0]
            lef.write(f"MACRO {name}\n  CLASS CORE ;\n  SIZE {WIDTHS[base]} BY 0.27 ;\nEND {name}\n\n")
        sram, _, (width, height) = SRAM
        lef.write(f"MACRO {sram}\n  CLASS BLOCK ;\n  SIZE {width / UNITS} BY {height / UNITS} ;\nEND {sram}\n")
        lef.write("END LIBRARY\n")


def write_tile_lef(path):
    with open(path, "w") as lef:
        lef.write(f"VERSION 5.8 ;\nMACRO tf_tile\n  CLASS BLOCK ;\n  SIZE {TILE_SIZE[0] / UNITS} BY "
                  f"{TILE_SIZE[1] / UNITS} ;\nEND tf_tile\nEND LIBRARY\n")


def spares(plan, area, columns, rows):
    """Clusters at the middle of each grid cell, on two rows, left to right."""
    entries = []
    left, bottom, right, top = area
    for row in range(rows):
        for column in range(columns):
            index = row * columns + column
            x = left + round((column + 0.5) * (right - left) / columns / SITE_WIDTH) * SITE_WIDTH
            y = bottom + round((row + 0.5) * (top - bottom) / rows / ROW_HEIGHT) * ROW_HEIGHT
            for number, entry in enumerate(plan["cluster"]):
                step = round(WIDTHS[entry["master"].split("_")[0]] * UNITS)
                name = f"spare_{index:02d}_{entry['kind']}"
                entries.append((name, entry["master"], x, y + (number % 2) * ROW_HEIGHT))
                x += step if number % 2 else 0
    return entries


def write_def(path, design, die, core, components):
    with open(path, "w") as out:
        out.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {design} ;\n"
                  f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n")
        sites = (core[2] - core[0]) // SITE_WIDTH
        for row in range((core[3] - core[1]) // ROW_HEIGHT):
            orient = "N" if row % 2 == 0 else "FS"
            out.write(f"ROW ROW_{row} asap7sc7p5t {core[0]} {core[1] + row * ROW_HEIGHT} {orient} "
                      f"DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, status in components:
            out.write(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) N ;\n")
        out.write("END COMPONENTS\nPINS 0 ;\nEND PINS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")


def grid_cells(box, prefix, skip=()):
    cells = []
    for x in range(box[0] + 500, box[2] - 1000, CELL_PITCH):
        for y in range(box[1], box[3] - ROW_HEIGHT, CELL_PITCH // ROW_HEIGHT * ROW_HEIGHT):
            if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in skip):
                continue
            cells.append((f"{prefix}{len(cells)}", "BUFx2_ASAP7_75t_R", x - x % SITE_WIDTH, y, "PLACED"))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write a small placed level with spare clusters.")
    parser.add_argument("--level", required=True, choices=["tf_tile", "ness_tf"])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    with open(options.plan) as text:
        plan = json.load(text)
    grid = plan["levels"][options.level]
    os.makedirs(options.out, exist_ok=True)

    # write the libraries
    masters = sorted({entry["master"] for entry in plan["cluster"]} |
                     {"BUFx2_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R", "SDFHx2_ASAP7_75t_R",
                      "TAPCELL_ASAP7_75t_R", "FILLER_ASAP7_75t_R"})
    write_lef(os.path.join(options.out, "cells.lef"), masters)
    write_tile_lef(os.path.join(options.out, "tf_tile.lef"))

    # place the tile: a grid of cells round one SRAM
    if options.level == "tf_tile":
        sram, (x, y), (width, height) = SRAM
        components = [("u_sram", sram, x, y, "FIXED")]
        components += grid_cells(TILE_CORE, "cell", [(x - 500, y - 500, x + width + 500, y + height + 500)])
        components += [(name, master, x, y, "FIXED")
                       for name, master, x, y in spares(plan, TILE_CORE, grid["columns"], grid["rows"])]
        components += [("TAP_0", "TAPCELL_ASAP7_75t_R", 1080, 1080, "FIXED"),
                       ("FILLER_0", "FILLER_ASAP7_75t_R", 1188, 1080, "PLACED")]
        write_def(os.path.join(options.out, "tf_tile.def"), "tf_tile", (138672, 137970), TILE_CORE, components)
        return

    # place the top: eight tiles, cells in the spine, repeaters in a channel and the south strip
    components = [(f"g_tile[{index}].u_tile", "tf_tile", x, y, "FIXED") for index, (x, y) in enumerate(TOP_TILES)]
    spine = (TOP_TILES[0][0] + TILE_SIZE[0], TOP_CORE[1], TOP_TILES[1][0], TOP_CORE[3])
    components += grid_cells(spine, "spine")
    channel_y = TOP_TILES[0][1] + TILE_SIZE[1] + 2700
    components += [(f"wrap_{index}", "BUFx2_ASAP7_75t_R", 20000 + index * 40000, channel_y, "PLACED")
                   for index in range(3)]
    components += [("south_0", "BUFx2_ASAP7_75t_R", 60000, 5400, "PLACED")]
    components += [(name, master, x, y, "FIXED")
                   for name, master, x, y in spares(plan, spine, grid["columns"], grid["rows"])]
    write_def(os.path.join(options.out, "ness_tf.def"), "ness_tf", TOP_DIE, TOP_CORE, components)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Spare cell check

import argparse
import csv
import json
import os
import re
import sys
import time

# Keep numpy to one thread, because the check does no linear algebra and
# the thread pool only adds start-up time.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Design, InputError, Library, open_text

SPARE_NAME = re.compile(r"^spare_(\d{2,})_(\w+)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SRAM = re.compile(r"^fakeram")
FLOP_DRIVE = re.compile(r"^(SDFHx)\d+(_\w+)$")
TILE_MASTER = "tf_tile"
AREAS = ("core", "spine")

failures = []
lines = []
outside_lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def check(condition, text):
    if condition:
        say(f"  pass  {text}")
    else:
        failures.append(text)
        say(f"  FAIL  {text}")
    return condition


def note(text):
    say(f"  note  {text}")


class Placement(Design):
    """Header, rows and components of a DEF. The read stops at the end of
    COMPONENTS, and fillers, tap cells and decaps are counted but not kept,
    because the top's DEF holds a million of them."""

    def read(self, path, read_nets):
        self.physical = 0
        self.read_components = None
        statement = []
        with open_text(path) as text:
            for number, line in enumerate(text, 1):
                stripped = line.strip()
                if self.read_components is None:
                    self.header(stripped, path, number)
                    continue
                if stripped.startswith("END COMPONENTS"):
                    if statement:
                        raise InputError(f"{path}:{number}: COMPONENTS ends inside a statement")
                    break
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                entry = " ".join(statement)
                statement = []
                words = entry.split(None, 3)
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}:{number}: cannot read component")
                self.read_components += 1
                if PHYSICAL_ONLY.match(words[2]):
                    self.physical += 1
                else:
                    self.component(entry, path, number)
            else:
                if self.read_components is None:
                    raise InputError(f"{path}: no COMPONENTS section")
                raise InputError(f"{path}: ends inside COMPONENTS")
        for field in ("name", "units", "die"):
            if getattr(self, field) is None:
                raise InputError(f"{path}: no {field.upper()} statement")
        if not self.rows:
            raise InputError(f"{path}: no ROW statements")
        declared = self.declared.get("COMPONENTS")
        if declared != self.read_components:
            raise InputError(f"{path}: COMPONENTS declares {declared}, {self.read_components} read")
        if not ends_design(path):
            raise InputError(f"{path}: no END DESIGN, the file is cut short")

    def header(self, stripped, path, number):
        if not stripped or stripped.startswith("#"):
            return
        words = stripped.split()
        keyword = words[0]
        try:
            if keyword == "DESIGN":
                self.name = words[1]
            elif keyword == "UNITS":
                self.units = int(words[3])
            elif keyword == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(points) != 4:
                    raise ValueError
                self.die = tuple(points)
            elif keyword == "ROW":
                self.rows.append(self.row(words, path, number))
            elif keyword == "COMPONENTS":
                self.declared["COMPONENTS"] = int(words[1])
                self.read_components = 0
            elif stripped.startswith("END DESIGN"):
                raise InputError(f"{path}: no COMPONENTS section")
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read {keyword}")


def ends_design(path):
    # scan a compressed DEF to its end, since gzip cannot seek from the end
    if path.endswith(".gz"):
        with open_text(path) as text:
            return any(line.startswith("END DESIGN") for line in text)
    with open(path, "rb") as data:
        data.seek(0, os.SEEK_END)
        data.seek(max(0, data.tell() - 4096))
        return b"END DESIGN" in data.read()


def read_plan(path, level):
    try:
        with open(path) as text:
            plan = json.load(text)
        kinds = {}
        for entry in plan["cluster"]:
            if entry["kind"] in kinds:
                raise InputError(f"{path}: kind {entry['kind']} is given twice")
            kinds[entry["kind"]] = entry["master"]
        grid = plan["levels"][level]
        columns, rows, area = int(grid["columns"]), int(grid["rows"]), grid["area"]
        bound = float(plan["max_distance_um"])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no usable entry {error} for {level}")
    if not kinds or columns < 1 or rows < 1 or bound <= 0:
        raise InputError(f"{path}: empty cluster, grid or bound for {level}")
    if area not in AREAS:
        raise InputError(f"{path}: area '{area}' of {level} is neither {' nor '.join(AREAS)}")
    return kinds, columns, rows, area, bound


def same_family(planned, master):
    planned_drive = FLOP_DRIVE.match(planned)
    drive = FLOP_DRIVE.match(master)
    return bool(planned_drive and drive and planned_drive.groups() == drive.groups())


def centre(design, library, component):
    box = design.box(component, library)
    return (box[0] + box[2]) / 2 / design.units, (box[1] + box[3]) / 2 / design.units


def nearest(cells, spares):
    """Manhattan distance from each cell to its nearest spare, and that spare's index."""
    distance = numpy.empty(len(cells))
    index = numpy.empty(len(cells), dtype=int)
    step = max(1, 4_000_000 // max(1, len(spares)))
    for start in range(0, len(cells), step):
        block = cells[start:start + step]
        spread = (numpy.abs(block[:, None, 0] - spares[None, :, 0]) +
                  numpy.abs(block[:, None, 1] - spares[None, :, 1]))
        index[start:start + step] = spread.argmin(axis=1)
        distance[start:start + step] = spread.min(axis=1)
    return distance, index


def tile_columns(design, library, tiles):
    """Outlines of the west and east tile columns, in um."""
    boxes = sorted(design.box(tile, library) for tile in tiles)
    columns = []
    for box in boxes:
        if columns and box[0] < columns[-1][2]:
            column = columns[-1]
            columns[-1] = [column[0], min(column[1], box[1]), max(column[2], box[2]), max(column[3], box[3])]
        else:
            columns.append(list(box))
    if len(columns) != 2:
        raise InputError(f"{len(columns)} columns of {TILE_MASTER} found, the spine needs two")
    return [[value / design.units for value in column] for column in columns]


def region(x, y, west, east, tile_rows):
    if x < west[0] or x > east[2]:
        return "end strip"
    if y < tile_rows[0][0]:
        return "south strip"
    if y > tile_rows[-1][1]:
        return "north strip"
    if any(bottom <= y <= top for bottom, top in tile_rows):
        return "over a tile"
    return "channel"


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed level against the spare plan.")
    parser.add_argument("--level", required=True, choices=["tf_tile", "ness_tf"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report")
    parser.add_argument("--table")
    options = parser.parse_args()

    start = time.time()
    say(f"spare check of {options.level}")
    say(f"  DEF   {options.def_path}")
    try:
        run(options)
    except (InputError, OSError, ValueError) as error:
        failures.append(str(error))
        say(f"  FAIL  {error}")
    say()
    seconds = time.time() - start
    if failures:
        say(f"spare check of {options.level}: FAILED, {len(failures)} problems, {seconds:.1f} s")
        for failure in failures:
            say(f"  {failure}")
    else:
        say(f"spare check of {options.level}: passed, {seconds:.1f} s")
    if options.report:
        write_report(options.report, outside_lines)
        print(f"report in {options.report}")
    return 1 if failures else 0


def run(options):
    kinds, columns, rows, area, bound = read_plan(options.plan, options.level)
    clusters = columns * rows
    say(f"  plan  {options.plan}: {columns} x {rows} clusters over the {area}, "
        f"{len(kinds)} kinds, {bound:g} um bound")

    # read the layout
    library = Library(options.lef)
    started = time.time()
    design = Placement(options.def_path, nets=False)
    if design.name != options.level:
        raise InputError(f"{options.def_path} holds design {design.name}, not {options.level}")
    standard = []
    macros = []
    for component in design.components.values():
        master = library.master(component.master)
        if component.master == TILE_MASTER or master.kind == "BLOCK" or SRAM.match(component.master):
            macros.append(component)
        else:
            standard.append(component)
    unplaced = [component.name for component in standard + macros if component.x is None]
    if unplaced:
        raise InputError(f"{len(unplaced)} cells are not placed, {unplaced[0]} among them")
    say(f"  read  {design.read_components:,} components in {time.time() - started:.1f} s: "
        f"{len(standard):,} standard cells, {len(macros)} macros, "
        f"{design.physical:,} fillers, tap cells and decaps")

    # sort out the spares
    say()
    say("spares by kind")
    found = {kind: [] for kind in kinds}
    cells = []
    for component in standard:
        match = SPARE_NAME.match(component.name)
        if not match:
            cells.append(component)
        elif match.group(2) in kinds:
            found[match.group(2)].append((int(match.group(1)), component))
        else:
            check(False, f"{component.name} ({component.master}) is of no kind in the plan")
    spares = [spare for kind in kinds for spare in found[kind]]

    # count and check masters
    say(f"  {'kind':10} {'master':22} {'planned':>7} {'found':>6}")
    for kind, planned_master in kinds.items():
        count = len(found[kind])
        wrong = [spare for _, spare in found[kind] if spare.master != planned_master]
        resized = [spare for spare in wrong if same_family(planned_master, spare.master)]
        verdict = "pass" if count >= clusters else "FAIL"
        say(f"  {kind:10} {planned_master:22} {clusters:7} {count:6}  {verdict}")
        if count < clusters:
            failures.append(f"{count} spares of kind {kind}, {clusters} planned")
        for spare in wrong:
            if spare in resized:
                note(f"{spare.name} is resized to {spare.master}")
            else:
                check(False, f"{spare.name} is {spare.master}, the plan gives {planned_master}")

    if not spares:
        raise InputError(f"no spare cell (spare_<cluster>_<kind>) in {options.def_path}")

    # list incomplete clusters
    numbers = {kind: {index for index, _ in found[kind]} for kind in kinds}
    indices = sorted(set().union(*numbers.values()))
    incomplete = []
    for index in indices:
        missing = [kind for kind in kinds if index not in numbers[kind]]
        if missing:
            incomplete.append(f"cluster {index:02d} lacks {', '.join(missing)}")
    for text in incomplete[:10]:
        note(text)
    if len(incomplete) > 10:
        note(f"{len(incomplete) - 10} more clusters are incomplete")
    if len(indices) != clusters:
        note(f"{len(indices)} cluster numbers found, {clusters} planned")
    loose = [spare.name for _, spare in spares if spare.status != "FIXED"]
    if loose:
        note(f"{len(loose)} spares are not FIXED, {loose[0]} among them")

    # add up count and area
    def area_of(components):
        masters = [library.master(component.master) for component in components]
        return sum(master.width * master.height for master in masters)
    spare_area = area_of([spare for _, spare in spares])
    standard_area = area_of(standard)
    say(f"  total {len(spares):,} spares, {100 * len(spares) / len(standard):.2f}% of {len(standard):,} "
        f"standard cells")
    say(f"  area  {spare_area:,.1f} um2, {100 * spare_area / standard_area:.2f}% of {standard_area:,.1f} um2 "
        f"of standard cells")

    # find the bounded cells
    if area == "spine":
        tiles = [macro for macro in macros if macro.master == TILE_MASTER]
        west, east = tile_columns(design, library, tiles)
        core = [value / design.units for value in design.core(library)]
        boxes = [design.box(tile, library) for tile in tiles]
        tile_rows = sorted({(box[1] / design.units, box[3] / design.units) for box in boxes})
        say(f"  spine x {west[2]:.3f} to {east[0]:.3f} um, y {core[1]:.3f} to {core[3]:.3f} um "
            f"(between the tile columns)")
    centres = numpy.array([centre(design, library, cell) for cell in cells]).reshape(-1, 2)
    if area == "spine":
        bounded = (centres[:, 0] >= west[2]) & (centres[:, 0] <= east[0])
    else:
        bounded = numpy.ones(len(cells), dtype=bool)
    if not bounded.any():
        raise InputError(f"no standard cell in the {area} to measure from")

    # measure distances
    say()
    say(f"distance from a standard cell of the {area} to the nearest spare, at most {bound:g} um")
    say(f"  {'kind':10} {'um':>7}  {'cell (master) at x, y um':60} nearest spare")
    distances = {}
    for kind in kinds:
        if not found[kind]:
            check(False, f"{kind}: no spare to measure to")
            continue
        places = numpy.array([centre(design, library, spare) for _, spare in found[kind]])
        distance, index = nearest(centres, places)
        distances[kind] = distance
        inside = numpy.flatnonzero(bounded)
        worst = inside[distance[inside].argmax()]
        farthest = distance[worst]
        cell = cells[worst]
        spare = found[kind][index[worst]][1]
        where = f"{cell.name} ({cell.master}) at {centres[worst, 0]:.3f}, {centres[worst, 1]:.3f}"
        verdict = "pass" if farthest <= bound else "FAIL"
        say(f"  {kind:10} {farthest:7.3f}  {where:60} {spare.name}  {verdict}")
        if farthest > bound:
            over = int((distance[inside] > bound).sum())
            failures.append(f"{kind}: {over:,} of {len(inside):,} cells over {bound:g} um from a spare, "
                            f"the farthest at {farthest:.3f} um")

    # list cells outside the spine
    if area == "spine":
        outside = numpy.flatnonzero(~bounded)
        say()
        say(f"standard cells outside the spine, not held to the bound: {len(outside):,}")
        places = [region(centres[i, 0], centres[i, 1], west, east, tile_rows) for i in outside]
        reach = {i: max((distances[kind][i] for kind in distances), default=0.0) for i in outside}
        for name in sorted(set(places)):
            picked = [i for i, place in zip(outside, places) if place == name]
            worst = max(picked, key=lambda i: reach[i])
            say(f"  {name:12} {len(picked):6,} cells, farthest {reach[worst]:.3f} um from a spare "
                f"({cells[worst].name})")
        over = sum(1 for i in outside if reach[i] > bound)
        say(f"  {over:,} of them are farther than {bound:g} um from a spare of some kind")

        # list them farthest first
        header = f"{'cell':48} {'master':24} {'x_um':>9} {'y_um':>9} {'region':12} {'farthest':>8}"
        outside_lines.append("standard cells outside the spine, distance in um to the nearest spare of each kind")
        outside_lines.append(header + "".join(f" {kind:>8}" for kind in distances))
        for i, place in sorted(zip(outside, places), key=lambda entry: -reach[entry[0]]):
            outside_lines.append(f"{cells[i].name:48} {cells[i].master:24} {centres[i, 0]:9.3f} "
                                 f"{centres[i, 1]:9.3f} {place:12} {reach[i]:8.3f}"
                                 + "".join(f" {distances[kind][i]:8.3f}" for kind in distances))

    if options.table:
        write_table(options, design, library, kinds, found)


def write_table(options, design, library, kinds, found):
    entries = []
    for kind in kinds:
        for _, spare in found[kind]:
            x, y = centre(design, library, spare)
            entries.append((options.level, spare.name, kind, spare.master, f"{x:.3f}", f"{y:.3f}"))
    folder = os.path.dirname(options.table)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(options.table, "w", newline="") as table:
        table.write(f"# generated by scripts/spare_check.py from the routed DEF of {options.level}, "
                    f"{options.def_path}\n")
        writer = csv.writer(table)
        writer.writerow(["level", "instance", "kind", "master", "x_um", "y_um"])
        writer.writerows(sorted(entries, key=lambda entry: entry[1]))
    say(f"table of {len(entries)} spares in {options.table}")


def write_report(path, extra):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines + ([""] + extra if extra else [])) + "\n")


if __name__ == "__main__":
    sys.exit(main())

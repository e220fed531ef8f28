#!/usr/bin/env python3
# Layout, scan and clock targets of the array

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (FILL, ORIENTATIONS, PHYSICAL_ONLY, Design, InputError, Library, flow_variant, platform_lefs,
                           results_folder, variant_folder)
import scan_chains

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.8
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT_PCT = 25.0
SCAN_CHAIN_LIMIT = 3000
TOP_CORE_CHAINS = 32
TILE_COUNT = 8
TILE_MASTER = "tf_tile"
CORNERS = ("slow", "fast")
CORNER_SPEF = {"slow": "SS.spef", "fast": "FF.spef"}
LEVEL_NAMES = {"tf_tile": "tile", "ness_tf": "top", "flat": "flat"}
SLVT_SPECIFICATION = f"at most {SLVT_LIMIT_PCT:.0f}%"
LAYOUT_TARGETS = [
    ("Tile utilization", f"{UTILIZATION_PCT:.0f}%, at least {UTILIZATION_PCT - UTILIZATION_TOLERANCE:.0f}% routed"),
    ("Die aspect ratio", f"about {ASPECT_RATIO} (within {100 * ASPECT_TOLERANCE:.0f}%)"),
    ("Channels between tile rows", f"at most {CHANNEL_LIMIT_UM:.0f} um"),
    ("SLVT share by count, 8 tiles and the top", SLVT_SPECIFICATION),
    ("SLVT share by area, 8 tiles and the top", SLVT_SPECIFICATION),
]
SPECIFICATIONS = dict(LAYOUT_TARGETS)

failures = 0
rows = []


def check(condition, text):
    global failures
    if condition:
        print(f"  pass  {text}")
    else:
        failures += 1
        print(f"  FAIL  {text}")
    return condition


def note(text):
    print(f"  note  {text}")


def row(target, specification, measured, passed):
    verdict = "pass" if passed else "FAIL"
    if passed and specification == "figure, no target":
        verdict = "figure"
    rows.append((target, specification, measured, verdict))


def unmeasured(target, specification, error):
    check(False, f"{target}: {error}")
    row(target, specification, f"not measured ({error})", False)


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Layouts:
    """Where each level's flow results and sign-off outputs are read from."""

    def __init__(self, options):
        self.tile_work = os.environ.get("TILE_WORK") or "build/tf_tile"
        self.top_work = os.environ.get("TOP_WORK") or "build/ness_tf"
        self.tile_signoff = os.environ.get("TILE_SIGNOFF") or "build/signoff/tf_tile"
        self.top_signoff = os.environ.get("TOP_SIGNOFF") or "build/signoff/ness_tf"
        self.variant = options.variant
        self.stage = options.stage
        self.tile_def = options.tile_def or self.latest_def(self.tile_work, "tf_tile")
        self.top_def = options.top_def or self.latest_def(self.top_work, "ness_tf")
        self.tile_lef = options.tile_lef or os.path.join(self.tile_work, "views", "tf_tile.lef")

    def results(self, work, level):
        return results_folder(level, self.variant, work)

    def latest_def(self, work, level):
        names = {"final": ["6_final.def"], "place": ["3_place.def"]}.get(self.stage, ["6_final.def", "3_place.def"])
        for name in names:
            path = os.path.join(self.results(work, level), name)
            if os.path.isfile(path):
                return path
        return os.path.join(self.results(work, level), names[0])

    def netlist(self, level):
        work = self.tile_work if level == "tf_tile" else self.top_work
        return os.path.join(self.results(work, level), "6_final.v")

    def clock_inputs(self, level, corner):
        tile = [os.path.join(self.tile_signoff, "layout", "final.v"),
                os.path.join(self.tile_signoff, "parasitics", CORNER_SPEF[corner])]
        top = [os.path.join(self.top_signoff, "layout", "final.v"),
               os.path.join(self.top_signoff, "parasitics", CORNER_SPEF[corner])]
        if level == "tf_tile":
            return tile
        if level == "ness_tf":
            return top + [os.path.join(self.tile_work, "views", f"tf_tile_{corner}.lib")]
        return top + tile


def standard_cells(design, library):
    cells = []
    for component in design.components.values():
        master = library.master(component.master)
        if master.kind == "CORE" and not PHYSICAL_ONLY.match(component.master):
            cells.append(component)
    return cells


def measure_utilization(tile, library):
    print("tile utilization")
    area = 0.0
    for component in tile.components.values():
        master = library.master(component.master)
        if master.kind in ("CORE", "BLOCK") and not FILL.match(component.master):
            area += master.width * master.height
    left, bottom, right, top_edge = tile.core(library)
    core_area = tile.um(right - left) * tile.um(top_edge - bottom)
    utilization = 100.0 * area / core_area
    note(f"cells, taps and macros {area:.1f} um2, core {core_area:.1f} um2")
    # Hold only the lower side, because the target is set for die cost and the
    # clock tree and repairs add cells after placement.
    passed = check(utilization >= UTILIZATION_PCT - UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}%, at least {UTILIZATION_PCT - UTILIZATION_TOLERANCE:.0f}% "
                   f"(the target of {UTILIZATION_PCT:.0f}% less {UTILIZATION_TOLERANCE:.0f} points)")
    target = "Tile utilization"
    row(target, SPECIFICATIONS[target], f"{utilization:.1f}% ({number(area, 1)} of {number(core_area, 1)} um2)",
        passed)


def measure_die(top, tile, library):
    print("die")
    width = top.um(top.die[2] - top.die[0])
    height = top.um(top.die[3] - top.die[1])
    ratio = height / width
    passed = check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                   f"aspect ratio {height:.2f} / {width:.2f} um = {ratio:.3f}, {ASPECT_RATIO} within "
                   f"{100 * ASPECT_TOLERANCE:.0f}%")
    target = "Die aspect ratio"
    row(target, SPECIFICATIONS[target], f"{ratio:.3f} ({width:.2f} x {height:.2f} um)", passed)

    # check the tile placements
    print("tile placements")
    blocks = [component for component in top.components.values()
              if library.master(component.master).kind == "BLOCK"]
    masters = sorted({block.master for block in blocks})
    check(masters == [TILE_MASTER], f"every block of the top is {TILE_MASTER} ({', '.join(masters) or 'none'})")
    tiles = [block for block in blocks if block.master == TILE_MASTER]
    check(len(tiles) == TILE_COUNT, f"{len(tiles)} tile instances, {TILE_COUNT} wanted")
    middle = (top.die[0] + top.die[2]) / 2
    tile_rows = {}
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
        tile_rows.setdefault(box[1], []).append(box)

    # measure the channels between tile rows
    print("channels")
    bottoms = sorted(tile_rows)
    passed = check(len(bottoms) == TILE_COUNT // 2 and all(len(tile_rows[y]) == 2 for y in bottoms),
                   f"{len(bottoms)} rows of tile pairs at equal height")
    channels = []
    for index in range(1, len(bottoms)):
        below = max(box[3] for box in tile_rows[bottoms[index - 1]])
        channel = top.um(bottoms[index] - below)
        channels.append(channel)
        passed &= check(0 < channel <= CHANNEL_LIMIT_UM,
                        f"channel between rows {index - 1} and {index} is {channel:.3f} um, "
                        f"at most {CHANNEL_LIMIT_UM:.0f} um")
    measured = ", ".join(f"{channel:.3f}" for channel in channels) + " um" if channels else "no channel found"
    target = "Channels between tile rows"
    row(target, SPECIFICATIONS[target], measured, passed and bool(channels))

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
    return len(tiles)


def measure_threshold_voltages(top, tile, library, tile_count):
    print("threshold voltages")
    figures = {}
    for name, design in (("tile", tile), ("top", top)):
        cells = standard_cells(design, library)
        slvt = [cell for cell in cells if cell.master.endswith("_SL")]
        area = sum(library.master(cell.master).width * library.master(cell.master).height for cell in cells)
        slvt_area = sum(library.master(cell.master).width * library.master(cell.master).height for cell in slvt)
        figures[name] = (len(slvt), len(cells), slvt_area, area)
        note(f"{name} {len(slvt)} of {len(cells)} cells SLVT, {slvt_area:.1f} of {area:.1f} um2")
    if tile_count != TILE_COUNT:
        note(f"counted over the {tile_count} tile instances that the top holds")
    totals = [tile_count * figures["tile"][index] + figures["top"][index] for index in range(4)]
    slvt, cells, slvt_area, area = totals
    share = 100.0 * slvt / cells if cells else 100.0
    passed = check(cells > 0 and share <= SLVT_LIMIT_PCT,
                   f"SLVT {slvt} of {cells} cells over {tile_count} tiles and the top, {share:.1f}%, "
                   f"at most {SLVT_LIMIT_PCT:.0f}%")
    row("SLVT share by count, 8 tiles and the top", SLVT_SPECIFICATION,
        f"{share:.1f}% ({number(slvt)} of {number(cells)} cells)", passed)
    area_share = 100.0 * slvt_area / area if area else 100.0
    passed = check(area > 0 and area_share <= SLVT_LIMIT_PCT,
                   f"SLVT {slvt_area:.1f} of {area:.1f} um2 of cells over {tile_count} tiles and the top, "
                   f"{area_share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%")
    row("SLVT share by area, 8 tiles and the top", SLVT_SPECIFICATION,
        f"{area_share:.1f}% ({number(slvt_area, 1)} of {number(area, 1)} um2)", passed)


def trace_chains(netlist, blocks):
    # The tracer stops with SystemExit on a broken chain.
    try:
        return scan_chains.trace(netlist, blocks)
    except SystemExit as stop:
        raise InputError(f"scan chain broken: {stop.code}")


def scan_flops(netlist):
    return sum(1 for master, _ in netlist.instances.values() if scan_chains.SCAN_FLOP.match(master))


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    netlist = scan_chains.Netlist(path)
    for port in ("scan_in", "scan_out"):
        if port not in netlist.ports:
            raise InputError(f"{path}: no {port} port")
    return netlist


def measure_scan(layouts):
    print("scan chains")
    specification = f"at most {number(SCAN_CHAIN_LIMIT)} flops"
    lengths = {}

    # trace the tile chains
    print(f"  tile netlist {layouts.netlist('tf_tile')}")
    try:
        tile = read_netlist(layouts.netlist("tf_tile"))
        tile_chains = trace_chains(tile, {})
    except (InputError, OSError) as error:
        for target in ("Scan chains, tile", "Scan chains, top clk", "Scan chain, top hclk"):
            unmeasured(target, specification, str(error))
        return lengths
    tile_lengths = [flops for _, flops, _, _ in tile_chains]
    for chain, flops, _, _ in tile_chains:
        check(flops <= SCAN_CHAIN_LIMIT, f"tile chain {chain}: {flops} flops")
    tile_flops = scan_flops(tile)
    check(sum(tile_lengths) == tile_flops, f"tile chains hold every scan flop ({sum(tile_lengths)} of {tile_flops})")
    check(max(tile_lengths) - min(tile_lengths) <= 1, "tile chains differ by at most one flop")
    row("Scan chains, tile", specification,
        f"{number(min(tile_lengths))} to {number(max(tile_lengths))} ({len(tile_lengths)} chains)",
        max(tile_lengths) <= SCAN_CHAIN_LIMIT)
    lengths["tile"] = tile_lengths

    # trace the top chains through the tiles
    print(f"  top netlist {layouts.netlist('ness_tf')}")
    try:
        top = read_netlist(layouts.netlist("ness_tf"))
        blocks = {TILE_MASTER: {
            "outputs": {name for name, (direction, _) in tile.ports.items() if direction == "output"},
            "widths": {name: width for name, (_, width) in tile.ports.items()},
            "chains": {chain: (flops, inverted) for chain, flops, inverted, _ in tile_chains}}}
        top_chains = trace_chains(top, blocks)
    except (InputError, OSError) as error:
        for target in ("Scan chains, top clk", "Scan chain, top hclk"):
            unmeasured(target, specification, str(error))
        return lengths
    top_lengths = [flops for _, flops, _, _ in top_chains]
    for chain, flops, _, steps in top_chains:
        check(flops <= SCAN_CHAIN_LIMIT, f"top chain {chain}: {flops} flops"
                                         f"{', through ' + ' '.join(steps) if steps else ''}")
    tile_count = sum(1 for master, _ in top.instances.values() if master == TILE_MASTER)
    wanted = scan_flops(top) + tile_count * tile_flops
    check(sum(top_lengths) == wanted, f"top chains hold every scan flop, the tiles' included "
                                      f"({sum(top_lengths)} of {wanted})")
    core = top_lengths[:TOP_CORE_CHAINS]
    if len(top_lengths) != TOP_CORE_CHAINS + 1:
        unmeasured("Scan chains, top clk", specification,
                   f"{len(top_lengths)} top chains, {TOP_CORE_CHAINS + 1} expected")
        return lengths
    check(max(core) - min(core) <= 0.02 * max(core), "top clk chains within 2% of each other")
    row("Scan chains, top clk", specification,
        f"{number(min(core))} to {number(max(core))} ({len(core)} chains)", max(core) <= SCAN_CHAIN_LIMIT)
    row("Scan chain, top hclk", specification, f"{number(top_lengths[-1])} (chain {TOP_CORE_CHAINS})",
        top_lengths[-1] <= SCAN_CHAIN_LIMIT)
    lengths["top"] = top_lengths
    return lengths


CLOCK_LINE = re.compile(r"^clock (\S+) (slow|fast) (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)$")


def read_clock_report(path, level, corner, wanted):
    """Figures of one clock run, keyed by clock and group."""
    if not os.path.isfile(path):
        raise InputError(f"no report {path}")
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    failed = [line for line in lines if "FAILED" in line]
    if failed:
        raise InputError(f"{path}: {failed[0]}")
    if not lines or lines[-1] != f"clock_tree: {level} {corner} done":
        raise InputError(f"{path}: the run did not finish")
    inputs = [line.split(" ", 1)[1] for line in lines if line.startswith("input ")]
    read = {os.path.realpath(item) for item in inputs}
    for item in wanted:
        if os.path.realpath(item) not in read:
            raise InputError(f"{path}: made from other inputs, not {item}")
    written = os.path.getmtime(path)
    for item in inputs:
        if not os.path.isfile(item):
            raise InputError(f"{path}: its input {item} is gone")
        if os.path.getmtime(item) > written:
            raise InputError(f"{path}: older than its input {item}")
    figures = {}
    for line in lines:
        match = CLOCK_LINE.match(line)
        if match:
            clock, _, group, count = match.group(1, 2, 3, 4)
            values = [float(value) for value in match.group(5, 6, 7, 8)]
            figures[(clock, group)] = dict(count=int(count), min=values[0], mean=values[1], max=values[2],
                                           skew=values[3])
    return figures


def measure_clocks(layouts, report_dir):
    print("clock trees")
    figures = {}
    for level in LEVEL_NAMES:
        for corner in CORNERS:
            path = os.path.join(report_dir, f"{level}_{corner}.rpt")
            try:
                figures[(level, corner)] = read_clock_report(path, level, corner,
                                                             layouts.clock_inputs(level, corner))
                note(f"{level} {corner}: {path}")
            except InputError as error:
                figures[(level, corner)] = error

    # report one figure of a register group at both corners
    def judge(target, specification, level, clock, group, field):
        measured = []
        passed = True
        for corner in CORNERS:
            found = figures[(level, corner)]
            if isinstance(found, InputError) or (clock, group) not in found:
                reason = found if isinstance(found, InputError) else f"no {clock} {group} line in the report"
                passed = check(False, f"{target}, {corner}: {reason}")
                measured.append(f"{corner} not measured")
                continue
            figure = found[(clock, group)]
            note(f"{target}, {corner}: {figure[field]:.1f} ps over {figure['count']} registers")
            text = f"{corner} {figure[field]:.1f} ps"
            if field == "max":
                text += f" (mean {figure['mean']:.1f})"
            measured.append(text)
        row(target, specification, ", ".join(measured), passed)

    # The specification sets no target for skew or insertion: they are figures
    # for integration, and fail only when they cannot be measured.
    figure_only = "figure, no target"
    for level, name in LEVEL_NAMES.items():
        judge(f"Clock skew, {name}, clk", figure_only, level, "clk", "all", "skew")
    judge("Clock skew, top, hclk", figure_only, "ness_tf", "hclk", "all", "skew")
    for level, name in LEVEL_NAMES.items():
        judge(f"Clock insertion, {name}, clk", figure_only, level, "clk", "all", "max")
    for level in ("ness_tf", "flat"):
        judge(f"Clock insertion, {LEVEL_NAMES[level]}, link port registers", figure_only, level, "clk", "ports",
              "max")
    for corner in CORNERS:
        found = figures[("flat", corner)]
        if not isinstance(found, InputError) and ("clk", "tiles") in found and ("clk", "top") in found:
            note(f"flat {corner}: tile registers {found[('clk', 'tiles')]['min']:.1f} to "
                 f"{found[('clk', 'tiles')]['max']:.1f} ps, the top's own {found[('clk', 'top')]['min']:.1f} to "
                 f"{found[('clk', 'top')]['max']:.1f} ps")
    return figures


def simple_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, layouts, scan_lengths):
    tile_netlist, tile_slow = layouts.clock_inputs("tf_tile", "slow")
    top_netlist, top_slow = layouts.clock_inputs("ness_tf", "slow")[:2]
    inputs = [("tile layout", layouts.tile_def), ("top layout", layouts.top_def),
              ("tile netlist, scan", layouts.netlist("tf_tile")), ("top netlist, scan", layouts.netlist("ness_tf")),
              ("tile netlist, clocks", tile_netlist), ("tile parasitics, slow", tile_slow),
              ("tile parasitics, fast", layouts.clock_inputs("tf_tile", "fast")[1]),
              ("top netlist, clocks", top_netlist), ("top parasitics, slow", top_slow),
              ("top parasitics, fast", layouts.clock_inputs("ness_tf", "fast")[1])]
    layout_rows = [(name, item, sha256(item)[:12] if os.path.isfile(item) else "missing") for name, item in inputs]

    lines = ["Layout targets", "==============", "",
             "Written by scripts/check_targets.py (make check-targets) from the files below.", ""]
    lines += simple_table(("Input", "File", "SHA-256"), layout_rows)
    lines += [""]
    lines += simple_table(("Target", "Specification", "Measured", "Result"), rows)
    if scan_lengths:
        lines += ["", "Scan chain lengths, in flops, chain 0 first:", ""]
        for level, lengths in scan_lengths.items():
            lines.append(f"  {level}: {' '.join(str(length) for length in lengths)}")
    lines += ["", f"{failures} checks failed." if failures else "Every check passed."]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"check_targets: table in {path}")


def main():
    parser = argparse.ArgumentParser(description="Checks the targets that sign-off does not judge.")
    parser.add_argument("--stage", choices=["latest", "place", "final"], default="latest")
    parser.add_argument("--tile-def")
    parser.add_argument("--top-def")
    parser.add_argument("--tile-lef", help="the tile's abstract; default in the tile's views")
    parser.add_argument("--lef", action="append", help="technology, cell and SRAM LEF; default the platform's")
    parser.add_argument("--variant", help="the top's flow variant; default FLOW_VARIANT, else base")
    parser.add_argument("--clock-reports", help="folder of the clock tree reports, LEVEL_CORNER.rpt; "
                                                "default build/own/targets, or build/own_VARIANT/targets")
    parser.add_argument("--table", help="default targets.txt in the clock reports' default folder")
    options = parser.parse_args()
    options.variant = flow_variant(options.variant)
    targets = os.path.join(variant_folder("build/own", options.variant), "targets")
    options.clock_reports = options.clock_reports or targets
    options.table = options.table or os.path.join(targets, "targets.txt")
    layouts = Layouts(options)

    # drop the last table, so that none outlives a failed run
    if os.path.exists(options.table):
        os.remove(options.table)

    # read the layouts
    print(f"check_targets: variant {layouts.variant} of the top")
    print(f"check_targets: tile {layouts.tile_def}")
    print(f"check_targets: top  {layouts.top_def}")
    try:
        library = Library((options.lef or platform_lefs()) + [layouts.tile_lef])
        tile = Design(layouts.tile_def, nets=False)
        measure_utilization(tile, library)
        top = Design(layouts.top_def, nets=False)
        tile_count = measure_die(top, tile, library)
        measure_threshold_voltages(top, tile, library, tile_count)
    except InputError as error:
        done = {line[0] for line in rows}
        for target, specification in LAYOUT_TARGETS:
            if target not in done:
                unmeasured(target, specification, str(error))

    scan_lengths = measure_scan(layouts)
    measure_clocks(layouts, options.clock_reports)
    write_table(options.table, layouts, scan_lengths)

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

#!/usr/bin/env python3
# Bus plan table of the array

import argparse
import json
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (REPEATER, SEQUENTIAL, Design, InputError, Library, flow_variant, latest_def, platform_lefs,
                           results_folder, variant_folder)

TILE_MASTER = "tf_tile"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
MAX_STAGES = 16
ALL_TILES = range(8)


def tile(k):
    return f"g_tile[{k}].u_tile"


def row_of(k):
    return k // 2


def side_of(k):
    return k % 2


# Each bus names the registers or tile pins that launch it, how its width is
# counted, the path whose register stages are its stations, and the bench
# figures that give its cycle count.
BUSES = [
    dict(key="hit_broadcast", title="hit broadcast, one per link",
         launch=[("registers", r"^(near|far)_(data|valid)\[")],
         width=[("registers", r"^near_data\[0\]\[", "word"), ("registers", r"^near_valid\[0\]\[", "valid")],
         width_unit="per branch",
         paths=[(f"row {r}", ("registers", r"^g_link\[0\]\.u_dispatch\.send_data\[0\]"),
                 ("registers", rf"^g_row\[{r}\]\.u_station\.u_merge_left\.g_queue\[0\]\.slots\[0\]\[0\]"))
                for r in range(4)],
         figures=("hit", None)),
    dict(key="queue_credits", title="queue credits",
         launch=[("registers", r"^g_row\[\d\]\.u_station\.link[01]_credit\["), ("registers", r"^(near|far)_credit\[")],
         width=[("registers", r"^g_row\[\d\]\.u_station\.link[01]_credit\[", "credit")],
         width_unit="in all",
         paths=[(f"row {r}", ("registers", rf"^g_row\[{r}\]\.u_station\.link0_credit\[0\]"),
                 ("registers", r"^g_link\[0\]\.u_dispatch\.credits\["))
                for r in range(4)],
         figures=("prefix", "credit_latency_")),
    dict(key="station_to_tile", title="station to tile (``hin_``)",
         launch=[("pins", r"^hin_", ALL_TILES)],
         width=[("pins", r"^hin_", [0], "pin")],
         width_unit="per tile",
         paths=[(f"tile {k}", ("registers", rf"^g_row\[{row_of(k)}\]\.u_station\."
                               rf"u_merge_{'right' if side_of(k) else 'left'}\.hin_data\[0\]"),
                 ("pins", r"^hin_data\[0\]$", [k]))
                for k in ALL_TILES],
         figures=("hit", None)),
    dict(key="track_chain", title="track chain, one per link",
         launch=[("registers", r"\.u_track_(left|right)\.(down_data|down_valid|up_credit)"),
                 ("registers", r"^chain_credit\[")],
         width=[("registers", r"^g_row\[1\]\.u_station\.u_track_left\.down_(data|valid)", "down"),
                ("registers", r"^g_row\[0\]\.u_station\.u_track_left\.up_credit", "up")],
         width_unit="per row",
         paths=[(f"row {r}", ("registers", rf"^g_row\[{r}\]\.u_station\.u_track_left\.down_data\[0\]"),
                 ("registers", r"^g_output\[0\]\.entry\[0\]\[0\]"))
                for r in range(4)],
         figures=("prefix", "track_latency_")),
    dict(key="tile_to_track_chain", title="tile to track chain (``tout_``)",
         launch=[("pins", r"^tout_", ALL_TILES)],
         width=[("pins", r"^tout_", [0], "pin")],
         width_unit="per tile",
         paths=[(f"tile {k}", ("pins", r"^tout_data\[0\]$", [k]), None) for k in ALL_TILES],
         figures=("prefix", "track_latency_")),
    dict(key="configuration_bus", title="configuration bus",
         launch=[("registers", r"^u_cfg_master\.bus_"), ("registers", r"\.u_station\.(bus_out_|reply_out_)"),
                 ("pins", r"^cfg_", ALL_TILES)],
         width=[("registers", r"^g_row\[0\]\.u_station\.bus_out_", "up"),
                ("registers", r"^g_row\[1\]\.u_station\.(reply_out_|tile_idle_out|spine_idle_out|drop_out)", "down")],
         width_unit="per row",
         paths=[(f"tile {2 * r}", ("registers", r"^u_cfg_master\.wdata\[0\]"),
                 ("pins", r"^cfg_wdata\[0\]$", [2 * r]))
                for r in range(4)],
         figures=("prefix", "config_latency_")),
    dict(key="partner_exchange", title="partner exchange, one per tile row",
         launch=[("pins", r"^xp_", ALL_TILES)],
         width=[("pins", r"^xp_tx_", [0], "pin")],
         width_unit="each way",
         paths=[(f"tile {k}", ("pins", r"^xp_tx_data\[0\]$", [k]), ("pins", r"^xp_rx_data\[0\]$", [k ^ 1]))
                for k in ALL_TILES],
         figures=("exchange", "partner")),
    dict(key="diagonal_exchange", title="diagonal exchange, two per row boundary",
         launch=[("pins", r"^xdn_", range(6)), ("pins", r"^xds_", range(2, 8))],
         width=[("pins", r"^xdn_tx_", [0], "pin")],
         width_unit="each way",
         paths=[(f"tile {k}", ("pins", r"^xdn_tx_data\[0\]$", [k]),
                 ("pins", r"^xds_rx_data\[0\]$", [2 * (row_of(k) + 1) + 1 - side_of(k)]))
                for k in range(6)],
         figures=("exchange", "diagonal")),
    dict(key="vertical_exchange", title="vertical exchange, one per channel and side",
         launch=[("pins", r"^xn_", range(6)), ("pins", r"^xs_", range(2, 8))],
         width=[("pins", r"^xn_tx_", [0], "pin")],
         width_unit="each way",
         paths=[(f"tile {k}", ("pins", r"^xn_tx_data\[0\]$", [k]), ("pins", r"^xs_rx_data\[0\]$", [k + 2]))
                for k in range(6)],
         figures=("exchange", "vertical")),
    dict(key="azimuth_wrap", title="azimuth wrap, one per column",
         launch=[("pins", r"^(xn_|xdn_)", [6, 7]), ("pins", r"^(xs_|xds_)", [0, 1])],
         width=[("pins", r"^xn_", [6], "vertical"), ("pins", r"^xdn_", [6], "diagonal")],
         width_unit="per column",
         paths=[(f"tile {k}", ("pins", r"^xn_tx_data\[0\]$", [k]), ("pins", r"^xs_rx_data\[0\]$", [k - 6]))
                for k in (6, 7)],
         figures=("exchange", "wrap")),
]


class Netlist:
    """Connectivity of a DEF, with pin directions from the LEF."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net in design.nets.values():
            if net.use in ("POWER", "GROUND"):
                continue
            drivers = []
            loads = []
            for instance, pin in net.pins:
                self.pin_net[(instance, pin)] = net.name
                if instance == "PIN":
                    direction = design.ports.get(pin, "INOUT")
                    (drivers if direction == "INPUT" else loads).append((instance, pin))
                    continue
                if instance not in design.components:
                    raise InputError(f"{design.path}: net {net.name} names unknown instance {instance}")
                direction = self.master(instance).pins.get(pin)
                if direction is None:
                    raise InputError(f"{design.path}: {instance} has no pin {pin}")
                (drivers if direction == "OUTPUT" else loads).append((instance, pin))
            self.drivers[net.name] = drivers
            self.loads[net.name] = loads

    def master(self, instance):
        return self.library.master(self.design.components[instance].master)

    def kind(self, instance):
        name = self.design.components[instance].master
        if name == TILE_MASTER:
            return "tile"
        if self.library.master(name).kind == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(name):
            return "register"
        if REPEATER.match(name):
            return "repeater"
        return "logic"

    def output_nets(self, instance):
        nets = []
        for pin in self.master(instance).outputs():
            net = self.pin_net.get((instance, pin))
            if net:
                nets.append(net)
        return nets

    def registers(self, pattern):
        expression = re.compile(pattern)
        return sorted(name for name in self.design.components
                      if expression.search(name) and self.kind(name) == "register")

    def tile_pins(self, pattern, tiles):
        expression = re.compile(pattern)
        found = []
        for k in tiles:
            instance = tile(k)
            if instance not in self.design.components:
                raise InputError(f"no tile instance {instance} in {self.design.path}")
            for pin in self.master(instance).pins:
                if expression.search(pin) and (instance, pin) in self.pin_net:
                    found.append((instance, pin))
        return found


def stem(register):
    name = re.sub(r"\$_.*$", "", register)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"^g_row\.u_station\.", "", name)


def stage_list(stages):
    """Stage names in order, with repeats counted."""
    order = []
    for name in stages:
        if name not in order:
            order.append(name)
    return ", ".join(f"``{name}``" + (f" x{stages.count(name)}" if stages.count(name) > 1 else "")
                     for name in order)


def endpoints(netlist, spec):
    """Registers or tile pins at one end of a path."""
    if spec[0] == "registers":
        found = netlist.registers(spec[1])
        if not found:
            raise InputError(f"no register matches {spec[1]}")
        return found, None
    found = netlist.tile_pins(spec[1], spec[2])
    if not found:
        raise InputError(f"no tile pin matches {spec[1]} on tile {list(spec[2])}")
    return None, found


def stations(netlist, source, sink):
    """Register stages from the source to the sink, the source included."""
    source_registers, source_pins = endpoints(netlist, source)
    sink_registers, sink_pins = endpoints(netlist, sink) if sink else (None, None)
    sink_registers = set(sink_registers or [])
    sink_pins = set(sink_pins or [])

    previous = {}
    frontier = []
    if source_registers:
        for register in source_registers:
            previous[register] = None
            frontier += [(net, register) for net in netlist.output_nets(register)]
    else:
        frontier = [(netlist.pin_net[pin], None) for pin in source_pins]

    def chain(register):
        names = []
        while register is not None:
            names.append(stem(register))
            register = previous[register]
        return names[::-1]

    seen = set()
    for _ in range(MAX_STAGES):
        reached = {}
        queue = deque(frontier)
        while queue:
            net, origin = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads[net]:
                if instance == "PIN":
                    continue
                kind = netlist.kind(instance)
                if kind == "tile":
                    if (instance, pin) in sink_pins:
                        return chain(origin)
                    continue
                if kind == "macro":
                    continue
                if kind == "register":
                    if pin != "D" or instance in previous or instance in reached:
                        continue
                    reached[instance] = origin
                    if instance in sink_registers or (sink is None):
                        previous.update(reached)
                        return chain(instance)
                    continue
                queue += [(output, origin) for output in netlist.output_nets(instance)]
        if not reached:
            return None
        previous.update(reached)
        frontier = [(net, register) for register in reached for net in netlist.output_nets(register)]
    return None


def launch_nets(netlist, bus):
    nets = set()
    for spec in bus["launch"]:
        if spec[0] == "registers":
            registers = netlist.registers(spec[1])
            if not registers:
                raise InputError(f"{bus['key']}: no register matches {spec[1]}")
            for register in registers:
                nets.update(netlist.output_nets(register))
        else:
            pins = netlist.tile_pins(spec[1], spec[2])
            if not pins:
                raise InputError(f"{bus['key']}: no tile pin matches {spec[1]}")
            nets.update(netlist.pin_net[pin] for pin in pins)
    return nets


def repeater_trees(netlist, nets):
    """Repeaters on the nets, the nets behind them, and the longest chain."""
    roots = set()
    for net in nets:
        for _ in range(MAX_STAGES * 4):
            drivers = netlist.drivers[net]
            if len(drivers) != 1 or drivers[0][0] == "PIN" or netlist.kind(drivers[0][0]) != "repeater":
                break
            repeater = drivers[0][0]
            behind = netlist.pin_net.get((repeater, netlist.master(repeater).inputs()[0]))
            if behind is None:
                break
            net = behind
        roots.add(net)
    repeaters = set()
    wires = set()
    longest = 0
    for root in roots:
        stack = [(root, 0)]
        while stack:
            net, depth = stack.pop()
            wires.add(net)
            longest = max(longest, depth)
            for instance, pin in netlist.loads[net]:
                if instance != "PIN" and netlist.kind(instance) == "repeater" and instance not in repeaters:
                    repeaters.add(instance)
                    stack += [(output, depth + 1) for output in netlist.output_nets(instance)]
    return repeaters, wires, longest


def feedthroughs(tile_netlist):
    """Tile outputs driven from a tile input through repeaters alone."""
    found = []
    design = tile_netlist.design
    for port, direction in design.ports.items():
        if direction != "OUTPUT" or ("PIN", port) not in tile_netlist.pin_net:
            continue
        net = tile_netlist.pin_net[("PIN", port)]
        for _ in range(MAX_STAGES * 4):
            drivers = tile_netlist.drivers[net]
            if len(drivers) != 1:
                break
            instance = drivers[0][0]
            if instance == "PIN":
                found.append(port)
                break
            if tile_netlist.kind(instance) != "repeater":
                break
            net = tile_netlist.pin_net.get((instance, tile_netlist.master(instance).inputs()[0]))
            if net is None:
                break
    return found


def read_figures(path, sources):
    """FIGURE lines of the latency bench, and the reason why there are none or they are stale."""
    if not os.path.isfile(path):
        return None, "the latency bench has not run"
    with open(path) as log:
        lines = log.read().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return {}, f"the latency bench log {path} does not end in BENCH PASS"

    # check that the bench ran on these sources, since another design's log
    # can lie in the same folder
    listed = os.path.join(os.path.dirname(path), "files.f")
    if not os.path.isfile(listed):
        return {}, f"no file list {listed} beside the latency bench log"
    with open(listed) as files:
        used = {os.path.normpath(line.strip()) for line in files if line.strip()}
    other = [source for source in sources if os.path.normpath(source) not in used]
    if other:
        return {}, f"the latency bench log {path} is not of {other[0]}"
    figures = {}
    for line in lines:
        if line.startswith("FIGURE"):
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"-?\d+", words[2]):
                raise InputError(f"{path}: cannot read '{line}'")
            figures[words[1]] = int(words[2])
    log_time = os.path.getmtime(path)
    newer = [source for source in sources if os.path.getmtime(source) > log_time]
    if newer:
        return figures, f"the latency bench log is older than {newer[0]}"
    return figures, None


def exchange_kind(sender, receiver):
    sender_row, receiver_row = row_of(sender), row_of(receiver)
    if sender_row == receiver_row:
        return "partner"
    if {sender_row, receiver_row} == {0, 3}:
        return "wrap"
    return "vertical" if side_of(sender) == side_of(receiver) else "diagonal"


def spread(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def cycles_cell(bus, figures, reason, missing):
    if figures is None:
        return f"not measured ({reason})"
    text = cycles_text(bus, figures, missing)
    return f"{text}, stale" if reason else text


def cycles_text(bus, figures, missing):
    kind, detail = bus["figures"]
    if kind == "hit":
        keys = [f"hit_latency_tile{k}" for k in ALL_TILES]
        absent = [key for key in keys if key not in figures]
        if absent:
            missing.append(f"{bus['key']}: no FIGURE {absent[0]}")
            return f"missing (``{absent[0]}``)"
        return f"{spread([figures[key] for key in keys])} (hit path, every tile)"
    if kind == "exchange":
        values = []
        for key, value in figures.items():
            pair = re.fullmatch(r"exchange_latency_(\d)_(\d)", key)
            if pair and exchange_kind(int(pair.group(1)), int(pair.group(2))) == detail:
                values.append(value)
        wanted = {"partner": 8, "vertical": 12, "diagonal": 12, "wrap": 8}[detail]
        if len(values) != wanted:
            missing.append(f"{bus['key']}: {len(values)} of {wanted} exchange_latency figures")
            return f"missing ({len(values)} of {wanted} links)"
        return f"{spread(values)} (every link)"
    values = [value for key, value in figures.items() if key.startswith(detail)]
    if not values:
        missing.append(f"{bus['key']}: the latency bench prints no {detail}* figure")
        return f"missing (no ``{detail}*`` figure)"
    return spread(values)


def read_flat_timing(folder, layouts):
    """Bus slacks of the routed run where both levels are routed, else of the placed run, and what is wrong
    with them."""
    for stage in ("routed", "placed"):
        if not all(os.path.isfile(layout) for layout in layouts[stage]):
            continue
        reports = [os.path.join(folder, stage, f"{mode}_{corner}.rpt") for mode in MODES for corner in CORNERS]
        present = [path for path in reports if os.path.isfile(path)]
        if not present:
            if stage == "routed":
                return None, {}, "flat timing has not run on the routed levels"
            continue
        problems = []
        if len(present) != len(reports):
            problems.append(f"{len(present)} of {len(reports)} flat timing reports in {folder}/{stage}")
        oldest = min(os.path.getmtime(path) for path in present)
        newer = [layout for layout in layouts[stage] if os.path.getmtime(layout) > oldest]
        if newer:
            problems.append(f"flat timing is older than {newer[0]}")
        wanted = "extracted" if stage == "routed" else "estimated"
        slacks = {}
        for path in present:
            parasitics = None
            with open(path) as report:
                for line in report:
                    words = line.split()
                    if words[:1] == ["parasitics"]:
                        parasitics = words[1]
                    if words[:1] != ["bus"]:
                        continue
                    if len(words) < 6:
                        raise InputError(f"{path}: cannot read '{line.strip()}'")
                    mode, corner, side, key, value = words[1:6]
                    if value == "unconstrained":
                        slacks.setdefault(key, []).append((None, side, mode, corner))
                        continue
                    try:
                        slacks.setdefault(key, []).append((float(value), side, mode, corner))
                    except ValueError:
                        raise InputError(f"{path}: cannot read '{line.strip()}'")
            if parasitics != wanted:
                problems.append(f"{path} has parasitics {parasitics}, not {wanted}")
        return stage, slacks, "; ".join(problems)
    return None, {}, "flat timing has not run"


def slack_cell(bus, stage, slacks, problem, missing):
    if stage is None:
        return f"not measured ({problem})"
    entries = slacks.get(bus["key"], [])
    if len(entries) != 2 * len(MODES) * len(CORNERS) or any(entry[0] is None for entry in entries):
        missing.append(f"{bus['key']}: {stage} flat timing lacks a slack")
        return "missing"
    parts = []
    for side in ("setup", "hold"):
        value, _, mode, corner = min(entry for entry in entries if entry[1] == side)
        parts.append(f"{side} {value:.0f} ps ({mode}, {corner})")
    text = ", ".join(parts)
    if stage == "placed":
        text = f"not measured (not routed yet), placed estimate {text}"
    return f"{text}, stale" if problem else text


def table(rows):
    heading = ["Bus", "Width", "Layers", "Stations", "Repeaters", "Feed-throughs", "Cycles (bench)",
               "Worst routed slack"]
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 16 14 12 18 16 8 8 8", ""]
    for row in [heading] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Prints the bus plan table from the layouts, bench and timing.")
    parser.add_argument("--top-def")
    parser.add_argument("--tile-def")
    parser.add_argument("--tile-lef", default="build/tf_tile/views/tf_tile.lef")
    parser.add_argument("--lef", action="append", help="technology, cell and SRAM LEF; default the platform's")
    parser.add_argument("--variant", help="the top's flow variant; default FLOW_VARIANT, else base")
    parser.add_argument("--design", help="the top's description; default TOP_DESIGN, else designs/ness_tf.json")
    parser.add_argument("--latency-log", help="default build/tb/latency/latency.log, or build/tb_VARIANT/...")
    parser.add_argument("--flat-timing", help="default build/own/flat_timing, or build/own_VARIANT/flat_timing")
    parser.add_argument("--require-figures", action="store_true",
                        help="fail when a cycle count or a routed slack is not measured")
    options = parser.parse_args()
    variant = flow_variant(options.variant)
    design_path = options.design or os.environ.get("TOP_DESIGN") or "designs/ness_tf.json"
    latency_log = options.latency_log or os.path.join(variant_folder("build/tb", variant), "latency", "latency.log")
    flat_folder = options.flat_timing or os.path.join(variant_folder("build/own", variant), "flat_timing")
    print(f"bus_plan: variant {variant} of the top, description {design_path}")

    missing = []

    # read the layouts
    top_def = options.top_def or latest_def("ness_tf", variant=variant)
    tile_def = options.tile_def or latest_def("tf_tile")
    library = Library((options.lef or platform_lefs()) + [options.tile_lef])
    print(f"bus_plan: reading {top_def}")
    top = Netlist(Design(top_def), library)
    print(f"bus_plan: reading {tile_def}")
    tile_layout = Netlist(Design(tile_def), library)
    routed = any(net.layers for net in top.design.nets.values())
    if not routed:
        print("bus_plan: note: the top is not routed, so no layer is known")

    # read the bench figures and the flat timing
    with open(design_path) as design:
        description = json.load(design)
    bench = os.path.join(os.path.dirname(description["bench"]["files"][0]), "ness_tf_latency_tb.sv")
    sources = description["files"] + [bench]
    print(f"bus_plan: reading {latency_log}")
    figures, figure_reason = read_figures(latency_log, sources)
    if figures is None:
        print(f"bus_plan: note: no cycle count, {figure_reason}")
        if options.require_figures:
            missing.append(f"every cycle count: {figure_reason}")
    elif figure_reason:
        missing.append(f"every cycle count: {figure_reason}; run scripts/run_latency_bench.sh again")
    layouts = {stage: [os.path.join(results_folder(level, variant), name) for level in ("tf_tile", "ness_tf")]
               for stage, name in (("routed", "6_final.def"), ("placed", "3_place.def"))}
    stage, slacks, slack_problem = read_flat_timing(flat_folder, layouts)
    print(f"bus_plan: flat timing {stage or 'not run'}")
    if stage and slack_problem:
        missing.append(f"every slack: {slack_problem}; run flat timing again")
    elif options.require_figures and stage != "routed":
        missing.append(f"every slack: {slack_problem or 'flat timing has not run on the routed levels'}")

    # find tile pins that pass through the tile
    passing = feedthroughs(tile_layout)
    print(f"bus_plan: {len(passing)} feed-throughs in the tile")

    rows = []
    for bus in BUSES:
        print(f"bus_plan: tracing {bus['key']}")

        # count the width
        parts = []
        for spec in bus["width"]:
            if spec[0] == "registers":
                count = len(top.registers(spec[1]))
            else:
                count = len(top.tile_pins(spec[1], spec[2]))
            if not count:
                raise InputError(f"{bus['key']}: nothing matches {spec[1]}")
            parts.append((spec[-1], count))
        width_text = f"{sum(count for _, count in parts)} {bus['width_unit']}"
        if len(parts) > 1:
            width_text += " (" + ", ".join(f"{count} {label}" for label, count in parts) + ")"

        # trace the stations
        counts = []
        longest = None
        for label, source, sink in bus["paths"]:
            found = stations(top, source, sink)
            if found is None:
                raise InputError(f"{bus['key']}: no register path for {label}")
            counts.append((label, len(found)))
            if longest is None or len(found) >= len(longest):
                longest = found
        equal = len({count for _, count in counts}) == 1
        if longest:
            stations_text = f"{len(longest)}: {stage_list(longest)}"
        else:
            stations_text = "none in the top"
        if equal and len(counts) > 1:
            stations_text += ", on every path"
        elif not equal:
            stations_text += " (" + ", ".join(f"{label} {count}" for label, count in counts) + ")"

        # collect the repeaters and layers
        repeaters, wires, chain = repeater_trees(top, launch_nets(top, bus))
        repeaters_text = "none" if not repeaters else f"{len(repeaters)}, at most {chain} in series"
        if routed:
            layers = set()
            for wire in wires:
                layers.update(top.design.nets[wire].layers)
            layers_text = ", ".join(sorted(layers, key=library.layer_index)) or "none"
        else:
            layers_text = "not routed yet"

        # match the feed-throughs
        pin_specs = [spec for spec in bus["launch"] if spec[0] == "pins"]
        if pin_specs:
            through = [port for port in passing
                       if any(re.search(spec[1], port) for spec in pin_specs)]
            feed_text = "none" if not through else f"{len(through)} ({', '.join(through[:3])})"
        else:
            feed_text = "none (no tile pin)"

        rows.append([bus["title"], width_text, layers_text, stations_text, repeaters_text, feed_text,
                     cycles_cell(bus, figures, figure_reason, missing),
                     slack_cell(bus, stage, slacks, slack_problem, missing)])

    print()
    print(table(rows))
    print()
    if missing:
        for item in missing:
            print(f"  FAIL  {item}")
        print(f"bus_plan: FAILED, {len(missing)} figures missing or stale")
        return 1
    print("bus_plan: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"bus_plan: FAILED, {error}")
        sys.exit(1)

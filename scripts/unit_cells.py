#!/usr/bin/env python3
"""Cells by unit in a synthesized netlist"""

import argparse
import re
import sys

# units of each level, by module name of the kept hierarchy
UNITS = {
    "ness_tf": [
        ("tf_link_rx", "link receivers"),
        ("tf_window_match", "window match"),
        ("tf_dispatch", "dispatchers"),
        ("ness_tf", "hub stages and track link outputs"),
        ("tf_status", "status and counters"),
        ("tf_reset_ctrl", "reset control"),
        ("tf_ahb_slave", "AHB-Lite slave"),
        ("tf_cfg_cdc", "register crossing"),
        ("tf_cfg_master", "register file and configuration master"),
        ("tf_spine_station", "row stations, own logic"),
        ("tf_merge", "mergers"),
        ("tf_track_merge", "track merge"),
    ],
    "tf_tile": [
        ("tf_hit_in", "hit input"),
        ("tf_hit_buffer", "hit buffer control"),
        ("tf_tile_cfg", "tile settings"),
        ("tf_sequencer", "sequencer"),
        ("tf_receptor_mem", "receptor memory control"),
        ("tf_engine_lane", "engine lanes"),
        ("tf_tile", "slot clock gates, idle and reset"),
        ("tf_peak_finder", "peak finder and its copy"),
        ("tf_interp", "interpolation divider"),
        ("tf_classifier", "classifier"),
        ("tf_edge_xchg", "edge exchange"),
        ("tf_track_out", "output queue"),
    ],
}

MACROS = ("tf_tile", "fakeram_256x64", "fakeram7_64x256")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def fail(text):
    print(f"unit_cells: FAILED, {text}")
    sys.exit(1)


def read_netlist(path):
    modules = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("module "):
            current = line.split()[1].split("(")[0]
            modules[current] = []
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        match = STATEMENT.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            modules[current].append((match.group(1), match.group(2)))
    return modules


def base(module):
    return re.split(r"\$|__", module)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flat-netlist")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.level not in modules:
        fail(f"no module {args.level} in {args.netlist}")
    units = dict(UNITS[args.level])
    known = set(units)

    # count leaf cells into the nearest kept unit above them
    cells = {name: 0 for name in units}
    registers = {name: 0 for name in units}
    instances = {name: 0 for name in units}
    instances[args.level] = 1

    def walk(module, unit):
        for kind, _ in modules[module]:
            if kind in modules:
                inner = base(kind)
                if inner in known:
                    instances[inner] += 1
                    walk(kind, inner)
                else:
                    walk(kind, unit)
            elif kind in MACROS:
                continue
            else:
                cells[unit] += 1
                if REGISTER.match(kind):
                    registers[unit] += 1

    walk(args.level, args.level)
    unknown = [m for m in modules if base(m) not in known | {"tf_sync", "tf_clock_gate"}]
    if unknown:
        print(f"unit_cells: note: counted into their parents: {', '.join(sorted(unknown))}")

    total = sum(cells.values())
    total_registers = sum(registers.values())
    print(f"unit_cells: {args.level} from {args.netlist}")
    print(f"{'unit':44} {'module':18} {'inst':>4} {'cells':>7} {'regs':>6} {'share':>6}")
    for module, label in UNITS[args.level]:
        if instances[module] == 0:
            fail(f"{module} is not kept in {args.netlist}")
        share = 100.0 * cells[module] / total
        print(f"{label:44} {module:18} {instances[module]:4} {cells[module]:7} {registers[module]:6} {share:5.1f}%")
    print(f"{'total, hierarchy kept':44} {'':18} {'':4} {total:7} {total_registers:6}")

    if args.flat_netlist:
        flat = read_netlist(args.flat_netlist)
        if args.level not in flat:
            fail(f"no module {args.level} in {args.flat_netlist}")
        flat_cells = flat_registers = 0

        def count(module):
            nonlocal flat_cells, flat_registers
            for kind, _ in flat[module]:
                if kind in flat:
                    count(kind)
                elif kind not in MACROS:
                    flat_cells += 1
                    if REGISTER.match(kind):
                        flat_registers += 1

        count(args.level)
        print(f"{'total, flow netlist':44} {'':18} {'':4} {flat_cells:7} {flat_registers:6}")
        print(f"unit_cells: keeping the hierarchy changes the total by {total - flat_cells:+d} cells")


if __name__ == "__main__":
    main()

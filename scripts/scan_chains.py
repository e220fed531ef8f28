#!/usr/bin/env python3
# Scan chains of a stitched netlist

import argparse
import re
import sys
from pathlib import Path

# Output pins of the kit's cells; every other pin of a cell is an input
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def nets_of(text, width):
    """Nets of a connection, least significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        items = [item.strip() for item in text[1:-1].split(",")]
        items = [item for item in items if item]
        return list(reversed(items))
    if width == 1:
        return [text]
    match = re.match(r"^(\\?\S+?)\s*(\[(\d+):(\d+)\])?$", text)
    base = match.group(1)
    if match.group(2):
        high, low = int(match.group(3)), int(match.group(4))
        return [f"{base}[{bit}]" for bit in range(low, high + 1)]
    return [f"{base}[{bit}]" for bit in range(width)]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.module = None
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("module"):
                self.module = statement.split()[1].rstrip("(")
                continue
            if statement.startswith("endmodule") or statement.startswith("wire"):
                continue
            port = PORT.match(statement)
            if port:
                for name in port.group(5).split(","):
                    name = name.strip()
                    if port.group(2):
                        high, low = int(port.group(3)), int(port.group(4))
                        self.ports[name] = (port.group(1), max(high, low) - min(high, low) + 1)
                    else:
                        self.ports[name] = (port.group(1), 1)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.instances[f"assign {left.strip()}"] = ("assign", {"A": right.strip(), "Y": left.strip()})
                continue
            match = STATEMENT.match(statement)
            if match:
                master, name = match.group(1), match.group(2).strip()
                pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
                self.instances[name] = (master, pins)


def trace(netlist, blocks):
    """Follow every chain back from its scan_out port to its scan_in port."""
    # map each net to its driver
    drivers = {}
    for name, (direction, width) in netlist.ports.items():
        if direction == "input":
            for bit, net in enumerate(nets_of(name, width)):
                drivers[net] = ("port", name if width == 1 else f"{name}[{bit}]", None)
    for name, (master, pins) in netlist.instances.items():
        if master in blocks:
            widths = blocks[master]["widths"]
            for pin, connection in pins.items():
                if pin in blocks[master]["outputs"]:
                    for bit, net in enumerate(nets_of(connection, widths[pin])):
                        drivers[net] = ("block", name, f"{pin}[{bit}]" if widths[pin] > 1 else pin)
            continue
        for pin, net in pins.items():
            if pin in CELL_OUTPUTS or (master == "assign" and pin == "Y"):
                drivers[net] = ("cell", name, pin)

    chains = []
    width = netlist.ports["scan_out"][1]
    for chain in range(width):
        net = nets_of("scan_out", width)[chain]
        flops = 0
        inversions = 0
        steps = []
        visited = set()
        while True:
            if net not in drivers:
                raise SystemExit(f"chain {chain}: no driver for net {net}")
            if net in visited:
                raise SystemExit(f"chain {chain}: loop at net {net}")
            visited.add(net)
            kind, name, pin = drivers[net]
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    raise SystemExit(f"chain {chain}: starts at port {name}")
                break
            if kind == "block":
                master = netlist.instances[name][0]
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                length, invert = blocks[master]["chains"][inner]
                flops += length
                inversions += invert
                steps.append(f"{name}/{inner}")
                connection = netlist.instances[name][1]["scan_in"]
                net = nets_of(connection, blocks[master]["widths"]["scan_in"])[inner]
                continue
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops += 1
                inversions += 1
                net = pins["SI"]
            elif BUFFER.match(master) or master == "assign":
                net = pins["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"]
            else:
                raise SystemExit(f"chain {chain}: reaches pin {pin} of {master} {name}")
        chains.append((chain, flops, inversions % 2, list(reversed(steps))))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=NETLIST=CHAINS: a block's netlist and its chains file")
    parser.add_argument("--out", required=True, help="chains file to write: chain, flops, inverted")
    parser.add_argument("--report", help="the flow's chain lengths, to compare with")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if "scan_out" not in netlist.ports or "scan_in" not in netlist.ports:
        sys.exit(f"{args.netlist}: no scan ports")

    blocks = {}
    for item in args.block:
        master, block_netlist, chains_file = item.split("=")
        inner = Netlist(block_netlist)
        chains = {}
        for line in Path(chains_file).read_text().split("\n"):
            if line.strip():
                chain, length, invert = (int(field) for field in line.split())
                chains[chain] = (length, invert)
        blocks[master] = {
            "outputs": {name for name, (direction, _) in inner.ports.items() if direction == "output"},
            "widths": {name: width for name, (_, width) in inner.ports.items()},
            "chains": chains,
        }

    chains = trace(netlist, blocks)
    failures = 0
    if args.report:
        planned = {}
        for line in Path(args.report).read_text().split("\n"):
            if line.strip():
                chain, length = line.split()[:2]
                planned[int(chain)] = int(length)
        for chain, flops, _, _ in chains:
            if planned.get(chain) != flops:
                print(f"chain {chain}: {flops} flops in the netlist, {planned.get(chain)} in the flow's report")
                failures += 1

    with open(args.out, "w") as out:
        for chain, flops, inverted, steps in chains:
            out.write(f"{chain} {flops} {inverted}\n")
            through = f", through {' '.join(steps)}" if steps else ""
            print(f"chain {chain}: {flops} flops, output {'inverted' if inverted else 'true'}{through}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

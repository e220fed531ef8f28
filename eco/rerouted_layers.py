#!/usr/bin/env python3
# Layers of the ECO's rerouted nets

import argparse
import collections
import hashlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_reader import Design, InputError, net_statements, unescape  # noqa: E402


def wiring(path):
    """Hash of each regular net's statement in a DEF"""
    hashes = {name: hashlib.sha1(text.encode()).hexdigest() for name, text in net_statements(path)}
    if not hashes:
        raise InputError(f"{path}: no NETS section")
    return hashes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--nets", required=True, nargs="+", help="files of the nets that the ECO rerouted")
    args = parser.parse_args()

    listed = set()
    for path in args.nets:
        with open(path) as handle:
            listed.update(unescape(line.strip()) for line in handle if line.strip())
    print(f"rerouted_layers: {len(listed)} nets listed by the ECO")

    final = Design(args.final)
    layers = collections.Counter()
    top = collections.Counter()
    missing = 0
    for name in listed:
        net = final.nets.get(name)
        if net is None:
            missing += 1
            continue
        for layer in net.layers:
            layers[layer] += 1
        if net.layers:
            top[max(net.layers, key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 0)] += 1
    for layer in sorted(layers, key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 0):
        print(f"rerouted_layers: {layer:4} {layers[layer]:6} nets, top layer of {top[layer]}")
    print(f"rerouted_layers: {missing} listed nets not in the final layout (removed)")

    start = wiring(args.start)
    end = wiring(args.final)
    changed = {name for name in end if start.get(name) != end[name]}
    others = sorted(changed - listed)
    print(f"rerouted_layers: {len(changed)} nets differ from the start, {len(others)} of them not listed")
    for name in others[:20]:
        print(f"rerouted_layers:   {name}")
    for name in sorted(listed):
        net = final.nets.get(name)
        if net is not None and net.layers & {"M7", "M8", "M9"}:
            print(f"rerouted_layers: {name} uses {', '.join(sorted(net.layers & {'M7', 'M8', 'M9'}))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"rerouted_layers: FAILED, {error}")
        sys.exit(1)

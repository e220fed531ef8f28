# Core reset path to the tile sequencers

import argparse
import pathlib
import sys

from pyosys import libyosys as ys

# Kit cells of the top, read as boxes
STUBS = """(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in,
                        input [255:0] wd_in, input clk, input ce_in);
endmodule
"""

SOURCE = "\\u_reset_ctrl.core_rst_n"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="ness_tf")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--stubs", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+")
    return parser.parse_args()


def key(bit):
    if bit.wire is None:
        return ("constant", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Aliases:
    # bits joined by the module's connections
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for one, other in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.parent[self.find(key(one))] = self.find(key(other))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def __call__(self, signal):
        return [self.find(key(bit)) for bit in signal.to_sigbit_vector()]


def signal(module, sigmap, name):
    wire = module.wire(ys.IdString(name))
    if wire is None:
        sys.exit(f"chain: no signal {name[1:]}")
    return sigmap(ys.SigSpec(wire))


def walk(module, sigmap, drivers, clock, start, source):
    # Follow plain flops on the main clock back to the source, and return
    # their number. Any other cell on the way stops the check.
    depth = 0
    bit = start
    while bit != source:
        cell = drivers.get(bit[0])
        if cell is None or cell.type.str() != "$dff":
            kind = "logic or an input" if cell is None else cell.type.str()
            sys.exit(f"chain: the reset path reaches {kind} after {depth} flops, before core_rst_n")
        if sigmap(cell.getPort(ys.IdString("\\CLK"))) != clock:
            sys.exit(f"chain: flop {cell.name.str()} is not on the main clock")
        if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
            sys.exit(f"chain: flop {cell.name.str()} is on the falling edge")
        index = sigmap(cell.getPort(ys.IdString("\\Q"))).index(bit[0])
        bit = [sigmap(cell.getPort(ys.IdString("\\D")))[index]]
        depth += 1
    return depth


def main():
    arguments = parse_arguments()
    design = ys.Design()
    arguments.stubs.write_text(STUBS)
    ys.run_pass(f"read_verilog -lib {arguments.stubs}", design)
    ys.run_pass(f"read_slang {' '.join(arguments.files)} --top {arguments.top}", design)
    ys.run_pass(f"hierarchy -top {arguments.top}", design)
    ys.run_pass("proc", design)
    ys.run_pass("opt_clean", design)
    module = design.module(ys.IdString("\\" + arguments.top))
    sigmap = Aliases(module)

    # map each flop output bit to its flop
    drivers = {}
    for cell in module.cells_.values():
        if cell.is_builtin_ff():
            for bit in sigmap(cell.getPort(ys.IdString("\\Q"))):
                drivers[bit] = cell

    clock = signal(module, sigmap, "\\clk")
    source = signal(module, sigmap, SOURCE)
    depths = []
    for tile in range(arguments.tiles):
        prefix = f"\\g_tile[{tile}].u_tile."
        sequencer = signal(module, sigmap, prefix + "u_sequencer.rst_n")

        # every block of the tile takes the sequencer's reset
        for wire in module.wires_.values():
            name = wire.name.str()
            if name.startswith(prefix) and name.endswith(".rst_n") and name.count(".") > 2:
                if sigmap(ys.SigSpec(wire)) != sequencer:
                    sys.exit(f"chain: {name[1:]} is not the reset of the sequencer")

        depth = walk(module, sigmap, drivers, clock, sequencer, source)
        depths.append(depth)
        print(f"chain: tile {tile}: sequencer reset is core_rst_n delayed by {depth} flops on clk")
    print(f"chain: delays {min(depths)} to {max(depths)} cycles of clk, no other input")


main()

#!/usr/bin/env python3
# Mutant copies of the RTL

import argparse
import pathlib
import shutil
import sys

# Each edit names the file, the exact text and its replacement. The text must
# occur exactly once, so a change of the RTL stops the script instead of
# moving the mutation somewhere else.
MUTANTS = {
    "original": [],
    "interp_sign_a": [
        ("rtl/tile/tf_interp.sv",
         "          remainder <= 21'(north_total - south_total);\n          sign_a <= 1'b0;\n",
         "          remainder <= 21'(north_total - south_total);\n"),
        ("rtl/tile/tf_interp.sv",
         "          remainder <= 21'(south_total - north_total);\n          sign_a <= 1'b1;\n",
         "          remainder <= 21'(south_total - north_total);\n"),
        ("rtl/tile/tf_interp.sv",
         "    endcase\n  end\n\nendmodule\n",
         "    endcase\n  end\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (state != PREPARE) begin\n"
         "      sign_a <= !(north_total >= south_total);\n"
         "    end\n"
         "  end\n\nendmodule\n"),
    ],
    "load_row_17": [
        ("rtl/tile/tf_peak_finder.sv",
         "(state == SELECT && peaks_left == 8'd0 && north_index != 5'd17);",
         "(state == SELECT && peaks_left == 8'd0 && 1'b1);"),
    ],
    "stage_valid_reset": [
        ("rtl/tile/tf_sequencer.sv",
         "    if (!rst_n) begin\n      stage_valid <= '0;\n    end else begin\n",
         "    if (!1'b1) begin\n      stage_valid <= '0;\n    end else begin\n"),
    ],
    "snap_done_reset": [
        ("rtl/tile/tf_sequencer.sv",
         "      snap_final <= 1'b0;\n      snap_done  <= 1'b0;\n    end else begin\n",
         "      snap_final <= 1'b0;\n    end else begin\n"),
        ("rtl/tile/tf_sequencer.sv",
         "      snap_done  <= snap_final;\n    end\n  end\n",
         "    end\n    snap_done <= snap_final;\n  end\n"),
    ],
    "sequencer_idle": [
        ("rtl/tile/tf_sequencer.sv",
         "  assign idle = !pending && !next_valid && !pass_valid && stage_valid == '0 &&\n"
         "                snap_we == '0 && !snap_final && !snap_done && !claimed;\n",
         "  assign idle = 1'b1;\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # copy the listed files unchanged
    for name in args.files:
        target = args.output / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(args.source / name, target)

    # apply the edits to the copies
    for name, old, new in MUTANTS[args.mutant]:
        if name not in args.files:
            sys.exit(f"mutate: {name} is not in the file list")
        target = args.output / name
        text = target.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {args.mutant}: expected one match in {name}, found {count}")
        target.write_text(text.replace(old, new))
        print(f"mutate: {args.mutant}: edited {name}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Write the surviving mutants of the sign-off mutant check as RTL copies for the proofs

import argparse
import os
import re
import sys

# Each mutant renames the modules it changes with the suffix _mutant and replaces one piece of text in each,
# which must occur exactly once. The numbers and changes are those of signoff's mutants.csv (seed 0).
MUTANTS = {
    # rtl/lane_product_sum.sv:14: rows[66] (rows[1][2]) stuck at 1 in 'rows[0] & rows[1]'
    "14": [
        ("rtl/lane_product_sum.sv", "lane_product_sum", [
            ("((rows[0] & rows[1]) |", "((rows[0] & (rows[1] | 64'd4)) |"),
        ]),
    ],
    # rtl/register_counter.sv:14: u_registers.u_stall_cycles.count[30] stuck at 0 at the flop's output
    "16": [
        ("rtl/register_counter.sv", "register_counter", [
            ("    output logic [31:0]           count\n);\n",
             "    output logic [31:0]           count\n);\n\n"
             "    logic [31:0] count_flop;\n\n"
             "    assign count = count_flop & ~(32'd1 << 30);\n"),
            ("            count <= 32'd0;\n        end else if (clear) begin\n            count <= 32'd0;\n"
             "        end else begin\n            count <= count + 32'(step);\n",
             "            count_flop <= 32'd0;\n        end else if (clear) begin\n            count_flop <= 32'd0;\n"
             "        end else begin\n            count_flop <= count + 32'(step);\n"),
        ]),
        ("rtl/register_bank.sv", "register_bank", [
            ("    register_counter #(\n        .STEP_WIDTH (1)\n    ) u_stall_cycles (",
             "    register_counter_mutant #(\n        .STEP_WIDTH (1)\n    ) u_stall_cycles ("),
        ]),
    ],
    # rtl/register_bank.sv:187: record_out_step[1] stuck at 1 in the counter clock gate's enable
    "109": [
        ("rtl/register_bank.sv", "register_bank", [
            ("|| record_out_step[1] || record_back_step[1]", "|| 1'b1 || record_back_step[1]"),
        ]),
    ],
    # Control for the proof of 109, not a sign-off mutant: the same operand stuck at 0 loses record steps,
    # which the proof must report
    "109-control": [
        ("rtl/register_bank.sv", "register_bank", [
            ("|| record_out_step[1] || record_back_step[1]", "|| 1'b0 || record_back_step[1]"),
        ]),
    ],
}


def write_mutant(number, root, out):
    os.makedirs(out, exist_ok=True)
    written = []
    for path, module, changes in MUTANTS[number]:
        text = open(os.path.join(root, path)).read()
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"mutate: {path} holds {text.count(old)} copies of the text that mutant {number} changes")
            text = text.replace(old, new)
        text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if renamed != 1:
            sys.exit(f"mutate: {path} does not declare module {module} once")
        target = os.path.join(out, f"{module}_mutant.sv")
        with open(target, "w") as handle:
            handle.write(f"// Mutant {number} of {path}, written by tests/formal/mutate.py\n" + text)
        written.append(target)
    return written


parser = argparse.ArgumentParser()
parser.add_argument("number", choices=sorted(MUTANTS))
parser.add_argument("--root", default=".", help="project root")
parser.add_argument("--out", required=True, help="folder for the mutated copies")
arguments = parser.parse_args()
for name in write_mutant(arguments.number, arguments.root, arguments.out):
    print(f"mutate: wrote {name}")

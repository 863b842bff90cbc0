#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re

from simulation import CheckFailure, cell_models, rtl_files, run, sram_models, verdict

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", help="project root whose design.json and RTL are simulated")
parser.add_argument("--netlist", default="build/synth/rans_enc.v", help="synthesized netlist, or 'none'")
parser.add_argument("--out", default="build/checks/xreset")
parser.add_argument("--cycles", type=int, default=18500)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()
here = os.path.dirname(os.path.abspath(__file__))


def simulate(label, design_files):
    os.makedirs(arguments.out, exist_ok=True)
    image = os.path.join(arguments.out, f"{label}.vvp")
    models = cell_models() + sram_models(os.path.join(arguments.out, "models"))
    testbench = os.path.join(here, "xreset_tb.sv")
    if not os.path.isfile(testbench):
        raise CheckFailure(f"{testbench} is missing")

    # Compile and run
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "xreset_tb", "-o", image,
         testbench, *models, *design_files], os.path.join(arguments.out, f"{label}.compile.log"),
        arguments.timeout, f"xreset {label}")
    output = run(["vvp", "-n", image, f"+cycles={arguments.cycles}"], os.path.join(arguments.out, f"{label}.log"),
                 arguments.timeout, f"xreset {label}")
    for line in output.splitlines():
        if line.startswith("xreset:"):
            print(f"xreset {label}: {line[8:]}")

    # Read the result line
    found = re.search(r"RESULT core_cycles=(\d+) ring_cycles=(\d+) errors=(\d+)", output)
    if not found:
        raise CheckFailure(f"{label}: the testbench printed no result")
    core, ring, errors = map(int, found.groups())
    if core < arguments.cycles or ring < core * 13.333 / 50 - 5:
        raise CheckFailure(f"{label}: only {core} core and {ring} ring cycles were checked")
    if errors:
        raise CheckFailure(f"{label}: {errors} unknown control output samples")


def check():
    simulate("rtl", rtl_files(arguments.root))
    if arguments.netlist != "none":
        if not os.path.isfile(arguments.netlist):
            raise CheckFailure(f"{arguments.netlist} is missing")
        simulate("netlist", [arguments.netlist])


verdict("xreset", check)

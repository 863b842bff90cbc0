#!/usr/bin/env python3
# Mend netlist of the ECO revision
import argparse
import re
import sys


def modules(text):
    found = {}
    for match in re.finditer(r"^module (\S+) \((.*?)\);.*?^endmodule\n", text, re.S | re.M):
        found[match.group(1)] = (match.start(), match.end(), match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--instances", nargs="+", required=True, help="units that take the base's mapping")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_text = open(arguments.base).read()
    text = open(arguments.revision).read()
    base_modules = modules(base_text)

    # Swap each unit's module for the base's, whose cells the base's mend copied
    for instance in arguments.instances:
        names = [name for name in modules(text) if name.endswith("." + instance)]
        if len(names) != 1 or names[0] not in base_modules:
            sys.exit(f"mend_netlist: no single module of {instance} in both netlists ({names})")
        name = names[0]
        start, end, ports = modules(text)[name]
        base_start, base_end, base_ports = base_modules[name]
        if ports != base_ports:
            sys.exit(f"mend_netlist: {name} has other ports in the base netlist")
        if text[start:end] == base_text[base_start:base_end]:
            print(f"mend_netlist: {name} is already the base's")
            continue
        text = text[:start] + base_text[base_start:base_end] + text[end:]
        print(f"mend_netlist: {name} taken from the base netlist")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

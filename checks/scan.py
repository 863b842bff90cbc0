#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import subprocess

from simulation import CheckFailure, cell_models, run, sram_models, verdict

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/route/rans_enc.odb", help="database whose netlist is written")
parser.add_argument("--netlist", default="", help="simulate this netlist instead of writing one from --db")
parser.add_argument("--stitch-log", default="build/global_place/global_place.log",
                    help="log with the stitch lines, or 'none'")
parser.add_argument("--out", default="build/checks/scan")
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
here = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
# Clock port of each chain: chain 7 holds the ring domain, chains 0 to 6 the core
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "dout0", "dout1"}


# Read a flat netlist into instances and aliased nets
class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.parent = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"):
                continue
            if keyword == "assign":
                found = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|\S+)$", statement)
                if not found:
                    raise CheckFailure(f"unparsed assignment: {statement[:80]}")
                self.join(clean(found.group(1)), clean(found.group(2)))
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not found:
                raise CheckFailure(f"unparsed statement: {statement[:80]}")
            master, name, body = found.group(1), clean(found.group(2)), found.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
                if net.strip():
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                table.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def is_scan_flop(master):
    return re.match(r"sky130_fd_sc_hd__sdf", master) is not None


# Follow a net through buffers and inverters to the scan inputs and the port that it reaches
def reach(netlist, net, inverted, port, seen):
    flops = []
    at_port = netlist.find(net) == netlist.find(port)
    for name, pin in netlist.loads.get(netlist.find(net), []):
        master, pins = netlist.cells[name]
        if pin == "SCD" and is_scan_flop(master):
            flops.append((name, inverted))
        elif pin == "A" and name not in seen and re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master):
            seen.add(name)
            more, more_port = reach(netlist, pins["X"], inverted, port, seen)
            flops += more
            at_port = at_port or more_port
        elif pin == "A" and name not in seen and re.search(r"__(inv|clkinv)", master):
            seen.add(name)
            more, more_port = reach(netlist, pins["Y"], not inverted, port, seen)
            flops += more
            at_port = at_port or more_port
    return flops, at_port


# Follow a clock pin's net back through buffers, inverters and clock gates to the port that drives it
def clock_port(netlist, net):
    for _ in range(64):
        net = netlist.find(net)
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            return net
        name, pin = drivers[0]
        master, pins = netlist.cells[name]
        if pin == "GCLK":
            net = pins.get("CLK")
        elif pin in ("X", "Y") and re.search(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)", master):
            net = pins.get("A")
        else:
            return f"{name}/{pin}"
        if net is None:
            return f"{name} without input"
    return "a loop"


def trace(netlist):
    chains = []
    problems = []
    foreign = {}
    flop_count = sum(1 for master, _ in netlist.cells.values() if is_scan_flop(master))
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        drivers = netlist.drivers.get(netlist.find(port_out), [])
        if len(drivers) != 1:
            problems.append(f"chain {chain}: {port_out} has {len(drivers)} drivers "
                            f"({', '.join(name + '/' + pin for name, pin in drivers[:4])})")
        net, inverted, length, visited = port_in, False, 0, set()
        while True:
            flops, at_port = reach(netlist, net, inverted, port_out, set())
            if len(flops) > 1:
                problems.append(f"chain {chain}: forks after {length} flops into {len(flops)} scan inputs")
                break
            if not flops:
                if not at_port:
                    problems.append(f"chain {chain}: ends after {length} flops without reaching {port_out}")
                break
            if at_port:
                problems.append(f"chain {chain}: {port_out} taps the chain after {length} flops")
            name, inverted = flops[0]
            if name in visited:
                problems.append(f"chain {chain}: loops back to {name} after {length} flops")
                break
            visited.add(name)
            length += 1
            source = clock_port(netlist, netlist.cells[name][1].get("CLK", ""))
            if netlist.find(source) != netlist.find(CHAIN_CLOCKS[chain]):
                foreign.setdefault(chain, []).append(f"{name} on {source}")
            net = netlist.cells[name][1].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {name} has no Q net")
                break
        chains.append((length, inverted))
        print(f"scan: chain {chain} traced through {length} flops{' (inverted)' if inverted else ''}")
        if chain in foreign:
            problems.append(f"chain {chain}: {len(foreign[chain])} flops not clocked from {CHAIN_CLOCKS[chain]} "
                            f"({', '.join(foreign[chain][:3])})")
    traced = sum(length for length, _ in chains)
    if traced != flop_count:
        problems.append(f"the chains hold {traced} of {flop_count} scan flops")
    print(f"scan: {flop_count} scan flops in the netlist, {traced} on the chains")
    return chains, problems


def stitched_lengths(path):
    lengths = {}
    for line in open(path):
        found = re.match(r"stitch: chain (\d+) has (\d+) flops", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckFailure(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def check():
    os.makedirs(arguments.out, exist_ok=True)

    # Write the final netlist from the database
    netlist_path = arguments.netlist
    if not netlist_path:
        if not os.path.isfile(arguments.db):
            raise CheckFailure(f"{arguments.db} is missing")
        netlist_path = os.path.join(arguments.out, "rans_enc.v")
        environment = dict(os.environ, SCAN_DB=arguments.db, SCAN_NETLIST=netlist_path)
        print(f"scan: writing {netlist_path} from {arguments.db}", flush=True)
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(here, "scan_netlist.tcl")],
                                    env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=arguments.timeout)
        except FileNotFoundError:
            raise CheckFailure("openroad is not installed")
        if result.returncode or not os.path.isfile(netlist_path):
            print(result.stdout[-2000:])
            raise CheckFailure("openroad could not write the netlist")
    elif not os.path.isfile(netlist_path):
        raise CheckFailure(f"{netlist_path} is missing")

    # Trace the chains in the netlist
    print(f"scan: tracing the chains in {netlist_path}", flush=True)
    chains, problems = trace(Netlist(netlist_path))
    if arguments.stitch_log != "none":
        if not os.path.isfile(arguments.stitch_log):
            raise CheckFailure(f"{arguments.stitch_log} is missing")
        stitched = stitched_lengths(arguments.stitch_log)
        disagree = [f"chain {chain}: {chains[chain][0]} flops traced, {length} in the stitch log"
                    for chain, length in sorted(stitched.items()) if chains[chain][0] != length]
        print(f"scan: the stitch log lists {sum(stitched.values())} flops, "
              f"{'as traced' if not disagree else f'{len(disagree)} chains differ'}")
        problems += disagree
    for problem in problems:
        print(f"scan: {problem}")

    # Shift a pattern through all chains at once
    testbench = os.path.join(here, "scan_tb.sv")
    if not os.path.isfile(testbench):
        raise CheckFailure(f"{testbench} is missing")
    image = os.path.join(arguments.out, "scan.vvp")
    models = cell_models() + sram_models(os.path.join(arguments.out, "models"))
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_tb", "-o", image, testbench, *models,
         netlist_path], os.path.join(arguments.out, "compile.log"), arguments.timeout, "scan")
    plusargs = []
    for chain, (length, inverted) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverted)}"]
    output = run(["vvp", "-n", image, *plusargs], os.path.join(arguments.out, "scan.log"), arguments.timeout, "scan")
    for line in output.splitlines():
        if line.startswith("scan:"):
            print(line)

    # Judge each chain
    results = re.findall(r"CHAIN (\d+) measured=(-?\d+) expected=(\d+) wrong=(\d+) unknown=(\d+)", output)
    if len(results) != CHAINS or "RESULT failures=" not in output:
        raise CheckFailure(f"the testbench reported {len(results)} of {CHAINS} chains")
    violations = re.findall(r"^scan: PROTOCOL .*$", output, re.M)
    if violations or not re.search(r"RESULT failures=\d+ protocol=0$", output, re.M):
        problems.append(f"{len(violations)} capture edges within three core periods of a change of scan_en or test_mode")
    for chain, measured, expected, wrong, unknown in results:
        if measured != expected or wrong != "0" or unknown != "0":
            problems.append(f"chain {chain}: shifted length {measured} for {expected} flops, "
                            f"{wrong} wrong and {unknown} unknown bits")
    if problems:
        raise CheckFailure(f"{len(problems)} problems, first: {problems[0]}")


verdict("scan", check)

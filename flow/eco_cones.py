#!/usr/bin/env python3
# ECO cone takeover
import argparse
import fnmatch
import random
import re
import subprocess
import sys

MASK_BITS = 4096


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sources = {}
        self.sequential = False


def python_function(text):
    expression = text.strip().strip('"')
    expression = re.sub(r"\s+", " ", expression)
    expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ")&(", expression)
    expression = re.sub(r"([A-Za-z0-9_\)])\s+([A-Za-z_~\(])", r"\1&\2", expression)
    return re.sub(r"\b1\b", "(-1)", expression)


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    pin_depth = 0
    depth = 0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
                if match and depth == 2:
                    pin = match.group(1)
                    pin_depth = depth
                    cell.inputs.append(pin)
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped) and depth == 2:
                    cell.sequential = True
                elif "clock_gating_integrated_cell" in stripped:
                    cell.sequential = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match and match.group(1) == "output":
                        cell.inputs.remove(pin)
                        cell.outputs.setdefault(pin, None)
                    match = re.match(r'function\s*:\s*("[^"]*")', stripped)
                    if match:
                        cell.outputs[pin] = python_function(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    for cell in cells.values():
        for name, function in cell.outputs.items():
            if function is None:
                cell.sequential = True
            else:
                cell.sources[name] = function
                cell.outputs[name] = compile(function, f"{cell.name}.{name}", "eval")
    return cells


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b1" if number >> i & 1 else "1'b0" for i in reversed(range(int(width)))]


class Parser:
    def __init__(self, module, items):
        self.module = module
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def expression(self):
        kind, value = self.take()
        if kind == "symbol" and value == "{":
            bits = []
            while True:
                bits += self.expression()
                kind, value = self.take()
                if value == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            raise ValueError(f"unexpected {value} in {self.module.name}")
        name = value
        if self.peek() == ("symbol", "["):
            self.take()
            high = self.take()[1]
            if self.peek() == ("symbol", ":"):
                self.take()
                low = self.take()[1]
                self.take()
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take()
            return [f"{name}[{high}]"]
        width = self.module.widths.get(name)
        if width is None or width == (0, 0, False):
            return [name]
        high, low, _ = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        items = list(tokens(body))
        if ("name", "module") not in items:
            continue
        start = items.index(("name", "module"))
        module = Module(items[start + 1][1])
        modules[module.name] = module
        statements = []
        current = []
        for item in items[start + 2:]:
            if item == ("symbol", ";"):
                statements.append(current)
                current = []
            else:
                current.append(item)
        for statement in statements[1:]:
            parse_statement(module, statement)
    return modules


def parse_statement(module, statement):
    if not statement:
        return
    keyword = statement[0][1]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        width = (0, 0, False)
        if rest and rest[0] == ("symbol", "["):
            width = (rest[1][1], rest[3][1], True)
            rest = rest[5:]
        for kind, name in rest:
            if kind == "name":
                if width[2] or name not in module.widths:
                    module.widths[name] = width
                if keyword != "wire" and (name, keyword) not in module.ports:
                    module.ports.append((name, keyword))
        return
    if keyword == "assign":
        equals = statement.index(("symbol", "="))
        parser = Parser(module, statement[1:equals])
        left = parser.expression()
        parser = Parser(module, statement[equals + 1:])
        right = parser.expression()
        module.assigns.append((left, right))
        return
    cell_type = statement[0][1]
    position = 1
    if statement[position] == ("symbol", "#"):
        depth = 0
        while True:
            if statement[position] == ("symbol", "("):
                depth += 1
            elif statement[position] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = statement[position][1]
    parser = Parser(module, statement[position + 2:])
    connections = {}
    while True:
        kind, value = parser.take()
        if value == ")" or kind is None:
            break
        if value == ".":
            pin = parser.take()[1]
            parser.take()
            if parser.peek() == ("symbol", ")"):
                parser.take()
                continue
            bits = parser.expression()
            parser.take()
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for position_in_bus, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position_in_bus}]"] = bit
    module.instances.append((cell_type, name, connections))


# Flat netlist

class Netlist:
    def __init__(self):
        self.parent = {}
        self.cells = {}
        self.inputs = []
        self.outputs = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second.startswith("1'b") or (not first.startswith("1'b") and len(second) < len(first)):
            first, second = second, first
        self.parent[first] = second


def flatten(modules, top, library):
    netlist = Netlist()
    module = modules[top]
    for name, direction in module.ports:
        bits = Parser(module, [("name", name)]).expression()
        (netlist.inputs if direction == "input" else netlist.outputs).extend(bits)
    expand(modules, module, "", {}, netlist, library)
    for cell in netlist.cells.values():
        cell["pins"] = {pin: netlist.find(net) for pin, net in cell["pins"].items()}
    netlist.inputs = [netlist.find(bit) for bit in netlist.inputs]
    netlist.output_nets = {bit: netlist.find(bit) for bit in netlist.outputs}
    return netlist


def expand(modules, module, prefix, port_map, netlist, library):
    def net_name(bit):
        if bit.startswith("1'b"):
            return bit
        if bit in port_map:
            return port_map[bit]
        return prefix + bit

    for left, right in module.assigns:
        for left_bit, right_bit in zip(left, right):
            netlist.union(net_name(left_bit), net_name(right_bit))
    for cell_type, name, connections in module.instances:
        if cell_type in modules:
            child = modules[cell_type]
            child_map = {}
            for pin, bit in connections.items():
                child_map[pin] = net_name(bit)
            for port, _ in child.ports:
                width = child.widths.get(port)
                if width and width[2]:
                    high, low, _ = width
                    count = abs(high - low) + 1
                    for index in range(count):
                        key = f"{port}[{index}]"
                        if key not in child_map and count == 1 and port in child_map:
                            child_map[key] = child_map.pop(port)
            expand(modules, child, prefix + name + "/", child_map, netlist, library)
        else:
            netlist.cells[prefix + name] = {
                "type": cell_type,
                "pins": {pin: net_name(bit) for pin, bit in connections.items()},
            }


# Signatures

def analyse(netlist, library, seed, held, forced=None):
    mask = (1 << MASK_BITS) - 1
    drivers = {}
    for name, cell in netlist.cells.items():
        model = library.get(cell["type"])
        for pin, net in cell["pins"].items():
            if model is None:
                if pin.split("[")[0].startswith("dout"):
                    drivers[net] = (name, pin)
            elif pin in model.outputs:
                drivers[net] = (name, pin)
    netlist.drivers = drivers

    # Draw a value for every cut point
    # Each pattern gets its own chance of a one, from 1/16 to 15/16, since with even chances the wide
    # comparisons of the bypass (address against address) almost never hit.
    columns = random.Random(f"{seed}:columns")
    classes = [0] * 8
    for bit in range(MASK_BITS):
        classes[columns.randrange(8)] |= 1 << bit

    def draw(key):
        source = random.Random(f"{seed}:{key}")
        value = 0
        for index, columns_mask in enumerate(classes):
            depth = index % 4 + 1
            word = source.getrandbits(MASK_BITS)
            for _ in range(depth - 1):
                word = word | source.getrandbits(MASK_BITS) if index >= 4 else word & source.getrandbits(MASK_BITS)
            value |= word & columns_mask
        return value

    values = {"1'b0": 0, "1'b1": mask}
    values.update(forced or {})
    for net in netlist.inputs:
        values[net] = mask if held.get(net) == 1 else 0 if net in held else draw("port:" + net)
    logic = []
    for name, cell in netlist.cells.items():
        model = library.get(cell["type"])
        if model is not None and not model.sequential:
            logic.append(name)
            continue
        for pin, net in cell["pins"].items():
            if drivers.get(net) != (name, pin):
                continue
            if pin == "Q_N":
                values[net] = ~draw("state:" + name) & mask
            elif pin == "Q":
                values[net] = draw("state:" + name)
            else:
                values[net] = draw(f"pin:{name}/{pin}")

    # Evaluate the logic in order of its inputs
    state = {}
    for root in logic:
        stack = [root]
        while stack:
            name = stack[-1]
            if state.get(name) == 2:
                stack.pop()
                continue
            cell = netlist.cells[name]
            model = library[cell["type"]]
            if state.get(name) != 1:
                state[name] = 1
                for pin, net in cell["pins"].items():
                    if pin in model.inputs and net not in values:
                        driver = drivers.get(net)
                        if driver is None:
                            values[net] = 0
                        elif state.get(driver[0]) == 1:
                            raise SystemExit(f"eco_cones: combinational loop through {name}")
                        elif state.get(driver[0]) != 2:
                            stack.append(driver[0])
                continue
            stack.pop()
            state[name] = 2
            arguments = {pin: values.get(net, 0) for pin, net in cell["pins"].items() if pin in model.inputs}
            for pin in model.inputs:
                arguments.setdefault(pin, 0)
            for pin, function in model.outputs.items():
                net = cell["pins"].get(pin)
                if net is not None and net not in (forced or {}):
                    result = eval(function, {}, arguments)
                    values[net] = (mask if result is True else 0 if result is False else result) & mask
    for cell in netlist.cells.values():
        for net in cell["pins"].values():
            values.setdefault(net, 0)
    if forced is None:
        netlist.values = values
        netlist.mask = mask
    return values


def sinks(netlist, library):
    points = {}
    for name, cell in netlist.cells.items():
        model = library.get(cell["type"])
        if model is not None and not model.sequential:
            continue
        for pin, net in cell["pins"].items():
            if model is None:
                if pin.split("[")[0].startswith("dout"):
                    continue
            elif pin not in model.inputs:
                continue
            points[f"{name}/{pin}"] = net
    for bit, net in netlist.output_nets.items():
        points[bit] = net
    return points


# Proofs with z3

def smt_cone(netlist, library, net, prefix, definitions, seen, cut_name):
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        driver = netlist.drivers.get(current)
        symbol = f"|{prefix}:{current}|"
        model = library.get(netlist.cells[driver[0]]["type"]) if driver else None
        if driver is None or model is None or model.sequential or current.startswith("1'b"):
            seen[current] = cut_name(current)
            continue
        cell = netlist.cells[driver[0]]
        missing = [n for p, n in cell["pins"].items() if p in model.inputs and n not in seen]
        if missing:
            pending.append(current)
            pending.extend(missing)
            continue
        names = {p: seen.get(cell["pins"].get(p), "false") for p in model.inputs}
        text = to_smt(model.sources[driver[1]], names)
        definitions.append(f"(define-fun {symbol} () Bool {text})")
        seen[current] = symbol
    return seen[net]


def to_smt(source, names):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[~&|^()]|\d", source)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(items) and items[position] == "|":
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(items) and items[position] == "^":
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        nonlocal position
        terms = [parse_unary()]
        while position < len(items) and items[position] == "&":
            position += 1
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_unary():
        nonlocal position
        item = items[position]
        position += 1
        if item == "~":
            return f"(not {parse_unary()})"
        if item == "(":
            result = parse_or()
            position += 1
            return result
        if item == "1":
            return "true"
        if item == "0":
            return "false"
        return names[item]

    return parse_or()


# Prove pairs of nets equal, or complementary, and return those that hold
def prove(pairs, base, patched, library, held, log, substitutes=None):
    definitions = []
    declared = {}

    def cut(netlist, tag):
        def name(net):
            if net == "1'b0":
                return "false"
            if net == "1'b1":
                return "true"
            if net in netlist.inputs and net in held:
                return "true" if held[net] else "false"
            driver = netlist.drivers.get(net)
            if driver is None:
                key = f"port:{net}" if net in netlist.inputs else f"floating:{tag}:{net}"
            elif driver[1] in ("Q", "Q_N"):
                key = f"state:{driver[0]}"
            else:
                key = f"pin:{driver[0]}/{driver[1]}"
            symbol = f"|{key}|"
            if symbol not in declared:
                declared[symbol] = True
                definitions.append(f"(declare-const {symbol} Bool)")
            if driver is not None and driver[1] == "Q_N":
                return f"(not {symbol})"
            return symbol
        return name

    base_seen = {}
    patched_seen = {}
    for base_net, patched_net in (substitutes or {}).items():
        base_seen[base_net] = smt_cone(patched, library, patched_net, "new", definitions, patched_seen,
                                       cut(patched, "new"))
    queries = []
    for index, (patched_net, base_net, inverted) in enumerate(pairs):
        left = smt_cone(patched, library, patched_net, "new", definitions, patched_seen, cut(patched, "new"))
        right = smt_cone(base, library, base_net, "old", definitions, base_seen, cut(base, "old"))
        right = f"(not {right})" if inverted else right
        queries.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
    script = "\n".join(definitions + queries) + "\n"
    result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True, check=False)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise RuntimeError(f"z3 gave {len(answers)} answers for {len(pairs)} queries: {result.stderr[:400]}")
    proved = []
    for pair, answer in zip(pairs, answers):
        if answer == "unsat":
            proved.append(pair)
        else:
            log(f"eco_cones: not proved, {pair[0]} against {pair[1]} ({answer})")
    return proved


# Cone takeover

def tcl_list(items):
    return "{" + " ".join("{" + " ".join("{" + str(x) + "}" for x in item) + "}" for item in items) + "}"


def takeover(arguments):
    library = read_liberty(arguments.liberty)
    held = {name: int(value) for name, value in (item.split("=") for item in arguments.hold)}
    log = print

    base_modules = read_verilog(arguments.base)
    patched_modules = read_verilog(arguments.patched)
    base = flatten(base_modules, arguments.top, library)
    patched = flatten(patched_modules, arguments.top, library)
    log(f"eco_cones: base {len(base.cells)} cells, patched {len(patched.cells)} cells")

    # Simulate both netlists from the same cut points
    analyse(base, library, arguments.seed, held)
    analyse(patched, library, arguments.seed, held)
    base_sinks = sinks(base, library)
    patched_sinks = sinks(patched, library)
    missing = sorted(set(patched_sinks) - set(base_sinks))
    missing = [key for key in missing if "/" in key and key.rsplit("/", 1)[0] not in base.cells]
    if missing:
        raise SystemExit(f"eco_cones: {len(missing)} patched registers or macros are not in the base: {missing[:10]}")
    for pattern in arguments.ignore:
        for key in [key for key in patched_sinks if fnmatch.fnmatchcase(key, pattern)]:
            del patched_sinks[key]
    changed = sorted(key for key, net in patched_sinks.items()
                     if key in base_sinks and patched.values[net] != base.values[base_sinks[key]])
    log(f"eco_cones: {len(patched_sinks)} sinks compared, {len(changed)} differ in simulation")

    # Prove the other sinks of every unit that changed
    # Random patterns rarely make two wide addresses equal, so a bypass path can differ in a few patterns
    # only. The other sinks of a unit with a change are therefore proved with z3, and those that fail join.
    units = {key.rsplit("/", 2)[0] for key in changed if "/" in key} | set(arguments.prove)
    suspects = [key for key in patched_sinks if key in base_sinks and key not in changed
                and "/" in key and key.rsplit("/", 2)[0] in units]
    pairs = [(patched_sinks[key], base_sinks[key], False) for key in suspects]
    proved = set(prove(pairs, base, patched, library, held, lambda text: None)) if pairs else set()
    late = [key for key, pair in zip(suspects, pairs) if pair not in proved]
    log(f"eco_cones: {len(suspects)} other sinks of {sorted(units)} proved, {len(late)} of them differ")
    changed = sorted(changed + late)
    for key in changed:
        log(f"eco_cones: changed {key}")
    if arguments.check:
        return 1 if changed else 0
    outputs = [key for key in changed if "/" not in key]
    if outputs:
        raise SystemExit(f"eco_cones: output ports change, which the takeover does not handle: {outputs}")

    # Map the loads of every base net
    loads = {}
    for name, cell in base.cells.items():
        model = library.get(cell["type"])
        if cell["type"].startswith("sky130_fd_sc_hd__diode"):
            continue
        for pin, net in cell["pins"].items():
            if model is None or pin in model.inputs:
                loads.setdefault(net, set()).add((name, pin))
    for bit, net in base.output_nets.items():
        loads.setdefault(net, set()).add(("port", bit))

    # Substitute whole base nets where the change enters
    # A base net that carries the old function of a changed sink can feed other changed logic too (the update
    # word feeds the bypass), so all its loads move to the new function and that logic is kept. Sinks whose
    # own net has other loads go first. A sink alone on its net lends only the other nets of its function,
    # because placement may have buffered it off a net that also feeds the bypass. The substitution stands
    # only if no sink that was right turns wrong. Sinks still wrong after it take their new cone on their own
    # pin.
    patched_by_value = {}
    for net, value in patched.values.items():
        if net in patched.drivers:
            patched_by_value.setdefault(value, net)

    def equal_nets(old_net):
        old_value = base.values[old_net]
        pairs = [(net, old_net, value != old_value) for net, value in base.values.items()
                 if value in (old_value, ~old_value & mask) and net in base.drivers and net != old_net]
        proved = prove(pairs, base, base, library, held, lambda text: None) if pairs else []
        return [(old_net, False)] + sorted((pair[0], pair[2]) for pair in proved)

    def wrong_sinks(values):
        return {key for key, net in patched_sinks.items()
                if key in base_sinks and values[base_sinks[key]] != patched.values[net]}

    mask = base.mask
    substitutes = {}
    feeding = [key for key in changed if loads.get(base_sinks[key], set()) - {tuple(key.rsplit("/", 1))}]
    for key in feeding + [key for key in changed if key not in feeding]:
        new = patched_sinks[key]
        for net, inverted in equal_nets(base_sinks[key]):
            if key not in feeding and net == base_sinks[key]:
                continue
            if not inverted:
                substitutes.setdefault(net, new)
            elif ~patched.values[new] & mask in patched_by_value:
                substitutes.setdefault(net, patched_by_value[~patched.values[new] & mask])
    def taint(nets):
        tainted = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net not in tainted:
                tainted.add(net)
                pending.extend(fanout.get(net, []))
        return tainted

    fanout = {}
    for net, pins in loads.items():
        for name, pin in pins:
            cell = base.cells.get(name)
            model = library.get(cell["type"]) if cell else None
            if model is not None and not model.sequential:
                fanout.setdefault(net, []).extend(cell["pins"][p] for p in model.outputs if p in cell["pins"])
    wrong = set(changed)
    if substitutes:
        trial = analyse(base, library, arguments.seed, held,
                        {net: patched.values[new] for net, new in substitutes.items()})
        wrong = wrong_sinks(trial)
        if wrong - set(changed):
            log(f"eco_cones: net substitution would break {len(wrong - set(changed))} sinks, so it is dropped")
            substitutes = {}
            wrong = set(changed)

    # Prove every changed sink and every sink that the substitution reaches
    # Sinks that the proof finds wrong take their own new cone.
    if substitutes:
        reached = taint(substitutes)
        keys = [key for key, net in base_sinks.items()
                if (net in reached or key in changed) and key in patched_sinks and key not in wrong]
        pairs = [(patched_sinks[key], base_sinks[key], False) for key in keys]
        proved = set(prove(pairs, base, patched, library, held, lambda text: None, substitutes))
        late = {key for key, pair in zip(keys, pairs) if pair not in proved}
        log(f"eco_cones: {len(keys)} sinks behind the substituted nets proved, {len(late)} of them wrong")
        wrong |= late
    moves = {key: patched_sinks[key] for key in sorted(wrong)}
    log(f"eco_cones: {len(substitutes)} base nets take a new function, {len(moves)} sink pins move")

    # Index the base nets that keep their function by signature
    # A substituted net keeps its driver and its old function and only hands its loads to the new net, so the
    # patched cones can still use it (the revision-1 update under a select). Only the logic behind its loads
    # takes the new function.
    tainted = taint([net for substituted in substitutes for net in fanout.get(substituted, [])])
    mask = base.mask
    clock_values = {base.values[net] for net in base.inputs if "clk" in net}
    by_value = {}
    for net, value in base.values.items():
        if net.startswith("1'b") or value in (0, mask) or value in clock_values or net in tainted:
            continue
        if base.drivers.get(net) is None and net not in base.inputs:
            continue
        by_value.setdefault(value, []).append(net)
    ties = {}
    for name, cell in base.cells.items():
        if cell["type"].startswith("sky130_fd_sc_hd__conb"):
            for pin, value in (("HI", 1), ("LO", 0)):
                if pin in cell["pins"]:
                    ties.setdefault(value, cell["pins"][pin])

    banned = set()

    def candidates(net):
        value = patched.values[net]
        options = [(b, False) for b in by_value.get(value, [])]
        options += [(b, True) for b in by_value.get(~value & mask, [])]
        return [option for option in options if (net, ) + option not in banned]

    # Walk the patched cones and stop at nets that the base already has
    def unit(name):
        return name.rsplit("/", 1)[0] + "/" if "/" in name else ""

    roots = [(new, unit(net)) for net, new in substitutes.items()] + [(new, unit(key)) for key, new in moves.items()]

    def walk():
        matches = {}
        copies = []
        copied = set()
        order = list(roots)
        visited = set()
        while order:
            net, near = order.pop()
            if net in visited or net.startswith("1'b"):
                continue
            visited.add(net)
            options = candidates(net)
            if options:
                options.sort(key=lambda option: (option[1], not option[0].startswith(near), len(option[0])))
                matches[net] = options[0]
                continue
            driver = patched.drivers.get(net)
            model = library.get(patched.cells[driver[0]]["type"]) if driver else None
            if driver is None or model is None or model.sequential:
                raise SystemExit(f"eco_cones: cut point {net} has no counterpart in the base")
            if driver[0] not in copied:
                copied.add(driver[0])
                copies.append(driver[0])
                for pin, input_net in patched.cells[driver[0]]["pins"].items():
                    if pin in model.inputs:
                        order.append((input_net, unit(driver[0])))
        return matches, copies

    # Prove the matches, and walk again past those that fail
    for attempt in range(30):
        matches, copies = walk()
        pairs = [(net, base_net, inverted) for net, (base_net, inverted) in matches.items()]
        proved = set(prove(pairs, base, patched, library, held, lambda text: None)) if pairs else set()
        failed = [pair for pair in pairs if pair not in proved]
        log(f"eco_cones: walk {attempt + 1}, {len(copies)} cells to copy, {len(pairs)} matches, "
            f"{len(failed)} not proved")
        if not failed:
            break
        banned.update(failed)
    else:
        raise SystemExit("eco_cones: matches still fail after 30 walks")
    log(f"eco_cones: {len(pairs)} patched nets proved equal to base nets, "
        f"{sum(1 for pair in pairs if pair[2])} of them through an inverter")

    # Count the new loads of every base net that the copies read
    tapped_loads = {}
    for name in copies:
        model = library[patched.cells[name]["type"]]
        for pin, net in patched.cells[name]["pins"].items():
            if pin in model.inputs and net in matches and not matches[net][1]:
                tapped_loads[matches[net][0]] = tapped_loads.get(matches[net][0], 0) + 1

    # Name the new cells and nets
    # A base net that feeds two or more copied cells feeds them through a buffer of its own (a tap), so that
    # its driver sees one new load and not a new net that spans the registers (u[0] and u[1] of each word).
    new_nets = {}
    inverters = {}
    taps = {}
    cells = []
    connections = []

    def new_net(net, near, tap=False):
        if net in new_nets:
            return new_nets[net]
        if net in ("1'b0", "1'b1"):
            value = 1 if net == "1'b1" else 0
            if value not in ties:
                raise SystemExit(f"eco_cones: the base has no tie cell for {net}")
            return ties[value]
        if net in matches:
            base_net, inverted = matches[net]
            if not inverted and tap and tapped_loads.get(base_net, 0) >= 2:
                if base_net not in taps:
                    name = f"{unit(base_net) or near}eco_tap_{len(taps)}"
                    output = f"{name}_X"
                    cells.append((name, arguments.buffer))
                    connections.append((name, "A", base_net))
                    connections.append((name, "X", output))
                    taps[base_net] = output
                return taps[base_net]
            if not inverted:
                return base_net
            if base_net not in inverters:
                name = f"{unit(base_net) or near}eco_inverter_{len(inverters)}"
                output = f"{name}_Y"
                cells.append((name, arguments.inverter))
                connections.append((name, "A", base_net))
                connections.append((name, "Y", output))
                inverters[base_net] = output
            return inverters[base_net]
        name = f"{near}eco_net_{len(new_nets)}"
        new_nets[net] = name
        return name

    for name in copies:
        cell = patched.cells[name]
        near = unit(name)
        new_name = f"{near}eco{name.rsplit('/', 1)[-1]}"
        cells.append((new_name, cell["type"]))
        model = library[cell["type"]]
        for pin, net in cell["pins"].items():
            connections.append((new_name, pin, new_net(net, near, pin in model.inputs)))
    reconnections = []
    for net, new in substitutes.items():
        target = new_net(new, unit(net))
        for name, pin in sorted(loads.get(net, ())):
            if name == "port":
                raise SystemExit(f"eco_cones: substituted net {net} drives port {pin}")
            if f"{name}/{pin}" not in moves:
                reconnections.append((name, pin, target))
    for key, new in moves.items():
        instance, pin = key.rsplit("/", 1)
        reconnections.append((instance, pin, new_net(new, unit(key))))

    # Sweep the base cells that lose every load
    for instance, pin, _ in reconnections:
        for net in [base.cells[instance]["pins"][pin]]:
            loads.get(net, set()).discard((instance, pin))
    for instance, pin, net in connections:
        loads.setdefault(net, set()).add((instance, pin))
    pending = [base.drivers[base.cells[i]["pins"][p]][0] for i, p, _ in reconnections
               if base.cells[i]["pins"][p] in base.drivers]
    removed = []
    removed_set = set()
    while pending:
        name = pending.pop()
        if name in removed_set:
            continue
        cell = base.cells[name]
        model = library.get(cell["type"])
        if model is None or model.sequential:
            continue
        outputs = [net for pin, net in cell["pins"].items() if pin in model.outputs]
        if any(loads.get(net) for net in outputs):
            continue
        removed_set.add(name)
        removed.append(name)
        for pin, net in cell["pins"].items():
            if pin in model.inputs:
                loads.get(net, set()).discard((name, pin))
                driver = base.drivers.get(net)
                if driver is not None and not loads.get(net):
                    pending.append(driver[0])
    dead_nets = set()
    for name in removed:
        cell = base.cells[name]
        model = library[cell["type"]]
        dead_nets.update(net for pin, net in cell["pins"].items() if pin in model.outputs)
    for name, cell in base.cells.items():
        if cell["type"].startswith("sky130_fd_sc_hd__diode") and cell["pins"].get("DIODE") in dead_nets:
            removed.append(name)

    registers = sorted({key.rsplit("/", 1)[0] for key in changed})
    log(f"eco_cones: {len(registers)} registers change, {len(copies)} cells copied, "
        f"{len(inverters)} inverters and {len(taps)} taps added, {len(removed)} base cells dead")

    # Write the patch for the flow
    with open(arguments.patch, "w") as handle:
        handle.write("# ECO patch\n")
        handle.write(f"set eco_registers {tcl_list([(r,) for r in registers])}\n")
        created = sorted(set(new_nets.values()) | set(inverters.values()) | set(taps.values()))
        handle.write(f"set eco_nets {tcl_list([(n,) for n in created])}\n")
        handle.write(f"set eco_cells {tcl_list(cells)}\n")
        handle.write(f"set eco_connections {tcl_list(connections)}\n")
        handle.write(f"set eco_reconnections {tcl_list(reconnections)}\n")
        handle.write(f"set eco_removed {tcl_list([(r,) for r in removed])}\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="flat netlist of the base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="rans_enc")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--prove", nargs="*", default=[], help="units whose sinks are all proved with z3")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"], help="sinks left out, such as scan outputs")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_2")
    parser.add_argument("--buffer", default="sky130_fd_sc_hd__buf_4", help="cell of the taps on base nets")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--patch", help="Tcl file of the edits")
    parser.add_argument("--check", action="store_true", help="only compare the sinks, and fail if any differ")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.patch:
        parser.error("--patch is needed unless --check is given")
    sys.exit(takeover(arguments))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DOMAIN_TABLE = os.path.join(REPOSITORY, "scripts", "reset_domains.txt")
CASES = os.path.join(REPOSITORY, "tests", "cases", "reset_check")

RESET_NAME = re.compile(r"(^|_)(rst|por|reset)(_n)?$")
CLOCK_NAME = re.compile(r"(^|_)(clk|clock)$")

# flip-flops and latches by clock pin and asynchronous pins
STATE_TYPES = {
    "$dff": ("CLK", ()),
    "$dffe": ("CLK", ()),
    "$sdff": ("CLK", ()),
    "$sdffe": ("CLK", ()),
    "$sdffce": ("CLK", ()),
    "$adff": ("CLK", ("ARST",)),
    "$adffe": ("CLK", ("ARST",)),
    "$aldff": ("CLK", ("ALOAD",)),
    "$aldffe": ("CLK", ("ALOAD",)),
    "$dffsr": ("CLK", ("SET", "CLR")),
    "$dffsre": ("CLK", ("SET", "CLR")),
    "$dlatch": ("EN", ()),
    "$adlatch": ("EN", ("ARST",)),
    "$dlatchsr": ("EN", ("SET", "CLR")),
}
MEMORY_TYPES = {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$mem", "$mem_v2"}
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
COMBINATIONAL_TYPES = BITWISE_TYPES | {
    "$neg", "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$slice", "$concat", "$tribuf",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$alu", "$lcu", "$fa", "$macc", "$macc_v2", "$lut", "$sop",
}
# simulation-only cells and scope records make no hardware
IGNORED_TYPES = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check",
                 "$assert", "$assume", "$cover", "$live", "$fair"}


class CheckError(Exception):
    pass


class State:
    def __init__(self, name, kind, clock, asynchronous, outputs):
        self.name = name
        self.kind = kind
        self.clock = clock
        self.asynchronous = asynchronous
        self.outputs = outputs


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, int):
        return value
    value = value.strip()
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise CheckError(f"cell parameter {name} = {value!r} is not a number")


def parameter_bit(cell, name, index):
    value = cell["parameters"].get(name, "")
    if isinstance(value, int):
        return (value >> index) & 1
    return int(value[-1 - index]) if index < len(value) else 0


def display_name(cell_name):
    name = cell_name
    if name.startswith("$flatten"):
        name = name[len("$flatten"):]
    name = name.replace("\\", "")
    name = name.replace(".$driver$", ".")
    if name.startswith("$driver$"):
        name = name[len("$driver$"):]
    return name


def memory_name(cell):
    return cell["parameters"].get("MEMID", "?").lstrip("\\")


def port_shapes(top, files):
    text = ""
    for path in files:
        with open(path) as handle:
            text += handle.read() + "\n"
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    values = {name: int(value) for name, value in
              re.findall(r"\b(?:localparam|parameter)\b[^;=()]*?\b(\w+)\s*=\s*(\d+)\s*[;,)]", text)}

    def value(expression):
        expression = expression.strip()
        if expression.isdigit():
            return int(expression)
        if expression in values:
            return values[expression]
        raise CheckError(f"cannot evaluate the array size {expression!r} of a port of {top}")

    def balanced(start):
        depth = 0
        for index in range(start, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return index
        raise CheckError(f"the port list of {top} does not close")

    # the ansi header, past package imports and parameters
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not found:
        raise CheckError(f"module {top} is not in the source files")
    index = found.end()
    while True:
        while text[index].isspace():
            index += 1
        if text.startswith("import", index):
            index = text.index(";", index) + 1
        elif text[index] == "#":
            index = balanced(text.index("(", index)) + 1
        elif text[index] == "(":
            break
        else:
            raise CheckError(f"module {top} has no ansi port list")
    header = text[index + 1:balanced(index)]

    # unpacked dimension of each port, as its left and right bound
    shapes = {}
    for item in header.split(","):
        declared = re.search(r"(\w+)\s*((?:\[[^\]]*\]\s*)*)$", item.strip())
        if not declared:
            continue
        dimensions = re.findall(r"\[([^\]]*)\]", declared.group(2))
        if len(dimensions) > 1:
            raise CheckError(f"port {declared.group(1)} of {top} has more than one unpacked dimension")
        if dimensions:
            bounds = dimensions[0].split(":")
            if len(bounds) == 1:
                shapes[declared.group(1)] = (0, value(bounds[0]) - 1)
            else:
                shapes[declared.group(1)] = (value(bounds[0]), value(bounds[1]))
    return shapes


def port_labels(name, port, shape):
    bits = port["bits"]
    width = len(bits)
    if shape is None:
        if width == 1:
            return [name]
        offset = port.get("offset", 0)
        if port.get("upto"):
            return [f"{name}[{offset + width - 1 - index}]" for index in range(width)]
        return [f"{name}[{offset + index}]" for index in range(width)]

    # an unpacked array is packed with its left element at the top
    left, right = shape
    count = abs(left - right) + 1
    if width % count:
        raise CheckError(f"port {name} has {width} bits, which is not {count} elements")
    element = width // count
    step = 1 if left <= right else -1
    labels = []
    for index in range(width):
        position = right - (index // element) * step
        labels.append(f"{name}[{position}]" if element == 1 else f"{name}[{position}][{index % element}]")
    return labels


class Netlist:
    def __init__(self, path, top, shapes):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        modules = design.get("modules", {})
        if top not in modules:
            raise CheckError(f"netlist {path} has no module {top}")
        others = sorted(name for name in modules if name != top)
        if others:
            raise CheckError(f"netlist {path} is not flat, it also holds {', '.join(others[:5])}")
        module = modules[top]

        self.top = top
        self.input_ports = {}
        self.input_label = {}
        self.output_label = defaultdict(list)
        self.back = defaultdict(list)
        self.forward = defaultdict(list)
        self.sinks = defaultdict(list)
        self.state_of = {}
        self.states = []
        self.fifos = []

        for name, port in module["ports"].items():
            labels = port_labels(name, port, shapes.get(name))
            if port["direction"] == "input":
                self.input_ports[name] = labels
                for bit, label in zip(port["bits"], labels):
                    if isinstance(bit, int):
                        self.input_label[bit] = label
            elif port["direction"] == "output":
                for bit, label in zip(port["bits"], labels):
                    self.output_label[bit].append(label)
            else:
                raise CheckError(f"port {name} of {top} is {port['direction']}, which the check does not handle")

        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if "port_directions" not in cell and kind not in IGNORED_TYPES:
                raise CheckError(f"cell {cell_name} of type {kind} has no port directions in the netlist")
            if kind in IGNORED_TYPES:
                if kind == "$scopeinfo" and cell["attributes"].get("module", "").split("$")[0] == "async_fifo":
                    self.fifos.append(".".join(cell["attributes"]["hdlname"].split(" ")))
                continue
            if kind in STATE_TYPES:
                self.add_flop(cell_name, cell)
            elif kind in MEMORY_TYPES:
                self.add_memory(cell_name, cell)
            elif kind in COMBINATIONAL_TYPES:
                self.add_combinational(cell_name, cell)
            else:
                raise CheckError(f"cell {cell_name} has type {kind}, which the check does not know")

    # graph building
    def add_sink(self, bits, name, pin, role):
        for bit in bits:
            if isinstance(bit, int):
                self.sinks[bit].append((name, pin, role))

    def add_state(self, state):
        self.states.append(state)
        for bit in state.outputs:
            if isinstance(bit, int):
                self.state_of[bit] = state

    def add_flop(self, cell_name, cell):
        clock_pin, asynchronous_pins = STATE_TYPES[cell["type"]]
        connections = cell["connections"]
        name = display_name(cell_name)
        kind = "latch" if "latch" in cell["type"] else "flop"
        asynchronous = [bit for pin in asynchronous_pins for bit in connections[pin]]
        self.add_state(State(name, kind, connections[clock_pin], asynchronous, connections["Q"]))
        for pin, bits in connections.items():
            if cell["port_directions"].get(pin) != "input":
                continue
            role = "clock" if pin == clock_pin else "asynchronous" if pin in asynchronous_pins else "data"
            self.add_sink(bits, name, pin, role)

    def add_read_port(self, key, name, clocked, clock, reset, enable, address, data, extra):
        if clocked:
            self.add_state(State(name, "memory read port", clock, reset, data))
            self.add_sink(clock, name, "CLK", "clock")
            self.add_sink(reset, name, "ARST", "asynchronous")
            for pin, bits in [("EN", enable), ("ADDR", address)] + extra:
                self.add_sink(bits, name, pin, "data")
        else:
            self.add_sink(enable, name, "EN", "data")
            self.add_sink(address, name, "ADDR", "data")
            hub = ("read", key)
            for bit in enable + address:
                self.link(bit, hub)
            for bit in data:
                self.link(hub, bit)

    def add_memory(self, cell_name, cell):
        connections = cell["connections"]
        memory = memory_name(cell)
        kind = cell["type"]
        if kind in ("$memwr", "$memwr_v2"):
            for pin in ("CLK", "EN", "ADDR", "DATA"):
                self.add_sink(connections[pin], memory, f"write {pin}", "clock" if pin == "CLK" else "data")
        elif kind in ("$memrd", "$memrd_v2"):
            port = f" {parameter(cell, 'PORTID')}" if "PORTID" in cell["parameters"] else ""
            extra = [("SRST", connections["SRST"])] if "SRST" in connections else []
            self.add_read_port(cell_name, f"{memory} read port{port}", parameter(cell, "CLK_ENABLE"),
                               connections["CLK"], connections.get("ARST", []), connections["EN"],
                               connections["ADDR"], connections["DATA"], extra)
        else:
            width = parameter(cell, "WIDTH")
            address_bits = parameter(cell, "ABITS")
            for index in range(parameter(cell, "RD_PORTS")):
                def part(pin, size):
                    return connections[pin][index * size:(index + 1) * size] if pin in connections else []
                extra = [("SRST", part("RD_SRST", 1))]
                self.add_read_port((cell_name, index), f"{memory} read port {index}",
                                   parameter_bit(cell, "RD_CLK_ENABLE", index),
                                   part("RD_CLK", 1), part("RD_ARST", 1), part("RD_EN", 1),
                                   part("RD_ADDR", address_bits), part("RD_DATA", width), extra)
            for pin in ("WR_CLK", "WR_EN", "WR_ADDR", "WR_DATA"):
                self.add_sink(connections.get(pin, []), memory, pin, "clock" if pin == "WR_CLK" else "data")

    def link(self, source, target):
        if isinstance(source, str) or isinstance(target, str):
            return
        self.back[target].append(source)
        self.forward[source].append(target)

    def add_combinational(self, cell_name, cell):
        kind = cell["type"]
        connections = cell["connections"]

        def extended(pin, index):
            bits = connections.get(pin, [])
            if index < len(bits):
                return [bits[index]]
            if bits and parameter_bit(cell, f"{pin}_SIGNED", 0):
                return [bits[-1]]
            return []

        if kind in BITWISE_TYPES:
            for index, bit in enumerate(connections["Y"]):
                for source in extended("A", index) + extended("B", index):
                    self.link(source, bit)
        elif kind == "$mux":
            for index, bit in enumerate(connections["Y"]):
                for source in [connections["A"][index], connections["B"][index]] + connections["S"]:
                    self.link(source, bit)
        elif kind == "$bwmux":
            for index, bit in enumerate(connections["Y"]):
                for pin in ("A", "B", "S"):
                    self.link(connections[pin][index], bit)
        elif kind == "$pmux":
            width = len(connections["Y"])
            for index, bit in enumerate(connections["Y"]):
                sources = [connections["A"][index]] + connections["B"][index::width] + connections["S"]
                for source in sources:
                    self.link(source, bit)
        elif kind == "$bmux":
            width = len(connections["Y"])
            for index, bit in enumerate(connections["Y"]):
                for source in connections["A"][index::width] + connections["S"]:
                    self.link(source, bit)
        elif kind == "$demux":
            width = len(connections["A"])
            for index, bit in enumerate(connections["Y"]):
                for source in [connections["A"][index % width]] + connections["S"]:
                    self.link(source, bit)
        elif kind == "$slice":
            offset = parameter(cell, "OFFSET")
            for index, bit in enumerate(connections["Y"]):
                self.link(connections["A"][offset + index], bit)
        elif kind == "$concat":
            for source, bit in zip(connections["A"] + connections["B"], connections["Y"]):
                self.link(source, bit)
        else:
            # every output bit hangs on every input bit, through one node per cell
            hub = ("cell", cell_name)
            for pin, bits in connections.items():
                direction = cell["port_directions"].get(pin)
                for bit in bits:
                    if direction == "input":
                        self.link(bit, hub)
                    elif direction == "output":
                        self.link(hub, bit)

    # traversal
    def trace_back(self, bits):
        inputs, states, seen = set(), set(), set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in self.input_label:
                inputs.add(self.input_label[node])
            elif node in self.state_of:
                states.add(self.state_of[node])
            else:
                stack.extend(self.back.get(node, ()))
        return inputs, states

    def trace_forward(self, bits):
        sinks, seen = set(), set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            for sink in self.sinks.get(node, ()):
                sinks.add(sink)
            for label in self.output_label.get(node, ()):
                sinks.add((f"output {label}", "", "output"))
            stack.extend(self.forward.get(node, ()))
        return sinks


def read_domains(path, netlist):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"cannot read domain table {path}: {error}")
    clock_of = {}
    resets, clocks = set(), set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise CheckError(f"{path}:{number}: expected a reset input and a clock input, got {line.strip()!r}")
        reset, clock = words
        for port in words:
            if port not in netlist.input_ports:
                raise CheckError(f"{path}:{number}: {port} is not an input of {netlist.top}")
        reset_labels = netlist.input_ports[reset]
        clock_labels = netlist.input_ports[clock]
        if len(reset_labels) != len(clock_labels):
            raise CheckError(f"{path}:{number}: {reset} has {len(reset_labels)} bits and {clock} {len(clock_labels)}")
        clock_of.update(zip(reset_labels, clock_labels))
        resets.add(reset)
        clocks.add(clock)

    # every input named as a reset or a clock must be in the table
    for port in sorted(netlist.input_ports):
        if RESET_NAME.search(port) and port not in resets:
            raise CheckError(f"reset input {port} is not in the domain table")
        if CLOCK_NAME.search(port) and port not in clocks:
            raise CheckError(f"clock input {port} is not in the domain table")
    return clock_of, {label for port in clocks for label in netlist.input_ports[port]}


def fifo_of(name, fifos):
    inside = [fifo for fifo in fifos if name.startswith(fifo + ".")]
    return max(inside, key=len) if inside else None


def scope_of(name):
    if name.startswith("output "):
        return "outputs"
    for marker in (" read port", ".$"):
        if marker in name:
            name = name.split(marker, 1)[0]
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def describe(sink):
    name, pin, role = sink
    return name if role == "output" else f"{name} ({pin})"


def check(netlist, domain_path):
    clock_of, clock_labels = read_domains(domain_path, netlist)
    errors = []

    # clock domain of every flop, latch and registered memory read port
    clock_memo = {}
    domain = {}
    for state in netlist.states:
        key = tuple(state.clock)
        if key not in clock_memo:
            clock_memo[key] = netlist.trace_back(state.clock)[0]
        inputs = clock_memo[key]
        if not inputs:
            errors.append(f"error: the clock of {state.kind} {state.name} cannot be traced to a clock input")
        elif len(inputs) > 1:
            errors.append(f"error: the clock of {state.kind} {state.name} traces to {len(inputs)} inputs ({', '.join(sorted(inputs))})")
        elif next(iter(inputs)) not in clock_labels:
            errors.append(f"error: input {next(iter(inputs))} reaches the clock of {state.name} but is not a clock in the domain table")
        else:
            domain[state] = next(iter(inputs))

    # resets that clear each one, through the asynchronous pins of the flops in
    # front, as a reset synchronizer passes an assertion on
    reset_memo = {}
    active = set()

    def clearing(state):
        if state in reset_memo:
            return reset_memo[state]
        if state in active:
            return set()
        active.add(state)
        inputs, states = netlist.trace_back(state.asynchronous)
        result = set(inputs)
        for source in states:
            result |= clearing(source)
        active.discard(state)
        reset_memo[state] = result
        return result

    for state in netlist.states:
        for label in sorted(clearing(state)):
            if label not in clock_of:
                errors.append(f"error: input {label} reaches the asynchronous clear of {state.name} but is not a reset in the domain table")
    if errors:
        return errors, [], {}

    # rule 1, a flop cleared by another domain's reset stays inside its fifo
    violations = []
    foreign_count = 0
    for state in netlist.states:
        foreign = sorted(label for label in clearing(state) if clock_of[label] != domain[state])
        if not foreign:
            continue
        foreign_count += 1
        fifo = fifo_of(state.name, netlist.fifos)
        group = (fifo or scope_of(state.name), domain[state], " and ".join(foreign))
        for sink in sorted(netlist.trace_forward(state.outputs)):
            if fifo is None or not sink[0].startswith(fifo + "."):
                violations.append((1, state, group[2], sink, group))

    # rule 2, a reset reaches nothing but asynchronous pins
    for bit, label in sorted(netlist.input_label.items(), key=lambda item: item[1]):
        if label not in clock_of:
            continue
        for sink in sorted(netlist.trace_forward([bit])):
            if sink[2] != "asynchronous":
                violations.append((2, label, None, sink, label))

    counts = {"flops": len(netlist.states), "foreign": foreign_count}
    return [], violations, counts


def short_list(names, limit=6):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def report(violations):
    lines = []
    for rule, source, foreign, sink, group in violations:
        if rule == 1:
            lines.append(f"rule 1: {source.name} ({source.kind}) cleared by {foreign} reaches {describe(sink)}")
        else:
            lines.append(f"rule 2: {source} reaches {describe(sink)}")

    # rule 1 by fifo, side and reset, with the sinks counted by unit
    groups = defaultdict(lambda: (set(), set()))
    for rule, source, foreign, sink, group in violations:
        if rule == 1:
            scope = group[0]
            groups[group][0].add(source.name[len(scope) + 1:] if source.name.startswith(scope + ".") else source.name)
            groups[group][1].add(sink)
    if groups:
        lines += ["", "rule 1 by crossing:"]
    for (scope, clock, foreign), (flops, sinks) in sorted(groups.items()):
        units = defaultdict(int)
        for sink in sinks:
            units["outputs" if sink[2] == "output" else ".".join(scope_of(sink[0]).split(".")[:2])] += 1
        reached = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items()))
        lines.append(f"  {scope}, {clock} side, cleared by {foreign}: "
                     f"{len(sinks)} sink{'s' if len(sinks) > 1 else ''} of {short_list(flops)} ({reached})")

    # rule 2 by reset and by the instance that reads it
    readers = defaultdict(lambda: defaultdict(set))
    for rule, source, foreign, sink, group in violations:
        if rule == 2:
            name = sink[0][len("output "):] if sink[2] == "output" else sink[0].rsplit(".", 1)[-1]
            readers[source][scope_of(sink[0])].add(name)
    if readers:
        lines += ["", "rule 2 by reset:"]
    for reset, scopes in sorted(readers.items()):
        where = "; ".join(f"{scope} ({short_list(names)})" for scope, names in sorted(scopes.items()))
        lines.append(f"  {reset} is read by {where}")
    return lines


def synthesize(top, files, out):
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing source file {missing[0]}")
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, f"{top}.json")
    log = os.path.join(out, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    # read_slang keeps the hierarchy so that flatten records each instance's module
    script = (f"read_slang --keep-hierarchy -D SYNTHESIS --top {top} {' '.join(files)}; "
              f"hierarchy -top {top}; proc; flatten; write_json {netlist}")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys did not finish within 600 s, see {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        tail = result.stdout.strip().splitlines()[-5:]
        raise CheckError(f"yosys failed on {top} (status {result.returncode}), see {log}: " + " | ".join(tail))
    return netlist


def run(top, files, out, domain_path, output):
    try:
        netlist = Netlist(synthesize(top, files, out), top, port_shapes(top, files))
        errors, violations, counts = check(netlist, domain_path)
    except CheckError as error:
        errors, violations, counts = [f"error: {error}"], [], {}
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        errors, violations, counts = [f"error: unexpected netlist content ({type(error).__name__}: {error})"], [], {}
    for line in errors:
        output(line)
    if errors:
        output(f"reset check: {top} could not be checked")
        return 2
    for line in report(violations):
        output(line)
    rule_1 = sum(violation[0] == 1 for violation in violations)
    output(f"reset check: {top}, {counts['flops']} flops, {counts['foreign']} of them cleared by another domain's reset, "
           f"{len(violations)} violations ({rule_1} of rule 1, {len(violations) - rule_1} of rule 2)")
    return 1 if violations else 0


# each case: top module, expected status and the exact rule and error lines
SELF_TEST = [
    ("clean", 0, []),
    ("foreign_clear", 1, [
        "rule 1: fifo.read_valid (flop) cleared by write_rst_n reaches consumer_count (D)",
        "rule 1: fifo.read_valid (flop) cleared by write_rst_n reaches output read_valid",
    ]),
    ("reset_as_data", 1, [
        "rule 2: read_rst_n reaches taken (D)",
        "rule 2: write_rst_n reaches output write_held[0]",
    ]),
    ("unmapped_reset", 2, ["error: reset input spare_rst_n is not in the domain table"]),
    ("clock_from_flop", 2, ["error: the clock of flop divided_count cannot be traced to a clock input"]),
]


def self_test(out):
    failures = 0
    for top, expected_status, expected_lines in SELF_TEST:
        lines = []
        status = run(top, [os.path.join(CASES, f"{top}.sv")], os.path.join(out, top),
                     os.path.join(CASES, "domains.txt"), lines.append)
        found = sorted(line for line in lines if line.startswith(("rule 1: ", "rule 2: ", "error: ")))
        if status != expected_status or found != sorted(expected_lines):
            failures += 1
            print(f"FAIL {top}: status {status}, expected {expected_status}")
            for line in lines:
                print(f"    {line}")
            for line in sorted(set(expected_lines) - set(found)):
                print(f"    missing: {line}")
        else:
            print(f"pass {top}: status {status}")
            for line in found or lines[-1:]:
                print(f"    {line}")
    print(f"self-test: {len(SELF_TEST) - failures} of {len(SELF_TEST)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="shaper_chip")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build", "reset_check"))
    parser.add_argument("--domains", default=DOMAIN_TABLE)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(os.path.join(arguments.out, "self_test"))
    if not arguments.files:
        print("error: no source files given")
        return 2

    report_path = os.path.join(arguments.out, "report.txt")
    os.makedirs(arguments.out, exist_ok=True)
    with open(report_path, "w") as handle:
        def output(line):
            print(line)
            handle.write(line + "\n")
        return run(arguments.top, arguments.files, arguments.out, arguments.domains, output)


if __name__ == "__main__":
    sys.exit(main())

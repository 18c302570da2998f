#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_reset_fanout.py -- sequential loads of asynchronously asserted resets
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
import tomllib
from collections import defaultdict, deque


class CheckError(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================

GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^",)]*)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
NAME = re.compile(r'[A-Za-z_]\w*')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.clocks = set()
        self.asynchronous = set()
        self.storage = []
        self.memory = False
        self.functions = {}
        self.next_state = None

    def kind(self):
        if self.memory:
            return "macro"
        if "ff" in self.storage:
            return "flop"
        if "latch" in self.storage:
            return "latch"
        if "statetable" in self.storage:
            return "gate"
        return "logic"

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    in_comment = False
    with opener(path, "rt") as handle:
        for line in handle:
            if in_comment or "/*" in line:
                text = ""
                while line:
                    if in_comment:
                        end = line.find("*/")
                        if end < 0:
                            line = ""
                        else:
                            line = line[end + 2:]
                            in_comment = False
                    else:
                        start = line.find("/*")
                        if start < 0:
                            text += line
                            line = ""
                        else:
                            text += line[:start]
                            line = line[start + 2:]
                            in_comment = True
                line = text
            yield line


def read_liberty(path, cells):
    types = {}
    stack = []
    cell = None
    pin_names = []
    type_name = None
    for line in liberty_lines(path):
        opens = line.count("{")
        closes = line.count("}")
        if opens:
            match = GROUP.match(line)
            if not match or opens > 1:
                raise CheckError(f"{path}: group not understood: {line.strip()}")
            kind, name = match.group(1), match.group(2).strip()
            parent = stack[-1] if stack else None
            stack.append(kind)
            if kind == "cell" and parent == "library":
                cell = Cell(name)
                cells[name] = cell
            elif kind in ("pin", "bus") and parent == "cell":
                pin_names = [name]
                if kind == "bus":
                    cell.widths[name] = None
            elif kind == "pin" and parent == "bus":
                pin_names = []
            elif kind in ("ff", "latch", "statetable") and parent == "cell":
                cell.storage.append(kind)
            elif kind == "memory" and parent == "cell":
                cell.memory = True
            elif kind == "type" and parent == "library":
                type_name = name
                types[name] = {}
            rest = line[match.end():]
        else:
            rest = line
        if stack and ":" in rest:
            match = ATTRIBUTE.match(rest)
            if match:
                key, value = match.group(1), match.group(2).strip()
                group = stack[-1]
                if group in ("pin", "bus") and len(stack) >= 3 and stack[-2] == "cell":
                    if key == "direction":
                        for pin in pin_names:
                            cell.pins[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.update(pin_names)
                    elif key == "bus_type":
                        cell.widths[pin_names[0]] = value
                    elif key == "function" and group == "pin":
                        for pin in pin_names:
                            cell.functions[pin] = value
                elif group in ("ff", "latch") and stack[-2] == "cell":
                    if key in ("next_state", "data_in"):
                        cell.next_state = value
                    elif key in ("clear", "preset"):
                        cell.asynchronous.update(NAME.findall(value))
                    elif key in ("clocked_on", "enable"):
                        cell.clocks.update(NAME.findall(value))
                elif group == "type" and type_name is not None:
                    types[type_name][key] = value
        for _ in range(closes):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "type":
                type_name = None
    if stack:
        raise CheckError(f"{path}: file ends inside a {stack[-1]} group")
    return types


def read_libraries(paths):
    cells = {}
    types = {}
    for path in paths:
        types.update(read_liberty(path, cells))

    # Bus bits in the order of a concatenation, most significant first
    for cell in cells.values():
        for bus, type_name in cell.widths.items():
            spec = types.get(type_name)
            if not spec or "bit_from" not in spec or "bit_to" not in spec:
                raise CheckError(f"{cell.name}: bus {bus} has no known width")
            first, last = int(spec["bit_from"]), int(spec["bit_to"])
            step = -1 if first > last else 1
            cell.widths[bus] = list(range(first, last + step, step))
    return cells


# ==============================================================================
# Boolean functions
# ==============================================================================

# Liberty order of binding: inversion, then XOR, then AND (*, & or a space),
# then OR (+ or |).
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'()*&|+^]))")


class Expression:
    def __init__(self, text):
        self.text = text
        self.items = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise CheckError(f"function \"{self.text}\" not understood at '{text[position:]}'")
            if match.group(1):
                self.items.append(("name", match.group(1)))
            elif match.group(2):
                self.items.append(("constant", int(match.group(2))))
            else:
                self.items.append(("symbol", match.group(3)))
            position = match.end()
        self.index = 0
        self.tree = self.either()
        if self.index != len(self.items):
            raise CheckError(f"function \"{self.text}\" not understood after term {self.index}")
        del self.items
        self.names = sorted(self.collect(self.tree, set()))

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def either(self):
        node = self.both()
        while self.peek() in (("symbol", "+"), ("symbol", "|")):
            self.index += 1
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.differ()
        while True:
            kind, value = self.peek()
            if value in ("*", "&"):
                self.index += 1
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                return node
            node = ("and", node, self.differ())

    def differ(self):
        node = self.factor()
        while self.peek() == ("symbol", "^"):
            self.index += 1
            node = ("xor", node, self.factor())
        return node

    def factor(self):
        kind, value = self.peek()
        self.index += 1
        if value == "!":
            node = ("not", self.factor())
        elif value == "(":
            node = self.either()
            if self.peek() != ("symbol", ")"):
                raise CheckError(f"function \"{self.text}\" has an unclosed parenthesis")
            self.index += 1
        elif kind == "name":
            node = ("name", value)
        elif kind == "constant":
            node = ("constant", value)
        elif kind is None:
            raise CheckError(f"function \"{self.text}\" ends early")
        else:
            raise CheckError(f"function \"{self.text}\" not understood at '{value}'")
        while self.peek() == ("symbol", "'"):
            self.index += 1
            node = ("not", node)
        return node

    def collect(self, node, names):
        if node[0] == "name":
            names.add(node[1])
        elif node[0] != "constant":
            for child in node[1:]:
                self.collect(child, names)
        return names

    def value(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return 1 - self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def assignments(self, constants, free):
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(constants)
            values.update(zip(free, bits))
            yield values

    def fixed(self, constants):
        """The value given the constant inputs, or None if it still varies."""
        free = [name for name in self.names if name not in constants]
        seen = set()
        for values in self.assignments(constants, free):
            seen.add(self.value(values))
            if len(seen) > 1:
                return None
        return seen.pop()

    def sensitive(self, pin, constants):
        free = [name for name in self.names if name != pin and name not in constants]
        for values in self.assignments(constants, free):
            values[pin] = 0
            low = self.value(values)
            values[pin] = 1
            if self.value(values) != low:
                return True
        return False


# ==============================================================================
# Netlist
# ==============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"netlist line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.stream):
            return None, None, None
        return self.stream[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise CheckError("netlist ends early")
        if expected is not None and value != expected:
            raise CheckError(f"netlist line {line}: '{expected}' expected, '{value}' found")
        self.index += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind == "escaped":
            self.index += 1
            return value
        if kind == "name":
            self.index += 1
            return value
        raise CheckError(f"netlist line {line}: a name expected, '{value}' found")

    def number(self):
        kind, value, line = self.peek()
        if kind != "number":
            raise CheckError(f"netlist line {line}: a number expected, '{value}' found")
        self.index += 1
        return int(value)

    def range(self):
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        return first, last

    def bits(self, netlist):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.stream[self.index + 1][1] == "{":
                count = self.number()
                self.take("{")
                inner = self.bits(netlist)
                self.take("}")
                self.take("}")
                return inner * count
            result = self.bits(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                result += self.bits(netlist)
            self.take("}")
            return result
        if kind == "constant":
            self.index += 1
            size, digits = value.replace(" ", "").split("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            if base == "h":
                if not all(digit in "0123456789abcdefABCDEF" for digit in digits):
                    raise CheckError(f"netlist line {line}: constant {value} not understood")
                digits = "".join(f"{int(digit, 16):04b}" for digit in digits)
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = self.identifier()
        if self.peek()[1] != "[":
            if name in netlist.ranges:
                first, last = netlist.ranges[name]
                step = -1 if first > last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            return [name]
        self.take("[")
        first = self.number()
        last = first
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if bounds:
                        netlist.ranges[name] = bounds
                    if value != "wire":
                        netlist.ports[name] = value
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                target = self.bits(netlist)
                self.take("=")
                source = self.bits(netlist)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"netlist line {line}: assignment of unequal widths")
                netlist.assigns.extend(zip(target, source))
            elif kind in ("name", "escaped"):
                master = self.identifier()
                if self.peek()[1] == "#":
                    raise CheckError(f"netlist line {line}: parameters on {master} not understood")
                instance = self.identifier()
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.bits(netlist)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                    elif self.peek()[1] != ")":
                        raise CheckError(f"netlist line {line}: connection list of {instance} not understood")
                self.take(")")
                self.take(";")
                netlist.instances[instance.lstrip("\\")] = (master, connections, line)
            else:
                raise CheckError(f"netlist line {line}: statement '{value}' not understood")
        if self.peek()[0] is not None:
            raise CheckError(f"netlist line {self.peek()[2]}: a second module is not supported")
        return netlist


# ==============================================================================
# Connectivity
# ==============================================================================

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.drivers = {}
        self.outputs = {}
        self.input_pins = defaultdict(dict)
        self.output_pins = defaultdict(dict)
        self.output_ports = set()
        self.parsed = {}
        self.constants = {}
        self.blocked = set()
        self.blocked_data = set()

        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                if direction == "output":
                    self.output_ports.add(bit)
                elif direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    raise CheckError(f"port {name}: direction {direction} not supported")

        for target, source in netlist.assigns:
            self.loads[source].append(("assign", target))
            self.drivers[target] = ("assign", source)

        for instance, (master, connections, line) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f"netlist line {line}: cell {master} ({instance}) is in no Liberty file")
            driven = []
            for pin, bits in connections.items():
                direction = cell.pins.get(pin)
                if direction not in ("input", "output"):
                    raise CheckError(f"netlist line {line}: pin {pin} of {master} has no known direction")
                names = [f"{pin}[{bit}]" for bit in cell.widths[pin]] if pin in cell.widths else [pin]
                if bits and len(bits) != len(names):
                    raise CheckError(f"netlist line {line}: pin {pin} of {instance} has "
                                     f"{len(bits)} bits, Liberty {len(names)}")
                for pin_bit, bit in zip(names, bits):
                    if direction == "input":
                        self.loads[bit].append((instance, pin_bit))
                        self.input_pins[instance][pin_bit] = bit
                    else:
                        self.drivers[bit] = (instance, pin_bit)
                        self.output_pins[instance][pin_bit] = bit
                        driven.append(bit)
            self.outputs[instance] = driven

    def port_bits(self, name):
        if name in self.netlist.ranges:
            first, last = self.netlist.ranges[name]
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def parse(self, text, where):
        if text not in self.parsed:
            try:
                self.parsed[text] = Expression(text)
            except CheckError as error:
                self.parsed[text] = error
        expression = self.parsed[text]
        if isinstance(expression, CheckError):
            raise CheckError(f"{where}: {expression}")
        return expression

    def function(self, instance, output):
        cell = self.cell_of(instance)
        where = f"{instance} ({cell.name}) output {output}"
        text = cell.functions.get(output)
        if text is None:
            raise CheckError(f"{where}: no function in the Liberty files, the cell cannot be evaluated")
        expression = self.parse(text, where)
        unknown = [name for name in expression.names if cell.pins.get(name) != "input"]
        if unknown:
            raise CheckError(f"{where}: function \"{text}\" names {', '.join(unknown)}, not an input")
        return expression

    def known(self, instance):
        return {pin: self.constants[bit] for pin, bit in self.input_pins[instance].items()
                if bit in self.constants}

    # ------------------------------------------------------------------------------
    # Constants
    # ------------------------------------------------------------------------------

    def propagate(self, case):
        queue = deque()

        def settle(bit, value):
            if bit not in self.constants:
                self.constants[bit] = value
                queue.append(bit)

        for bit in list(self.loads):
            if bit in ("1'b0", "1'b1"):
                settle(bit, int(bit[-1]))
        for port, value in case.items():
            for bit in self.port_bits(port):
                settle(bit, value)

        # Tie cells
        ties = 0
        for instance, outputs in self.output_pins.items():
            cell = self.cell_of(instance)
            if cell.kind() != "logic" or cell.inputs():
                continue
            for output, bit in outputs.items():
                text = cell.functions.get(output)
                if text is None:
                    continue
                value = self.parse(text, f"{instance} ({cell.name}) output {output}").fixed({})
                if value is not None:
                    settle(bit, value)
                    ties += 1

        # Forward through logic
        # A cell whose function cannot be read is left unevaluated here, so its
        # outputs stay free. The trace stops on it with an error if it gets there.
        while queue:
            bit = queue.popleft()
            for instance, pin_bit in self.loads.get(bit, ()):
                if instance == "assign":
                    settle(pin_bit, self.constants[bit])
                    continue
                if self.cell_of(instance).kind() != "logic":
                    continue
                known = self.known(instance)
                for output, output_bit in self.output_pins[instance].items():
                    if output_bit in self.constants:
                        continue
                    try:
                        expression = self.function(instance, output)
                    except CheckError:
                        continue
                    value = expression.fixed(known)
                    if value is not None:
                        settle(output_bit, value)
        return ties

    # ------------------------------------------------------------------------------
    # Trace
    # ------------------------------------------------------------------------------

    def sensitive_outputs(self, instance, pin_bit):
        known = self.known(instance)
        following = []
        for output, output_bit in self.output_pins[instance].items():
            expression = self.function(instance, output)
            if pin_bit in expression.names and expression.sensitive(pin_bit, known):
                following.append(output_bit)
        return following

    def samples(self, instance, pin):
        """False where the constants keep a data pin from reaching the state."""
        cell = self.cell_of(instance)
        if cell.kind() not in ("flop", "latch") or pin in cell.clocks:
            return True
        where = f"{instance} ({cell.name})"
        if cell.next_state is None:
            raise CheckError(f"{where}: no next_state or data_in in the Liberty files")
        expression = self.parse(cell.next_state, where)
        if pin not in expression.names:
            return True
        return expression.sensitive(pin, self.known(instance))

    def trace(self, start_bits):
        endpoints = set()
        ports = set()
        seen = set(start_bits)
        queue = deque(start_bits)
        while queue:
            bit = queue.popleft()
            if bit in self.output_ports:
                ports.add(bit)
            for instance, pin_bit in self.loads.get(bit, ()):
                if instance == "assign":
                    following = [pin_bit]
                else:
                    cell = self.cell_of(instance)
                    kind = cell.kind()
                    pin = pin_bit.split("[", 1)[0]
                    if kind == "logic":
                        following = self.sensitive_outputs(instance, pin_bit)
                        if not following:
                            self.blocked.add((instance, pin_bit))
                    elif pin in cell.asynchronous:
                        continue
                    elif not self.samples(instance, pin):
                        self.blocked_data.add((instance, pin_bit))
                        continue
                    else:
                        endpoints.add((instance, pin_bit))
                        continue
                for next_bit in following:
                    if next_bit not in seen:
                        seen.add(next_bit)
                        queue.append(next_bit)
        return endpoints, ports


# ==============================================================================
# Check
# ==============================================================================

def find_sources(graph, reset_ports):
    sources = []
    for port in reset_ports:
        if graph.netlist.ports.get(port) != "input":
            raise CheckError(f"reset port {port} is not an input of {graph.netlist.module}")
        sources.append(("port", port, graph.port_bits(port)))
    for instance in sorted(graph.netlist.instances):
        cell = graph.cell_of(instance)
        if cell.kind() not in ("flop", "latch") or not cell.asynchronous:
            continue
        connections = graph.netlist.instances[instance][1]
        live = [pin for pin in sorted(cell.asynchronous)
                if any(bit not in graph.constants for bit in connections.get(pin, []))]
        if live:
            sources.append((cell.kind(), instance, graph.outputs[instance]))
    if len(sources) == len(reset_ports):
        raise CheckError("no storage cell has a live asynchronous set or reset")
    return sources


def read_case(entries, reset_ports, path):
    ports = set()
    for entry in entries:
        port = entry.get("port")
        value = entry.get("value")
        if not port or isinstance(value, bool) or value not in (0, 1) or not entry.get("reason"):
            raise CheckError(f"{path}: every [[case]] entry needs port, value 0 or 1 and reason")
        if port in reset_ports:
            raise CheckError(f"{path}: reset port {port} cannot be held constant")
        if port in ports:
            raise CheckError(f"{path}: port {port} is held twice")
        ports.add(port)
    return entries


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(top)"


BLOCKED_LISTED = 40


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def run(arguments):
    with open(arguments.allowed, "rb") as handle:
        table = tomllib.load(handle)
    reset_ports = table.get("reset_ports")
    allowed = table.get("allowed")
    if not reset_ports or not allowed:
        raise CheckError(f"{arguments.allowed}: reset_ports and [[allowed]] are needed")
    for entry in allowed:
        if not entry.get("instance") or not entry.get("reason"):
            raise CheckError(f"{arguments.allowed}: every [[allowed]] entry needs instance and reason")
    case = read_case(table.get("case", []), reset_ports, arguments.allowed)

    cells = read_libraries(arguments.liberty)
    with open(arguments.netlist) as handle:
        netlist = Parser(handle.read()).parse()
    graph = Graph(netlist, cells)
    for entry in case:
        if netlist.ports.get(entry["port"]) != "input":
            raise CheckError(f"case port {entry['port']} is not an input of {netlist.module}")

    # Constants
    ties = graph.propagate({entry["port"]: entry["value"] for entry in case})
    print(f"reset fanout of {netlist.module}: {len(netlist.instances)} cells")
    print()
    print(f"{'constant':<16} {'value':>5}  reason")
    for entry in case:
        print(f"{entry['port']:<16} {entry['value']:>5}  {entry['reason']}")
    print(f"{ties} tie cell outputs, {len(graph.constants)} constant nets in all")

    # Sources
    sources = find_sources(graph, reset_ports)
    reached = defaultdict(set)
    print()
    print(f"{len(sources)} sources")
    print(f"{'source':<4} {'kind':<10} {'name':<56} {'endpoints':>9} {'ports':>6}")
    for number, (kind, name, bits) in enumerate(sources, 1):
        endpoints, ports = graph.trace(bits)
        for endpoint in endpoints:
            reached[endpoint].add(number)
        print(f"S{number:<3} {kind:<10} {name:<56} {len(endpoints):>9} {len(ports):>6}")

    # Inputs blocked by the constants
    print()
    print(f"{len(graph.blocked)} cell inputs blocked, {len(graph.blocked_data)} storage data pins not sampled")
    blocked = sorted(graph.blocked | graph.blocked_data, key=lambda item: (natural(item[0]), item[1]))
    for instance, pin_bit in blocked[:BLOCKED_LISTED]:
        master = netlist.instances[instance][0]
        print(f"  {instance + '/' + pin_bit:<70} {master}")
    if len(blocked) > BLOCKED_LISTED:
        print(f"  and {len(blocked) - BLOCKED_LISTED} more")

    # Allowed endpoints
    matches = [0] * len(allowed)
    disallowed = []
    for endpoint in reached:
        instance, pin_bit = endpoint
        pin = pin_bit.split("[", 1)[0]
        hit = False
        for index, entry in enumerate(allowed):
            pins = entry.get("pins")
            if fnmatch.fnmatchcase(instance, entry["instance"]) and (not pins or pin in pins):
                matches[index] += 1
                hit = True
        if not hit:
            disallowed.append(endpoint)

    print()
    print(f"{'allowed':<56} {'endpoints':>9}  reason")
    for entry, count in zip(allowed, matches):
        pattern = entry["instance"] + ("/" + ",".join(entry["pins"]) if entry.get("pins") else "")
        print(f"{pattern:<56} {count:>9}  {entry['reason']}")
    stale = [entry["instance"] for entry, count in zip(allowed, matches) if count == 0]

    if disallowed:
        print()
        print(f"{'unit':<16} {'endpoint':<72} sources")
        disallowed.sort(key=lambda endpoint: (unit_of(endpoint[0]), natural(endpoint[0]), endpoint[1]))
        for instance, pin_bit in disallowed:
            kind = graph.cell_of(instance).kind()
            names = ",".join(f"S{number}" for number in sorted(reached[(instance, pin_bit)]))
            print(f"{unit_of(instance):<16} {instance + '/' + pin_bit + ' (' + kind + ')':<72} {names}")
        units = defaultdict(int)
        for instance, _ in disallowed:
            units[unit_of(instance)] += 1
        print()
        print("disallowed endpoints by unit: "
              + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))

    for pattern in stale:
        print(f"stale allowed entry, no endpoint matches: {pattern}")
    print(f"{len(reached)} endpoints, {len(disallowed)} disallowed, {len(stale)} stale entries")
    return not disallowed and not stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowed", required=True)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    try:
        passed = run(arguments)
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        passed = False
    print("RESET FANOUT PASS" if passed else "RESET FANOUT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

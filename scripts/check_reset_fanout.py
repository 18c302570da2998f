#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_reset_fanout.py -- sequential loads of asynchronously asserted resets
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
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
                elif group in ("ff", "latch") and stack[-2] == "cell":
                    if key in ("clear", "preset"):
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

def is_constant(bit):
    return bit.startswith("1'b")


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.drivers = {}
        self.outputs = {}
        self.output_ports = set()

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
                    else:
                        self.drivers[bit] = (instance, pin_bit)
                        driven.append(bit)
            self.outputs[instance] = driven

    def port_bits(self, name):
        if name in self.netlist.ranges:
            first, last = self.netlist.ranges[name]
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def tied(self, bit):
        if is_constant(bit):
            return True
        driver = self.drivers.get(bit)
        if driver is None or driver[0] == "port":
            return False
        if driver[0] == "assign":
            return self.tied(driver[1])

        # Tie cells are the only cells without inputs
        master = self.netlist.instances[driver[0]][0]
        return not self.cells[master].inputs()

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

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
                        following = self.outputs[instance]
                    elif pin in cell.asynchronous:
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
                if any(not graph.tied(bit) for bit in connections.get(pin, []))]
        if live:
            sources.append((cell.kind(), instance, graph.outputs[instance]))
    if len(sources) == len(reset_ports):
        raise CheckError("no storage cell has a live asynchronous set or reset")
    return sources


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(top)"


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

    cells = read_libraries(arguments.liberty)
    with open(arguments.netlist) as handle:
        netlist = Parser(handle.read()).parse()
    graph = Graph(netlist, cells)

    # Sources
    sources = find_sources(graph, reset_ports)
    reached = defaultdict(set)
    print(f"reset fanout of {netlist.module}: {len(netlist.instances)} cells, {len(sources)} sources")
    print()
    print(f"{'source':<4} {'kind':<10} {'name':<56} {'endpoints':>9} {'ports':>6}")
    for number, (kind, name, bits) in enumerate(sources, 1):
        endpoints, ports = graph.trace(bits)
        for endpoint in endpoints:
            reached[endpoint].add(number)
        print(f"S{number:<3} {kind:<10} {name:<56} {len(endpoints):>9} {len(ports):>6}")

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

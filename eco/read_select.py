#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# read_select.py -- find the register-map decode in a routed netlist
# ------------------------------------------------------------------------------
"""Prints the net of a gate-level netlist that is true exactly when the
registered AHB word address (``u_registers.data_word``) lies in the register
map, bits 9:4 all zero. The ECO adds the read data of CONTROL bit 1 behind
this decode, which synthesis keeps as one net of the read multiplexer.

Only nets in the fan-in of ``ahb_hrdata`` whose every input is a
``data_word`` flip-flop are evaluated, over all 1,024 addresses. The search
fails unless at least one net has the function in true polarity.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DLL|DHL|fakeram)")


def read_netlist(path):
    text = open(path).read()
    cells, drivers = {}, {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
    return cells, drivers


def gate_function(master, pins):
    base = re.match(r"([A-Z0-9]+?)x", master).group(1)
    if base == "INV":
        return lambda value: not value("A")
    if base.startswith("BUF") or base.startswith("HB"):
        return lambda value: value("A")
    for kind, operation in (("NAND", lambda xs: not all(xs)), ("NOR", lambda xs: not any(xs)),
                            ("AND", all), ("OR", any),
                            ("XNOR", lambda xs: not (xs[0] ^ xs[1])), ("XOR", lambda xs: xs[0] ^ xs[1])):
        if re.fullmatch(kind + r"\d", base):
            inputs = [pin for pin in "ABCDE" if pin in pins]
            return lambda value, inputs=inputs, operation=operation: operation([value(p) for p in inputs])
    match = re.fullmatch(r"(AOI|OAI|AO|OA)(\d+)", base)
    if match:
        kind, digits = match.groups()
        groups = []
        for index, digit in enumerate(digits):
            letter = "ABCDE"[index]
            count = int(digit)
            groups.append([letter] if count == 1 and letter in pins else [f"{letter}{k + 1}" for k in range(count)])
        sum_of_products = kind in ("AO", "AOI")
        inverted = kind.endswith("I")

        def evaluate(value, groups=groups, sum_of_products=sum_of_products, inverted=inverted):
            if sum_of_products:
                result = any(all(value(p) for p in group) for group in groups)
            else:
                result = all(any(value(p) for p in group) for group in groups)
            return not result if inverted else result
        return evaluate
    if base.startswith("MAJ"):
        return lambda value: value("A") + value("B") + value("C") >= 2
    raise KeyError(f"no function for {master}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: read_select.py NETLIST")
    cells, drivers = read_netlist(sys.argv[1])

    address = {}
    for name, (master, pins) in cells.items():
        match = re.match(r"\\u_registers\.data_word\[(\d+)\]", name)
        if match:
            address[pins["QN"]] = int(match.group(1))
    if sorted(address.values()) != list(range(10)):
        sys.exit("read_select: data_word[9:0] not found")

    def inputs_of(net, seen):
        if net in seen:
            return seen[net]
        found = set()
        driver = drivers.get(net)
        if driver is None or SEQUENTIAL.match(cells[driver[0]][0]):
            found.add(net)
        else:
            name, out_pin = driver
            for pin, source in cells[name][1].items():
                if pin != out_pin:
                    found |= inputs_of(source, seen)
        seen[net] = found
        return found

    def value_of(net, bits, memo):
        if net in address:
            return not (bits >> address[net]) & 1
        if net not in memo:
            name, out_pin = drivers[net]
            master, pins = cells[name]
            memo[net] = gate_function(master, pins)(lambda pin: value_of(pins[pin], bits, memo))
        return memo[net]

    cone, stack = set(), [f"ahb_hrdata[{bit}]" for bit in range(32)]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = drivers.get(net)
        if driver and not SEQUENTIAL.match(cells[driver[0]][0]):
            stack.extend(source for pin, source in cells[driver[0]][1].items() if pin != driver[1])

    supports = {}
    found = []
    for net in sorted(cone):
        support = inputs_of(net, supports)
        if not support or not support <= set(address):
            continue
        truth = [value_of(net, bits, {}) for bits in range(1024)]
        if all(truth[bits] == ((bits >> 4) == 0) for bits in range(1024)):
            found.append(net)
    if not found:
        sys.exit("read_select: no net decodes data_word[9:4] == 0")
    print(found[0])


if __name__ == "__main__":
    main()

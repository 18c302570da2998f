#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_arcs.py -- timing model arcs moved to the port budgets' reference
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
CLOCK_PIN_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    sys.exit(f"model_arcs: {message}")


# ==============================================================================
# Liberty groups
# ==============================================================================

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unclosed group at offset {start}")


def groups(text, pattern, start=0, end=None):
    """(name, start, end) of each group whose head matches pattern, outermost only."""
    end = len(text) if end is None else end
    found = []
    position = start
    head = re.compile(pattern, re.M)
    while True:
        match = head.search(text, position, end)
        if not match:
            return found
        stop = group_end(text, match.start())
        found.append((match.group(1), match.start(), stop))
        position = stop


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1) if match else None


def move_tables(timing, tables, offset):
    """The timing group with offset added to every value of the named tables."""
    def move_values(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) + offset:.4f}".rstrip("0").rstrip("."),
                         match.group(0)[len("values"):])
        return "values" + numbers

    pieces = []
    position = 0
    moved = 0
    for name, start, stop in groups(timing, r"^\s*(\w+)\s*\([^)]*\)\s*\{", timing.index("{") + 1):
        if name in tables:
            pieces.append(timing[position:start])
            pieces.append(re.sub(r"values\s*\([^;]*\)", move_values, timing[start:stop], flags=re.S))
            position = stop
            moved += 1
    pieces.append(timing[position:])
    if not moved:
        fail(f"no {' or '.join(tables)} table in a timing group to move")
    return "".join(pieces)


# ==============================================================================
# Inputs
# ==============================================================================

parser = argparse.ArgumentParser(description="Move the arcs of a block timing model.")
parser.add_argument("model", help="model as the timer wrote it, with propagated clocks")
parser.add_argument("output", help="model to write")
parser.add_argument("--session", help="reference registers and reset pins of the writing session")
parser.add_argument("--constraints", help="constraints that the model was written from")
parser.add_argument("--move", nargs=4, action="append", default=[],
                    metavar=("PIN", "TIMING_TYPE", "CLOCK", "PS"),
                    help="move one pin's arcs of a type by PS")
arguments = parser.parse_args()

with open(arguments.model) as handle:
    model = handle.read()

references = {}
latest_early = {}
reconvergence = {}
resets = []
reset_arrivals = {}
if arguments.session:
    with open(arguments.session) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "reference" and len(fields) == 6:
                references[fields[1]] = tuple(float(value) for value in fields[2:5])
            elif fields[0] == "latest_early" and len(fields) == 3:
                latest_early[fields[1]] = float(fields[2])
            elif fields[0] == "reconvergence" and len(fields) == 5:
                reconvergence[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "reset" and len(fields) == 2:
                resets.append(fields[1])
            elif fields[0] == "reset_arrival" and len(fields) == 5:
                reset_arrivals[(fields[1], fields[2], fields[3])] = float(fields[4])
            else:
                fail(f"unread line in {arguments.session}: {line.strip()}")
    if not references:
        fail(f"no reference register in {arguments.session}")

# The delay arcs are written without derate, and the chip derates them by the
# constraints' global cell derate, so their moves are divided by it.
derates = {}
output_load = None
if arguments.constraints:
    with open(arguments.constraints) as handle:
        constraints = handle.read()
    for match in re.finditer(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$",
                             constraints, re.M):
        derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        fail(f"no global early and late cell derate in {arguments.constraints}")
    match = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", constraints, re.M)
    if not match:
        fail(f"no load on all outputs in {arguments.constraints}")
    output_load = float(match.group(1))

# ==============================================================================
# Arcs
# ==============================================================================

# Budget ports count from the reference register of their clock, which the flat
# timing takes at its late arrival to launch an input for setup and to capture
# an output for hold, and at its early arrival otherwise. The timer writes the
# arcs against the mean arrival, from which the chip counts. The flat timing
# also removes the pessimism of the clock path that an output's launching
# register shares with the reference register, so an output's move is less
# that pessimism on the worst path of the check.
def budget_move(name, direction, timing_type, clock, early_group):
    mean, early, late = references[clock]
    if direction == "input" and timing_type.startswith("setup"):
        return late - mean
    if direction == "input" and timing_type.startswith("hold"):
        return mean - early
    if direction == "output" and timing_type in ("rising_edge", "falling_edge"):
        if early_group:
            return -(late - mean - reconvergence.get((name, "min", clock), 0.0)) / derates["early"]
        return (mean - early - reconvergence.get((name, "max", clock), 0.0)) / derates["late"]
    fail(f"no rule for a {timing_type} arc of an {direction} pin against {clock}")


def template_indices(name):
    head = re.search(rf"^\s*lu_table_template\s*\(\s*{name}\s*\)\s*\{{", model, re.M)
    if not head:
        fail(f"no template {name}")
    template = model[head.start():group_end(model, head.start())]
    indices = {}
    for number in ("1", "2"):
        variable = attribute(template, f"variable_{number}")
        values = re.search(rf'index_{number}\s*\(\s*"([^"]*)"', template)
        indices[variable] = [float(value) for value in values.group(1).split(",")]
    return indices


def interpolate(points, values, at):
    """Linear between the two points around at, or on from the nearest two."""
    if len(points) == 1:
        return values[0]
    upper = next((index for index, point in enumerate(points) if point >= at), len(points) - 1)
    upper = max(upper, 1)
    low, high = points[upper - 1], points[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def table_value(table, slew, load):
    template = re.search(r"^\s*\w+\s*\(\s*(\w+)\s*\)", table).group(1)
    indices = template_indices(template)
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\(([^;]*)\)", table, re.S).group(1))]
    slews = indices["input_net_transition"]
    loads = indices["total_output_net_capacitance"]
    by_load = [interpolate(loads, row, load) for row in rows]
    return interpolate(slews, by_load, slew)


# A reset pin's path to an output is a combinational arc, which the chip reads
# at the constraints' load plus the output pin's own, linearly between the
# table's points. Each late table is raised where it reads below the block's
# own latest arrival of that edge, rounded up to 0.01 ps.
def reset_raise(pin, output, timing, pin_load):
    raised = 0
    for table_name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
        if (pin, output, edge) not in reset_arrivals:
            continue
        table = next((timing[start:stop] for name, start, stop in
                      groups(timing, r"^\s*(\w+)\s*\([^)]*\)\s*\{", timing.index("{") + 1) if name == table_name), None)
        if table is None:
            fail(f"no {table_name} of {pin} to {output}")
        shortfall = reset_arrivals[(pin, output, edge)] / derates["late"] - table_value(table, 0.0, output_load + pin_load)
        shortfall = math.ceil(shortfall * 100.0) / 100.0
        if shortfall > 0:
            timing = move_tables(timing, (table_name,), shortfall)
            raised += 1
    return timing, raised


# The reset pins' maximum delay leaves the clock latency out, but the timer
# counts each of their checks against the capturing register's own early clock
# arrival. Each check is therefore moved by the latest early arrival of its
# clock at any register, which covers every register that it stands for.
def reset_move(clock):
    if clock not in latest_early:
        fail(f"no latest early arrival of {clock}")
    return latest_early[clock]


moves = {}
for pin, timing_type, clock, offset in arguments.move:
    moves[(pin, timing_type, clock)] = float(offset)

edited = set()
moved = {"budget": 0, "reset": 0, "raised": 0, "edit": 0}
pieces = []
position = 0
pin_pattern = r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{'
cell_head = re.search(r"^\s*cell\s*\(", model, re.M)
if not cell_head:
    fail(f"no cell in {arguments.model}")
for name, start, stop in groups(model, pin_pattern, cell_head.start()):
    pin = model[start:stop]
    direction = attribute(pin, "direction")
    timings = groups(pin, r"^\s*(timing)\s*\(\s*\)\s*\{", pin.index("{") + 1)
    new_pin = []
    cursor = 0
    for _, timing_start, timing_stop in timings:
        timing = pin[timing_start:timing_stop]
        timing_type = attribute(timing, "timing_type") or "combinational"
        clock = attribute(timing, "related_pin")
        # The early delay arcs stand in the groups with an sdf_cond.
        early_group = attribute(timing, "sdf_cond") is not None
        new_pin.append(pin[cursor:timing_start])
        cursor = timing_stop
        if (name, timing_type, clock) in moves:
            tables = CHECK_TABLES if timing_type.split("_")[0] in ("setup", "hold") else DELAY_TABLES
            timing = move_tables(timing, tables, moves[(name, timing_type, clock)])
            edited.add((name, timing_type, clock))
            moved["edit"] += 1
        elif name in resets and timing_type.split("_")[0] in ("setup", "hold", "recovery", "removal"):
            if timing_type.split("_")[0] in ("hold", "removal"):
                fail(f"no rule for a {timing_type} check of the reset pin {name}")
            timing = move_tables(timing, CHECK_TABLES, reset_move(clock))
            moved["reset"] += 1
        elif clock in resets and timing_type == "combinational" and not early_group:
            timing, raised = reset_raise(clock, name, timing, float(attribute(pin, "capacitance") or 0.0))
            moved["raised"] += raised
        elif references and clock in references and timing_type not in CLOCK_PIN_TYPES:
            offset = budget_move(name, direction, timing_type, clock, early_group)
            tables = CHECK_TABLES if direction == "input" else DELAY_TABLES
            timing = move_tables(timing, tables, offset)
            moved["budget"] += 1
        new_pin.append(timing)
    new_pin.append(pin[cursor:])
    pieces.append(model[position:start])
    pieces.append("".join(new_pin))
    position = stop
pieces.append(model[position:])
result = "".join(pieces)

for pin, timing_type, clock in set(moves) - edited:
    fail(f"no {timing_type} arc of {pin} against {clock}")

with open(arguments.output, "w") as handle:
    handle.write(result)
print(f"model_arcs: {moved['budget']} budget arcs moved, {moved['reset']} reset checks moved, "
      f"{moved['raised']} reset tables raised, {moved['edit']} arcs edited, written to {arguments.output}")

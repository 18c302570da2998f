#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_abstracts.py -- pins and outline of two releases' views
# ------------------------------------------------------------------------------
"""Compares the LEF abstract and the DEF of two releases: the macro's size,
origin and class, every pin with its direction, use and port shapes, the die
area, and the DEF pins with their shapes and places, which give the pin order.
Prints one MISS line for each difference and exits 1 if there is any."""

import re
import sys


def lef_view(path):
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for raw in handle:
            line = " ".join(raw.split())
            if line.startswith(("SIZE ", "ORIGIN ", "CLASS ")) and pin is None:
                size = (size or ()) + (line,)
            elif line.startswith("PIN "):
                pin = line.split()[1]
                pins[pin] = []
            elif pin is not None and line == f"END {pin}":
                pin = None
            elif pin is not None and line:
                pins[pin].append(line)
            elif line.startswith("OBS"):
                break
    if size is None or not pins:
        sys.exit(f"{path}: no macro size or no pins read")
    return size, pins


def def_view(path):
    die = None
    pins = {}
    name = None
    inside = False
    with open(path) as handle:
        for raw in handle:
            line = " ".join(raw.split())
            if line.startswith("DIEAREA"):
                die = line
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.startswith("- "):
                name = line.split()[1]
                pins[name] = [line]
            elif inside and name:
                pins[name].append(line)
    if die is None or not pins:
        sys.exit(f"{path}: no die area or no pins read")
    return die, pins


def compare(kind, old, new):
    misses = 0
    for name in sorted(set(old) | set(new)):
        if name not in new:
            print(f"MISS {kind} pin {name} only in the first view")
            misses += 1
        elif name not in old:
            print(f"MISS {kind} pin {name} only in the second view")
            misses += 1
        elif old[name] != new[name]:
            print(f"MISS {kind} pin {name} differs")
            misses += 1
    return misses


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_abstracts.py OLD.lef NEW.lef OLD.def NEW.def")
    old_lef, new_lef, old_def, new_def = sys.argv[1:]
    misses = 0

    old_size, old_pins = lef_view(old_lef)
    new_size, new_pins = lef_view(new_lef)
    if old_size != new_size:
        print(f"MISS abstract outline: {old_size} against {new_size}")
        misses += 1
    misses += compare("abstract", old_pins, new_pins)

    old_die, old_ports = def_view(old_def)
    new_die, new_ports = def_view(new_def)
    if old_die != new_die:
        print(f"MISS die area: {old_die} against {new_die}")
        misses += 1
    misses += compare("layout", old_ports, new_ports)

    print(f"compare abstracts: {len(new_pins)} abstract pins, {len(new_ports)} layout pins, "
          f"{misses} differences")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_gds_layers.py -- masks that differ between two layouts
# ------------------------------------------------------------------------------
"""Compares two GDS files of one block layer by layer and lists the layers
whose flattened shapes differ, as the masks to be made again.

Both layouts are flattened per layer in klayout's deep mode and compared by
XOR. A layer that only one file has counts as changed. With
``--metal-only LAYERS`` the comparison fails when any changed layer is not in
the given list, so that a metal-only change that reaches a base layer fails.
The GDS writer stores the write time, so files are never compared whole.
"""

import argparse
import re
import sys

import klayout.db as kdb


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--names", help="klayout layer properties (.lyp) naming each layer")
    parser.add_argument("--metal-only", help="comma-separated layers (M1, V1, ...) that may change")
    parser.add_argument("--out", help="table of every layer")
    args = parser.parse_args()

    names = {}
    if args.names:
        with open(args.names) as handle:
            for line in handle:
                match = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", line)
                if match:
                    layer, datatype, name, purpose = match.groups()
                    names[(int(layer), int(datatype))] = f"{name}.{purpose.lower()}"

    layouts = []
    for path in (args.old, args.new):
        layout = kdb.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"{path}: {len(layout.top_cells())} top cells")
        layouts.append(layout)
    old, new = layouts
    old_top, new_top = old.top_cells()[0], new.top_cells()[0]
    if old_top.name != new_top.name:
        sys.exit(f"top cells differ: {old_top.name} and {new_top.name}")

    store = kdb.DeepShapeStore()
    old_layers, new_layers = layers_of(old), layers_of(new)
    rows = []
    changed = []
    for key in sorted(set(old_layers) | set(new_layers)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        if key not in old_layers or key not in new_layers:
            rows.append((name, key, "only in " + ("new" if key in new_layers else "old"), ""))
            changed.append(name)
            continue
        before = kdb.Region(old_top.begin_shapes_rec(old_layers[key]), store)
        after = kdb.Region(new_top.begin_shapes_rec(new_layers[key]), store)
        difference = before ^ after
        area = difference.area() * old.dbu * old.dbu
        if difference.is_empty():
            rows.append((name, key, "same", ""))
        else:
            rows.append((name, key, "changed", f"{area:.3f}"))
            changed.append(name)

    lines = [f"{'layer':<18} {'gds':>7}  {'result':<10} {'xor_um2':>10}"]
    for name, key, result, area in rows:
        lines.append(f"{name:<18} {key[0]:>3}/{key[1]:<3}  {result:<10} {area:>10}")
    lines.append(f"layers compared: {len(rows)}, changed: {len(changed)} ({', '.join(changed) or 'none'})")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    if args.metal_only is not None:
        allowed = set(args.metal_only.split(","))
        beyond = [name for name in changed if name.split(".")[0] not in allowed]
        if beyond:
            sys.exit(f"changed beyond the metal layers: {', '.join(beyond)}")
        print("no layer beyond " + ", ".join(sorted(allowed)) + " changed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# picture.py -- README picture of the final layout by unit
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import re
from array import array
from collections import Counter, defaultdict

# ------------------------------------------------------------------------------
# Colours and sizes
# ------------------------------------------------------------------------------

UNITS = [
    ("u_ingress",         "#1f77b4"),
    ("u_packet_ring",     "#ff7f0e"),
    ("u_resolver",        "#2ca02c"),
    ("u_line_staging",    "#d62728"),
    ("u_materializer",    "#9467bd"),
    ("u_tracker",         "#8c564b"),
    ("u_slot_store",      "#e377c2"),
    ("u_dispatch_fifo",   "#bcbd22"),
    ("u_formatter",       "#17becf"),
    ("u_completion_fifo", "#393b79"),
    ("u_registers",       "#e7ba52"),
    ("u_reset_control",   "#000000"),
]
GREY        = "#bdbdbd"
BACKGROUND  = "#ffffff"
MACRO_FILL  = "#f2f2f2"
OUTLINE     = "#404040"
PIN_MARK    = "#202020"
STRAP_TONES = {"VDD": "#f4a6a6", "VSS": "#a6c4f4"}
SPARE_FILL  = "#ff00ff"
SPARE_MARK  = 4

WIDTH       = 600
MARGIN      = 10
LEGEND      = 150
FONT        = "DejaVu-Sans"
FONT_SIZE   = 11
ROW_PITCH   = 16
PIN_STRIP   = 5

# A pixel less than a fifth covered by cells is left blank, which keeps the
# sparse areas open.
COVER_LIMIT = 0.2

# ------------------------------------------------------------------------------
# Unit walk
# ------------------------------------------------------------------------------

# Clock tree, hold, scan enable and scan output cells belong to no unit. They
# stay grey, and the walk does not pass through them.
SHARED_CELL   = re.compile(r"^(clkbuf|clone_\d+_clk|macro_clock_|hold\d|scan_en_buffer|scan_out_gate)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Spare cells (flow/spare_cells.tcl) are left out of the raster, and each of
# their clusters is drawn as one marker over it.
SPARE_CELL    = re.compile(r"^spare_(\d+)_")

# Clock and scan pins join every unit, and the wide nets are resets and enables.
SKIPPED_PINS  = {"CLK", "SE", "SI"}
FANOUT_LIMIT  = 32
WALK_LEVELS   = 4

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_macro_labels(settings):
    text = open(settings).read()
    plan = re.search(r"set macro_plan\s*\{(.*?)\}", text, re.S).group(1).split()
    return [(plan[i + 1], plan[i]) for i in range(0, len(plan), 3)]


def read_def(path):
    design = {"cells": [], "nets": [], "pins": [], "straps": []}
    section = None
    net = None
    collecting = False
    special = None
    pin_signal = False
    for line in open(path):
        words = line.split()
        if not words:
            continue

        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(w) for w in words if w.lstrip("-").isdigit()]

        if section == "COMPONENTS" and words[0] == "-":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                design["cells"].append((words[1], words[2], float(words[at + 1]),
                                        float(words[at + 2]), words[at + 4]))

        elif section == "NETS":
            if words[0] == "-":
                net = []
                design["nets"].append(net)
                collecting = True
                line = line.split("-", 1)[1]
            if collecting:
                head, plus, _ = line.partition("+")
                net.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                collecting = not plus and ";" not in head

        elif section == "SPECIALNETS":
            if words[0] == "-":
                special = words[1]
            if "M7" in words and special in STRAP_TONES:
                at = words.index("M7")
                width = float(words[at + 1])
                points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                if len(points) < 2 or width == 0:
                    continue
                (x0, y0), (x1, y1) = points[:2]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["straps"].append((special, width, float(x0), float(y0), float(x1), float(y1)))

        elif section == "PINS":
            if words[0] == "-":
                pin_signal = "POWER" not in words and "GROUND" not in words
            if pin_signal and ("PLACED" in words or "FIXED" in words):
                at = words.index("(")
                design["pins"].append(float(words[at + 1]) / design["dbu"])
    return design

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def attribute(design, unit_index):
    owner = {}
    walked = set()
    for name, master, *_ in design["cells"]:
        if PHYSICAL_CELL.match(master) or SHARED_CELL.match(name) or SPARE_CELL.match(name):
            continue
        walked.add(name)
        prefix = name.split(".", 1)[0]
        if "." in name and prefix in unit_index:
            owner[name] = unit_index[prefix]

    members = []
    nets_of = defaultdict(list)
    for net in design["nets"]:
        cells = list(dict.fromkeys(inst for inst, pin in net if inst in walked and pin not in SKIPPED_PINS))
        if 1 < len(cells) <= FANOUT_LIMIT:
            for inst in cells:
                nets_of[inst].append(len(members))
            members.append(cells)

    # The walk starts at the registers and macros. At each level a cell takes
    # the unit that most of its neighbours in the previous level carry.
    frontier = list(owner)
    for _ in range(WALK_LEVELS):
        votes = defaultdict(Counter)
        for inst in frontier:
            for index in nets_of[inst]:
                for other in members[index]:
                    if other not in owner:
                        votes[other][owner[inst]] += 1
        for inst, count in votes.items():
            owner[inst] = count.most_common(1)[0][0]
        frontier = list(votes)
    return owner

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def diamond(cx, cy):
    return (f"polygon {cx:.1f},{cy - SPARE_MARK:.1f} {cx + SPARE_MARK:.1f},{cy:.1f} "
            f"{cx:.1f},{cy + SPARE_MARK:.1f} {cx - SPARE_MARK:.1f},{cy:.1f}")


def rgb(colour):
    return bytes(int(colour[i:i + 2], 16) for i in (1, 3, 5))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="drawing (.mvg), with its raster beside it")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (v / dbu for v in design["die"])
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0

    # Scale and frame
    scale = (WIDTH - 2 * MARGIN - LEGEND) / die_width
    die_columns = round(die_width * scale)
    die_rows = round(die_height * scale)
    height = MARGIN + die_rows + 2 + PIN_STRIP + FONT_SIZE + 8

    def px(x):
        return MARGIN + (x - die_x0) * scale

    def py(y):
        return MARGIN + (die_y1 - y) * scale

    # Units of the cells
    unit_index = {name: i for i, (name, _) in enumerate(UNITS)}
    owner = attribute(design, unit_index)
    grey = len(UNITS)
    classes = grey + 1

    # Cell area per pixel and class
    area = array("d", bytes(8 * die_columns * die_rows * classes))
    macros = []
    spares = defaultdict(list)
    counts = Counter()
    for name, master, x, y, orient in design["cells"]:
        if PHYSICAL_CELL.match(master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = x / dbu, y / dbu
        if master.startswith("fakeram"):
            macros.append((name, x0, y0, x0 + w, y0 + h))
            continue
        spare = SPARE_CELL.match(name)
        if spare:
            spares[spare.group(1)].append((x0 + w / 2, y0 + h / 2))
            continue
        group = owner.get(name, grey)
        counts[group] += 1
        left, right = px(x0) - MARGIN, px(x0 + w) - MARGIN
        top, bottom = py(y0 + h) - MARGIN, py(y0) - MARGIN
        for row in range(int(top), min(int(bottom) + 1, die_rows)):
            cover_y = min(bottom, row + 1) - max(top, row)
            for col in range(int(left), min(int(right) + 1, die_columns)):
                cover = cover_y * (min(right, col + 1) - max(left, col))
                if cover > 0:
                    area[(row * die_columns + col) * classes + group] += cover

    # Cell raster and pin marks
    colours = [rgb(c) for _, c in UNITS] + [rgb(GREY)]
    white = rgb(BACKGROUND)
    image = bytearray(white * (WIDTH * height))
    for row in range(die_rows):
        for col in range(die_columns):
            base = (row * die_columns + col) * classes
            shares = area[base:base + classes]
            if sum(shares) >= COVER_LIMIT:
                at = 3 * ((MARGIN + row) * WIDTH + MARGIN + col)
                image[at:at + 3] = colours[max(range(classes), key=shares.__getitem__)]
    pin_columns = {int(px(x)) for x in design["pins"]}
    for row in range(MARGIN + die_rows + 2, MARGIN + die_rows + 2 + PIN_STRIP):
        for col in pin_columns:
            at = 3 * (row * WIDTH + col)
            image[at:at + 3] = rgb(PIN_MARK)
    raster = re.sub(r"\.mvg$", "", args.out) + ".ppm"
    with open(raster, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (WIDTH, height) + image)

    # Macros, straps, labels and legend over the raster
    draw = [f"viewbox 0 0 {WIDTH} {height}",
            f'image over 0,0 {WIDTH},{height} "{raster}"',
            f"font {FONT}", f"font-size {FONT_SIZE}", "stroke-antialias 0"]
    draw += ["fill none", f"stroke {OUTLINE}", "stroke-width 1",
             f"rectangle {MARGIN - 1},{MARGIN - 1} {MARGIN + die_columns},{MARGIN + die_rows}"]

    draw += [f"fill {MACRO_FILL}", f"stroke {OUTLINE}", "stroke-width 1.5"]
    for _, x0, y0, x1, y1 in macros:
        draw.append(f"rectangle {px(x0):.1f},{py(y1):.1f} {px(x1):.1f},{py(y0):.1f}")

    draw += ["stroke none", "fill-opacity 0.85"]
    for net, width, x0, y0, x1, y1 in design["straps"]:
        half = max(width / dbu * scale, 1.0) / 2
        draw += [f"fill {STRAP_TONES[net]}",
                 f"rectangle {px(x0 / dbu) - half:.1f},{py(y1 / dbu):.1f} "
                 f"{px(x1 / dbu) + half:.1f},{py(y0 / dbu):.1f}"]
    draw += ["fill-opacity 1", "fill #000000", "text-anchor middle"]

    # Tall narrow macros take their label along their length.
    labels = read_macro_labels(args.settings)
    for name, x0, y0, x1, y1 in macros:
        label = next((text for pattern, text in labels if fnmatch.fnmatch(name, pattern)), name)
        cx, cy = px((x0 + x1) / 2), py((y0 + y1) / 2)
        turn = (x1 - x0) * scale < 0.65 * FONT_SIZE * len(label)
        draw += ["push graphic-context", f"translate {cx:.1f},{cy:.1f}",
                 "rotate -90" if turn else "rotate 0",
                 f"text 0,{FONT_SIZE * 0.35:.1f} '{label}'", "pop graphic-context"]

    # Spare clusters, a diamond at the centre of each
    draw += ["push graphic-context", f"fill {SPARE_FILL}", f"stroke {OUTLINE}", "stroke-width 1"]
    for members in spares.values():
        cx = px(sum(x for x, _ in members) / len(members))
        cy = py(sum(y for _, y in members) / len(members))
        draw.append(diamond(cx, cy))
    draw.append("pop graphic-context")

    pins_x = [px(x) for x in design["pins"]]
    draw.append(f"text {(min(pins_x) + max(pins_x)) / 2:.0f},{height - 4} "
                f"'all signal pins, south edge'")

    # Legend
    legend_x = WIDTH - LEGEND + 4
    entries = [(colour, name) for name, colour in UNITS]
    entries += [(GREY, "no unit: clock tree,"), (None, "hold and scan cells"),
                (STRAP_TONES["VDD"], "VDD strap, M7"), (STRAP_TONES["VSS"], "VSS strap, M7"),
                (MACRO_FILL, "SRAM macro"), (SPARE_FILL, "spare cells")]
    draw += ["text-anchor start", f"stroke {OUTLINE}", "stroke-width 1"]
    for row, (colour, text) in enumerate(entries):
        y = MARGIN + row * ROW_PITCH
        if colour == SPARE_FILL:
            draw += [f"fill {colour}", diamond(legend_x + 5.5, y + 5.5)]
        elif colour:
            draw += [f"fill {colour}", f"rectangle {legend_x},{y} {legend_x + 11},{y + 11}"]
        draw += ["push graphic-context", "stroke none", "fill #000000",
                 f"text {legend_x + 17},{y + 10} '{text}'", "pop graphic-context"]

    with open(args.out, "w") as out:
        out.write("\n".join(draw) + "\n")

    total = sum(counts.values())
    for group, (name, _) in enumerate(UNITS):
        print(f"{name:20s} {counts[group]:7d} cells")
    print(f"{'no unit':20s} {counts[grey]:7d} cells ({100.0 * counts[grey] / max(total, 1):.1f} %)")
    print(f"{'spare cells':20s} {sum(map(len, spares.values())):7d} cells, ties included, in {len(spares)} clusters")
    print(f"picture {WIDTH} x {height} px, drawing in {args.out}")


if __name__ == "__main__":
    main()

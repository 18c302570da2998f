# ------------------------------------------------------------------------------
# check_straps.py -- strap track shares and removed layers in the GDS
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology of the derived stack")
parser.add_argument("--kit-tech", required=True, help="KLayout technology of the full kit stack")
parser.add_argument("--tech-lef", required=True, help="technology LEF of the derived stack")
parser.add_argument("--tracks", required=True, help="track definitions of the derived stack")
parser.add_argument("--limit", type=float, default=0.25)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Layers, widths and tracks
# ------------------------------------------------------------------------------

def layer_map(file_name):
    with open(file_name) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}

def lef_layers(file_name):
    layers = {}
    with open(file_name) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION (\w+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.MULTILINE)
        if direction and width:
            layers[name] = (direction.group(1), float(width.group(1)))
    return layers

def track_grids(file_name):
    grids = {}
    with open(file_name) as handle:
        for line in handle:
            found = re.match(r"make_tracks (\w+) -x_offset ([\d.]+) -x_pitch ([\d.]+) "
                             r"-y_offset ([\d.]+) -y_pitch ([\d.]+)", line)
            if found:
                name = found.group(1)
                grids.setdefault(name, tuple(float(value) for value in found.groups()[1:]))
    return grids

derived = layer_map(args.tech)
kit = layer_map(args.kit_tech)
routing = lef_layers(args.tech_lef)
grids = track_grids(args.tracks)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
failed = False

# ------------------------------------------------------------------------------
# Removed layers
# ------------------------------------------------------------------------------

# Every cell is searched, placed or not, on the kit's numbers for the layers
# that the derived stack removed.
for name in ("M8", "M9", "V7", "V8"):
    number = kit.get(name)
    if number is None:
        print(f"MISS {name} has no number in {args.kit_tech}")
        failed = True
        continue
    index = layout.find_layer(*number)
    count = 0
    if index is not None:
        for cell in layout.each_cell():
            count += cell.shapes(index).size()
    print(f"{name:3s} {number[0]}/{number[1]}: {count} shapes")
    if count:
        failed = True

# ------------------------------------------------------------------------------
# Strap track shares
# ------------------------------------------------------------------------------

# A strap is a merged top-level shape at least 0.1 um wide and 5 um long. A
# track is taken when a minimum-width wire on it would come within 0.072 um
# of a strap, as in the grid script.
boundary = layout.find_layer(*derived["DIEAREA"])
die = db.Region(top.shapes(boundary)).bbox() if boundary is not None else top.bbox()

for name in ("M6", "M7"):
    direction, width = routing[name]
    vertical = direction == "VERTICAL"
    x_offset, x_pitch, y_offset, y_pitch = grids[name]
    offset, pitch = (x_offset, x_pitch) if vertical else (y_offset, y_pitch)
    low, high = (die.left, die.right) if vertical else (die.bottom, die.top)
    low *= dbu
    high *= dbu

    index = layout.find_layer(*derived[name])
    straps = []
    if index is not None:
        for polygon in db.Region(top.shapes(index)).merged().each():
            box = polygon.bbox()
            across = (box.width() if vertical else box.height()) * dbu
            along = (box.height() if vertical else box.width()) * dbu
            if across >= 0.1 and along >= 5.0:
                centre = (box.center().x if vertical else box.center().y) * dbu
                straps.append((centre, across))

    reach = width / 2 + 0.072
    first = int((low - offset) // pitch) + 1
    last = int((high - offset) // pitch)
    total = 0
    taken = 0
    for track in range(first, last + 1):
        position = offset + track * pitch
        total += 1
        if any(abs(position - centre) < across / 2 + reach for centre, across in straps):
            taken += 1
    share = taken / total if total else 1.0
    print(f"{name} straps: {len(straps)}, {taken} of {total} tracks ({100 * share:.1f} %, "
          f"limit {100 * args.limit:.0f} %)")
    if share > args.limit:
        failed = True

print("strap check: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)

# ------------------------------------------------------------------------------
# gds.py -- merge the routed DEF with the cell layouts
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology of the derived stack")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--allow-empty", nargs="*", default=[], help="masters with no layout")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The layer map and the reader settings come from the derived technology.
# The reader takes LEF paths from the DEF's folder, so every path is made
# absolute, or the vias of the technology LEF are lost with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(name) for name in args.gds]
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Every placed master must come from a cell layout, except the macros, which
# stay black boxes with their LEF pins.
drawn = set()
for file_name in args.gds:
    library = db.Layout()
    library.read(file_name)
    drawn.update(cell.name for cell in library.each_cell())
macros = set()
for file_name in args.lef:
    with open(file_name) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
masters = {layout.cell(index).name for index in top.each_child_cell()} & macros
missing = sorted(masters - drawn)
unexpected = [name for name in missing
              if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
for name in unexpected:
    print(f"no layout for {name}")
if unexpected:
    sys.exit(1)

layout.write(args.out)
print(f"{top.name}: {top.child_instances()} instances of {len(masters)} masters, "
      f"LEF only: {' '.join(missing) or 'none'}; written to {args.out}")

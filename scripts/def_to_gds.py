# ==============================================================================
# def_to_gds.py: stream the routed DEF to GDS with cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def fail(message):
    print(f"def_to_gds: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--empty", default="", help="regular expression of cells allowed without a layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------

# The technology's own LEF path is relative to the DEF's folder, and a wrong
# one only costs the vias with a warning. Every LEF is given here by its full
# path instead, and none is looked up beside the DEF.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    fail(f"no cell {args.top} in {args.def_file}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# Masters are read from the LEF as abstracts. Their shapes are dropped and the
# cell GDS fills the same cells by name; via cells are kept.
masters = lef_macros(args.lef)
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

for path in args.gds:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.name != args.top:
        layout.prune_cell(cell.cell_index(), -1)

# The SRAM macros have no GDS in the kit. They stay as empty cells named as
# the macros, and the layout checks take them as black boxes.
allowed_empty = re.compile(args.empty) if args.empty else None
missing = []
blank = []
for cell in layout.each_cell():
    if cell.name not in masters or not cell.is_empty():
        continue
    if allowed_empty and allowed_empty.fullmatch(cell.name):
        blank.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail("no layout for " + " ".join(sorted(missing)))

# Timestamps are left out, so that a rerun on the same DEF gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.output, save_options)

# ------------------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------------------

streamed = db.Layout()
streamed.read(args.output)
tops = [cell.name for cell in streamed.top_cells()]
if tops != [args.top]:
    fail(f"top cells {tops} in {args.output}, expected {args.top} alone")

top = streamed.cell(args.top)
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
cells = sum(count for name, count in counts.items() if name in masters)

# An unplaced component is dropped by the DEF reader without a word.
with open(args.def_file) as def_text:
    for line in def_text:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            components = int(words[1])
            break
    else:
        fail(f"no COMPONENTS section in {args.def_file}")
if cells != components:
    fail(f"{cells} cell instances in {args.output}, {components} components in {args.def_file}")

print(f"top cell            {args.top}")
print(f"cell instances      {cells}")
print(f"via instances       {sum(counts.values()) - cells}")
print(f"layers              {streamed.layers()}")
for name in sorted(blank):
    print(f"empty macro         {name} x {counts.get(name, 0)}")
print(f"empty macros        {sum(counts.get(name, 0) for name in blank)}")

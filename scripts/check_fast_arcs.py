#!/usr/bin/env python3
# ==============================================================================
# check_fast_arcs.py: netlist cells whose fast view lacks arcs
# ==============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--slow", nargs="+", required=True)
parser.add_argument("--fast", nargs="+", required=True)
parser.add_argument("--physical", nargs="*", default=[])
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

# The kit's files leave the semicolon off some attributes, so a simple
# attribute ends at the line end as well.
TOKEN = re.compile(r"""\s*(?:
      (?P<comment>/\*.*?\*/)
    | (?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{
    | (?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*)[ \t]*;?
    | \w+\s*\([^)]*\)\s*;?
    | (?P<close>\})
    )""", re.S | re.X)


def read_groups(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            text = source.read().replace("\\\n", " ")
    except OSError as error:
        sys.exit(f"check_fast_arcs: FAIL, cannot read {path}: {error}")

    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                sys.exit(f"check_fast_arcs: FAIL, {path} unparsed at offset {position}")
            break
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "name": match.group("name").strip().strip('"'),
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("key"):
            stack[-1]["attributes"][match.group("key")] = match.group("value").strip().strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                sys.exit(f"check_fast_arcs: FAIL, {path} closes a group it never opened at offset {position}")
            stack.pop()
    if len(stack) != 1:
        sys.exit(f"check_fast_arcs: FAIL, {path} ends inside a group")
    return root


# An arc is its output or constrained pin, its related pin and its type. Its
# tables are kept, so that an arc without delay tables counts as missing.
def read_arcs(paths):
    cells = {}
    for path in paths:
        libraries = [group for group in read_groups(path)["children"] if group["kind"] == "library"]
        if not libraries:
            sys.exit(f"check_fast_arcs: FAIL, no library group in {path}")
        for library in libraries:
            for cell in library["children"]:
                if cell["kind"] != "cell" or cell["name"] in cells:
                    continue
                arcs = {}
                for pin in cell["children"]:
                    if pin["kind"] != "pin":
                        continue
                    for timing in pin["children"]:
                        if timing["kind"] != "timing":
                            continue
                        for related in timing["attributes"].get("related_pin", "").split():
                            key = (related, pin["name"], timing["attributes"].get("timing_type", "combinational"))
                            tables = {table["kind"] for table in timing["children"]}
                            arcs.setdefault(key, set()).update(tables)
                cells[cell["name"]] = arcs
    return cells


slow_cells = read_arcs(args.slow)
fast_cells = read_arcs(args.fast)

# ------------------------------------------------------------------------------
# Netlist cells
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

try:
    with open(args.netlist) as netlist:
        text = netlist.read()
except OSError as error:
    sys.exit(f"check_fast_arcs: FAIL, cannot read {args.netlist}: {error}")

# Fill, decap and tap cells have no Liberty view and no arc.
used = Counter(match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS)
physical = sorted(cell for cell in used if any(fnmatch.fnmatch(cell, pattern) for pattern in args.physical))
for cell in physical:
    del used[cell]
if not used:
    sys.exit(f"check_fast_arcs: FAIL, no instance found in {args.netlist}")

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

misses = []
for cell, count in sorted(used.items()):
    if cell not in slow_cells:
        misses.append(f"{cell} ({count} instances) is in no slow library")
        continue
    if cell not in fast_cells:
        misses.append(f"{cell} ({count} instances) is in no fast library")
        continue
    for key, tables in sorted(slow_cells[cell].items()):
        related, pin, kind = key
        lacking = tables - fast_cells[cell].get(key, set())
        if key not in fast_cells[cell]:
            misses.append(f"{cell} ({count} instances) has no fast {kind} arc {related} to {pin}")
        elif lacking:
            misses.append(f"{cell} ({count} instances) fast {kind} arc {related} to {pin} lacks {', '.join(sorted(lacking))}")

for miss in misses:
    print(f"MISS  {miss}")

instances = sum(used.values())
if misses:
    print(f"check_fast_arcs: FAIL, {len(misses)} missing arcs or cells among {len(used)} cell types")
    sys.exit(1)
print(f"check_fast_arcs: PASS, every slow arc of {len(used)} cell types ({instances} instances) has a fast view")

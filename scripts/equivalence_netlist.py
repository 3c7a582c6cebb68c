#!/usr/bin/env python3
# ==============================================================================
# equivalence_netlist.py: routed netlist without fill and scan outputs
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--drop-port", action="append", default=[])
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

# ------------------------------------------------------------------------------
# Fill, decap and tap cells
# ------------------------------------------------------------------------------

# They have no pins and no timing view, so the checker can't link them.
text, fill_count = re.subn(r"^ *\w+ \w+ \(\);\n", "", text, flags=re.MULTILINE)

# ------------------------------------------------------------------------------
# Dropped ports
# ------------------------------------------------------------------------------

# The port stays as a wire, so the cells that drive it keep their nets.
header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]
for port in args.drop_port:
    header, removed = re.subn(rf"\s*\b{port}\b,|,\s*\b{port}\b(?=\s*\);)", "", header)
    body, declared = re.subn(rf"^( *)output (\[\d+:\d+\] )?{port};$", rf"\1wire \2{port};", body, flags=re.MULTILINE)
    if removed != 1 or declared != 1:
        sys.exit(f"equivalence_netlist: port {port} not found once in {args.netlist}")

with open(args.output, "w") as output:
    output.write(header + body)
print(f"equivalence_netlist: {fill_count} cells without pins removed, ports dropped: {' '.join(args.drop_port)}")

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
# Gate copies and spare cells
# ------------------------------------------------------------------------------

# The tree builder copies clock gates (clone_*), which the synthesis hints
# do not name, so the checker finds no partner for them. Each copy must see
# the enable, test enable and clock of a gate of the synthesized netlist,
# through buffers alone; its loads then move to that gate and the copy goes.
# Spare cells drive nothing and go too.
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);\n", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

instances = []
driver = {}
for found in INSTANCE.finditer(text):
    cell, name, pins = found.group(1), found.group(2).strip(), dict(
        (pin, net.strip()) for pin, net in PIN.findall(found.group(3)))
    instances.append((cell, name, pins, found.span()))
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (cell, pins)


def root_of(net):
    """The net behind buffers and inverters, and the count of inversions."""
    inversions = 0
    for _ in range(64):
        found = driver.get(net)
        if found is None or not re.match(r"(BUF|HB|INV|CKINV)", found[0]):
            return net, inversions % 2
        if found[0].startswith(("INV", "CKINV")):
            inversions += 1
        net = found[1]["A"]
    sys.exit(f"equivalence_netlist: no end found behind {net}")


gates_by_enable = {}
for cell, name, pins, _ in instances:
    if cell.startswith("ICG") and not name.startswith("clone_"):
        gates_by_enable.setdefault(root_of(pins["ENA"]), []).append(pins)

renamed = {}
dropped_cells = []
for cell, name, pins, span in instances:
    if cell.startswith("ICG") and name.startswith("clone_"):
        originals = gates_by_enable.get(root_of(pins["ENA"]), [])
        if not originals:
            sys.exit(f"equivalence_netlist: gate copy {name} shares its enable with no gate")
        original = originals[0]
        for pin in ("SE", "CLK"):
            if root_of(pins[pin]) != root_of(original[pin]):
                sys.exit(f"equivalence_netlist: gate copy {name} has another {pin} than its original")
        renamed[pins["GCLK"]] = original["GCLK"]
        dropped_cells.append(span)
    elif name.startswith("spare_"):
        for pin, net in pins.items():
            if net and not net.startswith("spare_"):
                sys.exit(f"equivalence_netlist: spare cell {name} has {net} on pin {pin}, which is not a spare's net")
        dropped_cells.append(span)
    elif any(net.startswith("spare_") for net in pins.values()):
        sys.exit(f"equivalence_netlist: {name} is joined to a spare cell's net")

for start, end in sorted(dropped_cells, reverse=True):
    text = text[:start] + text[end:]


def moved(found):
    net = found.group(2).strip()
    if net not in renamed:
        return found.group(0)
    original = renamed[net]
    return found.group(1) + original + (" " if original.startswith("\\") else "") + found.group(3)


text = re.sub(r"(\.\w+\()([^()]*)(\))", moved, text)
copy_wires = {f"wire {copy};" for copy in renamed}
text = "".join(line for line in text.splitlines(keepends=True) if line.strip() not in copy_wires)
spare_wires = len(re.findall(r"^ *wire spare_\w+;\n", text, flags=re.MULTILINE))
text = re.sub(r"^ *wire spare_\w+;\n", "", text, flags=re.MULTILINE)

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
print(f"equivalence_netlist: {fill_count} cells without pins removed, {len(renamed)} gate copies merged, "
      f"{len(dropped_cells) - len(renamed)} spare cells removed, ports dropped: {' '.join(args.drop_port)}")

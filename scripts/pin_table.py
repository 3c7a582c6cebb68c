#!/usr/bin/env python3
# ==============================================================================
# pin_table.py: signal pin coordinates by edge from the DEF
# ==============================================================================

import argparse
import re
import sys
import textwrap

# Expected edge of each port, by prefix
EDGE_OF_PREFIX = (("n_", "north"), ("s_", "south"))
EDGES = ("north", "south", "west", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    print(f"pin_table: FAIL, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_pins(path):
    """Die area and every signal pin with its direction, layer and centre, in microns."""
    dbu = None
    die = None
    pins = []
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        fail("the die area is not a rectangle")
                    die = values
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                pin = parse_pin(" ".join(statement), dbu)
                if pin:
                    pins.append(pin)
                statement = []
    if dbu is None or die is None or not inside:
        fail(f"{path} has no units, die area or PINS section")
    return [value / dbu for value in die], pins


def parse_pin(text, dbu):
    if "+ SPECIAL" in text:
        return None
    name = re.match(r"\s*-\s+(\S+)", text)
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
    shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
    if not (name and direction and placed) or len(shapes) != 1 or placed.group(3) != "N":
        fail(f"pin statement not read: {text.strip()[:120]}")
    layer, *box = shapes[0]
    x1, y1, x2, y2 = (int(value) for value in box)
    origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
    return {"name": name.group(1), "direction": DIRECTIONS[direction.group(1)], "layer": layer,
            "box": [(origin_x + x1) / dbu, (origin_y + y1) / dbu, (origin_x + x2) / dbu, (origin_y + y2) / dbu]}


# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

def edge_of(box, die):
    """The die edge that a pin shape touches."""
    touching = [edge for edge, touches in (("north", box[3] >= die[3]), ("south", box[1] <= die[1]),
                                           ("west", box[0] <= die[0]), ("east", box[2] >= die[2])) if touches]
    return touching[0] if len(touching) == 1 else None


def expected_edge(name):
    for prefix, edge in EDGE_OF_PREFIX:
        if name.startswith(prefix):
            return edge
    return "west"


def sort_key(name):
    """Bus bits in numeric order."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 100) + "\n\n"


def centre(pin):
    box = pin["box"]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--run", required=True, help="run that built the layout")
    parser.add_argument("--summary", required=True, help="reStructuredText table of the edges")
    parser.add_argument("--list", required=True, help="reStructuredText tables of every pin")
    args = parser.parse_args()
    if not args.run.isdigit():
        fail("--run must give the number of the run that built the layout")

    die, pins = read_pins(args.def_file)
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        edge = edge_of(pin["box"], die)
        if edge is None:
            fail(f"{pin['name']} touches no single edge of the die: {pin['box']}")
        if edge != expected_edge(pin["name"]):
            fail(f"{pin['name']} stands on the {edge} edge, not the {expected_edge(pin['name'])} edge")
        by_edge[edge].append(pin)

    # Order along each edge: west to east on north and south, south to north on west
    for edge, edge_pins in by_edge.items():
        axis = 1 if edge in ("west", "east") else 0
        edge_pins.sort(key=lambda pin: (centre(pin)[axis], sort_key(pin["name"])))
        positions = [centre(pin)[axis] for pin in edge_pins]
        if len(set(positions)) != len(positions):
            fail(f"two pins share one position on the {edge} edge")

    source = f"the routed DEF of run {args.run}"
    generated = (f".. Generated by scripts/pin_table.py (make pin-table) from {source}.\n"
                 f".. Do not edit.\n\n")

    rows = []
    for edge in EDGES:
        edge_pins = by_edge[edge]
        if not edge_pins:
            continue
        axis = 1 if edge in ("west", "east") else 0
        positions = [centre(pin)[axis] for pin in edge_pins]
        pitch = min(b - a for a, b in zip(positions, positions[1:]))
        layers = ", ".join(sorted({pin["layer"] for pin in edge_pins}))
        inputs = sum(1 for pin in edge_pins if pin["direction"] == "in")
        rows.append([edge, len(edge_pins), inputs, len(edge_pins) - inputs, layers,
                     f"{'y' if axis else 'x'} {positions[0]:.3f} to {positions[-1]:.3f}", f"{pitch:.3f}"])
    with open(args.summary, "w") as stream:
        stream.write(generated)
        stream.write(paragraph(f"The signal pins of each edge in {source} are counted in the following table. "
                               f"Positions are pin centres in um from the lower left corner of the die "
                               f"({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um)."))
        stream.write(rst_table(["Edge", "Pins", "Inputs", "Outputs", "Layer", "Span (um)", "Closest pitch (um)"],
                               rows))

    with open(args.list, "w") as stream:
        stream.write(generated)
        for edge in EDGES:
            edge_pins = by_edge[edge]
            if not edge_pins:
                continue
            along = "from south to north" if edge in ("west", "east") else "from west to east"
            shapes = {(f"{pin['box'][2] - pin['box'][0]:.3f} x {pin['box'][3] - pin['box'][1]:.3f}", pin["layer"])
                      for pin in edge_pins}
            header = ["Order", "Pin", "Dir", "Layer", "x", "y"]
            rows = [[order, pin["name"], pin["direction"], pin["layer"], f"{centre(pin)[0]:.3f}",
                     f"{centre(pin)[1]:.3f}"] for order, pin in enumerate(edge_pins, 1)]
            if len(shapes) == 1:
                size, layer = shapes.pop()
                shape_text = f" Each pin is a {size} um shape on {layer}."
            else:
                shape_text = " The size of each pin shape is given in um."
                header.append("Size")
                for row, pin in zip(rows, edge_pins):
                    row.append(f"{pin['box'][2] - pin['box'][0]:.3f} x {pin['box'][3] - pin['box'][1]:.3f}")
            stream.write(paragraph(f"The {len(edge_pins)} pins of the {edge} edge are listed {along} in the "
                                   f"following table, with their centres in um.{shape_text}"))
            stream.write(rst_table(header, rows))
            stream.write("\n")
    print(f"pin_table: {len(pins)} signal pins, "
          + ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES if by_edge[edge]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py: supply feed points under the bump array
# ==============================================================================

import argparse
import math
import os
import sys

NETS = ("VDD", "VSS")
PATH_STARTS = ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD")


def fail(message):
    print(f"bump_sources: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_def(path, layer):
    """Return the die box and, for each supply net, its rectangles on layer (um)."""
    units = None
    die = None
    statements = []
    in_special = False
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_special:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    die = numbers[:4]
                elif words[0] == "SPECIALNETS":
                    in_special = True
                continue
            if words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                break
            current.extend(words)
            if words[-1] == ";":
                statements.append(current)
                current = []

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not in_special:
        fail(f"{path} has no SPECIALNETS section")

    rectangles = {net: [] for net in NETS}
    for statement in statements:
        if statement[0] != "-" or statement[1] not in rectangles:
            continue
        boxes = rectangles[statement[1]]
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == "RECT" and statement[index + 1] == layer:
                x1, y1, x2, y2 = (float(statement[index + k]) for k in (3, 4, 7, 8))
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 10
                continue
            if word not in PATH_STARTS:
                index += 1
                continue
            index += 2 if word == "SHIELD" else 1
            wire_layer, width = statement[index], float(statement[index + 1])
            index += 2
            points = []
            while index < len(statement) and statement[index] not in PATH_STARTS and statement[index] != ";":
                if statement[index] == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif statement[index] == "(":
                    close = statement.index(")", index)
                    values = statement[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else float(values[0])
                    y = points[-1][1] if values[1] == "*" else float(values[1])
                    points.append((x, y))
                    index = close + 1
                elif statement[index] == "+":
                    break
                else:
                    index += 1
            if wire_layer != layer:
                continue
            half = width / 2
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                if xa == xb:
                    boxes.append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
                elif ya == yb:
                    boxes.append((min(xa, xb), ya - half, max(xa, xb), ya + half))
                else:
                    fail(f"diagonal {layer} wire on {statement[1]}")

    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for net in NETS:
        rectangles[net] = [tuple(value * scale for value in box) for box in rectangles[net]]
        if not rectangles[net]:
            fail(f"{path} has no {layer} wires on {net}")
    return die, rectangles


def vertical_straps(boxes):
    """Centre line, width and extent of each vertical strap, one entry per strap."""
    straps = {}
    for x1, y1, x2, y2 in boxes:
        if y2 - y1 <= x2 - x1:
            continue
        key = (round((x1 + x2) / 2, 4), round(x2 - x1, 4))
        low, high = straps.get(key, (y1, y2))
        straps[key] = (min(low, y1), max(high, y2))
    return sorted((centre, width, low, high) for (centre, width), (low, high) in straps.items())


def on_wire(boxes, x, y):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------

def bump_sites(die, pitch, footprint):
    """Sites on a half-pitch grid centred on the die: VDD on even rows and columns, VSS on odd."""
    half = pitch / 2
    x_low, y_low, x_high, y_high = die
    columns = int(math.floor((x_high - x_low - footprint) / half)) + 1
    rows = int(math.floor((y_high - y_low - footprint) / half)) + 1
    if columns < 2 or rows < 2:
        fail("the die is too small for the bump array")
    x_first = x_low + (x_high - x_low - (columns - 1) * half) / 2
    y_first = y_low + (y_high - y_low - (rows - 1) * half) / 2
    sites = {net: [] for net in NETS}
    for row in range(rows):
        for column in range(columns):
            if row % 2 != column % 2:
                continue
            net = "VDD" if row % 2 == 0 else "VSS"
            sites[net].append((round(x_first + column * half, 3), round(y_first + row * half, 3)))
    return sites


def feed_points(net, bumps, boxes, straps, footprint, step):
    half = footprint / 2
    count = int(round(footprint / step))
    if abs(count * step - footprint) > 1e-6:
        fail(f"the footprint {footprint} um is not a whole number of {step} um steps")
    points = []
    for bump_x, bump_y in bumps:
        covered = [strap for strap in straps if bump_x - half <= strap[0] <= bump_x + half]
        if not covered:
            fail(f"the {net} bump at ({bump_x:.3f}, {bump_y:.3f}) covers no M9 strap of its net")
        for centre, _width, _low, _high in covered:
            for k in range(count):
                y = round(bump_y - half + step / 2 + k * step, 3)
                if not on_wire(boxes, centre, y):
                    fail(f"the {net} point ({centre:.3f}, {y:.3f}) of the bump at "
                         f"({bump_x:.3f}, {bump_y:.3f}) is off the net's M9 wires")
                points.append((centre, y, bump_x, bump_y))
    return points


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_toml(path, command, def_path, pitch, footprint, step, sites, points):
    lines = [
        "# " + "=" * 78,
        "# " + os.path.basename(path) + ": supply feed points at the bump sites",
        "# " + "=" * 78,
        "",
        "# Generated by scripts/bump_sources.py from " + def_path + ", with",
        "#   " + command,
        "# Edit the generator or its make target (make bump-sources), not this file.",
        "",
        f"# Bumps {pitch:g} um apart per rail, VSS offset from VDD by half a pitch in x and y,",
        f"# {footprint:g} x {footprint:g} um footprint, one point every {step:g} um along each M9 strap",
        "# of the bump's net under the footprint.",
    ]
    for net in NETS:
        lines.append(f"#   {net}: {len(sites[net])} bumps, {len(points[net])} points")
    lines += ["", "[power.sources]"]
    for net in NETS:
        lines.append(f"{net} = [")
        previous = None
        for x, y, bump_x, bump_y in points[net]:
            if (bump_x, bump_y) != previous:
                lines.append(f"    # bump at ({bump_x:.3f}, {bump_y:.3f})")
                previous = (bump_x, bump_y)
            lines.append(f'    ["M9", {x:.3f}, {y:.3f}],')
        lines.append("]")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--footprint", type=float, default=20.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, rectangles = read_def(args.def_path, args.layer)
    sites = bump_sites(die, args.pitch, args.footprint)

    points = {}
    for net in NETS:
        straps = vertical_straps(rectangles[net])
        if not straps:
            fail(f"{net} has no vertical {args.layer} strap")
        points[net] = feed_points(net, sites[net], rectangles[net], straps, args.footprint, args.step)
        other = [name for name in NETS if name != net][0]
        for x, y, _bump_x, _bump_y in points[net]:
            if on_wire(rectangles[other], x, y):
                fail(f"the {net} point ({x:.3f}, {y:.3f}) lies on {other}")
        pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(straps, straps[1:])})
        print(f"bump_sources: {net}: {len(straps)} straps (pitch {', '.join(map(str, pitches))} um), "
              f"{len(sites[net])} bumps, {len(points[net])} points")

    command = (f"python3 scripts/bump_sources.py --def {args.def_path} --pitch {args.pitch:g} "
               f"--footprint {args.footprint:g} --step {args.step:g} --output {args.output}")
    write_toml(args.output, command, args.def_path, args.pitch, args.footprint, args.step, sites, points)
    print(f"bump_sources: wrote {args.output}")


if __name__ == "__main__":
    main()

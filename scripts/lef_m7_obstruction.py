#!/usr/bin/env python3
# ==============================================================================
# lef_m7_obstruction.py: M7 obstruction of the abstract around the channels
# ==============================================================================

import argparse
import math
import re
import sys
import textwrap

LAYER = "M7"
RESERVED_SHARE = 1.0 / 3.0
EPSILON = 1e-6


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_tech(lef_paths):
    """Default M7 width and the M7 extent of every fixed via, in microns."""
    vias = {}
    width = None
    name = None
    layer = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    layer = None
                    vias.setdefault(name, None)
                elif words[0] == "LAYER" and len(words) == 2 and name is None:
                    layer = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] in (name, layer):
                    name = None
                    layer = None
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and words[0] == "RECT" and layer == LAYER:
                    box = [float(value) for value in words[1:5]]
                    vias[name] = merge_box(vias.get(name), box)
                elif not name and layer == LAYER and words[0] == "WIDTH" and width is None:
                    width = float(words[1])
    if width is None:
        raise DefError(f"the technology LEF gives no width for {LAYER}")
    return vias, width


def merge_box(box, other):
    if box is None:
        return other
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


def rule_via_extent(fields, dbu):
    """M7 extent of a DEF via built from a via rule (LAYERS, CUTSIZE, ...)."""
    layers = fields["LAYERS"]
    if LAYER not in (layers[0], layers[2]):
        return None
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    enclosure = [int(value) for value in fields["ENCLOSURE"]]
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    enclose_x, enclose_y = enclosure[0:2] if layers[0] == LAYER else enclosure[2:4]
    width = columns * cut_x + (columns - 1) * space_x + 2 * enclose_x
    height = rows * cut_y + (rows - 1) * space_y + 2 * enclose_y
    offset_x, offset_y = 0, 0
    if "OFFSET" in fields:
        offsets = [int(value) for value in fields["OFFSET"]]
        offset_x, offset_y = offsets[0:2] if layers[0] == LAYER else offsets[2:4]
    if "ORIGIN" in fields:
        origin = [int(value) for value in fields["ORIGIN"]]
        offset_x += origin[0]
        offset_y += origin[1]
    return [(offset_x - width / 2) / dbu, (offset_y - height / 2) / dbu,
            (offset_x + width / 2) / dbu, (offset_y + height / 2) / dbu]


def parse_def_via(text, dbu):
    """Name and M7 extent (or None) of one statement of the VIAS section."""
    words = text.replace("(", " ").replace(")", " ").replace(";", " ").split()
    name = words[1]
    fields = {}
    extent = None
    position = 2
    while position < len(words):
        if words[position] != "+":
            raise DefError(f"unparsed via statement: {text.strip()[:120]}")
        key = words[position + 1]
        position += 2
        values = []
        while position < len(words) and words[position] != "+":
            values.append(words[position])
            position += 1
        if key == "RECT":
            if values[0] == LAYER:
                box = [int(value) / dbu for value in values[1:5]]
                extent = merge_box(extent, box)
        elif key == "POLYGON":
            if values[0] == LAYER:
                raise DefError(f"polygon on {LAYER} in via {name}")
        else:
            fields[key] = values
    if "VIARULE" in fields:
        extent = rule_via_extent(fields, dbu)
    return name, extent


def statements(stream):
    """DEF statements, each ending with a semicolon, with line breaks joined."""
    pending = []
    for line in stream:
        # Section ends carry no semicolon.
        if not pending and line.startswith("END "):
            yield line
            continue
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []
    if pending and "".join(pending).strip():
        raise DefError("DEF ends inside a statement")


def routed_shapes(text, net_width, vias, dbu):
    """M7 boxes, in microns, of the wiring of one NETS or SPECIALNETS statement."""
    shapes = []
    # Each ROUTED, FIXED, COVER or NEW starts a path on its own layer.
    for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        path = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET)\b", path)[0]
        words = path.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        position = 1
        width = net_width
        if position < len(words) and re.fullmatch(r"\d+", words[position]):
            width = int(words[position]) / dbu
            position += 1
        previous = None
        while position < len(words):
            word = words[position]
            if word == "+":
                key = words[position + 1]
                if key == "SHAPE":
                    position += 3
                elif key in ("MASK", "STYLE"):
                    position += 3
                elif key == "VIRTUAL":
                    position += 2
                else:
                    raise DefError(f"unparsed wiring keyword {key}: {path[:120]}")
                continue
            if word == "(":
                closing = words.index(")", position)
                coordinates = words[position + 1:closing]
                point = []
                for axis, value in enumerate(coordinates[:2]):
                    if value == "*":
                        if previous is None:
                            raise DefError(f"wiring starts with '*': {path[:120]}")
                        point.append(previous[axis])
                    else:
                        point.append(int(value) / dbu)
                extension = width / 2
                if len(coordinates) == 3 and coordinates[2] != "*":
                    extension = int(coordinates[2]) / dbu
                if previous is not None and layer == LAYER:
                    half = width / 2
                    shapes.append([min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                                   max(previous[0], point[0]) + half, max(previous[1], point[1]) + half])
                elif previous is None and layer == LAYER and extension > 0:
                    shapes.append([point[0] - extension, point[1] - extension,
                                   point[0] + extension, point[1] + extension])
                previous = point
                position = closing + 1
                continue
            if re.fullmatch(r"MASK|TAPER|\d+", word):
                position += 1
                continue
            if word in ("TAPERRULE", "STYLE"):
                position += 2
                continue
            if word == "RECT":
                # A patch, given relative to the previous point
                values = words[position + 1:position + 7]
                if previous is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                    raise DefError(f"unparsed patch: {path[:120]}")
                if layer == LAYER:
                    offsets = [int(value) / dbu for value in values[1:5]]
                    shapes.append([previous[0] + offsets[0], previous[1] + offsets[1],
                                   previous[0] + offsets[2], previous[1] + offsets[3]])
                position += 7
                continue
            # Any other word is a via at the previous point.
            if word not in vias:
                raise DefError(f"unknown via {word}")
            if previous is None:
                raise DefError(f"via {word} without a point: {path[:120]}")
            extent = vias[word]
            if extent is not None:
                shapes.append([previous[0] + extent[0], previous[1] + extent[1],
                               previous[0] + extent[2], previous[1] + extent[3]])
            position += 1
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[position] != "N":
                    raise DefError(f"rotated via {word} is not read")
                position += 1
    return shapes


def read_def(path, tech):
    """Die, M7 channels, M7 tracks and every M7 shape of the routed layout."""
    layout = {"channels": [], "tracks": None, "shapes": [], "die": None, "dbu": None, "width": tech[1]}
    vias = dict(tech[0])
    section = None
    net_width = tech[1]
    m7_vias = None
    with open(path) as stream:
        for text in statements(stream):
            words = text.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    layout["dbu"] = int(words[3])
                elif head == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise DefError("the die area is not a rectangle")
                    layout["die"] = [value / layout["dbu"] for value in values]
                elif head == "TRACKS" and words[-2] == LAYER and words[1] == "X":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    layout["tracks"] = [(start + index * step) / layout["dbu"] for index in range(count)]
                elif head in ("VIAS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS", "NONDEFAULTRULES"):
                    section = head
                continue
            if head == "END" and words[1] == section:
                section = None
                continue
            dbu = layout["dbu"]
            if section == "VIAS":
                name, extent = parse_def_via(text, dbu)
                vias[name] = extent
            elif section == "NONDEFAULTRULES":
                for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text):
                    if layer == LAYER:
                        net_width = max(net_width, int(width) / dbu)
            elif section == "BLOCKAGES":
                if re.search(rf"-\s*LAYER\s+{LAYER}\b", text):
                    boxes = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if not boxes or "POLYGON" in text:
                        raise DefError(f"unparsed blockage: {text.strip()[:120]}")
                    for box in boxes:
                        layout["channels"].append([int(value) / dbu for value in box])
            elif section in ("NETS", "SPECIALNETS"):
                # Only nets with M7 wires or M7 vias are read in full.
                if m7_vias is None:
                    names = sorted(name for name, extent in vias.items() if extent is not None)
                    m7_vias = re.compile(r"\s(?:" + "|".join(map(re.escape, names)) + r")(?=\s)")
                if f" {LAYER} " in text or m7_vias.search(text):
                    layout["shapes"].extend(routed_shapes(text, net_width, vias, dbu))
            elif section == "PINS":
                layout["shapes"].extend(pin_shapes(text, dbu))
    for key in ("dbu", "die", "tracks"):
        if layout[key] is None:
            raise DefError(f"the DEF has no {key}")
    return layout


def pin_shapes(text, dbu):
    """M7 boxes of one pin of the PINS section, moved to its placement."""
    if f"LAYER {LAYER}" not in text:
        return []
    placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
    if not placed or placed.group(3) != "N":
        raise DefError(f"pin on {LAYER} not placed in N orientation: {text.strip()[:120]}")
    origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
    shapes = []
    for layer, *values in re.findall(
            r"LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?(?:SPACING\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            text):
        if layer == LAYER:
            x1, y1, x2, y2 = (int(value) for value in values)
            shapes.append([(origin_x + x1) / dbu, (origin_y + y1) / dbu, (origin_x + x2) / dbu, (origin_y + y2) / dbu])
    return shapes


# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

def channel_spans(layout):
    """Sorted, merged x spans of the full-height M7 blockages."""
    die = layout["die"]
    spans = []
    for box in layout["channels"]:
        if box[1] > die[1] or box[3] < die[3]:
            raise DefError(f"M7 blockage {box} is not full height")
        spans.append([max(box[0], die[0]), min(box[2], die[2])])
    spans.sort()
    merged = []
    for span in spans:
        if merged and span[0] <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], span[1])
        else:
            merged.append(span)
    return merged


def overlaps(box, span):
    return box[0] < span[1] and box[2] > span[0]


def tracks_inside(tracks, span, width):
    """M7 tracks whose wire of default width lies wholly inside an x span."""
    return sum(1 for track in tracks
               if span[0] - EPSILON <= track - width / 2 and track + width / 2 <= span[1] + EPSILON)


def covered(box, cover):
    """True when the union of the cover boxes holds the whole box."""
    near = [other for other in cover if other[0] < box[2] and other[2] > box[0]
            and other[1] < box[3] and other[3] > box[1]]
    edges = sorted({box[0], box[2]} | {value for other in near for value in (other[0], other[2])
                                        if box[0] < value < box[2]})
    for left, right in zip(edges, edges[1:]):
        if right - left <= EPSILON:
            continue
        reach = box[1]
        for other in sorted(near, key=lambda other: other[1]):
            if other[0] <= left + EPSILON and other[2] >= right - EPSILON and other[1] <= reach + EPSILON:
                reach = max(reach, other[3])
        if reach < box[3] - EPSILON:
            return False
    return True


# ------------------------------------------------------------------------------
# LEF rewriting
# ------------------------------------------------------------------------------

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def rewrite_lef(lines, obstruction_boxes):
    """The abstract with its M7 obstruction replaced, and the M7 shapes of its pins."""
    output = []
    pin_shapes_um = []
    section = None
    layer = None
    m7_written = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        keyword = words[0] if words else ""
        if section is None:
            if keyword == "PIN":
                section = "PIN"
            elif keyword == "OBS":
                section = "OBS"
            output.append(line)
            layer = None
            continue
        if keyword == "END" and (section == "OBS" or (len(words) == 2 and section == "PIN")):
            if section == "OBS" and not m7_written:
                output.extend(m7_block(obstruction_boxes))
                m7_written = True
            section = None
            output.append(line)
            continue
        if keyword == "LAYER":
            layer = words[1]
            if section == "OBS" and layer == LAYER:
                output.extend(m7_block(obstruction_boxes))
                m7_written = True
                continue
        elif keyword == "RECT":
            match = RECT.match(line)
            if not match:
                raise DefError(f"LEF line {number} is not read: {line.strip()}")
            if layer == LAYER:
                if section == "PIN":
                    pin_shapes_um.append([float(value) for value in match.groups()])
                else:
                    continue
        elif keyword in ("POLYGON", "VIA", "PATH") and layer == LAYER:
            raise DefError(f"LEF line {number}: {keyword} on {LAYER} is not read")
        elif section == "OBS" and layer == LAYER and keyword:
            raise DefError(f"LEF line {number} is not read: {line.strip()}")
        output.append(line)
    if not m7_written:
        raise DefError("the LEF has no OBS section")
    return output, pin_shapes_um


def m7_block(boxes):
    block = [f"    LAYER {LAYER} ;\n"]
    for box in boxes:
        block.append("     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box))
    return block


def obstruction_of(lines):
    """M7 obstruction boxes of an abstract."""
    boxes = []
    section = None
    layer = None
    for line in lines:
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "OBS":
            section = "OBS"
        elif keyword == "END" and section == "OBS":
            section = None
        elif section == "OBS" and keyword == "LAYER":
            layer = words[1]
        elif section == "OBS" and layer == LAYER and keyword == "RECT":
            boxes.append([float(value) for value in RECT.match(line).groups()])
    return boxes


# ------------------------------------------------------------------------------
# Abstract writing
# ------------------------------------------------------------------------------

def write_abstract(arguments):
    """The abstract with the M7 obstruction replaced by the die less the channels."""
    failures = []
    try:
        layout = read_def(arguments.def_file, read_tech(arguments.tech_lef))
        spans = channel_spans(layout)

        # The die's own coordinates become the abstract's, which start at 0.
        die = layout["die"]
        origin_x, origin_y = die[0], die[1]
        boxes = []
        left = die[0]
        for span in spans + [[die[2], die[2]]]:
            if span[0] > left:
                boxes.append([left - origin_x, die[1] - origin_y, span[0] - origin_x, die[3] - origin_y])
            left = span[1]

        with open(arguments.lef) as lef:
            lines = lef.readlines()
        output, pins = rewrite_lef(lines, boxes)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"lef_m7_obstruction: FAIL, {error}")
        return 1

    # Share of the die width and of the M7 tracks
    width = die[2] - die[0]
    reserved = sum(span[1] - span[0] for span in spans)
    tracks = layout["tracks"]
    reserved_tracks = sum(tracks_inside(tracks, span, layout["width"]) for span in spans)
    needed_tracks = math.ceil(len(tracks) * RESERVED_SHARE)
    print(f"channels         {len(spans)}")
    print(f"channel widths   {', '.join(sorted({f'{span[1] - span[0]:.3f}' for span in spans}))} um")
    print(f"reserved width   {reserved:.3f} of {width:.3f} um ({reserved / width:.4f})")
    print(f"reserved tracks  {reserved_tracks} of {len(tracks)} (at least {needed_tracks})")
    if reserved < width * RESERVED_SHARE:
        failures.append(f"the channels take {reserved / width:.4f} of the width, under one third")
    if reserved_tracks < needed_tracks:
        failures.append(f"the channels hold {reserved_tracks} M7 tracks, under {needed_tracks}")

    # Shapes of the abstract and of the layout
    obstructions = obstruction_of(output)
    in_abstract = [box for box in pins + obstructions
                   if any(overlaps([box[0] + origin_x, 0, box[2] + origin_x, 0], span) for span in spans)]
    in_layout = [box for box in layout["shapes"]
                 if box[1] < die[3] and box[3] > die[1] and any(overlaps(box, span) for span in spans)]
    print(f"M7 obstructions  {len(obstructions)}, M7 pin shapes {len(pins)}, in channels {len(in_abstract)}")
    print(f"layout M7 shapes {len(layout['shapes'])}, in channels {len(in_layout)}")
    for box in in_abstract[:10]:
        failures.append("abstract M7 shape in a channel: {:.3f} {:.3f} {:.3f} {:.3f}".format(*box))
    for box in in_layout[:10]:
        failures.append("layout M7 shape in a channel: {:.3f} {:.3f} {:.3f} {:.3f}".format(*box))
    if len(in_abstract) + len(in_layout) > 20:
        failures.append(f"{len(in_abstract) + len(in_layout)} shapes in channels in all")

    if failures:
        for failure in failures:
            print(f"MISS  {failure}")
        print("lef_m7_obstruction: FAIL")
        return 1
    with open(arguments.output, "w") as lef:
        lef.writelines(output)
    print("lef_m7_obstruction: PASS")
    return 0


# ------------------------------------------------------------------------------
# Check of a written abstract
# ------------------------------------------------------------------------------

def check_abstract(arguments):
    """The abstract's M7 against the routed layout and its reserved channels."""
    failures = []
    try:
        layout = read_def(arguments.def_file, read_tech(arguments.tech_lef))
        spans = channel_spans(layout)
        with open(arguments.lef) as lef:
            lines = lef.readlines()
        obstructions = obstruction_of(lines)
        pins = rewrite_lef(lines, [])[1]
    except (DefError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"lef_m7_obstruction: FAIL, {error}")
        return 1
    if not spans:
        print("lef_m7_obstruction: FAIL, the routed DEF has no M7 channel")
        return 1

    # The abstract starts at 0, the layout at the die origin.
    die = layout["die"]
    cover = [[box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1]] for box in obstructions + pins]

    # Every routed M7 shape under an obstruction
    shapes = [[max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3])]
              for box in layout["shapes"]]
    shapes = [box for box in shapes if box[2] > box[0] and box[3] > box[1]]
    uncovered = [box for box in shapes if not covered(box, cover)]
    print(f"layout M7 shapes {len(shapes)}, outside the abstract's M7 obstruction {len(uncovered)}")
    for box in uncovered[:10]:
        failures.append("layout M7 shape not under an obstruction: {:.3f} {:.3f} {:.3f} {:.3f}".format(*box))

    # No obstruction over a channel
    blocking = [(box, span) for box in cover for span in spans
                if overlaps(box, span) and box[1] < die[3] and box[3] > die[1]]
    print(f"M7 obstructions  {len(obstructions)}, M7 pin shapes {len(pins)}, over a channel {len(blocking)}")
    for box, span in blocking[:10]:
        failures.append("M7 obstruction over the channel at x {:.3f} to {:.3f}: {:.3f} {:.3f} {:.3f} {:.3f}".format(
            *span, *box))

    # Channel share of the M7 tracks
    tracks = layout["tracks"]
    counts = [tracks_inside(tracks, span, layout["width"]) for span in spans]
    needed = math.ceil(len(tracks) * RESERVED_SHARE)
    print(f"channels         {len(spans)}, holding {sum(counts)} of {len(tracks)} M7 tracks (at least {needed})")
    if sum(counts) < needed:
        failures.append(f"the channels hold {sum(counts)} M7 tracks, under {needed}")

    if failures:
        for failure in failures:
            print(f"MISS  {failure}")
        print("lef_m7_obstruction: FAIL")
        return 1

    if arguments.table:
        write_table(arguments.table, arguments.run, die, spans, counts, len(tracks), needed)
    print("lef_m7_obstruction: PASS")
    return 0


def write_table(path, run, die, spans, counts, total, needed):
    rows = [[index, f"{span[0]:.3f}", f"{span[1]:.3f}", f"{span[1] - span[0]:.3f}", count]
            for index, (span, count) in enumerate(zip(spans, counts))]
    header = ["Channel", "x from (um)", "x to (um)", "Width (um)", "M7 tracks"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    text = (f"The {len(spans)} reserved M7 channels of the routed DEF of run {run} are given in the following "
            f"table. Each runs the full height of the die, from y {die[1]:.3f} to {die[3]:.3f} um, and x is "
            f"measured from the lower left corner of the die. Together they hold {sum(counts):,} of the "
            f"{total:,} vertical M7 tracks (at least {needed:,} are needed), counting a track when its "
            f"wire of default width lies wholly inside a channel.")
    with open(path, "w") as stream:
        stream.write(".. Generated by scripts/lef_m7_obstruction.py (make m7-table) from the abstract and the\n"
                     f".. routed DEF of run {run}. Do not edit.\n\n")
        stream.write(textwrap.fill(text, 100) + "\n\n")
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract, as written by the layout tool or as handed off")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the M7 blockages")
    parser.add_argument("--tech-lef", action="append", default=[], help="technology LEF for via shapes")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--output", help="abstract to write with the M7 obstruction replaced")
    target.add_argument("--check", action="store_true", help="check the M7 of a finished abstract")
    parser.add_argument("--table", help="with --check, channel table to write")
    parser.add_argument("--run", help="with --table, run that built the layout")
    arguments = parser.parse_args()
    if arguments.table and not (arguments.run and arguments.run.isdigit()):
        print("lef_m7_obstruction: FAIL, --table needs --run with the number of the run that built the layout")
        return 1
    return check_abstract(arguments) if arguments.check else write_abstract(arguments)


if __name__ == "__main__":
    sys.exit(main())

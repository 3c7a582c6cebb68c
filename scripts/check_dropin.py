#!/usr/bin/env python3
# ==============================================================================
# check_dropin.py: derivative layout against the release's drop-in points
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from types import SimpleNamespace

PAD_MASTER = "fakeram_256x128"
M7_RESERVED_SHARE = 1.0 / 3.0
STRAP_LAYERS = ("M8", "M9")

RECT = r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
PLACE = r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
SEGMENT = r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\bNEW) "
STRAP = re.compile(SEGMENT + r"(M[89]) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                   r"(?:\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|(\w+))[ \t]*;?[ \t]*$", re.M)

failures = []
units = 1000


def check(condition, text):
    print(("ok    " if condition else "MISS  ") + text)
    if not condition:
        failures.append(text)


def fail(text):
    sys.exit(f"check_dropin: {text}")


def um(value):
    return f"{value / units:.3f}"


def first(items):
    return f": {items[0]}" if items else ""


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(path, text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        fail(f"{path} has no {name} section")
    return text[text.index("\n", start + 1) + 1:end]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    layout = SimpleNamespace()

    header = text[:text.find("\nCOMPONENTS ")]
    units_line = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA " + RECT + " ;", header, re.M)
    tracks = re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", header, re.M)
    if not units_line or not die or len(tracks) != 1 or len(re.findall(r"^TRACKS X .*\bM7\b", header, re.M)) != 1:
        fail(f"{path} lacks UNITS, a DIEAREA rectangle or a single TRACKS X line on M7")
    layout.dbu = int(units_line.group(1))
    layout.die = tuple(map(int, die.groups()))
    layout.m7_tracks = tuple(map(int, tracks[0]))

    # Signal pins are read with one shape in orientation N, as the flow writes
    # them. Any other form stops the check.
    layout.pins = {}
    for statement in re.split(r";[ \t]*\n", section(path, text, "PINS") + "\n"):
        if not statement.strip() or "+ SPECIAL" in statement:
            continue
        name = re.match(r"\s*- (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) " + RECT, statement)
        place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N$", statement.rstrip())
        if not name or len(shapes) > 1 or len(shapes) != statement.count("+ LAYER") \
                or len(place) != len(re.findall(r"\+ (?:PLACED|FIXED|COVER)\b", statement)):
            fail(f"unparsed pin in {path}: {statement.strip().splitlines()[0]}")
        layout.pins[name.group(1)] = None
        if shapes and place:
            (x, y), (x0, y0, x1, y1) = map(int, place[0]), map(int, shapes[0][1:])
            layout.pins[name.group(1)] = (shapes[0][0], (x + x0, y + y0, x + x1, y + y1))

    components = section(path, text, "COMPONENTS")
    pads = re.findall(rf"^\s*- (\S+) {PAD_MASTER} [^;]*?" + PLACE, components, re.M)
    if not pads or len(pads) != components.count(f" {PAD_MASTER} "):
        fail(f"{path} has no {PAD_MASTER} macros, or one unplaced or unparsed")
    layout.pads = {name.replace("\\", ""): (int(x), int(y), orient) for name, x, y, orient in pads}

    blockages = section(path, text, "BLOCKAGES")
    channels = re.findall(r"^\s*- LAYER M7 RECT " + RECT + " ;", blockages, re.M)
    if not channels or len(channels) != len(re.findall(r"^\s*- LAYER M7\b", blockages, re.M)):
        fail(f"{path} has no M7 blockages, or one that is not a single rectangle")
    layout.channels = sorted(tuple(map(int, rect)) for rect in channels)

    # A strap is kept as its net, layer, width and position across its
    # direction, because a larger die only lengthens it.
    layout.straps = set()
    chunks = re.split(r"^\s*- (\S+)", section(path, text, "SPECIALNETS"), flags=re.M)
    for net, chunk in zip(chunks[1::2], chunks[2::2]):
        shapes = STRAP.findall(chunk)
        if len(shapes) != len(re.findall(SEGMENT + "M[89] ", chunk)):
            fail(f"{path} has an unparsed M8 or M9 shape in {net}")
        for layer, width, x0, y0, x1, y1, via in shapes:
            if not via and x1 not in ("*", x0) and y1 not in ("*", y0):
                fail(f"{path} has a diagonal strap in {net}")
            if not via:
                axis, position = ("x", x0) if x1 in ("*", x0) else ("y", y0)
                layout.straps.add((net, layer, int(width), axis, int(position)))
    if {strap[1] for strap in layout.straps} != set(STRAP_LAYERS):
        fail(f"{path} has no straps on M8 or M9")
    return layout


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def on_edge(layout, side):
    x0, y0, x1, y1 = layout.die
    names = []
    for name, pin in layout.pins.items():
        if pin:
            left, bottom, right, top = pin[1]
            distances = {"north": y1 - top, "south": bottom - y0, "west": left - x0, "east": x1 - right}
            names += [name] if min(distances, key=distances.get) == side else []
    return names


def pin_text(pin):
    layer, (x0, y0, x1, y1) = pin
    return f"{layer} {um(x1 - x0)} x {um(y1 - y0)} um at ({um((x0 + x1) / 2)}, {um((y0 + y1) / 2)})"


def check_outline(reference, derivative):
    (rx0, ry0, rx1, ry1), (dx0, dy0, dx1, dy1) = reference.die, derivative.die
    check((dx0, dy0) == (rx0, ry0) and dx1 >= rx1 and dy1 >= ry1, f"die grows only east and north from "
          f"({um(rx0)}, {um(ry0)}) (die {um(rx1 - rx0)} x {um(ry1 - ry0)} -> {um(dx1 - dx0)} x {um(dy1 - dy0)} um)")


def check_edge_pins(reference, derivative, side):
    shift = derivative.die[3] - reference.die[3] if side == "north" else 0
    names = on_edge(reference, side)
    wrong = []
    for name in names:
        layer, (x0, y0, x1, y1) = reference.pins[name]
        wanted, found = (layer, (x0, y0 + shift, x1, y1 + shift)), derivative.pins.get(name)
        if found != wanted:
            wrong.append(f"{name} {pin_text(found) if found else 'missing'}, not {pin_text(wanted)}")
    wrong += [f"{name} not in release 1.1" for name in on_edge(derivative, side) if name not in reference.pins]
    place = "on the north edge" if side == "north" else f"at y = {um(reference.die[1])}"
    check(names and not wrong, f"{side} pins keep layer, size and x, {place} "
          f"({len(names)} pins, {len(wrong)} differ{first(wrong)})")


def check_west_pins(reference, derivative):
    names, west = on_edge(reference, "west"), on_edge(derivative, "west")
    off = sorted(set(names) ^ set(west))
    common = [name for name in names if name in west]
    order = [sorted(common, key=lambda name: (-sum(layout.pins[name][1][1::2]), name))
             for layout in (reference, derivative)]
    swapped = [f"{found} at position {k}, where release 1.1 has {wanted}"
               for k, (wanted, found) in enumerate(zip(*order)) if wanted != found]
    check(names and not off and not swapped,
          f"west pins on the west edge in release 1.1's order from north to south ({len(names)} pins, "
          f"{len(off)} off the edge or new{first(off)}, {len(swapped)} out of order{first(swapped)})")


def check_pads(reference, derivative):
    moved = [f"{name} not in release 1.1" for name in derivative.pads if name not in reference.pads]
    for name, (x, _, orient) in sorted(reference.pads.items()):
        found = derivative.pads.get(name)
        if not found or (found[0], found[2]) != (x, orient):
            where = f"at x {um(found[0])} um {found[2]}" if found else "missing"
            moved.append(f"{name} {where}, not {um(x)} um {orient}")
    check(not moved, f"pad macros keep x and orientation ({len(reference.pads)} macros, "
          f"{len(moved)} moved{first(moved)})")


def tracks_in(tracks, channel):
    start, count, step = tracks
    return sum(1 for k in range(count) if channel[0] <= start + k * step <= channel[2])


def check_channels(reference, derivative):
    (start, _, pitch), (derivative_start, total, derivative_pitch) = reference.m7_tracks, derivative.m7_tracks
    old, new = reference.channels, derivative.channels

    # Growing by an odd number of tracks keeps the centre only to half a track.
    moved = [f"{len(new)} channels, not {len(old)}"] if len(new) != len(old) else []
    uneven = []
    for k, (before, after) in enumerate(zip(old, new)):
        if after[1] > derivative.die[1] or after[3] < derivative.die[3]:
            moved.append(f"channel {k} short of the full die height")
        elif abs(after[0] + after[2] - before[0] - before[2]) > pitch or after[0] > before[0] or after[2] < before[2]:
            moved.append(f"channel {k} centre {um((before[0] + before[2]) / 2)} -> {um((after[0] + after[2]) / 2)} um")
        growth = (after[2] - after[0]) - (before[2] - before[0])
        if growth < 0 or growth % pitch:
            uneven.append(f"channel {k} {um(before[2] - before[0])} -> {um(after[2] - after[0])} um")
    check(not moved, f"M7 channels at full die height keep their centres to half a track and cover release 1.1's "
          f"({len(old)} channels, {len(moved)} moved{first(moved)})")

    same_grid = derivative_pitch == pitch and (derivative_start - start) % pitch == 0
    counts = ["/".join(str(n) for n in sorted({tracks_in(layout.m7_tracks, channel) for channel in layout.channels}))
              for layout in (reference, derivative)]
    check(same_grid and not uneven, f"M7 channels grow by whole tracks of release 1.1's grid (pitch {um(pitch)} -> "
          f"{um(derivative_pitch)} um, {counts[0]} -> {counts[1]} tracks, {len(uneven)} uneven{first(uneven)})")

    reserved = sum(tracks_in(derivative.m7_tracks, channel) for channel in new)
    check(reserved >= M7_RESERVED_SHARE * total - 1e-9,
          f"M7 reservation {reserved} of {total} tracks ({reserved / total:.4f}, at least 1/3)")


# New straps are accepted only past the release's die and on its most
# common pitch, where the top's grid continues.
def check_straps(reference, derivative):
    positions = defaultdict(list)
    for strap in sorted(reference.straps):
        positions[strap[:4]].append(strap[4])
    gaps = {layer: Counter() for layer in STRAP_LAYERS}
    for group, values in positions.items():
        gaps[group[1]].update(b - a for a, b in zip(values, values[1:]))
    pitches = {layer: gap.most_common(1)[0][0] for layer, gap in gaps.items() if gap}

    def describe(strap, state):
        return f"{strap[0]} {strap[1]} {um(strap[2])} um wide at {strap[3]} {um(strap[4])} um {state}"

    missing = [describe(strap, "missing") for strap in sorted(reference.straps - derivative.straps)]
    extra = []
    for strap in sorted(derivative.straps - reference.straps):
        pitch = pitches.get(strap[1])
        beyond = strap[4] > (reference.die[2] if strap[3] == "x" else reference.die[3])
        if not (beyond and pitch and any((strap[4] - p) % pitch == 0 for p in positions[strap[:4]])):
            extra.append(describe(strap, "is new"))
    layer_pitches = ", ".join(f"{layer} {um(pitch)}" for layer, pitch in pitches.items())
    check(not missing and not extra,
          f"M8 and M9 straps keep release 1.1's pitch ({layer_pitches} um) and positions ({len(reference.straps)} "
          f"in release 1.1, {len(derivative.straps)} here, {len(missing)} missing, {len(extra)} new"
          f"{first(missing + extra)})")


def main():
    global units
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF of the release layout")
    parser.add_argument("--derivative", required=True, help="DEF of the derivative layout")
    arguments = parser.parse_args()

    reference = read_def(arguments.reference)
    derivative = read_def(arguments.derivative)
    if derivative.dbu != reference.dbu:
        fail(f"database units differ ({reference.dbu} and {derivative.dbu})")
    units = reference.dbu

    print(f"check_dropin: {arguments.derivative} against {arguments.reference}")
    check_outline(reference, derivative)
    check_edge_pins(reference, derivative, "north")
    check_edge_pins(reference, derivative, "south")
    check_west_pins(reference, derivative)
    check_pads(reference, derivative)
    check_channels(reference, derivative)
    check_straps(reference, derivative)

    if failures:
        print(f"check_dropin: {len(failures)} drop-in points missed")
        sys.exit(1)
    print("check_dropin: all drop-in points met")


main()

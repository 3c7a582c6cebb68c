#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: floorplan, scan and layer targets of the layout
# ==============================================================================

import argparse
import glob
import re
import sys
from collections import defaultdict

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
MACRO_ORIENTS = {"N", "FN"}
CHAIN_COUNT = 24
CHAIN_LIMIT = 600
TOP_SIGNAL_LAYER = 7
M7_RESERVED_SHARE = 1.0 / 3.0
SLVT_LIMIT = 0.28
M7_HALF_WIDTH_NM = 16
TAP_DISTANCE_UM = 25.0

failures = []


def check(condition, text):
    print(("ok    " if condition else "MISS  ") + text)
    if not condition:
        failures.append(text)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# The x extent of the M7 metal of each via that has some, in microns.
def read_lef_vias(paths):
    extents = {}
    for path in paths:
        via = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA":
                    via = words[1]
                elif via is None:
                    continue
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == "M7":
                    extents[via] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return extents


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.vias = {}
        self.nets = {}
        self.wired_layers = set()
        self.m7_signal = []


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def unescape(name):
    return name.replace("\\", "")


# The x extents of the M7 wires, patches and vias of one routed net.
def m7_spans(statement, via_extents, dbu, half_width):
    spans = []
    for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        coordinates = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split("RECT")[0]):
            previous = coordinates[-1] if coordinates else (0, 0)
            coordinates.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if not coordinates:
            continue
        patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", segment)
        via = re.search(r"\)\s+(\w+)(?:\s+[NSEWF]{1,2})?\s*(?:\+.*)?;?$", segment.strip())
        x = coordinates[-1][0]
        if layer == "M7" and patch:
            spans.append((x + int(patch.group(1)), x + int(patch.group(3))))
        elif layer == "M7" and len(coordinates) >= 2:
            xs = [point[0] for point in coordinates]
            spans.append((min(xs) - half_width, max(xs) + half_width))
        if via and via.group(1) in via_extents:
            left, right = via_extents[via.group(1)]
            spans.append((x + round(left * dbu), x + round(right * dbu)))
    return spans


# The x extent of a DEF via's M7 metal, from its rectangles or from its
# generated rows and columns of cuts, in database units.
def def_via_m7_extent(statement):
    rects = re.findall(r"RECT M7 \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", statement)
    if rects:
        return min(int(left) for left, _ in rects), max(int(right) for _, right in rects)
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
    if not layers or "M7" not in (layers.group(1), layers.group(2)):
        return None
    rule = re.search(r"CUTSIZE (\d+) \d+ .*CUTSPACING (\d+) \d+ .*ENCLOSURE (\d+) \d+ (\d+) \d+ .*ROWCOL \d+ (\d+)",
                     statement)
    if not rule or "ORIGIN" in statement or "OFFSET" in statement:
        sys.exit(f"check_floorplan: unparsed M7 via {statement.split()[1]}")
    cut, spacing, bottom, top, columns = (int(value) for value in rule.groups())
    enclosure = bottom if layers.group(1) == "M7" else top
    width = columns * cut + (columns - 1) * spacing + 2 * enclosure
    return -(width // 2), width - width // 2


def read_def(path, via_extents=None):
    layout = Layout()
    via_extents = dict(via_extents) if via_extents is not None else None
    with open(path) as handle:
        lines = handle.read().splitlines()

    section = None
    body = []
    sections = defaultdict(list)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
                section = words[0]
                body = []
            elif words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout.die = numbers[:4]
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                layout.rows.append((words[1], x, y, x + count * step))
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            sections[section] = body
            section = None
        else:
            body.append(line)

    for statement in statements(sections["VIAS"]):
        found = re.match(r"\s*-\s+(\S+)", statement)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if found and layers:
            layout.vias[found.group(1)] = {layers.group(1), layers.group(2)}
        if found and via_extents is not None:
            extent = def_via_m7_extent(statement)
            if extent:
                via_extents[found.group(1)] = (extent[0] / layout.dbu, extent[1] / layout.dbu)

    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        layout.components[unescape(words[1])] = (words[2], location)

    for statement in statements(sections["PINS"]):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        layout.pins[unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "net": unescape(net.group(1)) if net else None,
            "special": "+ SPECIAL" in statement,
        }

    for statement in statements(sections["BLOCKAGES"]):
        found = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if found:
            layout.blockages.append((found.group(1), *[int(found.group(k)) for k in range(2, 6)]))

    for statement in statements(sections["SPECIALNETS"]):
        for segment in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            words = segment.replace("+ SHAPE", "").split()
            if len(words) < 2:
                continue
            layer, width = words[0], int(words[1])
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            via = re.search(r"\)\s+(\w+)\s*$", segment.strip())
            coordinates = []
            for x, y in points:
                previous = coordinates[-1] if coordinates else (0, 0)
                coordinates.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if via and via.group(1) in layout.vias and coordinates:
                layout.special.append(("via", layout.vias[via.group(1)], coordinates[-1], 0))
            elif len(coordinates) >= 2:
                layout.special.append(("wire", {layer}, coordinates, width))

    for statement in statements(sections["NETS"]):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layout.nets[name] = [(unescape(inst), pin) for inst, pin in pins]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
            layout.wired_layers.add(layer)
        if via_extents is not None and ("M7" in statement or "VIA" in statement):
            layout.m7_signal += m7_spans(statement, via_extents, layout.dbu, M7_HALF_WIDTH_NM * layout.dbu // 1000)
    return layout


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def size(masters, master_name, orient):
    master = masters[master_name]
    if orient in ("W", "E", "FW", "FE"):
        return master.height, master.width
    return master.width, master.height


def check_outline(floorplan, masters):
    dbu = floorplan.dbu
    left = min(row[1] for row in floorplan.rows)
    bottom = min(row[2] for row in floorplan.rows)
    right = max(row[3] for row in floorplan.rows)
    top = max(row[2] for row in floorplan.rows) + round(0.27 * dbu)
    width, height = (right - left) / dbu, (top - bottom) / dbu

    area = 0.0
    for master_name, _ in floorplan.components.values():
        master = masters[master_name]
        area += master.width * master.height
    utilization = area / (width * height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.3f} (target {UTILIZATION}, core {width:.2f} x {height:.2f} um)")
    aspect = width / height
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core aspect {aspect:.3f} (target {ASPECT})")


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master_name, location) in layout.components.items():
        if masters[master_name].kind.startswith("BLOCK") and location:
            width, height = size(masters, master_name, location[2])
            x, y = location[0], location[1]
            boxes[name] = (x, y, x + round(width * layout.dbu), y + round(height * layout.dbu), location[2])
    return boxes


def check_macros(layout, masters, boxes):
    check(len(boxes) == 44, f"{len(boxes)} macros placed (44 expected)")
    bad = [name for name, box in boxes.items() if box[4] not in MACRO_ORIENTS]
    check(not bad, f"macro orientation N or FN ({len(bad)} others{': ' + bad[0] if bad else ''})")

    halo = round(HALO_UM * layout.dbu) - 1
    intruders = []
    grid = defaultdict(list)
    tile = 20 * layout.dbu
    for name, box in boxes.items():
        for gx in range((box[0] - halo) // tile, (box[2] + halo) // tile + 1):
            for gy in range((box[1] - halo) // tile, (box[3] + halo) // tile + 1):
                grid[(gx, gy)].append(box)
    unplaced = 0
    for name, (master_name, location) in layout.components.items():
        if name in boxes:
            continue
        if location is None:
            unplaced += 1
            continue
        width, height = size(masters, master_name, location[2])
        x0, y0 = location[0], location[1]
        x1, y1 = x0 + round(width * layout.dbu), y0 + round(height * layout.dbu)
        for box in grid.get((x0 // tile, y0 // tile), []) + grid.get((x1 // tile, y1 // tile), []):
            if x1 > box[0] - halo and x0 < box[2] + halo and y1 > box[1] - halo and y0 < box[3] + halo:
                intruders.append(name)
                break
    check(unplaced == 0, f"every cell placed ({unplaced} unplaced)")
    check(not intruders, f"no cell inside a {HALO_UM} um macro halo ({len(intruders)} inside"
          f"{': ' + intruders[0] if intruders else ''})")


def check_pins(layout):
    x0, y0, x1, y1 = layout.die
    wrong = []
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(distances, key=distances.get)
        wanted = "north" if name.startswith("n_") else "south" if name.startswith("s_") else "west"
        if edge != wanted:
            wrong.append(f"{name} on the {edge} edge")
    check(not wrong, f"pin sides: n_* north, s_* south, others west ({len(wrong)} wrong"
          f"{': ' + wrong[0] if wrong else ''})")


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer or "")
    return int(found.group(1)) if found else None


def check_layers(layout, flow_dir):
    settings = []
    for path in sorted(glob.glob(f"{flow_dir}/*.tcl")):
        with open(path) as script:
            for line in script:
                found = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", line)
                if found:
                    settings.append((path, layer_number(found.group(2))))
    check(bool(settings), f"the flow sets its signal routing layers ({len(settings)} settings found)")
    high = [path for path, top in settings if top > TOP_SIGNAL_LAYER]
    check(not high, f"signal routing set to M1..M{TOP_SIGNAL_LAYER} in every stage ({len(high)} above)")

    pins_high = [name for name, pin in layout.pins.items()
                 if not pin["special"] and (layer_number(pin["layer"]) or 99) > TOP_SIGNAL_LAYER]
    check(not pins_high, f"signal pins on M{TOP_SIGNAL_LAYER} or below ({len(pins_high)} above)")
    wires_high = [layer for layer in layout.wired_layers if layer_number(layer) > TOP_SIGNAL_LAYER]
    check(not wires_high, f"signal wires on M{TOP_SIGNAL_LAYER} or below ({', '.join(sorted(wires_high)) or 'none above'})")


def check_m7_reservation(layout, routed):
    x0, y0, x1, y1 = layout.die
    channels = [block for block in layout.blockages if block[0] == "M7"]
    full = [block for block in channels if block[2] <= y0 and block[4] >= y1]
    check(len(full) == len(channels) and channels, f"M7 reservation: {len(channels)} channels, all full height")
    reserved = sum(block[3] - block[1] for block in full)
    share = reserved / (x1 - x0)
    check(share >= M7_RESERVED_SHARE - 0.005, f"M7 reservation covers {share:.3f} of the die width (target 1/3)")

    intruders = 0
    for kind, layers, coordinates, width in layout.special:
        if "M7" not in layers:
            continue
        if kind == "via":
            xs = [coordinates[0], coordinates[0]]
        else:
            xs = [min(point[0] for point in coordinates) - width // 2,
                  max(point[0] for point in coordinates) + width // 2]
        for block in full:
            if xs[1] > block[1] and xs[0] < block[3]:
                intruders += 1
                break
    pins_in = [name for name, pin in layout.pins.items()
               if pin["layer"] == "M7" and pin["location"]
               and any(block[1] < pin["location"][0] < block[3] for block in full)]
    check(intruders == 0 and not pins_in,
          f"nothing of the block on M7 in the reserved channels ({intruders} grid shapes, {len(pins_in)} pins)")

    if routed:
        inside = [span for span in layout.m7_signal
                  if any(span[1] > block[1] and span[0] < block[3] for block in full)]
        check(layout.m7_signal and not inside,
              f"no signal wire or via on M7 in the reserved channels ({len(inside)} of "
              f"{len(layout.m7_signal)} M7 shapes inside{f', first at x {inside[0][0] / layout.dbu:.3f} um' if inside else ''})")


def check_taps(layout, masters):
    taps_by_row = defaultdict(list)
    rows_by_y = defaultdict(list)
    for row in layout.rows:
        rows_by_y[row[2]].append(row)
    for name, (master_name, location) in layout.components.items():
        if masters[master_name].kind == "CORE WELLTAP" and location:
            for row in rows_by_y.get(location[1], []):
                if row[1] <= location[0] < row[3]:
                    taps_by_row[row[0]].append(location[0])
    reach = TAP_DISTANCE_UM * layout.dbu
    bare = []
    far = []
    short = 0
    for row in layout.rows:
        taps = sorted(taps_by_row.get(row[0], []))
        if row[3] - row[1] < reach:
            short += 1
        if not taps:
            bare.append(row[0])
            continue
        gaps = [taps[0] - row[1]] + [b - a for a, b in zip(taps, taps[1:])] + [row[3] - taps[-1]]
        if max(gaps) > 2 * reach:
            far.append(row[0])
    check(not bare, f"a tap in every row segment ({len(layout.rows)} segments, {short} shorter than "
          f"{TAP_DISTANCE_UM:.0f} um, {len(bare)} without a tap{': ' + bare[0] if bare else ''})")
    check(not far, f"taps at most {2 * TAP_DISTANCE_UM:.0f} um apart along every row ({len(far)} rows wider)")


def check_scan(layout, masters):
    pin_to_net = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            pin_to_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}

    def master_of(inst):
        return layout.components[inst][0]

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("net") == net and pin in ("clk", "pclk", "test_mode"):
                    return ("PIN", pin)
                continue
            if masters[master_of(inst)].pins.get(pin) == "OUTPUT":
                return (inst, pin)
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
        return None

    def clock_root(inst):
        net = pin_to_net.get((inst, "CLK"))
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = master_of(source[0])
            if master.startswith("ICG"):
                net = pin_to_net.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pin_to_net.get((source[0], "A"))
            else:
                return None
        return None

    buffer_cell = re.compile(r"(BUF|HB|INV)")

    # Repair may put buffers and inverters between chain stages, deep inside
    # the buffer tree of a flop with a large fanout.
    def scan_loads(net, depth=0):
        found = []
        for inst, pin in layout.nets.get(net, []):
            if inst in scan_flops and pin == "SI":
                found.append(inst)
            elif inst != "PIN" and pin == "A" and buffer_cell.match(master_of(inst)) and depth < 32:
                found += scan_loads(pin_to_net.get((inst, "Y")), depth + 1)
        return found

    def source_through_buffers(net):
        for _ in range(32):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN" or not buffer_cell.match(master_of(source[0])):
                return source
            net = pin_to_net.get((source[0], "A"))
        return None

    sequential = re.compile(r"(SDF|DFF|DHL|DLL)")

    # Flops within four gates of a data pin.
    def data_sources(net):
        sources = set()
        front = [net]
        for _ in range(4):
            following = []
            for net in front:
                source = driver(net) if net else None
                if source is None or source[0] == "PIN":
                    continue
                if sequential.match(master_of(source[0])):
                    sources.add(source[0])
                    continue
                following += [pin_to_net.get((source[0], pin)) for pin, direction
                              in masters[master_of(source[0])].pins.items() if direction == "INPUT"]
            front = following
        return sources

    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    seen = set()
    lengths = []
    problems = []
    for index in range(CHAIN_COUNT):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while net:
            loads = scan_loads(net)
            if len(loads) != 1:
                if len(loads) > 1:
                    problems.append(f"chain {index} forks after {chain[-1] if chain else 'scan_in'}")
                break
            flop = loads[0]
            if flop in seen:
                problems.append(f"chain {index} passes {flop} twice")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_to_net.get((flop, "QN"))
        lengths.append(len(chain))
        if not chain:
            problems.append(f"chain {index} is empty")
            continue
        gate = source_through_buffers(port_net.get(f"scan_out[{index}]"))
        gate_sources = set()
        if gate and gate[0] != "PIN":
            gate_sources = {source_through_buffers(pin_to_net.get((gate[0], pin))) for pin in ("A", "B")}
        if (chain[-1], "QN") not in gate_sources or ("PIN", "test_mode") not in gate_sources:
            problems.append(f"scan_out[{index}] is not the chain end gated by test_mode")
        foreign = {clock_root(source) for source in data_sources(pin_to_net.get((chain[-1], "D")))}
        foreign.discard(clock_root(chain[-1]))
        if foreign:
            problems.append(f"chain {index} ends on {chain[-1]}, which takes data from {sorted(map(str, foreign))[0]}")
        clocks = {clock_root(flop) for flop in chain}
        wanted = {"pclk"} if index == 0 else {"clk"}
        if clocks != wanted:
            problems.append(f"chain {index} has clocks {sorted(str(clock) for clock in clocks)}, not {wanted.pop()}")

    floating = [flop for flop in scan_flops if (flop, "SE") not in pin_to_net]
    check(len(lengths) == CHAIN_COUNT and min(lengths) > 0,
          f"{CHAIN_COUNT} scan chains traced from scan_in to scan_out")
    check(max(lengths) <= CHAIN_LIMIT, f"longest chain {max(lengths)} flops (limit {CHAIN_LIMIT})")
    check(len(seen) == len(scan_flops), f"every scan flop on a chain ({len(seen)} of {len(scan_flops)})")
    check(not floating, f"every scan enable pin connected ({len(floating)} open)")
    check(not problems, f"chain ends gated and not fed from another clock, chain 0 on pclk and the others on clk ({len(problems)} faults"
          f"{': ' + problems[0] if problems else ''})")


# Taps, fillers and decaps carry no logic and are left out of the share.
def check_vt(layout, masters):
    physical = ("CORE WELLTAP", "CORE SPACER")
    core = [master for master, _ in layout.components.values() if masters[master].kind.startswith("CORE")]
    cells = [master for master in core if masters[master].kind not in physical]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    check(share <= SLVT_LIMIT, f"SLVT share {share:.3f} of {len(cells)} cells (limit {SLVT_LIMIT}, "
          f"{len(core) - len(cells)} taps, fillers and decaps left out)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's stage scripts")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, so its M7 wires are checked too")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed, read_lef_vias(arguments.lef) if arguments.routed else None)
    for layout in (floorplan, placed):
        missing = {master for master, _ in layout.components.values() if master not in masters}
        if missing:
            sys.exit(f"check_floorplan: no LEF for {sorted(missing)[0]}")
    if placed.die is None or not placed.rows or not placed.nets:
        sys.exit("check_floorplan: the placed DEF lacks its die, rows or nets")
    if arguments.routed and not placed.wired_layers:
        sys.exit("check_floorplan: the routed DEF has no signal wires")

    check_outline(floorplan, masters)
    boxes = macro_boxes(placed, masters)
    check_macros(placed, masters, boxes)
    check_pins(placed)
    check_taps(placed, masters)
    check_m7_reservation(placed, arguments.routed)
    check_layers(placed, arguments.flow)
    check_scan(placed, masters)
    check_vt(placed, masters)

    if failures:
        print(f"check_floorplan: {len(failures)} targets missed")
        sys.exit(1)
    print("check_floorplan: all targets met")


main()

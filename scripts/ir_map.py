#!/usr/bin/env python3
# ==============================================================================
# ir_map.py: static drop maps of both supply rails
# ==============================================================================

# Drawn with KLayout's image export, because the installed Python has no
# plotting package. Each tile shows the worst drop of the supply pins in it.

import argparse
import csv
import math
import os
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

NETS = ("VDD", "VSS")
PAD_MACRO = "fakeram_256x128"
PAD_INSTANCE = "u_pad_store.g_macro[{index}].u_sram.u_macro"

# Blue to red, one colour per bin
PALETTE = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xffffbf,
           0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026, 0x67001f]


def fail(message):
    print(f"ir_map: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_macro_sizes(lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        macro = None
        with open(lef_path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if PAD_MACRO not in sizes:
        fail(f"no LEF gives the SIZE of {PAD_MACRO}")
    return sizes


def read_floorplan(def_path, sizes):
    """Die box and the box of every macro instance, in um."""
    units = None
    die = None
    placed = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in words if word.lstrip("-").isdigit()][:4]
            elif words[0] == "-" and len(words) > 2 and words[2] in sizes and "(" in words:
                at = words.index("(")
                placed.append((words[1].replace("\\", ""), words[2], float(words[at + 1]), float(words[at + 2])))
            elif words[0] == "SPECIALNETS":
                break
    if units is None or die is None or not any(master == PAD_MACRO for _name, master, _x, _y in placed):
        fail(f"{def_path} has no UNITS, DIEAREA or {PAD_MACRO} instance")
    macros = []
    for name, master, x, y in placed:
        width, height = sizes[master]
        macros.append((name, master, x / units, y / units, x / units + width, y / units + height))
    return [value / units for value in die], macros


def read_voltages(path, supply, ground):
    """Instance, pin position and drop (V) of each pin of one rail."""
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse: {','.join(row)}")
            points.append((x, y, volts if ground else supply - volts, row[0].replace("\\", "")))
    if not points:
        fail(f"{path} holds no pin")
    return points


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def add_text(cell, layer, text, x, y, size):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.font = 2
    cell.shapes(layer).insert(label)


def read_sources(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            fail(f"{path} gives no sources for {net}")
    return sources


def colour_bin(drop, scale_top):
    return min(len(PALETTE) - 1, int(len(PALETTE) * drop / scale_top)) if scale_top > 0 else 0


def draw(args, die, band, macros, drops, worst, scale_top, supply, sources, active):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR_MAP")
    bins = [layout.layer(100 + index, 0) for index in range(len(PALETTE))]
    outline = layout.layer(1, 0)
    band_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    source_layer = layout.layer(4, 0)
    active_layer = layout.layer(5, 0)

    width = die[2] - die[0]
    height = die[3] - die[1]
    gap = 40.0
    for offset_index, net in enumerate(NETS):
        x_offset = offset_index * (width + gap)
        tiles = {}
        for x, y, drop, _name in drops[net]:
            key = (int(x // args.tile), int(y // args.tile))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        # A macro's current meets the grid at one node, whose drop fills its box.
        if args.fill_macros:
            boxes = {name: (x1, y1, x2, y2) for name, _master, x1, y1, x2, y2 in macros}
            for _x, _y, drop, name in drops[net]:
                if name in boxes:
                    x1, y1, x2, y2 = boxes[name]
                    top.shapes(bins[colour_bin(drop, scale_top)]).insert(db.DBox(x_offset + x1, y1, x_offset + x2, y2))
        for (column, row), drop in tiles.items():
            x1 = x_offset + column * args.tile
            y1 = row * args.tile
            top.shapes(bins[colour_bin(drop, scale_top)]).insert(db.DBox(x1, y1, x1 + args.tile, y1 + args.tile))

        top.shapes(outline).insert(db.DBox(x_offset + die[0], die[1], x_offset + die[2], die[3]))
        for name, _master, x1, y1, x2, y2 in macros:
            layer = active_layer if name in active else outline
            top.shapes(layer).insert(db.DBox(x_offset + x1, y1, x_offset + x2, y2))
        top.shapes(band_layer).insert(db.DBox(x_offset + die[0], band[0], x_offset + die[2], band[1]))
        add_text(top, text_layer, "centre band", x_offset + 4, band[1] - 10, 7)
        for _layer, x, y in sources[net]:
            top.shapes(source_layer).insert(db.DBox(x_offset + x - 0.8, y - 0.8, x_offset + x + 0.8, y + 0.8))

        overall, in_band = worst[net]
        add_text(top, text_layer,
                 f"{net}: worst {overall[2] * 1000:.2f} mV ({100 * overall[2] / supply:.2f}%), "
                 f"in the band {in_band[2] * 1000:.2f} mV",
                 x_offset, height + 8, 8)

    # Colour scale
    step = scale_top / len(PALETTE)
    key_width = 2 * width / len(PALETTE)
    for index, layer in enumerate(bins):
        x1 = index * key_width
        top.shapes(layer).insert(db.DBox(x1, -30, x1 + key_width, -18))
        add_text(top, text_layer, f"{index * step * 1000:.1f}", x1, -42, 6)
    add_text(top, text_layer, f"{scale_top * 1000:.1f} mV", len(PALETTE) * key_width, -42, 6)
    caption = f"Tiles of {args.tile:g} um, worst pin drop in each, feed points in black"
    if active:
        caption += ", active macros outlined in black"
    add_text(top, text_layer, f"{caption}.", 0, -62, 6)
    add_text(top, text_layer, args.caption, 0, -74, 6)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("apply-text-trans", "true")
    view.clear_layers()
    colours = [(layer, colour, 0) for layer, colour in zip(bins, PALETTE)]
    colours += [(outline, 0x808080, 1), (band_layer, 0x000000, 1), (text_layer, 0x000000, 1),
                (source_layer, 0x000000, 0), (active_layer, 0x000000, 1)]
    for layer, colour, hollow in colours:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 3 if layer in (band_layer, active_layer) else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-10, -82, 2 * width + gap + 10, height + 25))
    view.save_image(args.output, args.pixels, int(args.pixels * (height + 107) / (2 * width + gap + 20)))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, one or more")
    parser.add_argument("--voltage-dir", required=True)
    parser.add_argument("--group", help="read NET.group_GROUP.voltage.csv, as make ir-bist writes them")
    parser.add_argument("--active", default="", help="pad macro indices to outline, comma separated")
    parser.add_argument("--fill-macros", action="store_true", help="fill each macro with its node's drop")
    parser.add_argument("--caption", default="From the sign-off IR run by scripts/ir_map.py (make ir-map).")
    parser.add_argument("--sources", required=True, help="TOML file with power.sources")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--tile", type=float, default=2.0)
    parser.add_argument("--pixels", type=int, default=1600)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, macros = read_floorplan(args.def_path, read_macro_sizes(args.lef))

    # The band lies between the two pad macro rows.
    middle = (die[1] + die[3]) / 2
    pads = [macro for macro in macros if macro[1] == PAD_MACRO]
    lower = [y2 for _name, _master, _x1, y1, _x2, y2 in pads if y1 < middle]
    upper = [y1 for _name, _master, _x1, y1, _x2, _y2 in pads if y1 >= middle]
    macro_names = {macro[0] for macro in macros}
    active = {PAD_INSTANCE.format(index=int(index)) for index in args.active.split(",") if index}
    unknown = sorted(active - macro_names)
    if unknown:
        fail(f"{unknown[0]} is not a macro of {args.def_path}")
    if not lower or not upper:
        fail("the pad macros do not form two rows")
    band = (max(lower), min(upper))

    drops = {}
    worst = {}
    for net in NETS:
        stem = f"{net}.group_{args.group}" if args.group else net
        drops[net] = read_voltages(os.path.join(args.voltage_dir, f"{stem}.voltage.csv"),
                                   args.supply, net == "VSS")
        overall = max(drops[net], key=lambda point: point[2])
        in_band = [point for point in drops[net] if band[0] <= point[1] <= band[1]]
        if not in_band:
            fail(f"no {net} pin in the centre band")
        band_worst = max(in_band, key=lambda point: point[2])
        worst[net] = (overall, band_worst)

        # The solver joins a macro's whole current at one node, so the cells
        # are reported apart from the macros.
        cells = [point for point in drops[net] if point[3] not in macro_names]
        cell_worst = max(cells, key=lambda point: point[2])
        macro_worst = max((point for point in drops[net] if point[3] in macro_names),
                          key=lambda point: point[2], default=None)
        for label, point in (("worst", overall), (f"band ({band[0]:.1f} to {band[1]:.1f} um)", band_worst),
                             ("cells", cell_worst), ("macros", macro_worst)):
            if point is None:
                continue
            print(f"ir_map: {net} {label}: {point[2] * 1000:.2f} mV ({100 * point[2] / args.supply:.2f}%) "
                  f"at ({point[0]:.1f}, {point[1]:.1f}) {point[3]}")

    scale_top = max(worst[net][0][2] for net in NETS)
    scale_top = math.ceil(scale_top * 1000) / 1000
    draw(args, die, band, macros, drops, worst, scale_top, args.supply, read_sources(args.sources), active)
    print(f"ir_map: wrote {args.output}")


if __name__ == "__main__":
    main()

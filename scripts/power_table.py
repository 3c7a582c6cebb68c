#!/usr/bin/env python3
# ==============================================================================
# power_table.py: sign-off power by component and by unit
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys
import textwrap
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
TOLERANCE_MW = 0.01

REGISTER = re.compile(r"(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
MACRO = re.compile(r"(fakeram|fakeregfile)")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|clock_balance)")
PHYSICAL = re.compile(r"(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")
ROUND_UNIT = re.compile(r"u_pad_gen\.g_unit\[(\d+)\]\.")
FILL_FIFO = "u_pad_gen.u_fill_fifo."

# Rows of the cells outside the units, by name at the top level. Spare cells
# and clock gates are sorted out before these, by name and by cell.
TOP_ROWS = (
    ("logic", "Top-level logic", re.compile(r"_\d+_$")),
    ("scan", "Scan output gates", re.compile(r"scan_out_gate_\d+$")),
    ("tree", "Clock tree buffers", CLOCK_TREE),
    ("gates", "Clock gates outside units", None),
    ("enables", "Buffers of gate enables", re.compile(r"clkgate_enable\d+$")),
    ("ports", "Port buffers", re.compile(r"(input\d+|output\d+|port_buffer_\w+|scan_out_buffer\d+)$")),
    ("repair", "Repair buffers", re.compile(r"(rebuffer\d+|load_slew\d+|wire\d+)$")),
    ("remap", "Repair logic (remapped)", re.compile(r"remap\d+$")),
    ("hold", "Hold buffers", re.compile(r"hold\d+$")),
    ("spare", "Spare cells", re.compile(r"spare_")),
    ("fill", "Fill, decap and tap cells", PHYSICAL),
)
OPTIONAL_ROWS = ("gates", "enables", "spare")


def fail(message):
    print(f"power_table: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------

def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path} is not a sign-off report with figures ({error})")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            fail(f"{path} has no usable figure {name} (read {value!r})")
        values[name] = float(value)
    return values


def read_instances(path):
    """Every instance with its cell and power in mW."""
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[index[0]] or not fields[index[1]]:
                fail(f"{path} line {number} is not read: {line.strip()}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                power = [1000 * float(fields[column]) for column in index[2:]]
            except ValueError:
                fail(f"{path} line {number} is not read: {line.strip()}")
            if not all(math.isfinite(value) for value in power):
                fail(f"{path} line {number} is not a finite power: {line.strip()}")
            if min(power) < 0:
                fail(f"{path} line {number} has a negative power: {line.strip()}")
            if abs(sum(power[:3]) - power[3]) > 1e-6:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if name in instances:
                fail(f"{path} line {number} repeats the instance {name}")
            instances[name] = {"cell": cell, "power": power}
    if not instances:
        fail(f"{path} has no instance rows")
    return instances


def read_clock_groups(path):
    """Power group (clock or sequential) of each instance of the clock network and the registers."""
    groups = {}
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
                groups[words[2]] = words[1]
            elif len(words) == 4 and words[0] == "CLOCK" and re.fullmatch(r"[\d.e+-]+ \d+", " ".join(words[2:])):
                pass
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path} line {number} is not read: {line.strip()}")
    if not finished or not groups:
        fail(f"{path} is cut short or lists no groups")
    return groups


# ------------------------------------------------------------------------------
# Gated registers from the netlist
# ------------------------------------------------------------------------------

STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^(){}\s]*)\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Every instance with its cell, and the clock pins of buffers, inverters, gates and registers."""
    cells = {}
    loads = {}
    outputs = {}
    with open(path) as stream:
        text = stream.read()
    body = text[text.find(";") + 1:text.rfind("endmodule")]
    if "endmodule" not in text or not body:
        fail(f"{path} holds no module")
    for statement in body.split(";"):
        if not statement.strip():
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            continue
        match = STATEMENT.fullmatch(statement)
        if not match:
            fail(f"{path}: statement not read: {' '.join(statement.split())[:120]}")
        cell, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        if PIN.sub("", pins).replace(",", "").strip():
            fail(f"{path}: connections of {name} not read")
        name = net_name(name)
        cells[name] = cell
        if REGISTER.match(cell):
            role = (("CLK", None),)
        elif CLOCK_GATE.match(cell):
            role = (("CLK", "GCLK"),)
        elif BUFFER.match(cell):
            role = (("A", "Y"),)
        else:
            continue
        for input_pin, output_pin in role:
            if input_pin not in connections:
                fail(f"{path}: {cell} {name} lacks pin {input_pin}")
            # A spare buffer's output is open, so it clocks nothing.
            if output_pin and output_pin not in connections:
                continue
            net = net_name(connections[input_pin])
            loads.setdefault(net, []).append((name, cell))
            if output_pin:
                outputs[name] = net_name(connections[output_pin])
    if not cells:
        fail(f"{path} holds no instances")
    return cells, loads, outputs


def gated_registers(loads, outputs):
    """Registers whose clock pin is reached from a gate output through buffers and inverters."""
    gated = set()
    pending = [outputs[name] for members in loads.values() for name, cell in members if CLOCK_GATE.match(cell)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, cell in loads.get(net, ()):
            if REGISTER.match(cell):
                gated.add(name)
            else:
                pending.append(outputs[name])
    return gated


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def kind_of(cell):
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "gate"
    if MACRO.match(cell):
        return "macro"
    return "other"


def row_of(name, cell):
    """Row key of an instance: a unit, a part of the pad generator, or a class at the top level."""
    if "." in name:
        unit = name.split(".", 1)[0]
        if not unit.startswith("u_"):
            fail(f"instance {name} lies in {unit}, which is not a unit")
        if unit == "u_pad_gen":
            if ROUND_UNIT.match(name):
                return "u_pad_gen:round"
            if name.startswith(FILL_FIFO):
                return "u_pad_gen:fifo"
            return "u_pad_gen:other"
        return unit
    if name.startswith("spare_"):
        return "spare"
    if CLOCK_GATE.match(cell):
        return "gates"
    for key, _, pattern in TOP_ROWS:
        if pattern is not None and pattern.match(name):
            return key
    fail(f"top-level instance {name} ({cell}) has a name prefix that no row takes")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows, rule_before=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    thin = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for number, row in enumerate(rows):
        if number in rule_before:
            lines.append(thin)
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 100) + "\n\n"


def mw(value):
    return f"{value:.2f}"


def folder_label(path):
    """The folder from its build directory on, so that a run from another checkout reads the same."""
    parts = os.path.normpath(path).split(os.sep)
    return "/".join(parts[parts.index("build"):]) if "build" in parts else os.path.normpath(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the block")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--run", required=True, help="run label, such as 'run 44'")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    figures = read_figures(need(os.path.join(args.signoff, "report.json")))
    instances = read_instances(need(os.path.join(args.signoff, "power", "instances.tsv")))
    groups = read_clock_groups(need(os.path.join(args.signoff, "power", "clocks.log")))
    netlist = need(os.path.join(args.signoff, "layout", "final.v"))
    try:
        macro_mw = tomllib.load(open(need(args.limits), "rb"))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{args.limits} gives no power.macro_mw ({error})")

    # Fixed SRAM figures
    macro_counts = {}
    for entry in instances.values():
        if MACRO.match(entry["cell"]):
            macro_counts[entry["cell"]] = macro_counts.get(entry["cell"], 0) + 1
    for cell in macro_counts:
        value = macro_mw.get(cell)
        if not isinstance(value, (int, float)) or value < 0:
            fail(f"{args.limits} gives no power.macro_mw figure for {cell}")
    fixed_mw = sum(count * macro_mw[cell] for cell, count in macro_counts.items())

    # Instance rows against the routed netlist. Fill, decap and tap cells
    # are left out of the netlist, so only they may have a row without it.
    cells, loads, outputs = read_netlist(netlist)
    unlisted = sorted(name for name in cells if name not in instances)
    if unlisted:
        fail(f"{len(unlisted)} instances of {netlist} have no row in instances.tsv, such as {unlisted[0]}")
    extra = sorted(name for name in instances if name not in cells and not PHYSICAL.match(name))
    if extra:
        fail(f"{len(extra)} instance rows are not in {netlist}, such as {extra[0]}")
    changed = sorted(name for name, cell in cells.items() if instances[name]["cell"] != cell)
    if changed:
        fail(f"{len(changed)} instances have another cell in {netlist}, such as {changed[0]}")

    # Power groups against the cell classes
    for name, group in groups.items():
        if name not in instances:
            fail(f"{name} of the {group} group in clocks.log has no row in instances.tsv")
    for name, entry in instances.items():
        kind = kind_of(entry["cell"])
        tree = "." not in name and CLOCK_TREE.match(name)
        expected = "clock" if kind == "gate" or tree else "sequential" if kind in ("register", "macro") else None
        if groups.get(name) != expected:
            fail(f"{name} ({entry['cell']}) is in the {groups.get(name)} power group, {expected} expected")

    # Components
    components = {key: [0.0, 0.0, 0.0] for key in ("clock", "sequential", "combinational", "macro")}
    for name, entry in instances.items():
        kind = kind_of(entry["cell"])
        key = groups.get(name, "combinational")
        if kind == "macro":
            key = "macro"
        components[key] = [total + value for total, value in zip(components[key], entry["power"][:3])]
    sums = {key: sum(values) for key, values in components.items()}
    sums["macro"] += fixed_mw
    columns = [sum(values[index] for values in components.values()) for index in range(3)]
    table_total = sum(columns) + fixed_mw
    checks = [("clock_power_mw", sums["clock"]), ("sequential_power_mw", sums["sequential"]),
              ("combinational_power_mw", sums["combinational"]), ("macro_power_mw", sums["macro"]),
              ("pad_power_mw", 0.0), ("internal_power_mw", columns[0]), ("switching_power_mw", columns[1]),
              ("leakage_power_mw", columns[2]), ("power_mw", table_total)]
    for figure, value in checks:
        if abs(figures[figure] - value) > TOLERANCE_MW:
            fail(f"{figure} is {figures[figure]:.4f} mW in the report, {value:.4f} mW from the instance rows")
    by_group = sum(figures[name] for name in FIGURES[4:])
    by_kind = sum(figures[name] for name in FIGURES[1:4]) + fixed_mw
    for label, value in (("clock, sequential, combinational, macro and pad", by_group),
                         ("internal, switching, leakage and the fixed SRAM figures", by_kind)):
        if abs(value - figures["power_mw"]) > TOLERANCE_MW:
            fail(f"{label} add up to {value:.4f} mW, power_mw is {figures['power_mw']:.4f} mW")

    # Units and top-level classes
    gated = gated_registers(loads, outputs)
    rows = {}
    round_units = set()
    for name, entry in instances.items():
        key = row_of(name, entry["cell"])
        kind = kind_of(entry["cell"])
        row = rows.setdefault(key, {"cells": 0, "register": 0, "gated": 0, "gate": 0, "mw": {}})
        row["cells"] += 1
        row["mw"][kind] = row["mw"].get(kind, 0.0) + entry["power"][3]
        if kind == "register":
            row["register"] += 1
            row["gated"] += name in gated
        elif kind == "gate":
            row["gate"] += 1
        match = ROUND_UNIT.match(name)
        if match:
            round_units.add(int(match.group(1)))
    if not round_units:
        fail("no round unit u_pad_gen.g_unit[k] found")

    def line(label, row):
        power = row["mw"]
        total = sum(power.values())
        share = f"{100 * row['gated'] / row['register']:.1f}" if row["register"] else "n/a"
        return [label, f"{row['cells']:,}", f"{row['register']:,}", share, mw(power.get("register", 0.0)),
                f"{row['gate']:,}", mw(power.get("gate", 0.0)), mw(power.get("other", 0.0)),
                mw(power.get("macro", 0.0)), mw(total)], total

    def unit_total(key):
        return sum(sum(rows[part]["mw"].values()) for part in rows if part.split(":")[0] == key)

    units = sorted({key.split(":")[0] for key in rows if key.startswith("u_")}, key=unit_total, reverse=True)
    table = []
    row_sum = 0.0
    for unit in units:
        parts = [(unit, f"``{unit}``")]
        if unit == "u_pad_gen":
            parts = [("u_pad_gen:round", f"``u_pad_gen`` round units ({len(round_units)})"),
                     ("u_pad_gen:fifo", "``u_pad_gen.u_fill_fifo``"),
                     ("u_pad_gen:other", "``u_pad_gen`` other")]
        for key, label in parts:
            if key not in rows:
                fail(f"no instance of {key}")
            cells, total = line(label, rows[key])
            table.append(cells)
            row_sum += total
    unit_rows = len(table)
    for key, label, _ in TOP_ROWS:
        if key not in rows and key in OPTIONAL_ROWS:
            continue
        if key not in rows:
            fail(f"no instance of the row '{label}'")
        cells, total = line(label, rows[key])
        table.append(cells)
        row_sum += total
    macro_total = sum(macro_counts.values())
    table.append(["Fixed SRAM figures", "", "", "", "", "", "", "", mw(fixed_mw), mw(fixed_mw)])
    row_sum += fixed_mw
    every = {"cells": len(instances), "register": sum(row["register"] for row in rows.values()),
             "gated": sum(row["gated"] for row in rows.values()), "gate": sum(row["gate"] for row in rows.values()),
             "mw": {}}
    for row in rows.values():
        for kind, value in row["mw"].items():
            every["mw"][kind] = every["mw"].get(kind, 0.0) + value
    every["mw"]["macro"] += fixed_mw
    table.append(line("Total", every)[0])

    print(f"power_table: table total {row_sum:.4f} mW, report power_mw {figures['power_mw']:.4f} mW")
    if abs(row_sum - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the rows add up to {row_sum:.4f} mW, not to the report's {figures['power_mw']:.4f} mW")

    # Component table
    component_rows = []
    labels = (("clock", "Clock network", "clock_power_mw"), ("sequential", "Registers", "sequential_power_mw"),
              ("combinational", "Combinational cells", "combinational_power_mw"),
              ("macro", "SRAM macros", "macro_power_mw"))
    for key, label, figure in labels:
        fixed = fixed_mw if key == "macro" else 0.0
        component_rows.append([label] + [mw(value) for value in components[key]]
                              + [mw(fixed), mw(sums[key]), mw(figures[figure]), f"``{figure}``"])
    component_rows.append(["Total"] + [mw(value) for value in columns] + [mw(fixed_mw), mw(table_total),
                                                                       mw(figures["power_mw"]), "``power_mw``"])
    component_rows.append(["Report"] + [mw(figures[name]) for name in FIGURES[1:4]] + ["", "", "", ""])

    # File
    folder = folder_label(args.signoff)
    share = 100 * every["gated"] / every["register"]
    counts = ", ".join(f"{count} {cell}" for cell, count in sorted(macro_counts.items()))
    generated = (f"Generated by scripts/power_table.py (make power-table) from the sign-off folder {folder} of "
                 f"{args.run} and the SRAM figures of {os.path.normpath(args.limits)}. Do not edit.")
    with open(args.output, "w") as stream:
        stream.write(textwrap.fill(generated, 100, initial_indent=".. ", subsequent_indent="   ") + "\n\n")
        stream.write(paragraph(
            f"The power of {args.run} at the sustained workload is given by component in the following table, "
            f"in mW. The rows are the power groups of the sign-off power report, and the columns are its kinds "
            f"of power, summed over the instance rows. The clock network holds the clock tree buffers and the "
            f"clock gates, and the registers are the flop and latch cells. The SRAM macros take their own "
            f"instance rows and the fixed figures of the specification ({counts}, {mw(fixed_mw)} mW), "
            f"which the sign-off adds because the SRAM views are abstract. Both decompositions add up to the "
            f"total: clock, registers, combinational cells and SRAM macros, and also internal, switching, "
            f"leakage and the fixed figures. Every row and column matches the report's own figure (last row "
            f"and column) within {TOLERANCE_MW} mW. The report gives no pad power (pad_power_mw), because the "
            f"layout holds no pad cells. The SRAM figures are estimates."))
        stream.write(rst_table(["Component", "Internal", "Switching", "Leakage", "Fixed SRAM", "Total",
                                "Report", "Report figure"], component_rows, rule_before=(len(labels),)))
        stream.write("\n")
        stream.write(paragraph(
            f"The same power is given by unit in the following table. Each unit is a top-level instance of the "
            f"flat netlist, named by the first part of its cells' names. The pad generator is split into its "
            f"{len(round_units)} round units, the fill FIFO and the rest. The cells outside the units follow, "
            f"sorted by their name prefixes, and every top-level prefix must fall in one of these rows. Rows for "
            f"spare cells and for clock gates outside the units are given only where the layout has them. "
            f"Registers are flop and latch cells, and clock gates are ICG cells. "
            f"The gated share is the percentage of a row's registers whose clock pin is reached from a clock "
            f"gate output through buffers and inverters in the routed netlist. Register, gate, other cell and "
            f"SRAM columns are in mW, and SRAM holds the macros' own instance rows. Figures are rounded, so a "
            f"column can differ from its total by 0.01 mW. The rows add up to {mw(row_sum)} mW against "
            f"{mw(figures['power_mw'])} mW for power_mw in the report."))
        stream.write(rst_table(["Row", "Cells", "Registers", "Gated %", "Register", "Clock gates", "Gate",
                                "Other cells", "SRAM", "Total"], table,
                               rule_before=(unit_rows, len(table) - 1)))
        stream.write("\n")
        stream.write(paragraph(
            f"{every['gated']:,} of the {every['register']:,} registers ({share:.1f}%) are clocked through a "
            f"gate. The {macro_total} SRAM macros are counted in the cells of their units."))
    print(f"power_table: {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())

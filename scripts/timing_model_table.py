#!/usr/bin/env python3
# ==============================================================================
# timing_model_table.py: timing model arcs beside the flat sign-off slack
# ==============================================================================

import argparse
import bisect
import re
import sys
import textwrap

CORNERS = ("SS", "FF")
INPUT_GROUPS = (("n_* inputs", "n_"), ("s_* inputs", "s_"), ("apb_* inputs", "apb_"))
OUTPUT_GROUPS = (("n_* outputs", "n_"), ("s_* outputs", "s_"), ("apb_* outputs", "apb_"))
CLOCKS = ("clk", "pclk")


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(words, position):
    """One group from its opening brace on: attributes, complex attributes and subgroups."""
    node = {"attrs": {}, "complex": {}, "groups": []}
    while position < len(words):
        word = words[position]
        if word == "}":
            return node, position + 1
        name = word
        follow = words[position + 1]
        if follow == ":":
            end = words.index(";", position)
            node["attrs"][name] = unquote(" ".join(words[position + 2:end]))
            position = end + 1
        elif follow == "(":
            close = words.index(")", position)
            args = [unquote(value) for value in words[position + 2:close] if value != ","]
            after = words[close + 1] if close + 1 < len(words) else ";"
            if after == "{":
                child, position = parse_group(words, close + 2)
                child["type"], child["args"] = name, args
                node["groups"].append(child)
            else:
                node["complex"].setdefault(name, []).append(args)
                position = close + 2 if after == ";" else close + 1
        else:
            raise TableError(f"Liberty statement not read near '{' '.join(words[position:position + 6])}'")
    raise TableError("Liberty ends inside a group")


def read_liberty(path):
    words = tokens(open(path).read())
    if words[:2] != ["library", "("] or "{" not in words[:8]:
        raise TableError(f"{path} does not start with a library group")
    library, _ = parse_group(words, words.index("{") + 1)
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise TableError(f"{path} holds {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["type"] == "bus" else [group]
        for pin in members:
            if pin["type"] == "pin":
                pins[pin["args"][0]] = pin
    if not pins:
        raise TableError(f"{path} has no pins")
    return templates, pins


def numbers(argument_list):
    return [float(value) for text in argument_list for value in text.split(",")]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated from the end segments."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    fraction = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + fraction * (values[index + 1] - values[index])


def table_value(table, templates, load):
    """A table at the first transition entry and at the given load."""
    template = templates.get(table["args"][0]) if table["args"] else None
    rows = [numbers([row]) for row in table["complex"]["values"][0]]
    if template is None:
        if len(rows) == 1 and len(rows[0]) == 1:
            return rows[0][0]
        raise TableError(f"table without a template: {table['args']}")
    variables = [template["attrs"].get(f"variable_{axis}") for axis in (1, 2)]
    indexes = []
    for axis in (1, 2):
        given = table["complex"].get(f"index_{axis}") or template["complex"].get(f"index_{axis}")
        indexes.append(numbers(given[0]) if given else None)
    line = rows[0]
    if variables[1] is None:
        variable, axis = variables[0], indexes[0]
    elif variables[0] == "total_output_net_capacitance":
        # Load runs down the rows: take the first column.
        line = [row[0] for row in rows]
        variable, axis = variables[0], indexes[0]
    else:
        variable, axis = variables[1], indexes[1]
    if variable == "total_output_net_capacitance":
        return interpolate(axis, line, load)
    if variable and "transition" in variable:
        return line[0]
    raise TableError(f"table variable {variable} is not read")


def arcs(pin, templates, load):
    """(timing type, related pin, early, value in ps) for every arc of a pin, worst of rise and fall."""
    found = []
    for timing in pin["groups"]:
        if timing["type"] != "timing":
            continue
        kind = timing["attrs"].get("timing_type", "combinational")
        related = timing["attrs"].get("related_pin", "")
        early = "sdf_cond" in timing["attrs"]
        values = [table_value(table, templates, load) for table in timing["groups"]
                  if table["type"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
        if not values:
            raise TableError(f"arc {kind} of {pin['args'][0]} has no table")
        worst = min(values) if early else max(values)
        found.append((kind, related, early, worst))
    return found


# ------------------------------------------------------------------------------
# Sign-off slack
# ------------------------------------------------------------------------------

def read_slacks(path):
    """Worst slack of each check, with its end and start points, from the sign-off timing table."""
    rows = []
    worst = {}
    macro_pins = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                if len(fields) != 3:
                    raise TableError(f"{path} line {number} is not read: {line.strip()}")
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "macro_pin":
                macro_pins.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise TableError(f"{path} line {number} is not read: {line.strip()}")
                side, check, at_port, slack, end, start = fields[1:]
                rows.append({"side": side, "check": check, "port": at_port == "1", "slack": float(slack),
                             "end": end, "start": start})
    if not rows or not macro_pins or sorted(worst) != ["max", "min"]:
        raise TableError(f"{path} has no slack rows, macro pins or worst setup and hold")
    for row in rows:
        row["macro"] = row["start"] in macro_pins or row["end"] in macro_pins
    return rows


def flat_text(worst):
    if worst is None:
        return "n/a"
    return f"{1000 * worst[0]:.1f}" + (" (est.)" if worst[2] else "")


def flat_worst(rows, side, prefix, direction):
    """Worst slack of the paths that start at (inputs) or end at (outputs) a port of the group."""
    best = None
    for row in rows:
        if row["side"] != side:
            continue
        if direction == "in":
            port = row["start"]
            if row["port"] or "/" in port or not port.startswith(prefix):
                continue
        else:
            port = row["end"]
            if not row["port"] or not port.startswith(prefix):
                continue
        if best is None or row["slack"] < best[0]:
            best = (row["slack"], port, row["macro"])
    return best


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


def model_worst(pins, templates, load, prefix, direction, kinds, early, largest):
    """Worst arc of a port group: value and port."""
    best = None
    for name, pin in pins.items():
        if not name.startswith(prefix) or pin["attrs"].get("direction") != ("input" if direction == "in" else "output"):
            continue
        for kind, related, is_early, value in arcs(pin, templates, load):
            if kind not in kinds or is_early != early:
                continue
            if best is None or (value > best[0] if largest else value < best[0]):
                best = (value, name)
    if best is None:
        raise TableError(f"no {'/'.join(kinds)} arc on the {prefix}* {direction}puts")
    return best


def clock_figures(pins, templates, clock):
    pin = pins.get(clock)
    if pin is None:
        raise TableError(f"the model has no pin {clock}")
    figures = {}
    for timing in pin["groups"]:
        if timing["type"] != "timing":
            continue
        kind = timing["attrs"].get("timing_type")
        for table in timing["groups"]:
            if table["type"] in ("cell_rise", "rise_constraint"):
                figures[kind] = table_value(table, templates, 0.0)
    for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
        if kind not in figures:
            raise TableError(f"the model gives no {kind} for {clock}")
    return figures


def read_clock_summary(path, pending, key):
    """The clock check's figures. A failed check is taken only where its miss is a pending row."""
    summary = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            summary[fields[0]] = fields[1]
    if summary.get("result") == "pass":
        return summary, None
    if summary.get("result") != "fail" or not key:
        raise TableError(f"{path} does not end in a passed clock check")
    for line in open(pending):
        if line.split() and line.split()[0] == key:
            return summary, key
    raise TableError(f"{path} ends in a failed clock check, and {pending} has no row {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB",
                        help="timing model of a corner, SS and FF")
    parser.add_argument("--signoff", action="append", required=True, metavar="CORNER=TSV",
                        help="sign-off timing table of the func mode at a corner, SS and FF")
    parser.add_argument("--clock-summary", required=True, help="summary of the clock tree check")
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints, fF")
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--ports", required=True, help="port group table to write")
    parser.add_argument("--clocks", required=True, help="clock table to write")
    parser.add_argument("--pending", default="signoff/pending", help="pending list of the project")
    parser.add_argument("--clock-miss", default="", help="pending row that lists a failed clock check")
    args = parser.parse_args()

    try:
        if not (args.layout_run.isdigit() and args.signoff_run.isdigit()):
            raise TableError("--layout-run and --signoff-run must give run numbers")
        models = dict(item.split("=", 1) for item in args.model)
        reports = dict(item.split("=", 1) for item in args.signoff)
        if sorted(models) != sorted(CORNERS) or sorted(reports) != sorted(CORNERS):
            raise TableError("give a model and a sign-off table for SS and FF")
        libraries = {corner: read_liberty(models[corner]) for corner in CORNERS}
        slacks = {corner: read_slacks(reports[corner]) for corner in CORNERS}
        summary, missed = read_clock_summary(args.clock_summary, args.pending, args.clock_miss)

        setup_rows = []
        hold_rows = []
        through_macros = 0
        unlisted = {}
        for groups, direction in ((INPUT_GROUPS, "in"), (OUTPUT_GROUPS, "out")):
            for label, prefix in groups:
                setup = [label, "setup to clock" if direction == "in" else "clock to output, late"]
                hold = [label, "hold to clock" if direction == "in" else "clock to output, early"]
                for corner in CORNERS:
                    templates, pins = libraries[corner]
                    if direction == "in":
                        arc = model_worst(pins, templates, args.load, prefix, "in", ("setup_rising",), False, True)
                        low = model_worst(pins, templates, args.load, prefix, "in", ("hold_rising",), False, True)
                    else:
                        arc = model_worst(pins, templates, args.load, prefix, "out", ("rising_edge",), False, True)
                        low = model_worst(pins, templates, args.load, prefix, "out", ("rising_edge",), True, False)
                    flat = flat_worst(slacks[corner], "max", prefix, direction)
                    flat_hold = flat_worst(slacks[corner], "min", prefix, direction)

                    # The table keeps one worst path an endpoint, so a group
                    # with more slack than its endpoints' other paths has none.
                    for side, worst in (("setup", flat), ("hold", flat_hold)):
                        if worst is None:
                            unlisted.setdefault(f"{side} of the {label}", []).append(corner)

                    # A slack that rests on an SRAM view is an estimate.
                    setup += [f"{arc[0]:.1f}", flat_text(flat)]
                    hold += [f"{low[0]:.1f}", flat_text(flat_hold)]
                    through_macros += sum(worst[2] for worst in (flat, flat_hold) if worst is not None)
                    if corner == "SS":
                        setup.append(f"``{flat[1]}``" if flat else "n/a")
                    else:
                        hold.append(f"``{flat_hold[1]}``" if flat_hold else "n/a")
                setup_rows.append(setup)
                hold_rows.append(hold)

        clock_rows = []
        for clock in CLOCKS:
            for corner, name in (("SS", "slow"), ("FF", "fast")):
                templates, pins = libraries[corner]
                figures = clock_figures(pins, templates, clock)
                prefix = f"{clock}_{name}_"
                clock_rows.append([f"``{clock}``", corner,
                                   f"{figures['min_clock_tree_path']:.1f} to {figures['max_clock_tree_path']:.1f}",
                                   f"{float(summary[prefix + 'insertion_min_ps']):.1f} to "
                                   f"{float(summary[prefix + 'insertion_max_ps']):.1f}",
                                   f"{float(summary[prefix + 'skew_ps']):.1f}",
                                   f"{figures['minimum_period']:.1f}" + (" (est.)" if clock == "clk" else "")])
        offsets = {name: (float(summary[f"sram_{name}_offset_min_ps"]), float(summary[f"sram_{name}_offset_max_ps"]))
                   for name in ("slow", "fast")}
        sram_pins = int(summary["sram_clock_pins"])
    except (TableError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"timing_model_table: FAIL, {error}")
        return 1

    source = (f"the timing models of the layout of run {args.layout_run} and the sign-off timing of run "
              f"{args.signoff_run} on that layout (func mode)")
    generated = textwrap.fill(f"Generated by scripts/timing_model_table.py (make timing-model-table) from {source}. "
                              f"Do not edit.", 100, initial_indent=".. ", subsequent_indent="   ") + "\n\n"
    with open(args.ports, "w") as stream:
        stream.write(generated)
        stream.write(paragraph(
            f"The worst arc of each port group in the timing models of run {args.layout_run} is given beside "
            f"the worst flat slack of the same ports in sign-off run {args.signoff_run} in the following "
            f"two tables, in ps. Arcs are read at zero input and clock transition and, for outputs, at the "
            f"{args.load:g} fF load of the constraints. A flat slack is the worst over the checks whose worst "
            f"path starts at an input of the group or ends at an output of it. "
            + ("None of these worst paths starts or ends at an SRAM pin, so no figure rests on the SRAM views."
               if through_macros == 0 else
               f"{through_macros} of these worst paths start or end at an SRAM pin, and their slacks are "
               f"marked as estimates, because the SRAM views are typical only.")))
        stream.write(paragraph("The setup side is given in the following table."))
        stream.write(rst_table(["Ports", "Model arc", "SS arc", "SS slack", "Worst port (SS)", "FF arc",
                                "FF slack"], setup_rows))
        stream.write("\n")
        if unlisted:
            stream.write(paragraph(
                "The sign-off timing table keeps only the worst path of each endpoint. No such path starts "
                "or ends at the ports of a group for the "
                + ", ".join(f"{side} at {' and '.join(corners)}" for side, corners in unlisted.items())
                + ", so those cells read "
                "n/a. Every endpoint that these ports reach has a worse path from another start point, and that "
                "path is counted in the sign-off slack of the mode."))
        stream.write(paragraph("The hold side is given in the following table."))
        stream.write(rst_table(["Ports", "Model arc", "SS arc", "SS slack", "FF arc", "FF slack",
                                "Worst port (FF)"], hold_rows))

    with open(args.clocks, "w") as stream:
        stream.write(generated)
        stream.write(paragraph(
            f"The insertion delays of the two clock trees are given in the following table, in ps. The model "
            f"columns are the minimum and maximum clock tree paths of the timing models of run "
            f"{args.layout_run} from an ideal edge at the clock pin, which the top's tree balances against. The "
            f"register columns come from the clock check of the same layout. They give the arrival at every "
            f"register clock pin as the mean of its early and late arrival, so the 5% derate cancels out, and "
            f"they include the delay of the driving cell that the constraints place on the clock pin. The "
            f"minimum period of clk covers the SRAM reads among its internal paths, so it is an estimate."))
        stream.write(rst_table(["Clock", "Corner", "Model insertion", "Register arrival", "Register skew",
                                "Model minimum period"], clock_rows))
        stream.write("\n")
        stream.write(paragraph(
            f"The {sram_pins} SRAM clock pins are clocked ahead of the mean register arrival by "
            f"{offsets['slow'][0]:.1f} to {offsets['slow'][1]:.1f} ps at SS and by {offsets['fast'][0]:.1f} to "
            f"{offsets['fast'][1]:.1f} ps at FF (estimate, because the SRAM views are typical only)."))
        if missed:
            stream.write(paragraph(
                f"The clock check of this layout failed. Its miss is listed in signoff/pending under {missed}, "
                f"and the figures above are those that it measured."))
    print(f"timing_model_table: {args.ports} and {args.clocks} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())

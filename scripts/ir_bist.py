#!/usr/bin/env python3
# ==============================================================================
# ir_bist.py: static drop for each group of active pad macros
# ==============================================================================

# Sign-off spreads the power of the four active pad macros over all 32, which
# hides the drop under the four that are active.

import argparse
import csv
import os
import shlex
import subprocess
import sys
import tomllib

import numpy

NETS = ("VDD", "VSS")
PAD_MACRO = "u_pad_store.g_macro[{index}].u_sram.u_macro"
PAD_MASTER = "fakeram_256x128"
PAD_COUNT = 32
GROUP_SIZE = 4

# The solver is linear, so a group's drop must equal the base drop plus the
# rises of its macros alone. The voltage files round to 1 uV, and a sum of
# five of them stays well within this.
LINEAR_TOLERANCE_V = 20e-6


def fail(message):
    print(f"ir_bist: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def pad_name(index):
    return PAD_MACRO.format(index=index)


def pass_macros(group):
    """Pad pass p is {way, set[8]}: it tests macro {p[2:1], block, p[0]} for every block."""
    return [(group >> 1) * 8 + block * 2 + (group & 1) for block in range(4)]


def def_name(name):
    """Instance name as the DEF writes it, which is how the solver finds it."""
    return name.replace("[", "\\[").replace("]", "\\]")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance power table {path}")
    powers = {}
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[0] != "instance" or header[-1] != "total_w":
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(reader, start=2):
            try:
                powers[row[0]] = float(row[-1])
                cells[row[0]] = row[1]
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse")
    if not powers:
        fail(f"{path} lists no instance")
    return powers, cells


def read_sources(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            fail(f"{path} gives no sources for {net}")
    return sources


def read_drops(path, net, supply):
    """Instance names, drops (V) and pin places of one voltage file."""
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    names = []
    values = []
    places = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse")
            names.append(row[0].replace("\\", ""))
            values.append(volts if net == "VSS" else supply - volts)
            places.append((x, y))
    if not names:
        fail(f"{path} holds no pin")
    return names, numpy.array(values), places


# ------------------------------------------------------------------------------
# Tables for the solver
# ------------------------------------------------------------------------------

def write_cells(work_dir, powers, cells, macro_mw, supply, sources, point_size):
    """Every instance but the pad macros, and the feed points of both rails."""
    os.makedirs(work_dir, exist_ok=True)
    pads = {pad_name(index) for index in range(PAD_COUNT)}
    missing = sorted(pad for pad in pads if pad not in powers)
    if missing:
        fail(f"the power table has no {missing[0]}")

    # Tag and buffer macros carry their sign-off figure in every group, which
    # is more than they draw outside pass 0.
    with open(os.path.join(work_dir, "cells.tsv"), "w") as output:
        for name, watts in powers.items():
            if name in pads:
                continue
            if cells[name] in macro_mw:
                watts += macro_mw[cells[name]] / 1000.0
            output.write(f"all\t{def_name(name)}\t{watts:.6e}\n")

    volts = {"VDD": supply, "VSS": 0.0}
    for net in NETS:
        with open(os.path.join(work_dir, f"{net}.vsrc"), "w") as output:
            for layer, x, y in sources[net]:
                if layer != "M9":
                    fail(f"a {net} source lies on {layer}, not on M9")
                output.write(f"{x:.3f}, {y:.3f}, {point_size:.3f}, {volts[net]:.3f}\n")


def write_groups(work_dir, groups, powers):
    """Each group gives every pad macro its power run figure plus its extra watts."""
    with open(os.path.join(work_dir, "groups.tsv"), "w") as output:
        for group, extra in groups.items():
            for index in range(PAD_COUNT):
                watts = powers[pad_name(index)] + extra.get(index, 0.0)
                output.write(f"{group}\t{def_name(pad_name(index))}\t{watts:.6e}\n")


# ------------------------------------------------------------------------------
# Solver sessions
# ------------------------------------------------------------------------------

def solve(args, work_dir, groups, powers, stage):
    """One session per rail, both at once, over every group given."""
    write_groups(work_dir, groups, powers)
    for net in NETS:
        for group in groups:
            stale = os.path.join(work_dir, f"{net}.group_{group}.voltage.csv")
            if os.path.exists(stale):
                os.remove(stale)
    script = os.path.abspath("flow/ir_bist.tcl")
    sessions = {}
    for net in NETS:
        environment = dict(os.environ, IR_DEF=os.path.abspath(args.def_path), IR_NET=net,
                           IR_WORK_DIR=os.path.abspath(work_dir), IR_SUPPLY=str(args.supply))
        log = open(os.path.join(work_dir, f"{net}.{stage}.log"), "w")
        sessions[net] = (subprocess.Popen(shlex.split(args.solver) + [script], env=environment,
                                          stdout=log, stderr=subprocess.STDOUT), log)
    for net, (process, log) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the {net} session ran past {args.timeout} s")
        log.close()
        with open(log.name) as handle:
            text = handle.read()
        if code != 0 or f"ir_bist: {net} done" not in text:
            fail(f"the {net} session failed (exit {code}), see {log.name}")

    drops = {}
    for net in NETS:
        for group in groups:
            drops[net, group] = read_drops(os.path.join(work_dir, f"{net}.group_{group}.voltage.csv"),
                                           net, args.supply)
            if drops[net, group][0] != drops[net, next(iter(groups))][0]:
                fail(f"the {net} pins of group {group} are not those of the first group")
    return drops


# ------------------------------------------------------------------------------
# Worst group of four
# ------------------------------------------------------------------------------

def worst_four(drops, net):
    """The four pad macros whose rises give the largest drop at any pin.

    Each pin's worst group is the four largest rises there, so the largest of
    these sums over all pins is the worst group over all pins.
    """
    base = drops[net, "base"][1]
    rises = numpy.stack([drops[net, f"m{index}"][1] - base for index in range(PAD_COUNT)])
    order = numpy.argsort(rises, axis=0)[-GROUP_SIZE:]
    totals = base + numpy.take_along_axis(rises, order, axis=0).sum(axis=0)
    pin = int(numpy.argmax(totals))
    return tuple(sorted(int(index) for index in order[:, pin])), float(totals[pin])


def check_linear(drops, net, group, macros):
    if drops[net, group][0] != drops[net, "base"][0]:
        fail(f"the {net} pins of group {group} are not those of the base group")
    base = drops[net, "base"][1]
    predicted = base + sum(drops[net, f"m{index}"][1] - base for index in macros)
    error = float(numpy.max(numpy.abs(drops[net, group][1] - predicted)))
    if error > LINEAR_TOLERANCE_V:
        fail(f"{net} group {group} differs from the sum of its macros by {error * 1e3:.3f} mV")
    return error


# ------------------------------------------------------------------------------
# Comparison with the sign-off run
# ------------------------------------------------------------------------------

def compare(drops, net, reference_dir, supply, macro_names):
    """Spread case against the sign-off analysis of the same power run, pin by pin."""
    names, own, _places = drops[net, "spread"]
    ref_names, ref, _ref_places = read_drops(os.path.join(reference_dir, f"{net}.voltage.csv"), net, supply)
    index = {name: position for position, name in enumerate(ref_names)}
    if set(index) != set(names):
        fail(f"the sign-off {net} voltages are not of this layout")
    ref = ref[[index[name] for name in names]]
    difference = own - ref
    macros = numpy.array([name in macro_names for name in names])
    return {
        "own_worst": float(own.max()),
        "ref_worst": float(ref.max()),
        "macros": float(numpy.abs(difference[macros]).max()),
        "cells": float(numpy.abs(difference[~macros]).max()),
    }


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def group_result(drops, net, group, macros, limit_pct, supply):
    names, values, places = drops[net, group]
    pin = int(numpy.argmax(values))
    watched = {pad_name(index) for index in macros}
    active = max(value for name, value in zip(names, values) if name in watched)
    percent = 100.0 * values[pin] / supply
    return {"drop": float(values[pin]), "percent": percent, "margin": limit_pct - percent,
            "active": float(active), "place": places[pin], "over": percent > limit_pct}


def table_lines(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    return lines + [rule, ""]


def write_table(path, args, results, agreement, limit_pct):
    lines = [f".. Generated by scripts/ir_bist.py (make ir-bist-table) from the layout of run {args.run}",
             "   and the sign-off power run on it. Do not edit.",
             "",
             f"The drops on the layout of run {args.run} are given in the following table. In each group the",
             f"four pad macros draw {args.active_mw:g} mW each above their power run figure. The last rows are",
             "the groups of any four pad macros that give the worst drop on each rail. The margin is that of",
             f"the worse rail to the limit of {limit_pct:g}%, and the last column gives the worst drop at the",
             "four active macros on either rail.",
             ""]
    rows = [("Group", "Pad macros", "VDD", "VSS", "Margin", "At active macros")]
    for label, macros, _group, by_net in results:
        drops = [f"{by_net[net]['percent']:.2f}% ({by_net[net]['drop'] * 1e3:.1f} mV)" for net in NETS]
        margin = min(by_net[net]["margin"] for net in NETS)
        active = max(by_net[net]["active"] for net in NETS)
        rows.append((label, ", ".join(str(index) for index in macros), *drops, f"{margin:.2f}%", f"{active * 1e3:.1f} mV"))
    lines += table_lines(rows)
    if agreement:
        lines += ["With every pad macro at the limits' average, which is the case that sign-off analyses, this",
                  "analysis and the sign-off IR analysis of the same power run compare as given in the following",
                  "table. The last two columns give the largest difference between the two at any macro pin and",
                  "at any cell pin.",
                  ""]
        rows = [("Rail", "Worst drop", "Sign-off", "At macro pins", "At cell pins")]
        for net in NETS:
            figures = agreement[net]
            rows.append((net, f"{figures['own_worst'] * 1e3:.2f} mV", f"{figures['ref_worst'] * 1e3:.2f} mV",
                         f"{figures['macros'] * 1e3:.2f} mV", f"{figures['cells'] * 1e3:.2f} mV"))
        lines += table_lines(rows)
    with open(path, "w") as output:
        output.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--solver", required=True, help="command line of the analysis tool, ahead of the script")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--limit-pct", type=float, help="in place of the limits file's ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--active-mw", type=float, required=True)
    parser.add_argument("--point-size", type=float, default=1.6, help="side of each square source, the strap width")
    parser.add_argument("--passes", default="0,1,2,3,4,5,6,7", help="pad BIST passes to run")
    parser.add_argument("--no-search", action="store_true", help="leave out the worst group of any four")
    parser.add_argument("--reference", help="ir folder of the sign-off run on the same power run")
    parser.add_argument("--run", help="layout run, for --table")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    passes = [int(group) for group in args.passes.split(",") if group]
    if not passes and args.no_search:
        fail("give at least one pass, or leave the search in")
    if any(group not in range(8) for group in passes):
        fail(f"the pad passes are 0 to 7, not {args.passes}")
    if args.table and not (args.run or "").isdigit():
        fail("--table needs --run with the number of the layout run")
    if args.table and (args.no_search or not args.reference or passes != list(range(8))):
        fail("--table needs every pass, the search and --reference")

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    limit_pct = args.limit_pct if args.limit_pct is not None else limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail(f"{args.limits} gives no ir_drop_pct")
    if PAD_MASTER not in macro_mw:
        fail(f"{args.limits} gives no power.macro_mw.{PAD_MASTER}")

    powers, cells = read_instances(args.instances)
    write_cells(args.out, powers, cells, macro_mw, args.supply, read_sources(args.sources), args.point_size)

    # First session: the sign-off case, the passes, and each macro alone
    active = args.active_mw / 1000.0
    groups = {}
    if args.reference:
        groups["spread"] = {index: macro_mw[PAD_MASTER] / 1000.0 for index in range(PAD_COUNT)}
    for group in passes:
        groups[str(group)] = {index: active for index in pass_macros(group)}
    if not args.no_search:
        groups["base"] = {}
        for index in range(PAD_COUNT):
            groups[f"m{index}"] = {index: active}
    drops = solve(args, args.out, groups, powers, "passes")

    # Second session: the worst group of any four, for each rail
    rows = [(f"pass {group}", pass_macros(group), str(group)) for group in passes]
    linear_error = 0.0
    if not args.no_search:
        for net in NETS:
            for group in passes:
                linear_error = max(linear_error, check_linear(drops, net, str(group), pass_macros(group)))
        worst = {}
        for net in NETS:
            macros, _drop = worst_four(drops, net)
            worst.setdefault(macros, []).append(net)
        names = {macros: f"any{number}" for number, macros in enumerate(worst)}
        found = {names[macros]: {index: active for index in macros} for macros in worst}
        searched = solve(args, args.out, found, powers, "search")
        for macros, rails in worst.items():
            name = names[macros]
            for net in NETS:
                drops[net, name] = searched[net, name]
                linear_error = max(linear_error, check_linear(drops, net, name, macros))
            rows.append((f"worst for {' and '.join(rails)}", list(macros), name))

    # Results
    failures = 0
    results = []
    lines = [f"{'group':<20} {'pad macros':<14} {'rail':<5} {'drop mV':>8} {'drop %':>7} {'margin %':>9} "
             f"{'pads mV':>8}  worst pin (um)"]
    for label, macros, group in rows:
        by_net = {}
        for net in NETS:
            result = group_result(drops, net, group, macros, limit_pct, args.supply)
            failures += result["over"]
            by_net[net] = result
            lines.append(f"{label:<20} {','.join(str(index) for index in macros):<14} {net:<5} "
                         f"{result['drop'] * 1e3:8.2f} {result['percent']:7.2f} {result['margin']:+9.2f} "
                         f"{result['active'] * 1e3:8.2f}  ({result['place'][0]:.1f}, {result['place'][1]:.1f})"
                         f"{'  over' if result['over'] else ''}")
        results.append((label, macros, group, by_net))
    if not args.no_search:
        lines.append(f"linearity: every group within {linear_error * 1e3:.3f} mV of the sum of its macros")

    agreement = {}
    if args.reference:
        macro_names = {name for name, master in cells.items() if master in macro_mw}
        for net in NETS:
            agreement[net] = compare(drops, net, args.reference, args.supply, macro_names)
            figures = agreement[net]
            lines.append(f"spread {net}: worst {figures['own_worst'] * 1e3:.2f} mV against sign-off's "
                         f"{figures['ref_worst'] * 1e3:.2f} mV, pins differ by at most "
                         f"{figures['macros'] * 1e3:.2f} mV at macros and {figures['cells'] * 1e3:.2f} mV elsewhere")

    # Worst group and rail, for the map
    _label, macros, group, _by_net = max(results, key=lambda item: max(item[3][net]["percent"] for net in NETS))
    with open(os.path.join(args.out, "worst.txt"), "w") as output:
        output.write(f"{group} {','.join(str(index) for index in macros)}\n")

    report = "\n".join(lines)
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write(report + "\n")
    print(report)
    if args.table:
        write_table(args.table, args, results, agreement, limit_pct)
        print(f"ir_bist: wrote {args.table}")
    if failures:
        fail(f"{failures} rail and group pairs over {limit_pct}%")
    print(f"ir_bist: PASS, every group within {limit_pct}%")


if __name__ == "__main__":
    main()

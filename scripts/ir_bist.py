#!/usr/bin/env python3
# ==============================================================================
# ir_bist.py: static drop for each BIST pad group
# ==============================================================================

# During memory BIST four pad macros run at once, in eight passes, while
# sign-off spreads the four active macros' power over all 32. This runs the
# static drop once per pass with the pass's own four macros at their active
# figure, and fails when a rail exceeds the limit.

import argparse
import csv
import os
import shlex
import subprocess
import sys
import tomllib

NETS = ("VDD", "VSS")
PAD_MACRO = "u_pad_store.g_macro[{index}].u_sram.u_macro"


def fail(message):
    print(f"ir_bist: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def pass_macros(group):
    """Pad pass p is {way, set[8]}: it tests macro {p[2:1], block, p[0]} for every block."""
    return [(group >> 1) * 8 + block * 2 + (group & 1) for block in range(4)]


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


# ------------------------------------------------------------------------------
# Tables for the layout session
# ------------------------------------------------------------------------------

def write_tables(args, powers, cells, macro_mw, sources):
    os.makedirs(args.out, exist_ok=True)

    # Every macro but the pads carries its sign-off figure in each pass, which
    # is more than the tag and buffer macros draw outside pass 0.
    pads = {PAD_MACRO.format(index=index) for index in range(32)}
    missing = sorted(pad for pad in pads if pad not in powers)
    if missing:
        fail(f"the power table has no {missing[0]}")
    base = {}
    for name, watts in powers.items():
        extra = 0.0
        if name not in pads and cells[name] in macro_mw:
            extra = macro_mw[cells[name]] / 1000.0
        base[name] = watts + extra
    with open(os.path.join(args.out, "cells.tsv"), "w") as output:
        for name, watts in base.items():
            if name not in pads:
                output.write(f"all\t{name}\t{watts:.6e}\n")

    # The spread case gives every pad macro the limits' average, as sign-off
    # does, so that this run can be compared with sign-off's own.
    with open(os.path.join(args.out, "groups.tsv"), "w") as output:
        for group in args.groups:
            if group == "spread":
                extra = {pad: macro_mw["fakeram_256x128"] / 1000.0 for pad in pads}
            else:
                extra = {PAD_MACRO.format(index=index): args.active_mw / 1000.0 for index in pass_macros(group)}
            for pad in sorted(pads):
                output.write(f"{group}\t{pad}\t{base[pad] + extra.get(pad, 0.0):.6e}\n")

    volts = {"VDD": args.supply, "VSS": 0.0}
    for net in NETS:
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as output:
            for layer, x, y in sources[net]:
                if layer != "M9":
                    fail(f"a {net} source lies on {layer}, not on M9")
                output.write(f"{x:.3f}, {y:.3f}, {args.point_size:.3f}, {volts[net]:.3f}\n")


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def worst_drop(path, net, supply, watched):
    """Worst drop with its place, and the worst drop at the watched instances."""
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    worst = None
    watched_worst = 0.0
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
            drop = volts if net == "VSS" else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, x, y)
            if row[0].replace("\\", "") in watched:
                watched_worst = max(watched_worst, drop)
    if worst is None:
        fail(f"{path} holds no pin")
    return worst, watched_worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="command line of the layout tool, ahead of the script")
    parser.add_argument("--db", required=True)
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--limit-pct", type=float, help="in place of the limits file's ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--active-mw", type=float, required=True)
    parser.add_argument("--point-size", type=float, default=1.6, help="side of each square source, the strap width")
    parser.add_argument("--groups", default="0,1,2,3,4,5,6,7", help="pad passes, and 'spread' for sign-off's case")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.groups = [group if group == "spread" else int(group) for group in args.groups.split(",")]

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    limit_pct = args.limit_pct if args.limit_pct is not None else limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail(f"{args.limits} gives no ir_drop_pct")

    powers, cells = read_instances(args.instances)
    write_tables(args, powers, cells, macro_mw, read_sources(args.sources))

    # One session a rail, both at once
    script = os.path.abspath("flow/ir_bist.tcl")
    sessions = {}
    for net in NETS:
        environment = dict(os.environ, IR_DB=os.path.abspath(args.db), IR_NET=net,
                           IR_WORK_DIR=os.path.abspath(args.out), IR_SUPPLY=str(args.supply))
        log = open(os.path.join(args.out, f"{net}.log"), "w")
        sessions[net] = (subprocess.Popen(shlex.split(args.layout) + [script], env=environment,
                                          stdout=log, stderr=subprocess.STDOUT), log)
    for net, (process, log) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the {net} session ran past {args.timeout} s")
        log.close()
        text = open(log.name).read()
        if code != 0 or f"ir_bist: {net} done" not in text:
            fail(f"the {net} session failed (exit {code}), see {log.name}")

    # Results
    failures = 0
    lines = [f"{'group':<6} {'pad macros':<14} {'rail':<5} {'drop mV':>8} {'drop %':>7} {'pads mV':>8}  worst pin (um)"]
    for group in args.groups:
        indices = range(32) if group == "spread" else pass_macros(group)
        watched = {PAD_MACRO.format(index=index) for index in indices}
        for net in NETS:
            (drop, x, y), pads = worst_drop(os.path.join(args.out, f"{net}.group_{group}.voltage.csv"),
                                            net, args.supply, watched)
            percent = 100.0 * drop / args.supply
            verdict = "" if percent <= limit_pct else "  over"
            failures += percent > limit_pct
            macros = "all, averaged" if group == "spread" else ",".join(str(index) for index in pass_macros(group))
            lines.append(f"{group:<6} {macros:<14} {net:<5} {drop * 1000:8.2f} {percent:7.2f} {pads * 1000:8.2f}  "
                         f"({x:.1f}, {y:.1f}){verdict}")
    report = "\n".join(lines)
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write(report + "\n")
    print(report)
    if failures:
        fail(f"{failures} rail and group pairs over {limit_pct}%")
    print(f"ir_bist: PASS, every group within {limit_pct}%")


if __name__ == "__main__":
    main()

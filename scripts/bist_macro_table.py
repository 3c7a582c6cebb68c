#!/usr/bin/env python3
# ==============================================================================
# bist_macro_table.py: BIST result index of every placed macro
# ==============================================================================

import argparse
import re
import sys
import textwrap

RESULT_BASE = 0x200

# Unit instance in the top RTL, and the generate block of its macros
UNITS = {
    "u_pad_store": ("g_macro", "pad"),
    "u_tag_store": ("g_macro", "tag"),
    "u_write_path": ("g_buffer", "write-data buffer"),
    "u_read_path": ("g_buffer", "read-return buffer"),
}


def fail(message):
    print(f"bist_macro_table: FAIL, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Result bits of each unit, from the top RTL
# ------------------------------------------------------------------------------

def result_bases(path):
    """First bit of bist_fail that each unit drives, and its width."""
    text = open(path).read()
    bases = {}
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.S | re.M):
        unit, connections = match.group(2), match.group(3)
        bits = re.search(r"\.bist_fail\s*\(\s*bist_fail\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*\)", connections)
        if bits:
            high, low = int(bits.group(1)), int(bits.group(2))
            bases[unit] = (low, high - low + 1)
    if sorted(bases) != sorted(UNITS):
        fail(f"{path} connects bist_fail to {sorted(bases)}, expected {sorted(UNITS)}")
    return bases


# ------------------------------------------------------------------------------
# Placed macros
# ------------------------------------------------------------------------------

def placed_macros(path):
    """Name, master, origin and orientation of every fakeram and fakeregfile instance."""
    macros = []
    dbu = None
    with open(path) as stream:
        inside = False
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and words[2].startswith("fake"):
                placed = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not placed:
                    fail(f"macro statement not read: {line.strip()}")
                macros.append({"name": words[1].replace("\\", ""), "master": words[2],
                               "x": int(placed.group(1)) / dbu, "y": int(placed.group(2)) / dbu,
                               "orient": placed.group(3)})
    if dbu is None or not macros:
        fail(f"{path} has no units or no macros")
    return macros


def index_of(macro, bases):
    match = re.fullmatch(r"(u_\w+)\.(g_\w+)\[(\d+)\]\.u_sram\.u_macro", macro["name"])
    if not match or match.group(1) not in UNITS or match.group(2) != UNITS[match.group(1)][0]:
        fail(f"macro {macro['name']} belongs to no BIST unit")
    unit, number = match.group(1), int(match.group(3))
    base, width = bases[unit]
    if number >= width:
        fail(f"macro {macro['name']} lies outside the {width} result bits of {unit}")
    return base + number, unit, number


def fields(unit, number):
    """Cache fields that select the macro, as the interface document numbers them."""
    if unit == "u_pad_store":
        return f"way {number >> 3}, block {(number >> 1) & 3}, set[8] {number & 1}"
    if unit == "u_tag_store":
        return f"way {number >> 1}, set[8] {number & 1}"
    return "bits 63:0" if number == 0 else "bits 127:64"


def pass_of(unit, number):
    """Pad pass p tests the macros with {m[4:3], m[0]} = p. The other stores run with pass 0."""
    if unit == "u_pad_store":
        return str(((number >> 3) << 1) | (number & 1))
    return "0 (parallel)"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--rtl", required=True, help="top RTL that connects the BIST results")
    parser.add_argument("--run", required=True, help="run that built the layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.run.isdigit():
        fail("--run must give the number of the run that built the layout")

    bases = result_bases(args.rtl)
    total = sum(width for base, width in bases.values())
    rows = {}
    for macro in placed_macros(args.def_file):
        index, unit, number = index_of(macro, bases)
        if index in rows:
            fail(f"result {index} belongs to two macros")
        rows[index] = [index, f"0x{RESULT_BASE + 4 * index:03X}", UNITS[unit][1], fields(unit, number),
                       pass_of(unit, number), f"``{macro['name']}``", macro["master"],
                       f"{macro['x']:.3f}, {macro['y']:.3f}", macro["orient"]]
    if sorted(rows) != list(range(total)):
        missing = sorted(set(range(total)) - set(rows))
        fail(f"{len(rows)} macros placed, results {missing} have none")

    with open(args.output, "w") as stream:
        stream.write(f".. Generated by scripts/bist_macro_table.py (make bist-macro-table) from the routed\n"
                     f".. DEF of run {args.run} and rtl/ime.sv. Do not edit.\n\n")
        stream.write(textwrap.fill(
            f"The {total} macros of the routed DEF of run {args.run} are numbered in the following table. "
            f"The result of macro m is read from BIST_RESULTm at the address given. The instance names are "
            f"those of the netlist and the DEF, and the origin (in um) and orientation are those of the "
            f"placement.", 100) + "\n\n")
        stream.write(rst_table(["m", "Result", "Store", "Selected by", "Pass", "Instance", "Master",
                                "Origin (um)", "Orient"], [rows[index] for index in sorted(rows)]))
    print(f"bist_macro_table: {len(rows)} macros written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# sram_clock_views.py: SRAM views with the planned clock offset
# ==============================================================================

# The tree builder balances each sink to its clock-tree insertion delay, so a
# copy of each SRAM view that states the planned offset there has the builder
# clock the macros that much early. Only the clock tree stage reads these
# copies. Timing and sign-off read the kit's views.

import argparse
import re
import sys

ARC = """        timing() {{
            timing_type : {kind} ;
            related_pin : "{pin}" ;
            cell_rise(scalar) {{ values ("{value}") ; }}
            cell_fall(scalar) {{ values ("{value}") ; }}
        }}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--offset-ns", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    if 'time_unit : "1ns"' not in text:
        sys.exit(f"sram_clock_views: {args.source} is not in ns")
    if "clock_tree_path" in text:
        sys.exit(f"sram_clock_views: {args.source} already has an insertion delay")

    # Clock pins are the inputs that carry clock : true.
    pins = re.findall(r"pin\((\w+)\)\s*\{\s*direction : input;[^{}]*?clock : true;", text)
    if not pins:
        sys.exit(f"sram_clock_views: no clock pin in {args.source}")

    value = f"{args.offset_ns:.3f}"
    for pin in pins:
        head = re.search(r"(pin\(" + pin + r"\)\s*\{\s*direction : input;\n)", text)
        arcs = "".join(ARC.format(kind=kind, pin=pin, value=value)
                       for kind in ("max_clock_tree_path", "min_clock_tree_path"))
        text = text[:head.end()] + arcs + text[head.end():]

    with open(args.output, "w") as output:
        output.write(text)
    print(f"sram_clock_views: {args.output}: {', '.join(pins)} at {value} ns")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# sram_power_views.py: SRAM views without internal power
# ==============================================================================

# The kit charges every SRAM clock edge and pin toggle, while sign-off adds the
# specification's SRAM figures per macro. Power reads a copy of each view with
# every internal_power group taken out, so the SRAM power is counted once.
# Leakage (cell_leakage_power) stays as the kit gives it.

import argparse
import re
import sys


def tokens(text):
    """Yield (position, character) for each brace outside strings and comments."""
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            end = text.find('"', index + 1)
            while end > 0 and text[end - 1] == "\\":
                end = text.find('"', end + 1)
            if end < 0:
                raise ValueError(f"string opened at offset {index} never closes")
            index = end + 1
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ValueError(f"comment opened at offset {index} never closes")
            index = end + 2
        elif text.startswith("//", index):
            end = text.find("\n", index)
            index = length if end < 0 else end + 1
        else:
            if char in "{}":
                yield index, char
            index += 1


def check_groups(text):
    """Raise ValueError unless the braces nest and close, under one library group."""
    depth = 0
    top_groups = 0
    for position, char in tokens(text):
        if char == "{":
            if depth == 0:
                top_groups += 1
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                line = text.count("\n", 0, position) + 1
                raise ValueError(f"closing brace without a group at line {line}")
    if depth != 0:
        raise ValueError(f"{depth} groups are still open at the end")
    if top_groups != 1 or not re.match(r"\s*library\s*\(", text):
        raise ValueError(f"expected one library group, found {top_groups} top-level groups")


def strip_internal_power(text):
    """Return the text without its internal_power groups, and their count."""
    closing = {}
    stack = []
    for position, char in tokens(text):
        if char == "{":
            stack.append(position)
        elif stack:
            closing[stack.pop()] = position

    pieces = []
    start = 0
    removed = 0
    for head in re.finditer(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", text, re.MULTILINE):
        if head.start() < start:
            continue
        brace = head.end() - 1
        if brace not in closing:
            raise ValueError(f"internal_power group at offset {head.start()} never closes")
        end = closing[brace] + 1
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[start:head.start()])
        start = end
        removed += 1
    pieces.append(text[start:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    try:
        check_groups(text)
        stripped, removed = strip_internal_power(text)
        if removed == 0:
            raise ValueError("no internal_power group to remove")
        if re.search(r"\binternal_power\s*\(", stripped):
            raise ValueError("an internal_power group is left")
        check_groups(stripped)
    except ValueError as error:
        print(f"sram_power_views: FAIL, {args.source}: {error}", file=sys.stderr)
        sys.exit(1)

    leakage = re.findall(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", stripped, re.MULTILINE)
    with open(args.output, "w") as output:
        output.write(stripped)
    print(f"sram_power_views: {args.output}: {removed} internal_power groups removed, "
          f"leakage {', '.join(leakage) or 'none'} kept")


if __name__ == "__main__":
    main()

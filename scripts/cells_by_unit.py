#!/usr/bin/env python3
# ==============================================================================
# cells_by_unit.py: synthesized cells and area by top-level unit
# ==============================================================================

import re
import sys
from collections import defaultdict


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cells_by_unit.py NETLIST LIBERTY...")
    netlist, liberty_files = sys.argv[1], sys.argv[2:]
    areas = cell_areas(liberty_files)

    instance = re.compile(r'^\s+(\w+)\s+(\\\S+|\w+)\s*\($')
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if not found or found.group(1) in ('module', 'input', 'output', 'wire'):
                continue
            master, name = found.group(1), found.group(2).lstrip('\\')
            if master not in areas:
                sys.exit(f"cells_by_unit: no Liberty area for {master} ({name})")
            unit = name.split('.')[0] if '.' in name else 'ime (top level)'
            if master.startswith(('fakeram', 'fakeregfile')):
                macros[unit] += 1
                continue
            cells[unit] += 1
            area[unit] += areas[master]
            if master.startswith(('DFF', 'SDF', 'ASYNC', 'DHL', 'DLL')):
                flops[unit] += 1

    if not cells:
        sys.exit("cells_by_unit: no cells found")

    print(f"# Cells by unit in {netlist} (standard cells only; macros counted apart)")
    print(f"{'unit':<24} {'cells':>8} {'flops':>7} {'area_um2':>10} {'macros':>7}")
    for unit in sorted(cells, key=lambda key: -cells[key]):
        print(f"{unit:<24} {cells[unit]:>8} {flops[unit]:>7} {area[unit]:>10.1f} {macros[unit]:>7}")
    print(f"{'total':<24} {sum(cells.values()):>8} {sum(flops.values()):>7} "
          f"{sum(area.values()):>10.1f} {sum(macros.values()):>7}")


main()

#!/usr/bin/env python3
# ==============================================================================
# clock_gate_table.py: clock gates by register bank, with enables
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "ASYNC", "DHL", "DLL", "fakeram", "fakeregfile")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"clock_gate_table: FAIL, {message}")


def bank_of(register):
    name = register.lstrip("\\")
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]+\]\s*)?(\S+?)\s*;", text, re.M))
    instances = {}
    driver = {}
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            elif cell.startswith(("fakeram", "fakeregfile")) and "out" in pin:
                for bit in net.strip("{} ").split(","):
                    driver[bit.strip()] = name
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances, driver, assigns


def enable_sources(net, ports, instances, driver, assigns):
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in assigns:
            stack.append(assigns[net])
            continue
        base = re.sub(r"\[\d+\]$", "", net)
        if net in ports or base in ports:
            sources.add("port " + base)
            continue
        if net.startswith("1'b"):
            continue
        name = driver.get(net)
        if name is None:
            fail(f"net {net} in an enable cone has no driver")
        cell, pins = instances[name]
        if cell.startswith(SEQUENTIAL):
            sources.add(bank_of(name))
            continue
        if cell.startswith("TIE"):
            continue
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                stack.append(value)
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, instances, driver, assigns = read_netlist(args.netlist)

    # Clock loads through the tree's buffers
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if "CLK" in pins:
            loads[pins["CLK"]].append(name)
        elif cell.startswith(("BUF", "CKINV", "INV", "HB")) and "A" in pins:
            loads[pins["A"]].append(name)

    def registers_behind(net):
        found = []
        stack = [net]
        while stack:
            for name in loads.get(stack.pop(), []):
                cell, pins = instances[name]
                if cell.startswith(("BUF", "CKINV", "INV", "HB")):
                    stack.append(pins["Y"])
                elif cell.startswith(("DFF", "SDF", "ASYNC")):
                    found.append(name)
        return found

    banks = defaultdict(lambda: {"bits": 0, "gates": 0, "sources": set()})
    gates = 0
    registers = sum(1 for cell, _ in instances.values() if cell.startswith(("DFF", "SDF", "ASYNC")))
    for name, (cell, pins) in instances.items():
        if not cell.startswith("ICG") or "clockgate" not in name:
            continue
        gates += 1
        behind = registers_behind(pins["GCLK"])
        if not behind:
            fail(f"gate {name} clocks no register")
        sources = enable_sources(pins["ENA"], ports, instances, driver, assigns)
        names = {bank_of(register) for register in behind}
        for bank in names:
            banks[bank]["gates"] += 1
            banks[bank]["sources"] |= sources
        for register in behind:
            banks[bank_of(register)]["bits"] += 1
    if gates == 0:
        fail("no inferred clock gate (named clockgate) in the netlist")
    port_fed = sorted(bank for bank, entry in banks.items() if any(s.startswith("port ") for s in entry["sources"]))
    gated = sum(entry["bits"] for entry in banks.values())

    by_unit = defaultdict(list)
    for bank in banks:
        by_unit[bank.split(".")[0]].append(bank)

    lines = [
        f".. Generated by scripts/clock_gate_table.py (make ime5-clock-gate-table) from the netlist",
        f"   {args.netlist} of {args.run}. Do not edit.",
        "",
        f"Synthesis inferred {gates} clock gates, which clock {gated} of the {registers} registers of",
        f"{args.run}. The gates behind the RTL's own wrappers are not counted here. The",
        "banks behind the inferred gates are listed by unit in the following table, each with",
        "its bits, its gates and the registers from which its enables are computed. An enable",
        "that reads a bank's own bits (a count or a pointer) lists that bank among its sources.",
        "",
    ]
    rows = []
    for unit in sorted(by_unit):
        for bank in sorted(by_unit[unit]):
            entry = banks[bank]
            sources = sorted(entry["sources"])
            shown = ", ".join(f"``{s}``" for s in sources[:4])
            if len(sources) > 4:
                shown += f" and {len(sources) - 4} more"
            rows.append((f"``{bank}``", str(entry["bits"]), str(entry["gates"]), shown or "constant"))
    header = ("Bank", "Bits", "Gates", "Enable from")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(header[i].ljust(widths[i]) for i in range(4)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(4)).rstrip())
    lines.append(rule)
    lines.append("")
    if port_fed:
        lines.append("Banks whose enable reads a port: " + ", ".join(port_fed) + ".")
    else:
        lines.append("No enable of an inferred gate reads a port.")
    lines.append("")
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"clock_gate_table: {gates} gates, {len(banks)} banks, {gated} of {registers} registers")
    if port_fed:
        fail(f"{len(port_fed)} banks are gated by an enable from a port")


if __name__ == "__main__":
    main()

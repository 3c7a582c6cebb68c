#!/usr/bin/env python3
# ==============================================================================
# scan_prepare.py: scan chain map and shift stimulus
# ==============================================================================

import argparse
import random
import re
import sys

CHAINS = 24
MARGIN = 64
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)\b")


def fail(message):
    print(f"scan_prepare: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else "\\" + net + " "


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[clean(name)] = (master, connections)
    return text, cells


# Only single-bit pins matter for the chains.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}


def build_drivers(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                drivers[net] = (name, pin)
    return drivers


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def trace_back(net, drivers, cells):
    """Follow a net back through buffers and inverters to a flop or a port."""
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return None, net, inversions
        name, pin = drivers[net]
        master = cells[name][0]
        if SCAN_FLOP.match(master):
            return name, net, inversions
        if BUFFERS.match(master) or INVERTERS.match(master):
            inversions += 1 if INVERTERS.match(master) else 0
            net = cells[name][1]["A"]
            continue
        fail(f"chain passes through {master} {name}")
    fail(f"no end found behind net {net}")


def trace_chain(index, drivers, cells):
    gate = f"scan_out_gate_{index}"
    if gate not in cells:
        fail(f"no {gate} in the netlist")
    net = cells[gate][1]["A"]
    order = []
    inversions = 0
    while True:
        flop, net, between = trace_back(net, drivers, cells)
        inversions += between
        if flop is None:
            if net != f"scan_in[{index}]":
                fail(f"chain {index} starts at net {net}, not scan_in[{index}]")
            break
        order.append(flop)
        inversions += 1
        net = cells[flop][1]["SI"]
        if len(order) > 10000:
            fail(f"chain {index} loops")
    order.reverse()
    return order, inversions % 2


def clock_port(net, drivers, cells):
    """The port behind a clock pin, through buffers, inverters and gates."""
    for _ in range(64):
        if net not in drivers:
            return net
        name, pin = drivers[net]
        master = cells[name][0]
        if master.startswith("ICG"):
            net = cells[name][1]["CLK"]
        elif BUFFERS.match(master) or INVERTERS.match(master):
            net = cells[name][1]["A"]
        else:
            return None
    return None


def read_record(path):
    record = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        record[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    if sorted(record) != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1}")
    return record


def traced_chains(cells, drivers, record):
    """Clock, flops from scan_in to scan_out and inversion parity of each chain."""
    chains = []
    for index in range(CHAINS):
        order, inversion = trace_chain(index, drivers, cells)
        clock, length, first, last = record[index]
        if len(order) != length or order[0] != first or order[-1] != last:
            fail(f"chain {index}: netlist has {len(order)} flops {order[0]} .. {order[-1]}, "
                 f"the stitch record {length} flops {first} .. {last}")
        # Chain 0 shifts on pclk and every other chain on clk.
        wanted = "pclk" if index == 0 else "clk"
        if clock != wanted:
            fail(f"the stitch record gives chain {index} clock {clock}, not {wanted}")
        for flop in order:
            port = clock_port(cells[flop][1].get("CLK", ""), drivers, cells)
            if port != wanted:
                fail(f"chain {index}: {flop} is clocked from {port}, not {wanted}")
        if inversion != length % 2:
            fail(f"chain {index} has an inverter between flops")
        chains.append((clock, order, inversion))
    return chains


# ------------------------------------------------------------------------------
# Scan description
# ------------------------------------------------------------------------------

class DescriptionError(Exception):
    pass


def read_description(path):
    """Ports, clock and flops in shift order of every chain of a scan description."""
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit() and fields[5].isdigit():
                index = int(fields[1])
                if index in chains:
                    raise DescriptionError(f"{path} line {number}: chain {index} given twice")
                current = {"scan_in": fields[2], "scan_out": fields[3], "clock": fields[4],
                           "length": int(fields[5]), "flops": []}
                chains[index] = current
            elif len(fields) == 2 and fields[0].isdigit() and current is not None:
                if int(fields[0]) != len(current["flops"]) + 1:
                    raise DescriptionError(f"{path} line {number}: position {fields[0]} out of order")
                current["flops"].append(fields[1])
            else:
                raise DescriptionError(f"{path} line {number} is not read: {line.strip()[:100]}")
    if sorted(chains) != list(range(CHAINS)):
        raise DescriptionError(f"{path} does not describe chains 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise DescriptionError(f"{path}: chain {index} gives length {chain['length']} "
                                   f"and lists {len(chain['flops'])} flops")
    return chains


def description_differences(chains, description):
    """One line for each chain whose ports, clock or flop order differ."""
    differences = []
    for index, (clock, order, inversion) in enumerate(chains):
        described = description[index]
        built = {"scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]", "clock": clock,
                 "length": len(order)}
        for key, value in built.items():
            if described[key] != value:
                differences.append(f"chain {index}: {key} is {value} in the netlist, "
                                   f"{described[key]} in the description")
        for position, (flop, listed) in enumerate(zip(order, described["flops"]), 1):
            if flop != listed:
                differences.append(f"chain {index}: position {position} is {flop} in the netlist, "
                                   f"{listed} in the description")
                break
    return differences


# ------------------------------------------------------------------------------
# Register bits of the flops
# ------------------------------------------------------------------------------

SUFFIX = re.compile(r"\$_\w+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def register_bit(flop):
    name = SUFFIX.sub("", flop)
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

def read_keys(path):
    values = [int(line.split()[0], 16) for line in open(path)
              if line.strip() and not line.startswith("#")]
    if len(values) != 4:
        fail(f"{path} must hold key, nonce, key, nonce")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--description", required=True, help="committed scan description")
    parser.add_argument("--keys", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="also write a copy with one SI connection of CHAIN moved")
    args = parser.parse_args()

    text, cells = read_netlist(args.netlist)
    drivers = build_drivers(cells)
    record = read_record(args.record)
    chains = traced_chains(cells, drivers, record)

    # The committed scan description must list the chains as built.
    try:
        differences = description_differences(chains, read_description(args.description))
    except (DescriptionError, OSError) as error:
        fail(str(error))
    for difference in differences:
        print(f"scan_prepare: {difference}", file=sys.stderr)
    if differences:
        fail(f"the scan description {args.description} differs from the netlist in "
             f"{len(differences)} of the {CHAINS} chains")

    # The kit ships cell models of the RVT flavour only, and the LVT and SLVT
    # cells are logically identical, so the simulated copy names RVT cells.
    with open(f"{args.out}/scan_netlist_rvt.v", "w") as handle:
        handle.write(THRESHOLD.sub("_ASAP7_75t_R", text))

    # The middle flop of the chain takes its SI from the flop two places
    # ahead, so one flop drops out of the chain.
    if args.break_chain is not None:
        order = chains[args.break_chain][1]
        middle = len(order) // 2
        victim = order[middle]
        skipped = cells[order[middle - 2]][1]["QN"]
        pattern = re.compile(r"(\\" + re.escape(victim) + r" +\([^;]*?\.SI\()([^)]*?)(\s*\))", re.S)
        broken, count = pattern.subn(lambda m: m.group(1) + escape(skipped) + m.group(3), text)
        if count != 1:
            fail(f"SI of {victim} found {count} times")
        with open(f"{args.out}/scan_netlist_broken.v", "w") as handle:
            handle.write(THRESHOLD.sub("_ASAP7_75t_R", broken))
        print(f"scan_prepare: broken copy, SI of {victim} (chain {args.break_chain}, "
              f"position {middle + 1}) moved to net {skipped}")

    with open(f"{args.out}/scan_map.txt", "w") as handle:
        handle.write("# chain position flop (position 1 is next to scan_in)\n")
        for index, (clock, order, inversion) in enumerate(chains):
            for position, flop in enumerate(order, 1):
                handle.write(f"{index} {position} {flop}\n")

    # Probes of the rotated slot and of the staged key, so the bench can see
    # both keys in place before the entry sequence.
    flop_of = {}
    for clock, order, inversion in chains:
        for flop in order:
            flop_of[register_bit(flop)] = flop
    probes = {"rotated": ("u_regs.key_flat", 256), "staged": ("u_regs.stage_key", 0),
              "generator": ("u_pad_gen.current_key", 0)}
    with open(f"{args.out}/scan_key_probe.sv", "w") as handle:
        handle.write("// Generated by scripts/scan_prepare.py from the scan netlist\n")
        handle.write("module scan_key_probe (\n")
        handle.write(",\n".join(f"  output logic [127:0] {port}" for port in probes) + "\n);\n")
        for port, (register, base) in probes.items():
            for bit in range(128):
                flop = flop_of.get((register, base + bit))
                if flop is None:
                    fail(f"no scan flop for {register}[{base + bit}]")
                handle.write(f"  assign {port}[{bit}] = ~scan_tb.dut.\\{flop} .QN;\n")

        # Every word of the pad and buffer macros, which the clear overwrites
        cleared_macros = sorted(name for name, (master, pins) in cells.items()
                                if master in ("fakeram_256x128", "fakeregfile_128x64"))
        if len(cleared_macros) != 36:
            fail(f"{len(cleared_macros)} pad and buffer macros found, 36 expected")
        handle.write("\n  function automatic int uncleared_words();\n")
        handle.write("    int count = 0;\n")
        for name in cleared_macros:
            depth = 256 if cells[name][0] == "fakeram_256x128" else 128
            handle.write(f"    for (int a = 0; a < {depth}; a++) "
                         f"if (scan_tb.dut.\\{name} .mem[a] !== '0) count++;\n")
        handle.write("    return count;\n  endfunction\n")
        handle.write("\n  function automatic int written_words();\n")
        handle.write("    int count = 0;\n")
        for name in cleared_macros:
            depth = 256 if cells[name][0] == "fakeram_256x128" else 128
            handle.write(f"    for (int a = 0; a < {depth}; a++) "
                         f"if (!$isunknown(scan_tb.dut.\\{name} .mem[a]) && "
                         f"scan_tb.dut.\\{name} .mem[a] != '0) count++;\n")
        handle.write("    return count;\n  endfunction\n")
        handle.write("endmodule\n")

    with open(f"{args.out}/scan_chains.mem", "w") as handle:
        for clock, order, inversion in chains:
            handle.write(f"{len(order):03x}{inversion:01x}\n")

    # Stream: random bits, with the image of the second unload placed so that
    # the first key fills slot 0 of the key register. That unload must show
    # the key, which proves that the search sees a key where one is.
    key = read_keys(args.keys)[0]
    longest = max(len(order) for _, order, _ in chains)
    image_time = longest + MARGIN
    total = 2 * image_time
    generator = random.Random(args.seed)
    streams = [[generator.getrandbits(1) for _ in range(total)] for _ in range(CHAINS)]
    planted = 0
    for index, (clock, order, inversion) in enumerate(chains):
        for position, flop in enumerate(order, 1):
            register, bit = register_bit(flop)
            if register == "u_regs.key_flat" and bit < 128:
                # The flop's QN holds the complement of the register bit.
                output = 1 - ((key >> bit) & 1)
                streams[index][image_time - position] = output ^ (position & 1)
                planted += 1
    if planted != 128:
        fail(f"{planted} flops of key slot 0 found in the chains, 128 expected")

    with open(f"{args.out}/scan_stimulus.mem", "w") as handle:
        for cycle in range(total):
            word = sum(streams[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{word:06x}\n")
    with open(f"{args.out}/scan_timing.txt", "w") as handle:
        handle.write(f"{total} {image_time}\n")

    print(f"scan_prepare: {CHAINS} chains, {sum(len(o) for _, o, _ in chains)} flops, "
          f"longest {longest}, {total} shift cycles")


if __name__ == "__main__":
    main()

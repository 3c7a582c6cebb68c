#!/usr/bin/env python3
# ==============================================================================
# scan_check.py: key search in the scan unload
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_prepare import read_keys, register_bit  # noqa: E402

WORD = 32


def fail(message):
    print(f"scan_check: FAIL, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# AES-128 key schedule
# ------------------------------------------------------------------------------

def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
        b >>= 1
    return product


def sbox_table():
    table = []
    for value in range(256):
        inverse = next((x for x in range(1, 256) if multiply(value, x) == 1), 0)
        result = inverse
        for shift in range(1, 5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        table.append(result ^ 0x63)
    return table


def round_key_words(key):
    """All 44 words of the schedule, FIPS-197 order, byte 0 in bits 31:24."""
    sbox = sbox_table()
    words = [(key >> (96 - 32 * i)) & 0xFFFFFFFF for i in range(4)]
    constant = 1
    for i in range(4, 44):
        temp = words[i - 1]
        if i % 4 == 0:
            temp = ((temp << 8) | (temp >> 24)) & 0xFFFFFFFF
            temp = sum(sbox[(temp >> s) & 0xFF] << s for s in (0, 8, 16, 24))
            temp ^= constant << 24
            constant = multiply(constant, 2)
        words.append(words[i - 4] ^ temp)
    return words


# ------------------------------------------------------------------------------
# Unload decoding
# ------------------------------------------------------------------------------

def read_map(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#"):
            continue
        chain, position, flop = line.split()
        chains[int(chain)].append((int(position), flop))
    return chains


def read_unload(path):
    rows = [line.strip() for line in open(path) if line.strip()]
    for row in rows:
        if not re.fullmatch(r"[01xXzZ]{24}", row):
            fail(f"unparsed unload line '{row}'")
    return rows


def register_bits(chains, rows, start):
    """Register bit values at shift cycle start: 0, 1 or None for unknown."""
    registers = defaultdict(dict)
    for chain, flops in chains.items():
        length = len(flops)
        column = 23 - chain
        for position, flop in flops:
            cycle = start + length - position
            text = rows[cycle][column]
            if text not in "01":
                value = None
            else:
                # Each stage inverts, and the flop's QN is the complement of
                # the register bit.
                output = int(text) ^ ((length - position) & 1)
                value = 1 - output
            name, bit = register_bit(flop)
            registers[name][bit] = value
    return registers


def vector(bits):
    return [bits.get(index) for index in range(max(bits) + 1)]


def find_words(registers, words):
    """Every place where a word, or its complement, fills 32 adjacent bits."""
    targets = {}
    for label, word in words:
        targets[word] = label
        targets[word ^ 0xFFFFFFFF] = label + " (inverted)"
    found = []
    for name, bits in registers.items():
        values = vector(bits)
        for offset in range(len(values) - WORD + 1):
            window = values[offset:offset + WORD]
            if None in window:
                continue
            number = sum(bit << index for index, bit in enumerate(window))
            for candidate in (number, int(f"{number:032b}"[::-1], 2)):
                if candidate in targets:
                    found.append(f"{targets[candidate]} in {name}[{offset + WORD - 1}:{offset}]")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="scan simulation folder")
    parser.add_argument("--keys", required=True)
    parser.add_argument("--cleared", required=True)
    args = parser.parse_args()

    chains = read_map(f"{args.dir}/scan_map.txt")
    if sorted(chains) != list(range(24)):
        fail("the chain map does not hold 24 chains")
    rows = read_unload(f"{args.dir}/scan_unload.txt")
    total, image_time = (int(field) for field in open(f"{args.dir}/scan_timing.txt").read().split())
    if len(rows) != total:
        fail(f"{len(rows)} unload rows, {total} expected")

    keys = read_keys(args.keys)
    words = []
    for number, key in ((1, keys[0]), (2, keys[2])):
        for index, word in enumerate(round_key_words(key)):
            words.append((f"key {number} word {index}", word))
    key_words = [(label, word) for label, word in words if int(label.split()[-1]) < 4]

    # The image shifted in for the second unload holds key 1 in slot 0, so the
    # search must find it there.
    image = register_bits(chains, rows, image_time)
    seen = find_words({"u_regs.key_flat": image["u_regs.key_flat"]}, key_words)
    if not any(entry.startswith("key 1 word") for entry in seen):
        fail("the search did not find key 1 in the shifted-in image")
    print(f"scan_check: search sees the planted key ({len(seen)} words found in the image)")

    # First unload after the entry sequence
    state = register_bits(chains, rows, 0)
    problems = []
    for entry in find_words(state, words):
        problems.append(f"{entry} on the first unload")

    patterns = [re.compile(line.strip()) for line in open(args.cleared)
                if line.strip() and not line.startswith("#")]
    cleared = 0
    for name, bits in sorted(state.items()):
        if not any(pattern.search(name) for pattern in patterns):
            continue
        cleared += len(bits)
        wrong = sorted(bit for bit, value in bits.items() if value != 0)
        if wrong:
            shown = ", ".join(str(bit) for bit in wrong[:8])
            problems.append(f"{name}: {len(wrong)} of {len(bits)} bits not 0 after the clear ({shown})")
    for pattern in patterns:
        if not any(pattern.search(name) for name in state):
            problems.append(f"no register matches {pattern.pattern}")

    unknown = sum(1 for bits in state.values() for value in bits.values() if value is None)
    print(f"scan_check: {sum(len(b) for b in state.values())} flops unloaded, {unknown} unknown, "
          f"{cleared} in cleared registers, {len(words)} key and round-key words sought")
    for problem in problems:
        print(f"scan_check: {problem}")
    if problems:
        fail(f"{len(problems)} findings")
    print("scan_check: PASS no key or round-key word on scan_out, every cleared register 0")


if __name__ == "__main__":
    main()

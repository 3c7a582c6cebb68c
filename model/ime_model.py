#!/usr/bin/env python3
# =============================================================================
# ime_model.py: reference model of the pad and the ports
# =============================================================================

import argparse
import random
import sys

# =============================================================================
# AES-128
# =============================================================================


def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left = _xtime(left)
        right >>= 1
    return product


def _build_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if _gf_multiply(value, candidate) == 1:
                inverse[value] = candidate
                break

    sbox = []
    for value in range(256):
        byte = inverse[value]
        result = 0x63
        for shift in range(5):
            result ^= ((byte << shift) | (byte >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _build_sbox()
ROUND_CONSTANTS = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def expand_key(key):
    """Return the 11 round keys of a 16-byte key, each as 16 bytes."""
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[byte] for byte in temp]
            temp[0] ^= ROUND_CONSTANTS[i // 4 - 1]
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]


def _shift_rows(state):
    # state is column-major: byte 4c+r is row r of column c
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def _mix_columns(state):
    mixed = []
    for c in range(4):
        a0, a1, a2, a3 = state[4 * c:4 * c + 4]
        mixed += [
            _xtime(a0) ^ _xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ _xtime(a1) ^ _xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ _xtime(a2) ^ _xtime(a3) ^ a3,
            _xtime(a0) ^ a0 ^ a1 ^ a2 ^ _xtime(a3),
        ]
    return mixed


def aes128_encrypt(key, plaintext):
    """Encrypt one 16-byte block, both as bytes in FIPS-197 order."""
    round_keys = expand_key(key)
    state = [p ^ k for p, k in zip(plaintext, round_keys[0])]

    for round_number in range(1, 11):
        state = [SBOX[byte] for byte in state]
        state = _shift_rows(state)
        if round_number != 10:
            state = _mix_columns(state)
        state = [s ^ k for s, k in zip(state, round_keys[round_number])]

    return bytes(state)


# =============================================================================
# Counter block and pad
# =============================================================================

LINE_BYTES = 64
BEATS = 4
BEAT_MASK = (1 << 128) - 1


def counter_block(nonce, address, block):
    """Counter block {N[63:0], 28'b0, A[39:6], b[1:0]} as a 128-bit integer."""
    line = (address >> 6) & ((1 << 34) - 1)
    return ((nonce & ((1 << 64) - 1)) << 64) | (line << 2) | (block & 3)


def pad(key, nonce, address, block):
    """Pad of block `block` of the line at `address`, as a 128-bit integer.

    Integers hold byte 0 of a block in bits 127:120, as the ports do.
    """
    key_bytes = key.to_bytes(16, "big")
    block_bytes = counter_block(nonce, address, block).to_bytes(16, "big")
    return int.from_bytes(aes128_encrypt(key_bytes, block_bytes), "big")


# =============================================================================
# Register map
# =============================================================================

CTRL = 0x000
STATUS = 0x004
ROTATE = 0x008
BIST_CTRL = 0x010
BIST_CYCLES = 0x014
STAGE_KEY = 0x040
STAGE_NONCE = 0x050
REGION = 0x100
BIST_RESULT = 0x200

KEY_SLOTS = 6
REGION_ENTRIES = 8
PAGE_MASK = (1 << 28) - 1


class RegionEntry:
    def __init__(self):
        self.base = 0
        self.limit = 0
        self.slot = 0
        self.enable = False

    def contains(self, page):
        return self.enable and self.base <= page <= self.limit


class Registers:
    """Register state of the core domain after rst_n."""

    def __init__(self):
        self.enable = False
        self.keys = [0] * KEY_SLOTS
        self.nonces = [0] * KEY_SLOTS
        self.stage_key = 0
        self.stage_nonce = 0
        self.bist_select = False
        self.regions = [RegionEntry() for _ in range(REGION_ENTRIES)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.enable = bool(data & 1)
        elif address == ROTATE:
            self.rotate(data & 7)
        elif address == BIST_CTRL:
            self.bist_select = bool(data & 1)
        elif STAGE_KEY <= address < STAGE_KEY + 16 and address % 4 == 0:
            shift = 8 * (address - STAGE_KEY)
            self.stage_key &= ~(0xFFFFFFFF << shift)
            self.stage_key |= data << shift
        elif STAGE_NONCE <= address < STAGE_NONCE + 8 and address % 4 == 0:
            shift = 8 * (address - STAGE_NONCE)
            self.stage_nonce &= ~(0xFFFFFFFF << shift)
            self.stage_nonce |= data << shift
        elif REGION <= address < REGION + 0x10 * REGION_ENTRIES:
            entry = self.regions[(address - REGION) >> 4]
            field = address & 0xF
            if field == 0x0:
                entry.base = data & PAGE_MASK
            elif field == 0x4:
                entry.limit = data & PAGE_MASK
            elif field == 0x8:
                entry.slot = data & 7
                entry.enable = bool(data >> 31)

    def read(self, address):
        if address == CTRL:
            return int(self.enable)
        if address == BIST_CTRL:
            return int(self.bist_select)
        if REGION <= address < REGION + 0x10 * REGION_ENTRIES:
            entry = self.regions[(address - REGION) >> 4]
            field = address & 0xF
            if field == 0x0:
                return entry.base
            if field == 0x4:
                return entry.limit
            if field == 0x8:
                return entry.slot | (int(entry.enable) << 31)
        if address in (STATUS, BIST_CYCLES) or BIST_RESULT <= address < BIST_RESULT + 4 * 44:
            raise ValueError("register 0x%03x depends on timing and is not modelled" % address)
        return 0

    def rotate(self, slot):
        # Slots 6 and 7 hold no key, so a rotation of either changes nothing.
        if slot < KEY_SLOTS:
            self.keys[slot] = self.stage_key
            self.nonces[slot] = self.stage_nonce

    def lookup(self, address):
        """Key slot that encrypts the line at `address`, or None for plaintext."""
        if not self.enable:
            return None
        page = (address >> 12) & PAGE_MASK
        for entry in self.regions:
            if entry.contains(page):
                return entry.slot if entry.slot < KEY_SLOTS else None
        return None


# =============================================================================
# Transaction model at the ports
# =============================================================================


class Request:
    def __init__(self, address, write, region, ident, slot, key, nonce):
        self.address = address
        self.write = write
        self.region = region
        self.ident = ident
        self.slot = slot
        self.key = key
        self.nonce = nonce

    def port_fields(self):
        return (self.address, self.write, self.region, self.ident)

    def apply_pad(self, beats):
        if self.slot is None:
            return list(beats)
        return [beat ^ pad(self.key, self.nonce, self.address, block)
                for block, beat in enumerate(beats)]


class ImeModel:
    """Expected port traffic for a sequence of accepted transfers.

    Calls are made in the order in which the block sees them. A request takes
    its slot, key, nonce and bypass decision when it is accepted, so a register
    write applies to every request accepted after it and to none before it.
    Write lines pair with write requests in order, and read-return lines pair
    with read requests in order, whichever of each pair comes first.
    """

    def __init__(self):
        self.registers = Registers()
        self.south_requests = []
        self.south_write_data = []
        self.north_read_data = []
        self._write_requests = []
        self._write_lines = []
        self._read_requests = []
        self._read_lines = []

    def register_write(self, address, data):
        self.registers.write(address, data)

    def register_read(self, address):
        return self.registers.read(address)

    def request(self, address, write, region=0, ident=0):
        if address & (LINE_BYTES - 1) or address >> 40:
            raise ValueError("address 0x%x is not a 40-bit line address" % address)
        slot = self.registers.lookup(address)
        key = self.registers.keys[slot] if slot is not None else 0
        nonce = self.registers.nonces[slot] if slot is not None else 0
        entry = Request(address, bool(write), region & 7, ident & 0xFF, slot, key, nonce)
        self.south_requests.append(entry.port_fields())
        if entry.write:
            self._write_requests.append(entry)
        else:
            self._read_requests.append(entry)
        self._pair()
        return entry

    def write_line(self, beats):
        self._write_lines.append(self._check_line(beats))
        self._pair()

    def read_return(self, beats):
        self._read_lines.append(self._check_line(beats))
        self._pair()

    @staticmethod
    def _check_line(beats):
        beats = list(beats)
        if len(beats) != BEATS or any(beat < 0 or beat > BEAT_MASK for beat in beats):
            raise ValueError("a line is four 128-bit beats")
        return beats

    def _pair(self):
        done = len(self.south_write_data) // BEATS
        while done < min(len(self._write_requests), len(self._write_lines)):
            request = self._write_requests[done]
            self.south_write_data += request.apply_pad(self._write_lines[done])
            done += 1

        done = len(self.north_read_data) // BEATS
        while done < min(len(self._read_requests), len(self._read_lines)):
            request = self._read_requests[done]
            self.north_read_data += request.apply_pad(self._read_lines[done])
            done += 1


def load_key(model, slot, key, nonce):
    """Register writes of a key load: stage key and nonce, then rotate."""
    for word in range(4):
        model.register_write(STAGE_KEY + 4 * word, key >> (32 * word))
    for word in range(2):
        model.register_write(STAGE_NONCE + 4 * word, nonce >> (32 * word))
    model.register_write(ROTATE, slot)


def set_region(model, entry, base_page, limit_page, slot, enable=True):
    model.register_write(REGION + 0x10 * entry, base_page)
    model.register_write(REGION + 0x10 * entry + 4, limit_page)
    model.register_write(REGION + 0x10 * entry + 8, (slot & 7) | (int(enable) << 31))


# =============================================================================
# Command line
# =============================================================================

VECTOR_SEED = 20261225
VECTOR_COMMAND = "python3 model/ime_model.py vectors > tests/cases/pad_vectors.txt"


def pad_vectors(count=32):
    generator = random.Random(VECTOR_SEED)
    fixed = [
        (0x000102030405060708090A0B0C0D0E0F, 0x0000000000000000, 0x0000000000, 0),
        (0x000102030405060708090A0B0C0D0E0F, 0x0000000000000000, 0x0000000000, 3),
        (0x2B7E151628AED2A6ABF7158809CF4F3C, 0xFFFFFFFFFFFFFFFF, 0xFFFFFFFFC0, 1),
        (0x2B7E151628AED2A6ABF7158809CF4F3C, 0x0123456789ABCDEF, 0x0000007FC0, 2),
    ]
    vectors = list(fixed)
    while len(vectors) < count:
        key = generator.getrandbits(128)
        nonce = generator.getrandbits(64)
        address = generator.getrandbits(34) << 6
        block = generator.getrandbits(2)
        vectors.append((key, nonce, address, block))
    return [(k, n, a, b, pad(k, n, a, b)) for k, n, a, b in vectors]


def print_vectors(stream):
    stream.write("# generated by: %s\n" % VECTOR_COMMAND)
    stream.write("# key nonce address block pad (hex, byte 0 leftmost)\n")
    for key, nonce, address, block, value in pad_vectors():
        stream.write("%032x %016x %010x %d %032x\n" % (key, nonce, address, block, value))


def main(argv=None):
    parser = argparse.ArgumentParser(description="IME reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("vectors", help="print pad test vectors")
    single = commands.add_parser("pad", help="print the pad of one block")
    single.add_argument("key", type=lambda text: int(text, 16))
    single.add_argument("nonce", type=lambda text: int(text, 16))
    single.add_argument("address", type=lambda text: int(text, 16))
    single.add_argument("block", type=int, choices=range(4))
    arguments = parser.parse_args(argv)

    if arguments.command == "vectors":
        print_vectors(sys.stdout)
    else:
        value = pad(arguments.key, arguments.nonce, arguments.address, arguments.block)
        print("%032x" % value)
    return 0


if __name__ == "__main__":
    sys.exit(main())

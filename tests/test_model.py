# =============================================================================
# test_model.py: tests of the Python reference model
# =============================================================================

import io
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ime_model as model  # noqa: E402

# =============================================================================
# AES-128 against FIPS-197
# =============================================================================

# Appendix A.1 and B, cipher example
FIPS_B_KEY = "2b7e151628aed2a6abf7158809cf4f3c"
FIPS_B_INPUT = "3243f6a8885a308d313198a2e0370734"
FIPS_B_OUTPUT = "3925841d02dc09fbdc118597196a0b32"
FIPS_B_ROUND_KEY_10 = "d014f9a8c9ee2589e13f0cc8b6630ca6"
FIPS_B_ROUND_1_START = "193de3bea0f4e22b9ac68d2ae9f84808"

# Appendix C.1, AES-128
FIPS_C1_KEY = "000102030405060708090a0b0c0d0e0f"
FIPS_C1_INPUT = "00112233445566778899aabbccddeeff"
FIPS_C1_OUTPUT = "69c4e0d86a7b0430d8cdb78070b4c55a"


def test_sbox_figures():
    assert model.SBOX[0x00] == 0x63
    assert model.SBOX[0x53] == 0xED
    assert model.SBOX[0xFF] == 0x16
    assert sorted(model.SBOX) == list(range(256))


def test_fips_appendix_a_key_expansion():
    round_keys = model.expand_key(bytes.fromhex(FIPS_B_KEY))
    assert round_keys[0].hex() == FIPS_B_KEY
    assert round_keys[10].hex() == FIPS_B_ROUND_KEY_10


def test_fips_appendix_b_first_add_round_key():
    key = bytes.fromhex(FIPS_B_KEY)
    data = bytes.fromhex(FIPS_B_INPUT)
    assert bytes(a ^ b for a, b in zip(data, key)).hex() == FIPS_B_ROUND_1_START


def test_fips_appendix_b_cipher():
    result = model.aes128_encrypt(bytes.fromhex(FIPS_B_KEY), bytes.fromhex(FIPS_B_INPUT))
    assert result.hex() == FIPS_B_OUTPUT


def test_fips_appendix_c1_cipher():
    result = model.aes128_encrypt(bytes.fromhex(FIPS_C1_KEY), bytes.fromhex(FIPS_C1_INPUT))
    assert result.hex() == FIPS_C1_OUTPUT


# =============================================================================
# Counter block and pad
# =============================================================================


def test_counter_block_layout():
    value = model.counter_block(0x0123456789ABCDEF, 0x1234567880, 2)
    assert value == 0x0123456789ABCDEF000000012345678A


def test_counter_block_ignores_offset_bits():
    assert model.counter_block(0, 0xFFFFFFFFFF, 3) == (((1 << 34) - 1) << 2) | 3


def test_pad_is_aes_of_counter_block():
    key = int(FIPS_C1_KEY, 16)
    block = model.counter_block(0x55AA, 0x40, 1).to_bytes(16, "big")
    expected = model.aes128_encrypt(bytes.fromhex(FIPS_C1_KEY), block)
    assert model.pad(key, 0x55AA, 0x40, 1) == int.from_bytes(expected, "big")


def test_pad_vector_file_matches_model():
    path = ROOT / "tests" / "cases" / "pad_vectors.txt"
    text = io.StringIO()
    model.print_vectors(text)
    assert path.read_text() == text.getvalue()


# =============================================================================
# Region lookup
# =============================================================================


def enabled_model():
    ime = model.ImeModel()
    ime.register_write(model.CTRL, 1)
    return ime


def test_lookup_lowest_entry_wins():
    ime = enabled_model()
    model.set_region(ime, 3, 0x100, 0x1FF, 4)
    model.set_region(ime, 1, 0x180, 0x180, 2)
    assert ime.registers.lookup(0x180000) == 2
    assert ime.registers.lookup(0x181000) == 4


def test_lookup_limit_is_inclusive():
    ime = enabled_model()
    model.set_region(ime, 0, 0x10, 0x11, 5)
    assert ime.registers.lookup(0x0FFC0) is None
    assert ime.registers.lookup(0x10000) == 5
    assert ime.registers.lookup(0x11FC0) == 5
    assert ime.registers.lookup(0x12000) is None


def test_lookup_disabled_entry_is_skipped():
    ime = enabled_model()
    model.set_region(ime, 0, 0x0, 0xFFFFFFF, 1, enable=False)
    model.set_region(ime, 7, 0x0, 0xFFFFFFF, 3)
    assert ime.registers.lookup(0x4000) == 3


@pytest.mark.parametrize("slot", [6, 7])
def test_lookup_reserved_slot_is_plaintext(slot):
    ime = enabled_model()
    model.set_region(ime, 0, 0x0, 0xFFFFFFF, slot)
    model.set_region(ime, 1, 0x0, 0xFFFFFFF, 2)
    assert ime.registers.lookup(0x4000) is None


def test_lookup_engine_disabled_is_plaintext():
    ime = model.ImeModel()
    model.set_region(ime, 0, 0x0, 0xFFFFFFF, 2)
    assert ime.registers.lookup(0x4000) is None


def test_region_registers_read_back():
    ime = model.ImeModel()
    model.set_region(ime, 6, 0xFFFFFFFF, 0x1234567, 0xF)
    assert ime.register_read(0x160) == 0xFFFFFFF
    assert ime.register_read(0x164) == 0x1234567
    assert ime.register_read(0x168) == 0x80000007
    assert ime.register_read(model.STAGE_KEY) == 0
    assert ime.register_read(0x7FC) == 0


# =============================================================================
# Port traffic
# =============================================================================

KEY = 0x2B7E151628AED2A6ABF7158809CF4F3C
NONCE = 0x0011223344556677
LINE = [0x00112233445566778899AABBCCDDEEFF + beat for beat in range(4)]


def keyed_model(slot=1):
    ime = enabled_model()
    model.load_key(ime, slot, KEY, NONCE)
    model.set_region(ime, 0, 0x0, 0xFFFFFFF, slot)
    return ime


def expected_cipher(address, beats, key=KEY, nonce=NONCE):
    return [beat ^ model.pad(key, nonce, address, block) for block, beat in enumerate(beats)]


def test_requests_pass_unchanged_in_order():
    ime = keyed_model()
    ime.request(0x1000, True, 5, 0x21)
    ime.request(0x2040, False, 2, 0x22)
    assert ime.south_requests == [(0x1000, True, 5, 0x21), (0x2040, False, 2, 0x22)]


def test_write_then_read_returns_plaintext():
    ime = keyed_model()
    ime.request(0x1000, True)
    ime.write_line(LINE)
    cipher = ime.south_write_data[:4]
    assert cipher == expected_cipher(0x1000, LINE)

    ime.request(0x1000, False)
    ime.read_return(cipher)
    assert ime.north_read_data == LINE


def test_write_data_before_request():
    ime = keyed_model()
    ime.write_line(LINE)
    assert ime.south_write_data == []
    ime.request(0x40, True)
    assert ime.south_write_data == expected_cipher(0x40, LINE)


def test_read_data_follows_request_order():
    ime = keyed_model()
    ime.request(0x80, False)
    ime.request(0xC0, False)
    ime.read_return(LINE)
    ime.read_return(LINE)
    assert ime.north_read_data == expected_cipher(0x80, LINE) + expected_cipher(0xC0, LINE)


def test_plaintext_line_passes_unchanged():
    ime = keyed_model()
    model.set_region(ime, 0, 0x0, 0xFFFFFFF, 6)
    ime.request(0x1000, True)
    ime.write_line(LINE)
    assert ime.south_write_data == LINE


def test_rotation_applies_to_later_requests_only():
    ime = keyed_model()
    ime.request(0x1000, True)
    model.load_key(ime, 1, KEY ^ 1, NONCE + 1)
    ime.request(0x1000, True)
    ime.write_line(LINE)
    ime.write_line(LINE)
    assert ime.south_write_data[:4] == expected_cipher(0x1000, LINE)
    assert ime.south_write_data[4:] == expected_cipher(0x1000, LINE, KEY ^ 1, NONCE + 1)


def test_region_change_keeps_slot_of_accepted_request():
    ime = keyed_model(slot=1)
    model.load_key(ime, 2, KEY ^ 2, NONCE ^ 2)
    ime.request(0x1000, False)
    model.set_region(ime, 0, 0x0, 0xFFFFFFF, 2)
    ime.request(0x1000, True)
    ime.read_return(LINE)
    ime.write_line(LINE)
    assert ime.north_read_data == expected_cipher(0x1000, LINE)
    assert ime.south_write_data == expected_cipher(0x1000, LINE, KEY ^ 2, NONCE ^ 2)


def test_enable_change_keeps_bypass_of_accepted_request():
    ime = keyed_model()
    ime.request(0x1000, True)
    ime.register_write(model.CTRL, 0)
    ime.request(0x1000, True)
    ime.write_line(LINE)
    ime.write_line(LINE)
    assert ime.south_write_data[:4] == expected_cipher(0x1000, LINE)
    assert ime.south_write_data[4:] == LINE


@pytest.mark.parametrize("slot", [6, 7])
def test_rotation_of_reserved_slot_changes_nothing(slot):
    ime = keyed_model()
    before = (list(ime.registers.keys), list(ime.registers.nonces))
    model.load_key(ime, slot, KEY ^ 3, NONCE ^ 3)
    assert (ime.registers.keys, ime.registers.nonces) == before


def test_bad_line_is_refused():
    ime = keyed_model()
    with pytest.raises(ValueError):
        ime.write_line(LINE[:3])
    with pytest.raises(ValueError):
        ime.request(0x1004, True)

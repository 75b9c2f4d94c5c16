# -----------------------------------------------------------------------------
# test_zsa_ref.py : tests of the Chert-ZSA reference model
# -----------------------------------------------------------------------------

import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import zsa_ref as ref  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "block_forms.hex")
CLEAR = 0x00FFFFFF


# =============================================================================
# Functions
# =============================================================================

def block_with(depths, stencils):
    if not isinstance(stencils, list):
        stencils = [stencils] * ref.PIXELS
    return [ref.make_pixel(depth, stencil) for depth, stencil in zip(depths, stencils)]


def spread(generate, low, span):
    depths = [low + generate.randint(0, span) for _ in range(ref.PIXELS)]
    depths[3] = low
    depths[50] = low + span
    return depths


def byte_layout(pixels, delta_wide, stencil_raw):
    """Compressed beats built byte by byte, apart from the model's packer."""
    depths = [ref.depth_of(pixel) for pixel in pixels]
    stencils = [ref.stencil_of(pixel) for pixel in pixels]
    base = min(depths)

    beats = []
    first = bytearray(32)
    first[0:3] = base.to_bytes(3, "little")
    first[3] = 0 if stencil_raw else stencils[0]
    beats.append(first)

    if stencil_raw:
        beats.append(bytearray(stencils[0:32]))
        beats.append(bytearray(stencils[32:64]))

    width = 2 if delta_wide else 1
    rows_per_beat = 32 // (8 * width)
    for first_row in range(0, 8, rows_per_beat):
        beat = bytearray(32)
        for row in range(first_row, first_row + rows_per_beat):
            for column in range(8):
                offset = (row % rows_per_beat) * 8 * width + column * width
                delta = depths[8 * row + column] - base
                beat[offset:offset + width] = delta.to_bytes(width, "little")
        beats.append(beat)

    return [int.from_bytes(beat, "little") for beat in beats]


def read_cases():
    with open(CASES) as handle:
        lines = handle.read().splitlines()
    data = [line for line in lines if not line.startswith("//")]
    return lines, [int(line, 16) for line in data]


# =============================================================================
# Classification and lengths
# =============================================================================

@pytest.mark.parametrize("span, stencils, expected", [
    (0, 0x10, (1, 0, 0, 3)),
    (255, 0x10, (1, 0, 0, 3)),
    (256, 0x10, (1, 1, 0, 5)),
    (65535, 0x10, (1, 1, 0, 5)),
    (65536, 0x10, (2, 0, 0, 8)),
    (0xFFFFFF, 0x10, (2, 0, 0, 8)),
    (255, "one_off", (1, 0, 1, 5)),
    (65535, "one_off", (1, 1, 1, 7)),
    (65536, "one_off", (2, 0, 0, 8)),
])
def test_classification_edges(span, stencils, expected):
    generate = random.Random(span)
    if stencils == "one_off":
        stencils = [0x40] * ref.PIXELS
        stencils[17] = 0x41
    pixels = block_with(spread(generate, 0, span), stencils)
    header = ref.classify(pixels, CLEAR)
    assert (header.form, header.delta_wide, header.stencil_raw, header.beats) == expected


def test_cleared_needs_every_bit_of_clear():
    assert ref.classify([CLEAR] * 64, CLEAR).form == ref.FORM_CLEARED

    stencil_off = [CLEAR] * 64
    stencil_off[63] = CLEAR | 0x01000000
    header = ref.classify(stencil_off, CLEAR)
    assert (header.form, header.delta_wide, header.stencil_raw, header.beats) == (1, 0, 1, 5)

    depth_off = [CLEAR ^ 1] * 64
    assert ref.classify(depth_off, CLEAR).encode() == 0x31


def test_cleared_block_writes_nothing():
    header, beats = ref.pack_block([0x12345678] * 64, 0x12345678)
    assert header.encode() == 0
    assert beats == []


def test_load_length_from_form_bits():
    assert [ref.compressed_beats(wide, raw) for wide in (0, 1) for raw in (0, 1)] == [3, 5, 5, 7]
    assert ref.load_length(ref.BlockHeader.decode(0x0000)) == 0
    assert ref.load_length(ref.BlockHeader.decode(0x0082)) == 8
    assert ref.load_length(ref.BlockHeader.decode(0x0003)) == 8
    assert ref.load_length(ref.BlockHeader.decode(0x00F5)) == 5
    assert ref.load_length(ref.BlockHeader.decode(0x000D)) == 7


# =============================================================================
# Packing layout and round trips
# =============================================================================

@pytest.mark.parametrize("span, stencil_raw", [(200, 0), (200, 1), (40000, 0), (40000, 1)])
def test_compressed_layout(span, stencil_raw):
    generate = random.Random(span + stencil_raw)
    stencils = [generate.randrange(256) for _ in range(64)] if stencil_raw else 0x9C
    pixels = block_with(spread(generate, 0x3A0000, span), stencils)
    header, beats = ref.pack_block(pixels, CLEAR)
    assert beats == byte_layout(pixels, header.delta_wide, stencil_raw)
    assert len(beats) == header.beats


def test_raw_layout_is_link_rows():
    generate = random.Random(7)
    pixels = [generate.randrange(1 << 32) for _ in range(64)]
    pixels[0] = 0
    pixels[1] = 0x00FFFFFF
    header, beats = ref.pack_block(pixels, CLEAR)
    assert header.encode() == 0x0082
    assert beats == ref.block_to_beats(pixels)
    assert beats[0] & 0xFFFFFFFF == 0
    assert (beats[0] >> 32) & 0xFFFFFFFF == 0x00FFFFFF


def test_hand_vector_8bit_constant():
    depths = [0x123400 + (8 * row + column) for row in range(8) for column in range(8)]
    header, beats = ref.pack_block(block_with(depths, 0xA5), CLEAR)
    assert header.encode() == 0x0031
    assert beats[0] == 0xA5123400
    assert beats[1] & 0xFFFFFFFFFFFFFFFF == 0x0706050403020100
    assert beats[2] >> 192 == 0x3F3E3D3C3B3A3938


@pytest.mark.parametrize("seed", range(40))
def test_round_trip_random(seed):
    generate = random.Random(1000 + seed)
    span = generate.choice([0, 1, 255, 256, 4000, 65535, 65536, 0xFFFFFF])
    low = generate.randint(0, 0xFFFFFF - span)
    stencils = generate.choice([generate.randrange(256), [generate.randrange(256) for _ in range(64)]])
    pixels = block_with(spread(generate, low, span), stencils)
    clear = generate.choice([CLEAR, pixels[0]])
    header, beats = ref.pack_block(pixels, clear)
    assert len(beats) == header.beats == ref.load_length(header)
    assert all(0 <= beat <= ref.BEAT_MASK for beat in beats)
    assert ref.unpack_block(header, beats, clear) == pixels


def test_round_trip_every_case_form():
    forms = set()
    for clear in ref.CASE_CLEARS:
        for pixels in ref._case_blocks(random.Random(3), clear):
            header, beats = ref.pack_block(pixels, clear)
            forms.add((header.form, header.delta_wide, header.stencil_raw))
            assert ref.unpack_block(header, beats, clear) == pixels
    assert forms == {(0, 0, 0), (1, 0, 0), (1, 0, 1), (1, 1, 0), (1, 1, 1), (2, 0, 0)}


def test_reserved_form_loads_as_raw():
    rows = [ref.row_to_beat([row * 8 + column for column in range(8)]) for row in range(8)]
    pixels = ref.unpack_block(ref.BlockHeader.decode(0x0003), rows, CLEAR)
    assert pixels == list(range(64))


# =============================================================================
# Header line
# =============================================================================

def test_header_fields():
    header = ref.BlockHeader(ref.FORM_COMPRESSED, delta_wide=1, stencil_raw=1, beats=7)
    assert header.encode() == 0x007D
    assert ref.BlockHeader.decode(0x007D) == header
    assert ref.BlockHeader.decode(0xFF7D) == header


def test_header_line_positions():
    headers = [ref.BlockHeader.decode(value) for value in
               (0x0000, 0x0031, 0x0059, 0x0055, 0x007D, 0x0082) * 2 + (0x0000,) * 4]
    line = ref.encode_line(headers)
    assert (line >> 16) & 0xFFFF == 0x0031
    assert (line >> 80) & 0xFFFF == 0x0082
    assert ref.decode_line(line) == headers
    assert all(header.form == ref.FORM_CLEARED for header in ref.decode_line(0))


# =============================================================================
# Addresses
# =============================================================================

def test_morton_order():
    expected = {(0, 0): 0, (1, 0): 1, (0, 1): 2, (1, 1): 3, (2, 0): 4, (3, 0): 5,
                (0, 2): 8, (3, 3): 15, (2, 1): 6, (1, 2): 9}
    for (block_x, block_y), block in expected.items():
        assert ref.morton(block_x, block_y) == block
    assert sorted(ref.morton(*ref.block_position(block)) for block in range(16)) == list(range(16))
    for block in range(16):
        assert ref.morton(*ref.block_position(block)) == block


def test_tile_split_and_link_order():
    tile = [[(y << 8) | x for x in range(32)] for y in range(32)]
    blocks = ref.tile_blocks(tile)
    assert blocks[0][9] == (1 << 8) | 1
    assert blocks[5][0] == (0 << 8) | 24
    assert blocks[10][63] == (31 << 8) | 7
    beats = ref.link_beats(blocks)
    assert len(beats) == 128
    assert ref.beat_to_row(beats[8 * 6 + 2]) == tile[10][16:24]


def test_addresses():
    surface = ref.Descriptor(depth_base=0x12_3450_0000, header_base=0x08_0000_01E0, pitch=40, clear=0)
    index = ref.tile_index(3, 2, surface.pitch)
    assert index == 83
    assert ref.block_address(surface, index, 0) == 0x12_3455_3000
    assert ref.block_address(surface, index, 15) == 0x12_3455_3F00
    assert ref.header_line_address(surface, index) == 0x08_0000_0C40
    line = ref.line_of(0x08_0000_0C40)
    assert line == 0x08_0000_0C40 >> 5
    assert ref.cache_set(line) == 0x62
    assert ref.cache_tag(line) == 0x08_0000_0C40 >> 13


def test_address_limits_and_wrap():
    assert ref.tile_index(255, 255, 511) == 130560 < (1 << 17)
    surface = ref.Descriptor(depth_base=0xFF_FFFF_F000, header_base=0xFF_FFFF_FFE0, pitch=1)
    assert ref.block_address(surface, 1, 3) == 0x300
    assert ref.header_line_address(surface, 1) == 0


def test_register_words():
    surface = ref.Descriptor(0xAB_CDEF_1000, 0x12_3456_78E0, 300, 0x5A123456)
    assert surface.register_words() == [0xCDEF1000, 0xAB, 0x345678E0, 0x12, 300, 0x5A123456]


def test_store_then_load_tile():
    generate = random.Random(11)
    surface = ref.Descriptor(depth_base=0x40_0000_0000, header_base=0x40_1000_0000, pitch=16, clear=CLEAR)
    blocks = ref._case_blocks(generate, CLEAR)
    line_address, line, writes = ref.store_tile(surface, 5, 9, blocks)
    assert line_address == 0x40_1000_0000 + (9 * 16 + 5) * 32
    assert len(writes) == 14

    memory = {}
    for address, beats in writes:
        assert address % 256 == 0 and 1 <= len(beats) <= 8
        for offset, beat in enumerate(beats):
            memory[address + 32 * offset] = beat

    def read(address, count):
        return [memory[address + 32 * offset] for offset in range(count)]

    assert ref.load_tile(surface, 5, 9, line, read) == blocks
    never_stored = ref.load_tile(surface, 6, 9, 0, read)
    assert never_stored == [[CLEAR] * 64] * 16


# =============================================================================
# Ordering
# =============================================================================

def test_conflict_rule():
    load_a = ref.Command(0, 0, ref.OP_LOAD, 10)
    load_b = ref.Command(0, 1, ref.OP_LOAD, 10)
    store = ref.Command(1, 2, ref.OP_STORE, 10)
    other = ref.Command(1, 3, ref.OP_STORE, 11)
    assert ref.may_overlap(load_a, load_b)
    assert ref.conflicts(load_a, store)
    assert ref.conflicts(store, store)
    assert ref.may_overlap(store, other)


def test_same_cycle_orders_by_core():
    commands = [ref.Command(5, 2, ref.OP_LOAD, 7),
                ref.Command(5, 1, ref.OP_STORE, 7),
                ref.Command(5, 3, ref.OP_STORE, 7)]
    assert ref.in_order(commands) == [1, 0, 2]
    assert ref.observed_store(commands, 0) == 1
    assert ref.waits_for(commands, 0) == [1]
    assert ref.waits_for(commands, 2) == [0, 1]


def test_load_observes_newest_older_store():
    commands = [ref.Command(0, 0, ref.OP_STORE, 4),
                ref.Command(100, 1, ref.OP_LOAD, 4),
                ref.Command(40, 3, ref.OP_STORE, 4),
                ref.Command(40, 2, ref.OP_STORE, 9),
                ref.Command(120, 0, ref.OP_LOAD, 4),
                ref.Command(110, 2, ref.OP_STORE, 4),
                ref.Command(3, 1, ref.OP_LOAD, 5)]
    assert ref.observed_store(commands, 1) == 2
    assert ref.observed_store(commands, 4) == 5
    assert ref.observed_store(commands, 6) is None
    assert ref.waits_for(commands, 1) == [0, 2]
    assert ref.waits_for(commands, 5) == [0, 1, 2]
    assert ref.waits_for(commands, 3) == []


# =============================================================================
# Shared vectors
# =============================================================================

def test_case_file_matches_generator(tmp_path):
    fresh = tmp_path / "block_forms.hex"
    ref.write_cases(str(fresh))
    with open(CASES) as handle:
        assert handle.read() == fresh.read_text()


def test_case_file_contents():
    lines, words = read_cases()
    assert lines[0].startswith("// Generated by")
    assert len(words) == 32 * 17
    assert all(len(line) == 64 for line in lines[1:])

    counts = {}
    ranges = set()
    for record in range(32):
        words_of = words[17 * record:17 * (record + 1)]
        clear = words_of[0] >> 32
        assert clear == ref.CASE_CLEARS[record // 16]
        assert words_of[0] >> 64 == 0 and (words_of[0] >> 16) & 0xFFFF == 0
        header = ref.BlockHeader.decode(words_of[0] & 0xFFFF)
        pixels = ref.beats_to_block(words_of[1:9])
        stored = words_of[9:17]

        assert ref.pack_block(pixels, clear)[0] == header
        assert all(beat == 0 for beat in stored[header.beats:])
        assert ref.unpack_block(header, stored[:header.beats], clear) == pixels

        key = (header.form, header.delta_wide, header.stencil_raw)
        counts[key] = counts.get(key, 0) + 1
        depths = [ref.depth_of(pixel) for pixel in pixels]
        ranges.add(max(depths) - min(depths))
        if len({ref.stencil_of(pixel) for pixel in pixels}) == 2:
            ranges.add("stencil")

    assert len(counts) == 6 and min(counts.values()) >= 2
    assert {255, 256, 65535, 65536, "stencil"} <= ranges

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# zsa_ref.py : Chert-ZSA reference model
# -----------------------------------------------------------------------------

import os
import random
import sys
from dataclasses import dataclass


# =============================================================================
# Sizes and encodings
# =============================================================================

ADDR_BITS = 40
ADDR_MASK = (1 << ADDR_BITS) - 1
LINE_BITS = ADDR_BITS - 5
DEPTH_MASK = 0xFFFFFF
BEAT_MASK = (1 << 256) - 1

TILE_SIZE = 32
BLOCK_SIZE = 8
BLOCKS = 16
ROWS = 8
PIXELS = BLOCK_SIZE * BLOCK_SIZE
TILE_BYTES = 4096
BLOCK_BYTES = 256
LINE_BYTES = 32

FORM_CLEARED = 0
FORM_COMPRESSED = 1
FORM_RAW = 2
FORM_RESERVED = 3

OP_LOAD = 0
OP_STORE = 1

CACHE_SETS = 256
CACHE_WAYS = 2


# =============================================================================
# Pixels and beats
# =============================================================================

def depth_of(pixel):
    return pixel & DEPTH_MASK


def stencil_of(pixel):
    return (pixel >> 24) & 0xFF


def make_pixel(depth, stencil):
    return ((stencil & 0xFF) << 24) | (depth & DEPTH_MASK)


def row_to_beat(row_pixels):
    beat = 0
    for column, pixel in enumerate(row_pixels):
        beat |= (pixel & 0xFFFFFFFF) << (32 * column)
    return beat


def beat_to_row(beat):
    return [(beat >> (32 * column)) & 0xFFFFFFFF for column in range(BLOCK_SIZE)]


def block_rows(pixels):
    return [pixels[BLOCK_SIZE * row:BLOCK_SIZE * (row + 1)] for row in range(ROWS)]


def block_to_beats(pixels):
    return [row_to_beat(row) for row in block_rows(pixels)]


def beats_to_block(beats):
    pixels = []
    for beat in beats:
        pixels.extend(beat_to_row(beat))
    return pixels


# =============================================================================
# Block header
# =============================================================================

@dataclass(frozen=True)
class BlockHeader:
    form: int
    delta_wide: int = 0
    stencil_raw: int = 0
    beats: int = 0

    def encode(self):
        return ((self.form & 0x3)
                | (self.delta_wide & 0x1) << 2
                | (self.stencil_raw & 0x1) << 3
                | (self.beats & 0xF) << 4)

    @staticmethod
    def decode(value):
        return BlockHeader(form=value & 0x3,
                           delta_wide=(value >> 2) & 0x1,
                           stencil_raw=(value >> 3) & 0x1,
                           beats=(value >> 4) & 0xF)


def compressed_beats(delta_wide, stencil_raw):
    return 1 + 2 * stencil_raw + (4 if delta_wide else 2)


def load_length(header):
    """Beats a load reads for a block, from the form bits alone."""
    if header.form == FORM_CLEARED:
        return 0
    if header.form == FORM_COMPRESSED:
        return compressed_beats(header.delta_wide, header.stencil_raw)
    return ROWS


def encode_line(headers):
    line = 0
    for block, header in enumerate(headers):
        value = header.encode() if isinstance(header, BlockHeader) else header
        line |= (value & 0xFFFF) << (16 * block)
    return line


def decode_line(line):
    return [BlockHeader.decode((line >> (16 * block)) & 0xFFFF) for block in range(BLOCKS)]


# =============================================================================
# Block classification and packing
# =============================================================================

def classify(pixels, clear):
    if all(pixel == clear for pixel in pixels):
        return BlockHeader(FORM_CLEARED)

    depths = [depth_of(pixel) for pixel in pixels]
    depth_range = max(depths) - min(depths)
    stencils = {stencil_of(pixel) for pixel in pixels}
    stencil_raw = 0 if len(stencils) == 1 else 1

    if depth_range <= 0xFF:
        delta_wide = 0
    elif depth_range <= 0xFFFF:
        delta_wide = 1
    else:
        return BlockHeader(FORM_RAW, beats=ROWS)

    return BlockHeader(FORM_COMPRESSED, delta_wide, stencil_raw,
                       compressed_beats(delta_wide, stencil_raw))


def pack_block(pixels, clear):
    """Return (header, stored beats) for one block of 64 pixels."""
    header = classify(pixels, clear)

    if header.form == FORM_CLEARED:
        return header, []
    if header.form == FORM_RAW:
        return header, block_to_beats(pixels)

    depths = [depth_of(pixel) for pixel in pixels]
    stencils = [stencil_of(pixel) for pixel in pixels]
    base = min(depths)

    # base beat
    constant_stencil = 0 if header.stencil_raw else stencils[0]
    beats = [base | constant_stencil << 24]

    # raw stencil beats
    if header.stencil_raw:
        for half in range(2):
            beat = 0
            for byte in range(32):
                beat |= stencils[32 * half + byte] << (8 * byte)
            beats.append(beat)

    # delta beats
    rows_per_beat = 2 if header.delta_wide else 4
    row_bits = 256 // rows_per_beat
    delta_bits = 16 if header.delta_wide else 8
    for first_row in range(0, ROWS, rows_per_beat):
        beat = 0
        for row in range(first_row, first_row + rows_per_beat):
            for column in range(BLOCK_SIZE):
                delta = depths[BLOCK_SIZE * row + column] - base
                position = row_bits * (row % rows_per_beat) + delta_bits * column
                beat |= delta << position
        beats.append(beat)

    return header, beats


def unpack_block(header, beats, clear):
    """Return the 64 pixels of a block from its header and the beats read."""
    if header.form == FORM_CLEARED:
        return [clear & 0xFFFFFFFF] * PIXELS
    if header.form != FORM_COMPRESSED:
        return beats_to_block(beats[:ROWS])

    base = beats[0] & DEPTH_MASK
    next_beat = 1

    if header.stencil_raw:
        stencils = []
        for half in range(2):
            beat = beats[next_beat + half]
            stencils.extend((beat >> (8 * byte)) & 0xFF for byte in range(32))
        next_beat += 2
    else:
        stencils = [(beats[0] >> 24) & 0xFF] * PIXELS

    rows_per_beat = 2 if header.delta_wide else 4
    row_bits = 256 // rows_per_beat
    delta_bits = 16 if header.delta_wide else 8
    delta_mask = (1 << delta_bits) - 1
    pixels = []
    for row in range(ROWS):
        beat = beats[next_beat + row // rows_per_beat]
        for column in range(BLOCK_SIZE):
            position = row_bits * (row % rows_per_beat) + delta_bits * column
            delta = (beat >> position) & delta_mask
            pixels.append(make_pixel(base + delta, stencils[BLOCK_SIZE * row + column]))
    return pixels


# =============================================================================
# Addresses
# =============================================================================

def morton(block_x, block_y):
    return ((block_y >> 1) & 1) << 3 | ((block_x >> 1) & 1) << 2 | (block_y & 1) << 1 | (block_x & 1)


def block_position(block):
    block_x = (block & 1) | ((block >> 2) & 1) << 1
    block_y = ((block >> 1) & 1) | ((block >> 3) & 1) << 1
    return block_x, block_y


@dataclass(frozen=True)
class Descriptor:
    depth_base: int = 0
    header_base: int = 0
    pitch: int = 0
    clear: int = 0

    def register_words(self):
        """Register values in the order SURFs_DEPTH_LO to SURFs_CLEAR."""
        return [self.depth_base & 0xFFFFF000,
                (self.depth_base >> 32) & 0xFF,
                self.header_base & 0xFFFFFFE0,
                (self.header_base >> 32) & 0xFF,
                self.pitch & 0x1FF,
                self.clear & 0xFFFFFFFF]


def tile_index(tile_x, tile_y, pitch):
    return (tile_y & 0xFF) * (pitch & 0x1FF) + (tile_x & 0xFF)


def block_address(descriptor, index, block):
    return (descriptor.depth_base + index * TILE_BYTES + block * BLOCK_BYTES) & ADDR_MASK


def header_line_address(descriptor, index):
    return (descriptor.header_base + index * LINE_BYTES) & ADDR_MASK


def line_of(address):
    return (address >> 5) & ((1 << LINE_BITS) - 1)


def cache_set(line):
    return line & (CACHE_SETS - 1)


def cache_tag(line):
    return line >> 8


# =============================================================================
# Tiles
# =============================================================================

def tile_blocks(tile):
    """Split a tile given as tile[y][x] into 16 blocks of 64 pixels, Morton order."""
    blocks = []
    for block in range(BLOCKS):
        block_x, block_y = block_position(block)
        pixels = []
        for row in range(ROWS):
            pixels.extend(tile[BLOCK_SIZE * block_y + row][BLOCK_SIZE * block_x:BLOCK_SIZE * (block_x + 1)])
        blocks.append(pixels)
    return blocks


def link_beats(blocks):
    """The 128 beats of a tile on a link, block by block, rows in order."""
    beats = []
    for pixels in blocks:
        beats.extend(block_to_beats(pixels))
    return beats


def store_tile(descriptor, tile_x, tile_y, blocks):
    """Return (header line address, header line, [(block address, beats)])."""
    index = tile_index(tile_x, tile_y, descriptor.pitch)
    headers = []
    writes = []
    for block, pixels in enumerate(blocks):
        header, beats = pack_block(pixels, descriptor.clear)
        headers.append(header)
        if beats:
            writes.append((block_address(descriptor, index, block), beats))
    return header_line_address(descriptor, index), encode_line(headers), writes


def load_tile(descriptor, tile_x, tile_y, line, read):
    """Return the 16 blocks of a load; read(address, beats) returns the beats of one burst."""
    index = tile_index(tile_x, tile_y, descriptor.pitch)
    blocks = []
    for block, header in enumerate(decode_line(line)):
        length = load_length(header)
        beats = read(block_address(descriptor, index, block), length) if length else []
        blocks.append(unpack_block(header, beats, descriptor.clear))
    return blocks


# =============================================================================
# Ordering
# =============================================================================

@dataclass(frozen=True)
class Command:
    cycle: int
    core: int
    op: int
    line: int

    @property
    def age(self):
        return (self.cycle, self.core)


def conflicts(first, second):
    return first.line == second.line and (first.op == OP_STORE or second.op == OP_STORE)


def may_overlap(first, second):
    return not conflicts(first, second)


def in_order(commands):
    return sorted(range(len(commands)), key=lambda index: commands[index].age)


def waits_for(commands, index):
    """Older entries that must be freed before the entry at index gets GO."""
    own = commands[index]
    return [other for other, command in enumerate(commands)
            if other != index and command.age < own.age and conflicts(command, own)]


def observed_store(commands, index):
    """The store a load must observe: the newest older store to its line, or None."""
    own = commands[index]
    stores = [other for other, command in enumerate(commands)
              if command.op == OP_STORE and command.line == own.line and command.age < own.age]
    if not stores:
        return None
    return max(stores, key=lambda other: commands[other].age)


# =============================================================================
# Shared test vectors
# =============================================================================

CASE_CLEARS = (0x00FFFFFF, 0x5A123456)


def _uniform(generate, depth_low, depth_range, stencil):
    depths = [depth_low + generate.randint(0, depth_range) for _ in range(PIXELS)]
    depths[generate.randrange(PIXELS)] = depth_low
    depths[generate.randrange(PIXELS)] = depth_low + depth_range
    stencils = stencil if isinstance(stencil, list) else [stencil] * PIXELS
    return [make_pixel(depth, value) for depth, value in zip(depths, stencils)]


def _case_blocks(generate, clear):
    def raw_stencils():
        return [generate.randrange(256) for _ in range(PIXELS)]

    def one_stencil_off(stencil):
        values = [stencil] * PIXELS
        values[generate.randrange(PIXELS)] = (stencil + 1) & 0xFF
        return values

    near_clear = [clear] * PIXELS
    near_clear[37] = clear ^ 0x01000000
    depth_only = [make_pixel(depth_of(clear) ^ 0x000001, stencil_of(clear))] * PIXELS
    full_range = [make_pixel(generate.randrange(1 << 24), generate.randrange(256)) for _ in range(PIXELS)]
    full_range[5] = make_pixel(0, 7)
    full_range[60] = make_pixel(DEPTH_MASK, 7)

    return [
        [clear] * PIXELS,
        _uniform(generate, 0x400000, 200, 0x11),
        _uniform(generate, 0x7FF000, 180, raw_stencils()),
        _uniform(generate, 0x123400, 40000, 0x22),
        _uniform(generate, 0x600000, 50000, raw_stencils()),
        _uniform(generate, 0x100000, 0x300000, raw_stencils()),
        _uniform(generate, 0x200000, 255, 0x33),
        _uniform(generate, 0x200000, 256, 0x44),
        _uniform(generate, 0x000000, 65535, 0x55),
        _uniform(generate, DEPTH_MASK - 65536, 65536, 0x66),
        _uniform(generate, 0x010203, 100, one_stencil_off(0x77)),
        [clear] * PIXELS,
        near_clear,
        depth_only,
        full_range,
        _uniform(generate, 0x000100, 65535, one_stencil_off(0x88)),
    ]


def case_records():
    """The 32 records of block_forms.hex as lists of 17 integers."""
    generate = random.Random(0x25A)
    records = []
    for tile, clear in enumerate(CASE_CLEARS):
        blocks = _case_blocks(generate, clear)
        if tile == 1:
            blocks = blocks[8:] + blocks[:8]
        for pixels in blocks:
            header, beats = pack_block(pixels, clear)
            stored = beats + [0] * (ROWS - len(beats))
            records.append([header.encode() | clear << 32] + block_to_beats(pixels) + stored)
    return records


def write_cases(path):
    lines = ["// Generated by `python3 model/zsa_ref.py cases`; do not edit."]
    for record in case_records():
        lines.extend(f"{word:064x}" for word in record)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(arguments):
    if arguments[:1] != ["cases"]:
        sys.stderr.write("usage: zsa_ref.py cases [OUTPUT]\n")
        return 2
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = arguments[1] if len(arguments) > 1 else os.path.join(root, "tests", "cases", "block_forms.hex")
    write_cases(path)
    print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

import random
from dataclasses import dataclass

from . import block
from . import ecc

PLANES = 32
BEATS = 512
LANES = 8
BEATS_PER_PLANE = 16
HALO_FIRST_PLANE = 24
REQUEST_BYTES = 64
ROW_BYTES = 32


def plane_of(beat):
    return beat // BEATS_PER_PLANE


def width_table(widths):
    """Plane-width table as on width_data and DESC_WIDTH0..3: W-1 of plane z on [4z+3:4z]."""
    table = 0
    for plane, width in enumerate(widths):
        table |= (width - 1) << (4 * plane)
    return table


def stream_units(widths):
    """S, the sum of W+1 over the planes. The lane stream is 16*S bytes."""
    return sum(width + 1 for width in widths)


def request_count(widths):
    return -(-stream_units(widths) // 4)


@dataclass
class Beat:
    address: int           # [31:6] of the 64-byte block
    beat: int
    data: int              # 256 bits, byte j on [8j+7:8j]
    ecc: int               # 32 bits, check byte i on [8i+7:8i]


class Subvolume:
    """512 beats of 64 values held as compressed blocks, one per beat and lane."""

    def __init__(self, widths, blocks):
        if len(widths) != PLANES or not all(1 <= width <= 16 for width in widths):
            raise ValueError("need 32 plane widths from 1 to 16")
        self.widths = list(widths)
        self.blocks = blocks   # blocks[beat][lane] = (exponent, mantissas)

    @classmethod
    def from_values(cls, values, widths):
        """Compress 512x64 FP32 patterns (value v of beat b at values[b][v])."""
        blocks = []
        for beat in range(BEATS):
            width = widths[plane_of(beat)]
            blocks.append([block.encode(values[beat][8 * lane:8 * lane + 8], width) for lane in range(LANES)])
        return cls(widths, blocks)

    @classmethod
    def random(cls, widths, seed):
        """Random exponents and mantissas over their whole ranges."""
        generator = random.Random(seed)
        blocks = []
        for beat in range(BEATS):
            width = widths[plane_of(beat)]
            row = []
            for lane in range(LANES):
                exponent = generator.randrange(256)
                mantissas = [generator.randrange(-(1 << (width - 1)), 1 << (width - 1)) for _ in range(8)]
                row.append((exponent, mantissas))
            blocks.append(row)
        return cls(widths, blocks)

    def packed(self, beat, lane):
        exponent, mantissas = self.blocks[beat][lane]
        return block.pack(exponent, mantissas, self.widths[plane_of(beat)])

    def line(self, beat, lane):
        exponent, mantissas = self.blocks[beat][lane]
        width = self.widths[plane_of(beat)]
        return [block.decode_value(exponent, mantissa, width) for mantissa in mantissas]

    def window_beat(self, beat):
        """The 2048-bit stencil beat, value v on [32v+31:32v]."""
        word = 0
        for lane in range(LANES):
            word |= block.line_word(self.line(beat, lane)) << (256 * lane)
        return word

    # LANE STREAM

    def lane_stream(self, lane):
        """The lane's bytes: its 512 blocks in beat order, LSB first."""
        bits = 0
        offset = 0
        for beat in range(BEATS):
            bits |= self.packed(beat, lane) << offset
            offset += block.block_bits(self.widths[plane_of(beat)])
        assert offset == 128 * stream_units(self.widths)
        return bits.to_bytes(offset // 8, "little")

    def lane_rows(self, lane):
        """Queue rows of the lane stream, two per request, padded with zeros."""
        stream = self.lane_stream(lane)
        size = request_count(self.widths) * REQUEST_BYTES
        stream = stream + bytes(size - len(stream))
        return [int.from_bytes(stream[ROW_BYTES * row:ROW_BYTES * (row + 1)], "little")
                for row in range(size // ROW_BYTES)]

    def lane_beats(self, lane, base):
        """Return beats of the lane's requests, with check bytes, in stream order."""
        beats = []
        for row, data in enumerate(self.lane_rows(lane)):
            beats.append(Beat(base + row // 2, row % 2, data, ecc.beat_check_bytes(data)))
        return beats


def decode_rows(rows, poisons, widths):
    """Decode a lane's rows in stream order, as the aligner and normalizers do.

    Returns 512 (values, poison) pairs. A block's poison is the OR of the
    poison of the rows that hold any of its bits.
    """
    stream = 0
    for row, data in enumerate(rows):
        stream |= data << (256 * row)
    lines = []
    offset = 0
    for beat in range(BEATS):
        width = widths[plane_of(beat)]
        length = block.block_bits(width)
        if offset + length > 256 * len(rows):
            raise ValueError("rows end before the last block")
        bits = stream >> offset & ((1 << length) - 1)
        first_row = offset // 256
        last_row = (offset + length - 1) // 256
        poison = any(poisons[first_row:last_row + 1])
        lines.append((block.decode(bits, width), poison))
        offset += length
    return lines

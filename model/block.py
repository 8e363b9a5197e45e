import math
import struct

VALUES = 8
NEGATIVE_INFINITY = 0xFF800000


def block_bits(width):
    return 8 * width + 8


def pack(exponent, mantissas, width):
    """Pack an exponent and eight W-bit two's complement mantissas into 8W+8 bits."""
    if not 1 <= width <= 16:
        raise ValueError(f"width {width} out of range")
    if not 0 <= exponent <= 255:
        raise ValueError(f"exponent {exponent} out of range")
    bits = exponent
    for index, mantissa in enumerate(mantissas):
        if not -(1 << (width - 1)) <= mantissa < 1 << (width - 1):
            raise ValueError(f"mantissa {mantissa} does not fit {width} bits")
        bits |= (mantissa & ((1 << width) - 1)) << (8 + width * index)
    return bits


def unpack(bits, width):
    exponent = bits & 0xFF
    mantissas = []
    for index in range(VALUES):
        field = bits >> (8 + width * index) & ((1 << width) - 1)
        if field >> (width - 1):
            field -= 1 << width
        mantissas.append(field)
    return exponent, mantissas


def decode_value(exponent, mantissa, width):
    """FP32 bit pattern of m * 2^(E-127-(W-1)) with the flush and infinity rules."""
    if mantissa == 0:
        return 0
    sign = 1 if mantissa < 0 else 0
    magnitude = abs(mantissa)
    leading = magnitude.bit_length() - 1
    biased = exponent + leading - (width - 1)
    if biased <= 0:
        return 0
    if biased >= 255:
        # Reached only by E = 255 and m = -2^(W-1).
        return NEGATIVE_INFINITY
    fraction = (magnitude - (1 << leading)) << (23 - leading)
    return sign << 31 | biased << 23 | fraction


def decode(bits, width):
    exponent, mantissas = unpack(bits, width)
    return [decode_value(exponent, mantissa, width) for mantissa in mantissas]


# FP32 PATTERNS

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def line_word(values):
    """Eight FP32 patterns as one 256-bit line, value i on [32i+31:32i]."""
    word = 0
    for index, value in enumerate(values):
        word |= value << (32 * index)
    return word


# ENCODER

def _fits(mantissa, width):
    return -(1 << (width - 1)) <= mantissa <= (1 << (width - 1)) - 1


def _quantize(value, exponent, width):
    return round(math.ldexp(value, -(exponent - 127 - (width - 1))))


def encode(values, width):
    """Compress eight FP32 patterns to (E, mantissas) at width W.

    E is the smallest exponent at which every value fits, so a block that came
    from decode() is encoded back to the same FP32 values. Mantissas are
    rounded to nearest, ties to even. Only -infinity of the infinities and no
    NaN can be represented.
    """
    numbers = []
    negative_infinity = False
    for bits in values:
        if bits == NEGATIVE_INFINITY:
            negative_infinity = True
            numbers.append(None)
            continue
        if bits >> 23 & 0xFF == 0xFF:
            raise ValueError(f"FP32 {bits:#010x} cannot be encoded")
        numbers.append(bits_float(bits))

    if negative_infinity:
        exponent = 255
    else:
        largest = max(abs(number) for number in numbers)
        if largest == 0:
            return 0, [0] * VALUES
        exponent = max(0, math.frexp(largest)[1] + 126 - width)
        while exponent > 0 and all(_fits(_quantize(n, exponent - 1, width), width) for n in numbers):
            exponent -= 1
        while not all(_fits(_quantize(n, exponent, width), width) for n in numbers):
            exponent += 1
        if exponent > 255:
            raise ValueError("values too large for the format")

    mantissas = []
    for number in numbers:
        if number is None:
            mantissas.append(-(1 << (width - 1)))
        else:
            mantissa = _quantize(number, exponent, width)
            mantissas.append(max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, mantissa)))
    return exponent, mantissas

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

OUTCOME_NAMES = {CLEAN: "clean", CORRECTED: "corrected", UNCORRECTABLE: "uncorrectable"}

# Code position of each data bit: positions 1 to 71 that are not a power of two.
DATA_POSITION = [position for position in range(1, 72) if position & (position - 1)]
POSITION_DATA = {position: bit for bit, position in enumerate(DATA_POSITION)}
assert len(DATA_POSITION) == 64


def parity(value):
    return bin(value).count("1") & 1


# Data bits covered by check bit j
CHECK_MASK = [sum(1 << index for index, position in enumerate(DATA_POSITION) if position >> j & 1)
              for j in range(7)]


def check_byte(data):
    check = 0
    for j in range(7):
        check |= parity(data & CHECK_MASK[j]) << j
    check |= (parity(data) ^ parity(check & 0x7F)) << 7
    return check


def syndrome(data, check):
    s = 0
    for j in range(7):
        s |= (parity(data & CHECK_MASK[j]) ^ (check >> j & 1)) << j
    q = parity(data) ^ parity(check)
    return s, q


def correct(data, check):
    """Return (data, outcome) for one received (72,64) word."""
    s, q = syndrome(data, check)
    if s == 0 and q == 0:
        return data, CLEAN
    if q == 1 and s <= 71:
        if s in POSITION_DATA:
            data ^= 1 << POSITION_DATA[s]
        return data, CORRECTED
    return data, UNCORRECTABLE


def beat_check_bytes(beat):
    ecc = 0
    for word in range(4):
        ecc |= check_byte(beat >> (64 * word) & (2**64 - 1)) << (8 * word)
    return ecc


def correct_beat(beat, ecc):
    """Check a 256-bit beat as four words.

    Uncorrectable words are passed on as received. The beat outcome is the worst
    outcome of its words.
    """
    result = 0
    outcome = CLEAN
    for word in range(4):
        data, word_outcome = correct(beat >> (64 * word) & (2**64 - 1), ecc >> (8 * word) & 0xFF)
        result |= data << (64 * word)
        outcome = max(outcome, word_outcome)
    return result, outcome


def flip_position(data, check, position):
    """Flip code position 0 (c[7]) to 71 of a word, as a fault on the wire."""
    if position == 0:
        return data, check ^ 0x80
    if position & (position - 1) == 0:
        return data, check ^ (1 << (position.bit_length() - 1))
    return data ^ (1 << POSITION_DATA[position]), check

import argparse
import random
import sys

from . import block
from . import ecc
from . import lane
from . import stream
from . import window

# Hand-worked vectors: (W, E, m, FP32)
DECODE_VECTORS = [
    (8, 127, 64, 0x3F000000),
    (8, 127, -128, 0xBF800000),
    (1, 127, -1, 0xBF800000),
    (4, 3, -8, 0x81800000),
    (8, 0, 1, 0x00000000),
    (8, 7, -1, 0x00000000),
    (16, 255, -32768, 0xFF800000),
    (16, 255, 32767, 0x7F7FFE00),
    (12, 200, 0, 0x00000000),
    (5, 130, 11, 0x40B00000),
]

# Hand-worked check bytes: d[0] is at position 3, d[63] at position 71.
CHECK_VECTORS = [
    (0x0000000000000000, 0x00),
    (0x0000000000000001, 0x83),
    (0x8000000000000000, 0xC7),
]


def test_check_bytes(wrong):
    vectors = list(CHECK_VECTORS)
    if wrong:
        vectors[1] = (vectors[1][0], vectors[1][1] ^ 0x01)
    for data, expected in vectors:
        got = ecc.check_byte(data)
        assert got == expected, f"check byte of {data:#018x} is {got:#04x}, expected {expected:#04x}"


def test_single_and_double_errors(wrong):
    generator = random.Random(11)
    for _ in range(200):
        data = generator.getrandbits(64)
        check = ecc.check_byte(data)
        assert ecc.correct(data, check) == (data, ecc.CLEAN)
        for position in range(72):
            received = ecc.flip_position(data, check, position)
            assert ecc.correct(*received) == (data, ecc.CORRECTED), f"position {position} not corrected"
        first, second = generator.sample(range(72), 2)
        received = ecc.flip_position(*ecc.flip_position(data, check, first), second)
        assert ecc.correct(*received)[1] == ecc.UNCORRECTABLE, f"positions {first}, {second} not detected"


def test_beat_outcome(wrong):
    generator = random.Random(12)
    beat = generator.getrandbits(256)
    check = ecc.beat_check_bytes(beat)
    assert ecc.correct_beat(beat, check) == (beat, ecc.CLEAN)
    assert ecc.correct_beat(beat ^ 1 << 200, check) == (beat, ecc.CORRECTED)
    assert ecc.correct_beat(beat ^ 3 << 70, check)[1] == ecc.UNCORRECTABLE
    assert ecc.correct_beat(beat ^ 1 << 5 ^ 3 << 130, check)[1] == ecc.UNCORRECTABLE


def test_pack_round_trip(wrong):
    generator = random.Random(13)
    for width in range(1, 17):
        for _ in range(200):
            exponent = generator.randrange(256)
            mantissas = [generator.randrange(-(1 << (width - 1)), 1 << (width - 1)) for _ in range(8)]
            bits = block.pack(exponent, mantissas, width)
            assert bits < 1 << block.block_bits(width)
            assert block.unpack(bits, width) == (exponent, mantissas)


def test_decode_vectors(wrong):
    for width, exponent, mantissa, expected in DECODE_VECTORS:
        got = block.decode_value(exponent, mantissa, width)
        assert got == expected, f"W={width} E={exponent} m={mantissa}: {got:#010x}, expected {expected:#010x}"


def test_decode_is_exact(wrong):
    generator = random.Random(14)
    for _ in range(3000):
        width = generator.randrange(1, 17)
        exponent = generator.randrange(256)
        mantissa = generator.randrange(-(1 << (width - 1)), 1 << (width - 1))
        got = block.decode_value(exponent, mantissa, width)
        if got == block.NEGATIVE_INFINITY:
            assert exponent == 255 and mantissa == -(1 << (width - 1))
            continue
        exact = mantissa * 2.0 ** (exponent - 127 - (width - 1))
        if got == 0:
            assert exact == 0 or abs(exact) < 2.0 ** -126
        else:
            assert block.bits_float(got) == exact, f"W={width} E={exponent} m={mantissa}"


def test_encode_round_trip(wrong):
    generator = random.Random(15)
    for _ in range(2000):
        width = generator.randrange(1, 17)
        exponent = generator.randrange(256)
        mantissas = [generator.randrange(-(1 << (width - 1)), 1 << (width - 1)) for _ in range(8)]
        values = [block.decode_value(exponent, m, width) for m in mantissas]
        again = block.encode(values, width)
        assert [block.decode_value(again[0], m, width) for m in again[1]] == values


def test_encode_error(wrong):
    generator = random.Random(16)
    for _ in range(500):
        width = generator.randrange(2, 17)
        values = [block.float_bits(generator.uniform(-3.0, 3.0)) for _ in range(8)]
        exponent, mantissas = block.encode(values, width)
        step = 2.0 ** (exponent - 127 - (width - 1))
        for value, mantissa in zip(values, mantissas):
            assert abs(block.bits_float(value) - mantissa * step) <= step / 2 + 1e-30


def test_lane_stream(wrong):
    widths = [1 + (plane * 7) % 16 for plane in range(32)]
    subvolume = stream.Subvolume.random(widths, 17)
    for lane_number in (0, 5):
        data = subvolume.lane_stream(lane_number)
        assert len(data) == 16 * stream.stream_units(widths)
        rows = subvolume.lane_rows(lane_number)
        assert len(rows) == 2 * stream.request_count(widths)
        lines = stream.decode_rows(rows, [False] * len(rows), widths)
        for beat in range(stream.BEATS):
            assert lines[beat] == (subvolume.line(beat, lane_number), False)
    beats = subvolume.lane_beats(2, 0x40)
    assert beats[0].address == 0x40 and beats[-1].address == 0x40 + stream.request_count(widths) - 1
    assert all(ecc.correct_beat(beat.data, beat.ecc) == (beat.data, ecc.CLEAN) for beat in beats)


def test_lane_out_of_order(wrong):
    generator = random.Random(18)
    widths = [generator.randrange(1, 17) for _ in range(32)]
    subvolume = stream.Subvolume.random(widths, 19)
    beats = subvolume.lane_beats(1, 0x200)
    model = lane.Lane(entries=4)
    model.push(widths, 0x200)
    waiting = list(range(len(beats) // 2))
    outstanding = {}
    free = [0, 1, 2, 3]
    pending = []
    drops = 0
    while waiting or pending:
        while free and waiting:
            tag = free.pop(0)
            request = waiting.pop(0)
            model.issue(tag, 0x200 + request)
            outstanding[tag] = request
            pending += [(tag, 0), (tag, 1)]
        tag, beat = pending.pop(generator.randrange(len(pending)))
        returned = beats[2 * outstanding[tag] + beat]
        assert model.receive(tag, beat, returned.data, returned.ecc) == "written"
        if generator.random() < 0.1:
            assert model.receive(tag, beat, 0, 0) == "dropped"
            drops += 1
        if not any(other == tag for other, _ in pending):
            free.append(tag)
            assert model.receive(tag, 1 - beat, 0, 0) == "dropped"
            drops += 1
    lines = model.take_lines()
    assert [values for values, _ in lines] == [subvolume.line(beat, 1) for beat in range(512)]
    assert model.counters.drop == drops


def test_window_sequence(wrong):
    widths = [4] * 24 + [9] * 8
    subvolume = stream.Subvolume.random(widths, 20)
    memory = window.Memory()
    memory.place(subvolume, 0x1000)
    memory.flip(6, 0x1000 + 3, 1, 2, 17)
    memory.flip(6, 0x1000 + 3, 1, 2, 40)
    sequence = [
        window.Descriptor(0x1000, widths, column=1),
        window.Descriptor(0x1000, widths, column=1, replay=True),
        window.Descriptor(0x1000, widths, column=1), window.MemReset(beats=400),
        window.Descriptor(0x1000, widths, column=1, replay=True),
    ]
    model = window.Window(memory).run(sequence)
    frame = model.stencil
    assert len(frame) == 512 + 640 + 401 + 640
    assert frame[0].first and frame[511].last and not frame[511].first
    assert any(beat.poison for beat in frame[:512])
    for number in range(128):
        halo = frame[512 + number]
        assert halo.halo and halo.data == frame[384 + number].data and halo.poison == frame[384 + number].poison
    abort = frame[512 + 640 + 400]
    assert abort.last and abort.poison and abort.data == 0 and not abort.first
    assert all(beat.poison and beat.halo for beat in frame[-640:-512])
    assert {"DONE", "MEM_ABORT", "REPLAY_INVALID", "ECC_DED"} <= model.registers.irq
    assert model.registers.done_count == 3


def test_abort_clears_halo(wrong):
    widths = [2] * 32
    subvolume = stream.Subvolume.random(widths, 21)
    memory = window.Memory()
    memory.place(subvolume, 0x2000)
    column_a = window.Descriptor(0x2000, widths, column=0)
    replay_a = window.Descriptor(0x2000, widths, column=0, replay=True)
    column_b = window.Descriptor(0x2000, widths, column=1)

    # cut before plane 24, then a replay of the same column
    model = window.Window(memory).run([column_a, column_a, window.MemReset(beats=100), replay_a])
    replay = model.stencil[512 + 101:]
    assert len(replay) == 640 and all(beat.halo and beat.poison for beat in replay[:128])
    assert "REPLAY_INVALID" in model.registers.irq

    # dropped before its first beat, while the other column runs
    model = window.Window(memory).run([column_a, column_b, window.MemReset(beats=50, dropped=[column_a]), replay_a])
    assert all(beat.halo and beat.poison for beat in model.stencil[512 + 51:][:128])

    # a frame of the column cut before any beat
    model = window.Window(memory).run([column_a, column_a, window.MemReset(beats=0), replay_a])
    assert len(model.stencil) == 512 + 640 and all(beat.poison for beat in model.stencil[512:640])

    # the other column keeps its halo
    model = window.Window(memory).run([column_a, column_b, window.MemReset(beats=50),
                                       window.Descriptor(0x2000, widths, column=0, replay=True)])
    assert not any(beat.poison for beat in model.stencil[512 + 51:][:128])


def test_core_reset_end_beat(wrong):
    widths = [5] * 32
    subvolume = stream.Subvolume.random(widths, 22)
    memory = window.Memory()
    memory.place(subvolume, 0x3000)
    descriptor = window.Descriptor(0x3000, widths, column=1)
    model = window.Window(memory).run([window.CoreReset(), descriptor, window.CoreReset(beats=200), descriptor,
                                       window.Descriptor(0x3000, widths, column=1, replay=True)])
    frame = model.stencil
    assert len(frame) == 1 + 200 + 1 + 512 + 640
    for end in (frame[0], frame[201]):
        assert end.last and end.poison and end.data == 0 and end.checked
        assert not end.first and not end.halo and end.column == 0
    assert frame[1].first and frame[202].first and frame[202].column == 1
    assert frame[202 + 512].halo and not any(beat.poison for beat in frame[202 + 512:][:128])
    assert model.registers.done_count == 2

    # a core reset leaves both halos invalid
    model = window.Window(memory).run([descriptor, window.CoreReset(),
                                       window.Descriptor(0x3000, widths, column=1, replay=True)])
    assert len(model.stencil) == 512 + 1 + 640 and all(beat.poison for beat in model.stencil[513:641])


TESTS = [
    test_check_bytes,
    test_single_and_double_errors,
    test_beat_outcome,
    test_pack_round_trip,
    test_decode_vectors,
    test_decode_is_exact,
    test_encode_round_trip,
    test_encode_error,
    test_lane_stream,
    test_lane_out_of_order,
    test_window_sequence,
    test_abort_clears_halo,
    test_core_reset_end_beat,
]


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.selftest")
    parser.add_argument("--wrong", action="store_true",
                        help="corrupt one expected check byte, so the run must fail")
    arguments = parser.parse_args()
    passed = failed = 0
    for test in TESTS:
        try:
            test(arguments.wrong)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

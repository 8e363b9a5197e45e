from dataclasses import dataclass, field

from . import ecc
from . import lane as lane_model
from . import stream

HALO_BEATS = 128
TRANSFERS = 4096


@dataclass
class Descriptor:
    base: int                      # stream address [31:6]
    widths: list
    column: int = 0
    replay: bool = False
    checkpoint: bool = False
    checkpoint_address: int = 0    # snapshot address [31:5]


@dataclass
class MemReset:
    """rst_mem_n after `beats` beats of the preceding descriptor's frame were loaded.

    `transfers` is the number of its checkpoint transfers that the NoC took
    before the reset. beats = None is a reset with no frame started. `dropped`
    lists the descriptors that were pushed after it and waited in the table.
    """
    beats: int = None
    transfers: int = 0
    dropped: list = field(default_factory=list)


@dataclass
class CoreReset:
    """rst_core_n after `beats` beats of the preceding descriptor's frame were loaded.

    beats = None is a reset with no frame started, which is also how a sequence
    begins after power-up. `transfers` is as for MemReset.
    """
    beats: int = None
    transfers: int = 0


@dataclass
class CheckpointReset:
    """rst_ckpt_n after `transfers` transfers of the preceding descriptor's snapshot."""
    transfers: int = 0


@dataclass
class StencilBeat:
    data: int
    first: bool
    last: bool
    halo: bool
    column: int
    poison: bool
    checked: bool                  # data is defined by the specification
    source: tuple                  # ("live", descriptor, beat), ("halo", column, beat) or ("abort",),
                                   # which is also the end beat after a core reset


@dataclass
class CheckpointTransfer:
    address: int
    data: int
    last: bool
    poison: bool
    checked: bool
    source: tuple                  # ("live", descriptor, beat, part) or ("abort",)


@dataclass
class Registers:
    done_count: int = 0
    irq: set = field(default_factory=set)
    lanes: list = field(default_factory=lambda: [lane_model.Counters() for _ in range(stream.LANES)])


class Memory:
    """What each lane's fabric returns, by request address, with injected faults."""

    def __init__(self):
        self.beats = [dict() for _ in range(stream.LANES)]

    def place(self, subvolume, base):
        for lane in range(stream.LANES):
            for beat in subvolume.lane_beats(lane, base):
                self.beats[lane][(beat.address, beat.beat)] = beat

    def flip(self, lane, address, beat, word, position):
        """Flip code position 0 to 71 of one word of a stored beat."""
        stored = self.beats[lane][(address, beat)]
        data = stored.data >> (64 * word) & (2**64 - 1)
        check = stored.ecc >> (8 * word) & 0xFF
        data, check = ecc.flip_position(data, check, position)
        stored.data = stored.data & ~((2**64 - 1) << (64 * word)) | data << (64 * word)
        stored.ecc = stored.ecc & ~(0xFF << (8 * word)) | check << (8 * word)


def lane_lines(memory, lane, descriptor, counters):
    """One lane's 512 lines for a descriptor, and its counter updates."""
    rows = []
    poisons = []
    for offset in range(stream.request_count(descriptor.widths)):
        for beat in range(2):
            stored = memory.beats[lane][(descriptor.base + offset, beat)]
            row, poison = lane_model.check_return(stored.data, stored.ecc, stored.address, beat, counters)
            rows.append(row)
            poisons.append(poison)
    return stream.decode_rows(rows, poisons, descriptor.widths)


class Window:
    """Expected stencil and checkpoint ports for a sequence of pushes and resets.

    A frame cut by a memory reset leaves the lane counters cleared, and whether
    it raised ECC_DED depends on which beats returned before the reset, so the
    model does not predict that bit for it.
    """

    def __init__(self, memory):
        self.memory = memory
        self.halo = [[None] * HALO_BEATS for _ in range(2)]         # (data, poison)
        self.halo_valid = [False, False]
        self.stencil = []
        self.checkpoint = []
        self.registers = Registers()

    def live_beats(self, descriptor):
        lines = [lane_lines(self.memory, lane, descriptor, self.registers.lanes[lane])
                 for lane in range(stream.LANES)]
        beats = []
        for beat in range(stream.BEATS):
            data = 0
            poison = False
            for lane in range(stream.LANES):
                values, lane_poison = lines[lane][beat]
                for index, value in enumerate(values):
                    data |= value << (256 * lane + 32 * index)
                poison |= lane_poison
            beats.append((data, poison))
        return beats

    def frame(self, index, descriptor):
        """All beats of a descriptor's frame as (data, poison, halo, checked, source)."""
        beats = []
        if descriptor.replay:
            valid = self.halo_valid[descriptor.column]
            if not valid:
                self.registers.irq.add("REPLAY_INVALID")
            for beat in range(HALO_BEATS):
                data, poison = self.halo[descriptor.column][beat] or (0, False)
                beats.append((data, poison or not valid, True, valid and not poison,
                              ("halo", descriptor.column, beat)))
        for beat, (data, poison) in enumerate(self.live_beats(descriptor)):
            beats.append((data, poison, False, not poison, ("live", index, beat)))
        return beats

    def run(self, sequence):
        items = list(sequence)
        index = 0
        for position, item in enumerate(items):
            following = items[position + 1] if position + 1 < len(items) else None
            if isinstance(item, Descriptor):
                cut = following if isinstance(following, (MemReset, CheckpointReset, CoreReset)) else None
                if isinstance(cut, (MemReset, CoreReset)) and cut.beats is None:
                    cut = None
                self.descriptor(index, item, cut)
                index += 1
            elif isinstance(item, MemReset) and item.beats is None:
                self.drop(item.dropped)
                self.clear_lanes()
            elif isinstance(item, CoreReset) and item.beats is None:
                self.core_reset()
            elif position == 0 or not isinstance(items[position - 1], Descriptor):
                raise ValueError(f"{item} must follow a descriptor")
        return self

    def clear_lanes(self):
        self.registers.lanes = [lane_model.Counters() for _ in range(stream.LANES)]

    def drop(self, descriptors):
        """Descriptors dropped by a memory-side reset before their first beat."""
        for descriptor in descriptors:
            self.halo_valid[descriptor.column] = False
        if descriptors:
            self.registers.irq.add("MEM_ABORT")

    def core_reset(self):
        """Everything is reset, and the window sends one end beat before any new frame."""
        self.halo_valid = [False, False]
        self.registers = Registers()
        self.stencil.append(StencilBeat(0, False, True, False, 0, True, True, ("abort",)))

    def descriptor(self, index, descriptor, cut):
        beats = self.frame(index, descriptor)
        halo_offset = HALO_BEATS if descriptor.replay else 0
        loaded = len(beats)
        if isinstance(cut, (MemReset, CoreReset)):
            if not 0 <= cut.beats < len(beats):
                raise ValueError("a reset must cut the frame before its last beat")
            loaded = cut.beats

        # Stencil port and halo writes
        for number in range(loaded):
            data, poison, halo, checked, source = beats[number]
            self.stencil.append(StencilBeat(data, number == 0, number == len(beats) - 1, halo,
                                            descriptor.column, poison, checked, source))
            live = number - halo_offset
            if live >= stream.HALO_FIRST_PLANE * stream.BEATS_PER_PLANE:
                halo_beat = live - stream.HALO_FIRST_PLANE * stream.BEATS_PER_PLANE
                self.halo[descriptor.column][halo_beat] = (data, poison)
                self.halo_valid[descriptor.column] = halo_beat == HALO_BEATS - 1

        # Checkpoint port
        if descriptor.checkpoint:
            live_loaded = max(0, loaded - halo_offset)
            transfers = 8 * live_loaded
            if isinstance(cut, (MemReset, CheckpointReset, CoreReset)):
                if cut.transfers > transfers:
                    raise ValueError("more transfers than staged beats")
                transfers = cut.transfers
            for number in range(transfers):
                data, poison, _, checked, source = beats[halo_offset + number // 8]
                part = number % 8
                self.checkpoint.append(CheckpointTransfer(
                    descriptor.checkpoint_address + number, data >> (256 * part) & (2**256 - 1),
                    number == TRANSFERS - 1, poison, checked, source + (part,)))
            if isinstance(cut, CheckpointReset):
                self.registers.irq.add("CKPT_ABORT")
            if isinstance(cut, MemReset) and transfers > 0:
                self.checkpoint.append(CheckpointTransfer(
                    descriptor.checkpoint_address + transfers, 0, True, True, True, ("abort",)))

        # Frame cut by a reset
        if isinstance(cut, CoreReset):
            self.core_reset()
            return
        if isinstance(cut, MemReset):
            if loaded > 0:
                self.stencil.append(StencilBeat(0, False, True, False, descriptor.column, True, True, ("abort",)))
            self.halo_valid[descriptor.column] = False
            self.registers.irq.add("MEM_ABORT")
            self.drop(cut.dropped)
            self.clear_lanes()
            return
        if any(counters.ded for counters in self.registers.lanes):
            self.registers.irq.add("ECC_DED")
        self.registers.done_count = (self.registers.done_count + 1) & 0xFFFF
        self.registers.irq.add("DONE")

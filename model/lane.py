from collections import deque
from dataclasses import dataclass, field

from . import ecc
from . import stream


class ProtocolError(Exception):
    pass


@dataclass
class Counters:
    sec: int = 0
    ded: int = 0
    drop: int = 0
    ded_address: int = 0   # [31:5] of the latest uncorrectable beat

    def count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, 0xFFFF))


@dataclass
class Request:
    address: int
    subvolume: int
    rows: list = field(default_factory=lambda: [None, None])
    poison: list = field(default_factory=lambda: [False, False])


def check_return(data, check, address, beat, counters):
    """ECC of one accepted beat: corrected row, poison, and the counter updates."""
    row, outcome = ecc.correct_beat(data, check)
    if outcome == ecc.UNCORRECTABLE:
        counters.count("ded")
        counters.ded_address = (address << 1 | beat) & (2**27 - 1)
    elif outcome == ecc.CORRECTED:
        counters.count("sec")
    return row, outcome == ecc.UNCORRECTABLE


class Lane:
    """Transaction model of one lane: tracker, ECC, row order and lines.

    The model takes the tags that the lane drives on its fabric port and
    checks them. It decides which returns are written or dropped and which
    lines come out, in order. Timing is not modelled.
    """

    def __init__(self, entries=32):
        self.entries = entries
        self.reset()

    def reset(self):
        self.expected = deque()       # (address, subvolume) not yet issued
        self.subvolumes = []          # (widths, first request, count)
        self.issued = []              # Request, in issue order
        self.outstanding = {}         # tag -> Request
        self.lines_out = 0            # subvolumes whose lines were taken
        self.counters = Counters()

    # SCHEDULER SIDE

    def push(self, widths, base):
        index = len(self.subvolumes)
        count = stream.request_count(widths)
        first = len(self.issued) + len(self.expected)
        self.subvolumes.append((list(widths), first, count))
        for offset in range(count):
            self.expected.append((base + offset, index))

    # FABRIC PORT

    def issue(self, tag, address):
        if not 0 <= tag < self.entries:
            raise ProtocolError(f"tag {tag} is not below {self.entries}")
        if tag in self.outstanding:
            raise ProtocolError(f"tag {tag} issued while outstanding")
        if not self.expected:
            raise ProtocolError(f"request {address:#x} with no descriptor")
        expected, subvolume = self.expected.popleft()
        if address != expected:
            raise ProtocolError(f"request {address:#x} out of order, expected {expected:#x}")
        request = Request(address, subvolume)
        self.issued.append(request)
        self.outstanding[tag] = request

    def receive(self, tag, beat, data, check):
        """A return beat. Returns 'written' or 'dropped'."""
        request = self.outstanding.get(tag)
        if request is None or request.rows[beat] is not None:
            self.counters.count("drop")
            return "dropped"
        request.rows[beat], request.poison[beat] = check_return(data, check, request.address, beat, self.counters)
        if request.rows[0] is not None and request.rows[1] is not None:
            del self.outstanding[tag]
        return "written"

    # LINE PORT

    def take_lines(self):
        """Lines of every subvolume whose rows are all written, in stream order.

        Each item is (values, poison) with values the eight FP32 patterns.
        """
        lines = []
        while self.lines_out < len(self.subvolumes):
            widths, first, count = self.subvolumes[self.lines_out]
            requests = self.issued[first:first + count]
            if len(requests) < count or any(row is None for request in requests for row in request.rows):
                break
            rows = [row for request in requests for row in request.rows]
            poisons = [poison for request in requests for poison in request.poison]
            lines.extend(stream.decode_rows(rows, poisons, widths))
            self.lines_out += 1
        return lines

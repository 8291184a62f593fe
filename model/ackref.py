from dataclasses import dataclass, replace

# SIZES
PN_MAX = (1 << 62) - 1
OFFSET_MAX = 65535
TIME_MASK = (1 << 24) - 1
MAX_RANGES = 5
SNAPSHOT_BITS = 233

# OP, EVENT AND STATE CODES
ARRIVE, READOUT, INIT, CHECK = 0, 1, 2, 3
ARM, IMMEDIATE, CHECK_RESULT, ARM_NOW = 0, 1, 2, 3
IDLE, PENDING, SENT = 0, 1, 2

# MERGE OUTCOMES
CHANGED, DUPLICATE, DROPPED = "changed", "duplicate", "dropped"

# DATA WORD FIELDS
LARGEST_LSB = 0
COUNT_LSB = 62
LO0_LSB = 65
RANGE1_LSB = 81
ARRIVAL_LSB = 209
STATE_LSB = 233
MAD_LSB = 235


@dataclass(frozen=True)
class Row:
    largest: int = 0
    ranges: tuple = ()   # (hi, lo) offsets below largest, newest first; hi of range 0 is 0
    arrival: int = 0     # arrival time of largest, microseconds
    state: int = IDLE
    mad: int = 0         # max_ack_delay, ms

    @property
    def count(self):
        return len(self.ranges)

    def packets(self):
        return {self.largest - offset for hi, lo in self.ranges for offset in range(hi, lo + 1)}


def empty_row(mad):
    return Row(mad=mad)


def check_row(row, ranges=MAX_RANGES):
    assert 0 <= row.largest <= PN_MAX
    assert row.count <= ranges
    previous_lo = None
    for index, (hi, lo) in enumerate(row.ranges):
        assert 0 <= hi <= lo <= OFFSET_MAX, row
        if index == 0:
            assert hi == 0, row
        else:
            assert hi >= previous_lo + 2, row
        previous_lo = lo
    assert row.largest - (row.ranges[-1][1] if row.ranges else 0) >= 0, row


# PACKING

def pack(row):
    word = row.largest << LARGEST_LSB | row.count << COUNT_LSB
    if row.ranges:
        word |= row.ranges[0][1] << LO0_LSB
    for index, (hi, lo) in enumerate(row.ranges[1:]):
        lsb = RANGE1_LSB + 32 * index
        word |= hi << lsb | lo << (lsb + 16)
    word |= (row.arrival & TIME_MASK) << ARRIVAL_LSB
    word |= row.state << STATE_LSB
    word |= row.mad << MAD_LSB
    return word


def field(word, lsb, width):
    return word >> lsb & ((1 << width) - 1)


def unpack(word):
    count = field(word, COUNT_LSB, 3)
    ranges = []
    for index in range(count):
        if index == 0:
            ranges.append((0, field(word, LO0_LSB, 16)))
        else:
            lsb = RANGE1_LSB + 32 * (index - 1)
            ranges.append((field(word, lsb, 16), field(word, lsb + 16, 16)))
    state = field(word, STATE_LSB, 2)
    return Row(largest=field(word, LARGEST_LSB, 62),
               ranges=tuple(ranges),
               arrival=field(word, ARRIVAL_LSB, 24),
               state=SENT if state == 3 else state,
               mad=field(word, MAD_LSB, 12))


def snapshot(row):
    return pack(row) & ((1 << SNAPSHOT_BITS) - 1)


# MERGE

def _age(spans, ranges):
    kept = []
    for hi, lo in spans[:ranges]:
        if hi > OFFSET_MAX:
            break
        kept.append((hi, min(lo, OFFSET_MAX)))
    return tuple(kept)


def merge(row, pn, arrival, ranges=MAX_RANGES):
    if not 0 <= pn <= PN_MAX:
        raise ValueError("packet number out of range")

    if row.count == 0:
        return replace(row, largest=pn, ranges=((0, 0),), arrival=arrival), CHANGED

    difference = pn - row.largest

    # new largest
    if difference > 0:
        spans = [(hi + difference, lo + difference) for hi, lo in row.ranges]
        if difference == 1:
            spans[0] = (0, spans[0][1])
        else:
            spans.insert(0, (0, 0))
        return replace(row, largest=pn, ranges=_age(spans, ranges), arrival=arrival), CHANGED

    offset = -difference
    if any(hi <= offset <= lo for hi, lo in row.ranges):
        return row, DUPLICATE
    if offset > OFFSET_MAX:
        return row, DROPPED

    # extend a range, merging with its neighbour when the gap closes
    spans = list(row.ranges)
    for index, (hi, lo) in enumerate(spans):
        if offset == lo + 1:
            if index + 1 < len(spans) and spans[index + 1][0] == offset + 1:
                spans[index:index + 2] = [(hi, spans[index + 1][1])]
            else:
                spans[index] = (hi, offset)
            return replace(row, ranges=tuple(spans)), CHANGED
        if offset == hi - 1:
            spans[index] = (offset, lo)
            return replace(row, ranges=tuple(spans)), CHANGED

    # insert a new range in order
    position = sum(1 for hi, lo in spans if lo < offset)
    if position == len(spans) == ranges:
        return row, DROPPED
    spans.insert(position, (offset, offset))
    return replace(row, ranges=tuple(spans[:ranges])), CHANGED


def in_order(row, pn):
    return row.count == 0 or pn == row.largest + 1


def next_state(state, changed, eliciting, ordered=True):
    if not (changed and eliciting):
        return state, None
    if state == IDLE:
        return PENDING, ARM if ordered else ARM_NOW
    if state == PENDING:
        return SENT, IMMEDIATE
    return state, None


# SLICE OPS

@dataclass(frozen=True)
class Op:
    kind: int
    row: int = 0
    pn: int = 0
    arrival: int = 0
    eliciting: bool = False
    fold: bool = False
    mad: int = 0


@dataclass(frozen=True)
class Event:
    kind: int
    row: int
    arrival: int = 0   # ARM and ARM_NOW
    mad: int = 0       # ARM and ARM_NOW, or 1 for a CHECK_RESULT of a pending row

    @property
    def pending(self):
        return self.kind == CHECK_RESULT and self.mad & 1 == 1


@dataclass(frozen=True)
class Result:
    row: Row
    snapshot: int = None
    event: Event = None
    single: bool = False
    double: bool = False
    drop: bool = False


def slice_op(row, op, ranges=MAX_RANGES, default_mad=25, error=None):
    """Apply one op to a row as read from the array; error is None, "single" or "double"."""
    if error == "double":
        row = empty_row(default_mad)

    flags = dict(single=error == "single", double=error == "double")

    if op.kind == ARRIVE:
        merged, outcome = merge(row, op.pn, op.arrival, ranges)
        state, event_kind = next_state(row.state, outcome == CHANGED, op.eliciting,
                                       in_order(row, op.pn))
        merged = replace(merged, state=state)
        drop = outcome == DROPPED
        if op.fold:
            return Result(replace(merged, state=IDLE), snapshot(merged), None, drop=drop, **flags)
        event = None
        if event_kind in (ARM, ARM_NOW):
            event = Event(event_kind, op.row, op.arrival & TIME_MASK, row.mad)
        elif event_kind == IMMEDIATE:
            event = Event(IMMEDIATE, op.row)
        return Result(merged, None, event, drop=drop, **flags)

    if op.kind == READOUT:
        return Result(replace(row, state=IDLE), snapshot(row), None, **flags)

    if op.kind == INIT:
        return Result(empty_row(op.mad), None, None, **flags)

    return Result(row, None, Event(CHECK_RESULT, op.row, mad=int(row.state != IDLE)), **flags)


# TIMER ENTRY

def parity(value):
    return bin(value).count("1") & 1


def timer_word(armed, notified, arrival, mad):
    body = int(armed) | int(notified) << 1 | (arrival & TIME_MASK) << 2 | mad << 26
    return body | parity(body) << 38


def timer_fields(word):
    return dict(armed=word & 1, notified=word >> 1 & 1, arrival=field(word, 2, 24),
                mad=field(word, 26, 12), parity_ok=parity(word) == 0)


def timer_write(word, event):
    """The entry after an event of its connection; IMMEDIATE does not write."""
    if event.kind in (ARM, ARM_NOW):
        return timer_word(1, 0, event.arrival, event.mad)
    if event.pending:
        entry = timer_fields(word)
        return timer_word(1, 1, entry["arrival"], entry["mad"])
    if event.kind == CHECK_RESULT:
        return 0
    return word


def timer_needs_check(word, now_us):
    entry = timer_fields(word)
    if not entry["parity_ok"]:
        return True
    if not entry["armed"] or entry["notified"]:
        return False
    return (now_us - entry["arrival"]) & TIME_MASK >= entry["mad"] * 1000


# ACK FRAME

def varint(value):
    if value < 0 or value > PN_MAX:
        raise ValueError("varint out of range")
    if value < 1 << 6:
        return value.to_bytes(1, "big")
    if value < 1 << 14:
        return (value | 0x4000).to_bytes(2, "big")
    if value < 1 << 30:
        return (value | 0x8000_0000).to_bytes(4, "big")
    return (value | 0xC000_0000_0000_0000).to_bytes(8, "big")


def ack_delay(row, now_us, exponent):
    return ((now_us - row.arrival) & TIME_MASK) >> exponent


def ack_frame(row, now_us, exponent):
    if row.count == 0:
        return b""
    frame = bytearray(b"\x02")
    frame += varint(row.largest)
    frame += varint(ack_delay(row, now_us, exponent))
    frame += varint(row.count - 1)
    frame += varint(row.ranges[0][1])
    for (_, newer_lo), (hi, lo) in zip(row.ranges, row.ranges[1:]):
        frame += varint(hi - newer_lo - 2)
        frame += varint(lo - hi)
    return bytes(frame)


def frame_words(frame):
    """(frm_data, frm_bytes, frm_last) for each output word; byte 0 lands in frm_data[255:248]."""
    if not frame:
        return [(0, 0, True)]
    words = []
    for start in range(0, len(frame), 32):
        chunk = frame[start:start + 32]
        data = int.from_bytes(chunk.ljust(32, b"\x00"), "big")
        words.append((data, len(chunk), start + 32 >= len(frame)))
    return words


def decode_ack_frame(frame):
    """Acknowledged packet numbers of a frame, for checks against the arrivals."""
    position = 0

    def take():
        nonlocal position
        length = 1 << (frame[position] >> 6)
        value = int.from_bytes(frame[position:position + length], "big") & ((1 << (8 * length - 2)) - 1)
        position += length
        return value

    if not frame:
        return set()
    assert frame[0] == 0x02
    position = 1
    largest = take()
    take()
    count = take()
    smallest = largest - take()
    acked = set(range(smallest, largest + 1))
    for _ in range(count):
        gap = take()
        length = take()
        largest = smallest - gap - 2
        smallest = largest - length
        acked |= set(range(smallest, largest + 1))
    assert position == len(frame)
    return acked


# ENGINE BY CONNECTION

class Engine:
    """Rows and timer entries of every connection, with ops applied in the order given."""

    def __init__(self, ranges=MAX_RANGES, default_mad=25, exponent=3, due_depth=16):
        self.ranges = ranges
        self.default_mad = default_mad
        self.exponent = exponent
        self.due_depth = due_depth
        self.rows = {}
        self.timer = {}
        self.due = []
        self.dropped = []

    def row(self, conn):
        return self.rows.get(conn, empty_row(self.default_mad))

    def _apply(self, conn, op, error=None):
        result = slice_op(self.row(conn), op, self.ranges, self.default_mad, error)
        self.rows[conn] = result.row
        event = result.event
        if event is not None:
            self.timer[conn] = timer_write(self.timer.get(conn, 0), event)

            # A check's notice has room reserved before the check is issued.
            if event.pending:
                self.due.append(conn)
            elif event.kind in (IMMEDIATE, ARM_NOW):
                if len(self.due) < self.due_depth:
                    self.due.append(conn)
                else:
                    self.dropped.append(conn)
        return result

    def take_notice(self):
        return self.due.pop(0)

    def arrive(self, conn, pn, arrival, eliciting=True, error=None):
        return self._apply(conn, Op(ARRIVE, conn >> 2, pn, arrival, eliciting), error)

    def init(self, conn, mad):
        return self._apply(conn, Op(INIT, conn >> 2, mad=mad))

    def request(self, conn, now_us, fold_pn=None, arrival=0, eliciting=True):
        if fold_pn is None:
            result = self._apply(conn, Op(READOUT, conn >> 2))
        else:
            result = self._apply(conn, Op(ARRIVE, conn >> 2, fold_pn, arrival, eliciting, fold=True))
        row = unpack(result.snapshot)
        return frame_words(ack_frame(row, now_us, self.exponent))

    def sweep(self, now_us):
        """One pass. It stops while 15 notices wait, as the sweep pauses without room to reserve."""
        for conn in range(2048):
            if len(self.due) >= self.due_depth - 1:
                return
            if timer_needs_check(self.timer.get(conn, 0), now_us):
                self._apply(conn, Op(CHECK, conn >> 2))

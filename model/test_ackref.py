import random

import pytest

import ackref as ref
from ackref import Row, Op, empty_row, merge, slice_op


def arrive_all(packets, ranges=ref.MAX_RANGES, row=None):
    row = row or empty_row(25)
    outcomes = []
    for pn in packets:
        row, outcome = merge(row, pn, 0, ranges)
        ref.check_row(row, ranges)
        outcomes.append(outcome)
    return row, outcomes


# PACKET NUMBER LIMITS

def test_packet_zero_then_largest():
    row, outcomes = arrive_all([0, ref.PN_MAX])
    assert outcomes == [ref.CHANGED, ref.CHANGED]
    assert row.largest == ref.PN_MAX
    assert row.ranges == ((0, 0),)


def test_largest_then_zero_is_dropped():
    row, outcomes = arrive_all([ref.PN_MAX, 0])
    assert outcomes == [ref.CHANGED, ref.DROPPED]
    assert row.largest == ref.PN_MAX


def test_largest_extends_down():
    row, _ = arrive_all([ref.PN_MAX, ref.PN_MAX - 1, ref.PN_MAX - 3])
    assert row.ranges == ((0, 1), (3, 3))
    assert row.packets() == {ref.PN_MAX, ref.PN_MAX - 1, ref.PN_MAX - 3}


def test_packet_number_range_checked():
    with pytest.raises(ValueError):
        merge(empty_row(25), ref.PN_MAX + 1, 0)


# MERGES

def test_in_order_grows_range_zero():
    row, _ = arrive_all(range(100, 110))
    assert row.largest == 109
    assert row.ranges == ((0, 9),)


def test_gap_opens_range():
    row, _ = arrive_all([10, 13])
    assert row.ranges == ((0, 0), (3, 3))


def test_fill_merges_two_ranges():
    row, _ = arrive_all([10, 12, 16])
    assert row.ranges == ((0, 0), (4, 4), (6, 6))
    row, outcomes = arrive_all([11], row=row)
    assert outcomes == [ref.CHANGED]
    assert row.ranges == ((0, 0), (4, 6))
    row, _ = arrive_all([13, 15, 14], row=row)
    assert row.ranges == ((0, 6),)


def test_extend_up_and_down():
    row, _ = arrive_all([10, 20])
    assert row.ranges == ((0, 0), (10, 10))
    row, _ = arrive_all([11, 9], row=row)
    assert row.ranges == ((0, 0), (9, 11))


def test_duplicates_change_nothing():
    row, _ = arrive_all([10, 12, 14])
    again, outcomes = arrive_all([14, 12, 10], row=row)
    assert outcomes == [ref.DUPLICATE] * 3
    assert again == row


# AGING

def test_aging_at_offset_limit():
    row, _ = arrive_all([0, 2])
    assert row.ranges == ((0, 0), (2, 2))
    row, _ = arrive_all([65535], row=row)
    assert row.ranges == ((0, 0), (65533, 65533), (65535, 65535))
    row, _ = arrive_all([65537], row=row)
    assert row.ranges == ((0, 0), (2, 2), (65535, 65535))
    row, _ = arrive_all([65538], row=row)
    assert row.ranges == ((0, 1), (3, 3))


def test_low_offset_clamped():
    row, _ = arrive_all(range(0, 65536))
    assert row.ranges == ((0, 65535),)
    row, _ = arrive_all([65536], row=row)
    assert row.largest == 65536
    assert row.ranges == ((0, 65535),)
    assert 0 not in row.packets()


def test_far_below_dropped():
    row, outcomes = arrive_all([70000, 70000 - 65535, 70000 - 65536])
    assert outcomes == [ref.CHANGED, ref.CHANGED, ref.DROPPED]
    assert row.ranges == ((0, 0), (65535, 65535))


# ALL RANGES IN USE

def five_ranges():
    row, _ = arrive_all([100, 98, 96, 94, 92])
    assert row.ranges == ((0, 0), (2, 2), (4, 4), (6, 6), (8, 8))
    return row


def test_below_oldest_dropped_when_full():
    row, outcomes = arrive_all([90], row=five_ranges())
    assert outcomes == [ref.DROPPED]


def test_adjacent_to_oldest_extends_when_full():
    row, outcomes = arrive_all([91], row=five_ranges())
    assert outcomes == [ref.CHANGED]
    assert row.ranges[-1] == (8, 9)


def test_insert_above_oldest_when_full():
    row, _ = arrive_all([102], row=five_ranges())
    assert row.ranges == ((0, 0), (2, 2), (4, 4), (6, 6), (8, 8))
    assert row.largest == 102
    assert 92 not in row.packets()


def test_fewer_ranges_parameter():
    row, outcomes = arrive_all([100, 98, 96, 94], ranges=3)
    assert outcomes == [ref.CHANGED, ref.CHANGED, ref.CHANGED, ref.DROPPED]
    assert row.count == 3


# PACKING

def test_pack_field_positions():
    row = Row(largest=ref.PN_MAX, ranges=((0, 1), (3, 4), (6, 7), (9, 10), (12, 65535)),
              arrival=0xABCDEF, state=ref.SENT, mad=4095)
    word = ref.pack(row)
    assert word >> 247 == 0
    assert ref.field(word, 62, 3) == 5
    assert ref.field(word, 65, 16) == 1
    assert ref.field(word, 81, 16) == 3
    assert ref.field(word, 193, 16) == 65535
    assert ref.field(word, 209, 24) == 0xABCDEF
    assert ref.field(word, 233, 2) == 2
    assert ref.field(word, 235, 12) == 4095
    assert ref.unpack(word) == row
    assert ref.snapshot(row) == word & ((1 << 233) - 1)


def test_state_three_reads_as_sent():
    word = ref.pack(empty_row(7)) | 3 << 233
    assert ref.unpack(word).state == ref.SENT


# ACK STATE AND EVENTS

def test_state_sequence():
    row = empty_row(30)
    result = slice_op(row, Op(ref.ARRIVE, 5, 10, 111, eliciting=True))
    assert result.event == ref.Event(ref.ARM, 5, 111, 30)
    result = slice_op(result.row, Op(ref.ARRIVE, 5, 11, 112, eliciting=True))
    assert result.event == ref.Event(ref.IMMEDIATE, 5)
    result = slice_op(result.row, Op(ref.ARRIVE, 5, 12, 113, eliciting=True))
    assert result.event is None and result.row.state == ref.SENT
    result = slice_op(result.row, Op(ref.CHECK, 5))
    assert result.event == ref.Event(ref.CHECK_RESULT, 5, 0, 1)
    result = slice_op(result.row, Op(ref.READOUT, 5))
    assert result.row.state == ref.IDLE and result.event is None
    assert ref.unpack(result.snapshot).largest == 12
    result = slice_op(result.row, Op(ref.CHECK, 5))
    assert result.event == ref.Event(ref.CHECK_RESULT, 5, 0, 0)


def test_arm_carries_arrival_of_older_packet():
    row, _ = arrive_all([50])
    result = slice_op(row, Op(ref.ARRIVE, 1, 48, 999, eliciting=True))
    assert result.event == ref.Event(ref.ARM_NOW, 1, 999, 25)
    assert result.row.arrival == 0


def test_no_state_change_without_change_or_elicit():
    row = empty_row(30)
    result = slice_op(row, Op(ref.ARRIVE, 1, 10, 1, eliciting=False))
    assert result.event is None and result.row.state == ref.IDLE
    result = slice_op(result.row, Op(ref.ARRIVE, 1, 10, 2, eliciting=True))
    assert result.event is None and result.row.state == ref.IDLE


def test_dropped_arrival_counts_and_keeps_state():
    row, _ = arrive_all([100000])
    result = slice_op(row, Op(ref.ARRIVE, 1, 1, 2, eliciting=True))
    assert result.drop and result.event is None and result.row == row


def test_fold_snapshot_after_merge_and_idle():
    row, _ = arrive_all([7])
    row = slice_op(row, Op(ref.ARRIVE, 2, 9, 5, eliciting=True)).row
    assert row.state == ref.PENDING
    result = slice_op(row, Op(ref.ARRIVE, 2, 10, 6, eliciting=True, fold=True))
    assert result.event is None and result.row.state == ref.IDLE
    assert ref.unpack(result.snapshot).ranges == ((0, 1), (3, 3))


def test_init_and_errors():
    row, _ = arrive_all([7])
    result = slice_op(row, Op(ref.INIT, 3, mad=99))
    assert result.row == empty_row(99) and result.event is None
    result = slice_op(row, Op(ref.READOUT, 3), error="single")
    assert result.single and not result.double and ref.unpack(result.snapshot).largest == 7
    result = slice_op(row, Op(ref.ARRIVE, 3, 20, 4, eliciting=True), default_mad=12, error="double")
    assert result.double and result.row.ranges == ((0, 0),)
    assert result.event == ref.Event(ref.ARM, 3, 4, 12)


# IMMEDIATE ARM ON REORDERING AND ON A NEW GAP

def sent_row(row_index=7, mad=25):
    """Row idle at [100, 110], its frame already sent."""
    row = empty_row(mad)
    for pn in range(100, 111):
        row = slice_op(row, Op(ref.ARRIVE, row_index, pn, pn, eliciting=True)).row
    row = slice_op(row, Op(ref.READOUT, row_index)).row
    assert row.state == ref.IDLE and row.largest == 110 and row.ranges == ((0, 10),)
    return row


def test_reordered_arrival_arms_now():
    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 95, 5000, eliciting=True))
    assert result.event == ref.Event(ref.ARM_NOW, 7, 5000, 25)
    assert result.row.state == ref.PENDING
    assert result.row.ranges == ((0, 10), (15, 15))
    assert result.row.arrival == 110


def test_new_gap_arms_now():
    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 113, 5000, eliciting=True))
    assert result.event == ref.Event(ref.ARM_NOW, 7, 5000, 25)
    assert result.row.state == ref.PENDING
    assert result.row.largest == 113 and result.row.ranges == ((0, 0), (3, 13))
    assert result.row.arrival == 5000


def test_extension_and_join_below_largest_arm_now():
    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 99, 1, eliciting=True))
    assert result.event.kind == ref.ARM_NOW and result.row.ranges == ((0, 11),)

    row = slice_op(sent_row(), Op(ref.ARRIVE, 7, 98, 1, eliciting=True)).row
    row = slice_op(row, Op(ref.READOUT, 7)).row
    result = slice_op(row, Op(ref.ARRIVE, 7, 99, 2, eliciting=True))
    assert result.event.kind == ref.ARM_NOW and result.row.ranges == ((0, 12),)


def test_in_order_arrival_arms():
    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 111, 5000, eliciting=True))
    assert result.event == ref.Event(ref.ARM, 7, 5000, 25)
    assert result.row.ranges == ((0, 11),)


def test_first_arrival_arms_after_init_and_double_error():
    row = slice_op(sent_row(), Op(ref.INIT, 7, mad=40)).row
    result = slice_op(row, Op(ref.ARRIVE, 7, 95, 3, eliciting=True))
    assert result.event == ref.Event(ref.ARM, 7, 3, 40)
    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 95, 3, eliciting=True), default_mad=12,
                      error="double")
    assert result.event == ref.Event(ref.ARM, 7, 3, 12)


def test_duplicate_ignored_and_non_eliciting_give_no_event():
    row = sent_row()
    for pn in (100, 105, 110):
        result = slice_op(row, Op(ref.ARRIVE, 7, pn, 1, eliciting=True))
        assert result.event is None and result.row == row
    for pn in (95, 113):
        result = slice_op(row, Op(ref.ARRIVE, 7, pn, 1, eliciting=False))
        assert result.event is None and result.row.state == ref.IDLE
        assert pn in result.row.packets()

    far, _ = arrive_all([100000])
    result = slice_op(far, Op(ref.ARRIVE, 7, 3, 1, eliciting=True))
    assert result.drop and result.event is None and result.row == far
    full = five_ranges()
    result = slice_op(full, Op(ref.ARRIVE, 7, 90, 1, eliciting=True))
    assert result.drop and result.event is None and result.row == full


def test_pending_row_gives_immediate_without_arm():
    row = sent_row()
    result = slice_op(row, Op(ref.ARRIVE, 7, 111, 1000, eliciting=True))
    assert result.event.kind == ref.ARM
    for pn in (95, 113):
        pending = slice_op(result.row, Op(ref.ARRIVE, 7, pn, 2000, eliciting=True))
        assert pending.event == ref.Event(ref.IMMEDIATE, 7)
        assert pending.row.state == ref.SENT

    result = slice_op(row, Op(ref.ARRIVE, 7, 95, 1000, eliciting=True))
    assert result.event.kind == ref.ARM_NOW
    result = slice_op(result.row, Op(ref.ARRIVE, 7, 111, 2000, eliciting=True))
    assert result.event == ref.Event(ref.IMMEDIATE, 7)
    result = slice_op(result.row, Op(ref.ARRIVE, 7, 90, 3000, eliciting=True))
    assert result.event is None and result.row.state == ref.SENT


def test_fold_gives_no_event_below_largest():
    result = slice_op(sent_row(), Op(ref.ARRIVE, 7, 95, 1, eliciting=True, fold=True))
    assert result.event is None and result.row.state == ref.IDLE
    assert ref.unpack(result.snapshot).packets() == set(range(100, 111)) | {95}


def test_check_result_encoding():
    row = sent_row()
    idle = slice_op(row, Op(ref.CHECK, 7)).event
    assert (idle.kind, idle.arrival, idle.mad, idle.pending) == (2, 0, 0, False)
    pending = slice_op(row, Op(ref.ARRIVE, 7, 113, 1, eliciting=True)).row
    sent = slice_op(pending, Op(ref.ARRIVE, 7, 112, 1, eliciting=True)).row
    for checked in (pending, sent):
        result = slice_op(checked, Op(ref.CHECK, 7))
        assert (result.event.kind, result.event.arrival, result.event.mad) == (2, 0, 1)
        assert result.event.pending and result.row == checked
    immediate = slice_op(pending, Op(ref.ARRIVE, 7, 112, 1, eliciting=True)).event
    assert (immediate.kind, immediate.arrival, immediate.mad, immediate.pending) == (1, 0, 0, False)
    assert (ref.ARM, ref.IMMEDIATE, ref.CHECK_RESULT, ref.ARM_NOW) == (0, 1, 2, 3)


@pytest.mark.parametrize("seed", range(10))
def test_random_arrivals_follow_the_rfc_rule(seed):
    generator = random.Random(seed)
    row = empty_row(25)
    received = set()
    owed = False
    for step in range(600):
        if generator.random() < 0.1:
            row = slice_op(row, Op(ref.READOUT, 0)).row
            owed = False
            continue
        pn = 1000 + generator.randrange(0, 60)
        eliciting = generator.random() < 0.8
        result = slice_op(row, Op(ref.ARRIVE, 0, pn, step, eliciting))
        changed = pn not in row.packets() and not result.drop

        expected = None
        if changed and eliciting:
            reordered = any(older > pn for older in received)
            gap = bool(received) and pn > max(received) + 1
            if row.state == ref.IDLE:
                expected = ref.ARM_NOW if reordered or gap else ref.ARM
            elif row.state == ref.PENDING:
                expected = ref.IMMEDIATE
        assert (result.event.kind if result.event else None) == expected
        if expected in (ref.ARM, ref.ARM_NOW):
            assert not owed
            owed = True

        if not result.drop:
            received.add(pn)
        row = result.row


# TIMER ENTRY

def test_timer_expiry():
    entry = ref.timer_word(1, 0, 1000, 25)
    assert ref.timer_fields(entry)["parity_ok"]
    assert not ref.timer_needs_check(entry, 1000 + 24999)
    assert ref.timer_needs_check(entry, 1000 + 25000)
    wrapped = ref.timer_word(1, 0, ref.TIME_MASK - 10, 1)
    assert ref.timer_needs_check(wrapped, 990)
    assert not ref.timer_needs_check(wrapped, 988)


def test_timer_writes():
    entry = ref.timer_write(0, ref.Event(ref.ARM, 0, 500, 3))
    assert ref.timer_fields(entry)["armed"] == 1
    entry = ref.timer_write(entry, ref.Event(ref.CHECK_RESULT, 0, 0, 1))
    assert not ref.timer_needs_check(entry, 10 ** 6)
    assert ref.timer_fields(entry)["notified"] == 1 and ref.timer_fields(entry)["arrival"] == 500
    assert ref.timer_write(entry, ref.Event(ref.IMMEDIATE, 0)) == entry
    assert ref.timer_write(entry, ref.Event(ref.CHECK_RESULT, 0, 0, 0)) == 0
    now = ref.timer_write(entry, ref.Event(ref.ARM_NOW, 0, 700, 4))
    assert now == ref.timer_word(1, 0, 700, 4)
    assert ref.timer_needs_check(now, 4700) and not ref.timer_needs_check(now, 4699)


def test_timer_parity_error_checks():
    entry = ref.timer_word(0, 0, 0, 0) ^ 1 << 5
    assert ref.timer_needs_check(entry, 0)


# FRAME BYTES

@pytest.mark.parametrize("value,encoded", [
    (0, "00"), (63, "3f"), (64, "4040"), (16383, "7fff"), (16384, "80004000"),
    ((1 << 30) - 1, "bfffffff"), (1 << 30, "c000000040000000"), (ref.PN_MAX, "ffffffffffffffff"),
])
def test_varint_boundaries(value, encoded):
    assert ref.varint(value).hex() == encoded


def test_frame_bytes_example():
    row = Row(largest=100000, ranges=((0, 2), (5, 5), (100, 20000)), arrival=100, mad=25)
    frame = ref.ack_frame(row, now_us=900, exponent=3)
    assert frame.hex() == "02" "800186a0" "4064" "02" "02" "01" "00" "405d" "80004dbc"
    assert ref.decode_ack_frame(frame) == row.packets()


def test_ack_delay_wraps_and_scales():
    row = Row(largest=1, ranges=((0, 0),), arrival=ref.TIME_MASK - 99)
    assert ref.ack_delay(row, 100, 0) == 200
    assert ref.ack_delay(row, 100, 3) == 25
    assert ref.ack_delay(row, 100, 20) == 0


def test_two_word_frame():
    row = Row(largest=ref.PN_MAX,
              ranges=((0, 16384), (32770, 32834), (32900, 49284), (49350, 49414), (49480, 49544)),
              arrival=0)
    ref.check_row(row)
    frame = ref.ack_frame(row, now_us=ref.TIME_MASK, exponent=0)
    assert len(frame) == 1 + 8 + 4 + 1 + 4 + (4 + 2) + (2 + 4) + (2 + 2) + (2 + 2)
    words = ref.frame_words(frame)
    assert [(count, last) for _, count, last in words] == [(32, False), (6, True)]
    assert words[0][0] >> 248 == 0x02
    assert ref.decode_ack_frame(frame) == row.packets()


def test_empty_row_frame():
    assert ref.ack_frame(empty_row(25), 0, 3) == b""
    assert ref.frame_words(b"") == [(0, 0, True)]


def test_frame_word_byte_order():
    frame = bytes(range(1, 40))
    words = ref.frame_words(frame)
    assert words[0][0] >> 248 == 1 and words[0][0] & 0xFF == 32
    assert words[1][0] >> 248 == 33 and words[1][1] == 7


# RANDOM ARRIVALS AGAINST A PACKET SET

@pytest.mark.parametrize("seed", range(20))
@pytest.mark.parametrize("ranges", [3, 5])
def test_random_arrivals_never_ack_unreceived(seed, ranges):
    generator = random.Random(seed)
    row = empty_row(25)
    received = set()
    base = generator.choice([0, 1 << 40, ref.PN_MAX - 3000])
    for _ in range(400):
        pn = min(ref.PN_MAX, base + generator.randrange(0, 3000))
        if generator.random() < 0.02:
            pn = min(ref.PN_MAX, pn + 70000)
        row, outcome = merge(row, pn, 0, ranges)
        ref.check_row(row, ranges)
        if outcome != ref.DROPPED:
            received.add(pn)
        assert row.largest == max(received)
        assert row.packets() <= received
        if outcome != ref.DROPPED:
            assert pn in row.packets()
        frame = ref.ack_frame(row, 0, 3)
        assert ref.decode_ack_frame(frame) == row.packets()


def test_reorder_within_eight_is_exact():
    generator = random.Random(7)
    packets = []
    for base in range(1000, 3000, 8):
        block = list(range(base, base + 8))
        generator.shuffle(block)
        packets += block
    row, outcomes = arrive_all(packets)
    assert ref.DROPPED not in outcomes
    assert row.packets() == set(range(1000, 3000))


def test_engine_due_and_frames():
    engine = ref.Engine(exponent=0)
    engine.init(9, mad=2)
    engine.arrive(9, 40, 1000)
    engine.sweep(2999)
    assert engine.due == []
    engine.sweep(3000)
    assert engine.due == [9]
    words = engine.request(9, 3500)
    assert ref.decode_ack_frame(words[0][0].to_bytes(32, "big")[:words[0][1]]) == {40}
    engine.sweep(10 ** 6)
    assert engine.due == [9]
    assert engine.request(12, 0) == [(0, 0, True)]


def engine_with_sent_row(conn=9, mad=25):
    engine = ref.Engine(exponent=0)
    engine.init(conn, mad=mad)
    for pn in range(100, 111):
        engine.arrive(conn, pn, 0)
    engine.request(conn, 0)
    engine.sweep(10 ** 6)
    engine.due.clear()
    assert engine.timer[conn] == 0
    return engine


def fill_due(engine, count=16):
    for conn in range(100, 100 + count):
        engine.arrive(conn, 1, 0)
        engine.arrive(conn, 2, 0)
    assert len(engine.due) == count


def drain(engine, now_us):
    while engine.due:
        engine.request(engine.take_notice(), now_us)


def test_engine_arm_now_raises_notice_at_once():
    engine = engine_with_sent_row()
    engine.arrive(9, 95, 1000)
    assert engine.due == [9]
    assert ref.timer_fields(engine.timer[9]) == dict(armed=1, notified=0, arrival=1000, mad=25,
                                                     parity_ok=True)
    engine.take_notice()
    engine.sweep(1000 + 24999)
    assert engine.due == []
    engine.sweep(1000 + 25000)
    assert engine.due == [9]


def test_engine_dropped_arm_now_waits_for_deadline():
    engine = engine_with_sent_row()
    fill_due(engine)
    engine.arrive(9, 113, 1000)
    assert engine.dropped == [9] and 9 not in engine.due
    drain(engine, 2000)
    engine.sweep(1000 + 24999)
    assert engine.due == []
    engine.sweep(1000 + 25000)
    assert engine.due == [9]


def test_engine_pending_row_keeps_first_deadline():
    engine = engine_with_sent_row()
    engine.arrive(9, 111, 0)
    assert engine.due == []
    fill_due(engine)
    engine.arrive(9, 113, 20000)
    assert engine.dropped == [9]
    assert ref.timer_fields(engine.timer[9])["arrival"] == 0
    drain(engine, 21000)
    engine.sweep(25000)
    assert engine.due == [9]
    frame = engine.request(9, 25000)
    assert ref.decode_ack_frame(frame[0][0].to_bytes(32, "big")[:frame[0][1]]) == \
        set(range(100, 112)) | {113}


def test_engine_sweep_pauses_without_room():
    engine = ref.Engine(exponent=0)
    engine.arrive(9, 40, 0)
    fill_due(engine, 15)
    engine.sweep(10 ** 6)
    assert 9 not in engine.due
    engine.take_notice()
    engine.sweep(10 ** 6)
    assert engine.due[-1] == 9

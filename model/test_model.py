# ---------------------------------------------------------------------------
# test_model.py  unit tests of the AVP slice reference model
# ---------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import avp_model as model
from avp_model import (
    ACTION_DIGEST,
    ACTION_FRAMED_IP,
    ACTION_MSISDN_ASCII,
    ACTION_MSISDN_TBCD,
    ACTION_NONE,
    PROTOCOL_DIAMETER,
    PROTOCOL_RADIUS,
    STATUS_EVICTED,
    STATUS_PAIRED,
    STATUS_REPLACED,
    STATUS_TIMEOUT,
    STATUS_UNMATCHED,
)


def bitwise_crc(data):
    value = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((value >> 31) & 1) ^ ((byte >> bit) & 1)
            value = (value << 1) & 0xFFFFFFFF
            if feedback:
                value ^= 0x04C11DB7
    return value


def match_table(entries):
    table = model.MatchTable()
    for index, protocol, code, vendor, descend, action in entries:
        table.write(index, code, vendor, model.match_control(True, protocol, descend, action))
    return table


STANDARD = match_table((
    (0, PROTOCOL_DIAMETER, 443, 0, True, ACTION_NONE),
    (1, PROTOCOL_DIAMETER, 444, 0, False, ACTION_DIGEST),
    (2, PROTOCOL_DIAMETER, 701, 10415, False, ACTION_MSISDN_TBCD),
    (3, PROTOCOL_DIAMETER, 456, 0, True, ACTION_NONE),
    (4, PROTOCOL_DIAMETER, 446, 0, True, ACTION_NONE),
    (5, PROTOCOL_DIAMETER, 421, 0, False, ACTION_FRAMED_IP),
    (6, PROTOCOL_RADIUS, 1, 10415, False, ACTION_DIGEST),
    (7, PROTOCOL_RADIUS, 31, 0, False, ACTION_MSISDN_ASCII),
    (8, PROTOCOL_RADIUS, 8, 0, False, ACTION_FRAMED_IP),
))

# ---------------------------------------------------------------------------
# Digest
# ---------------------------------------------------------------------------


def test_crc_check_values():
    # CRC-32/CKSUM checks 0x765E7680 with a final inversion, CRC-32/MPEG-2 0x0376E6E7 from all ones
    assert model.crc32(b"123456789") == 0x765E7680 ^ 0xFFFFFFFF
    assert model.crc32(b"123456789", 0xFFFFFFFF) == 0x0376E6E7


def test_crc_short_strings():
    assert model.crc32(b"") == 0
    assert model.crc32(b"\x00\x00\x00\x00") == 0
    assert model.crc32(b"\x01") == 0x04C11DB7
    assert model.crc32(b"\x80") == bitwise_crc(b"\x80")
    for text in (b"a", b"4917", b"262011234567890", bytes(range(256))):
        assert model.crc32(text) == bitwise_crc(text)
        assert model.crc32(b"\x00\x00\x00" + text) == model.crc32(text)


# ---------------------------------------------------------------------------
# Walker
# ---------------------------------------------------------------------------

GROUPED_CCR = bytes.fromhex(
    "01000048" "80000110" "00000004" "11223344" "55667788"
    "000001bb" "40000020"
    "000001c2" "4000000c" "00000000"
    "000001bc" "4000000c" "34393137"
    "000002bd" "c0000012" "000028af" "947111325476" "0000"
)


def test_grouped_walk():
    meta = 0x1234
    decoded = model.decode(GROUPED_CCR, meta, STANDARD)
    assert not decoded.malformed
    visits = [(visit.code, visit.depth, visit.position, visit.entered) for visit in decoded.visits]
    assert visits == [(443, 0, 20, True), (450, 1, 28, False), (444, 1, 40, False), (701, 0, 52, False)]

    summary = decoded.summary
    assert summary >> 96 == model.crc32(b"4917")
    assert (summary >> 64) & 0xFFFFFFFF == 0x49171123
    assert (summary >> 40) & 0xFFFFFF == 272
    assert (summary >> 8) & 0xFFFFFFFF == 4
    assert summary & 0xFF == 0b0111_0000

    assert decoded.key == 0x2468_1122_3344
    assert model.set_index(decoded.key) == 0x08


def test_answer_key_flips_direction():
    answer = bytearray(GROUPED_CCR)
    answer[4] = 0x00
    decoded = model.decode(bytes(answer), 0x1234 | 0x8000, STANDARD)
    assert not decoded.request
    assert decoded.key == 0x2468_1122_3344


def test_levels_close_together_and_depth_limit():
    inner = model.diameter_u64(421, 0x0A0B0C0D_01020304)
    group = model.diameter_group(446, [inner])
    for _ in range(3):
        group = model.diameter_group(456 if _ % 2 == 0 else 446, [group])
    message = model.diameter_message(272, 4, 1, 1, [group, model.diameter_avp(701, b"\x21\x43", 10415)])
    decoded = model.decode(message, 0, STANDARD)
    assert [(visit.code, visit.depth) for visit in decoded.visits] == [
        (456, 0), (446, 1), (456, 2), (446, 3), (421, 4), (701, 0)]
    assert (decoded.summary >> 64) & 0xFFFFFFFF == 0x0A0B0C0D
    assert decoded.summary & 0b1000

    deeper = model.diameter_group(456, [model.diameter_group(446, [group])])
    message = model.diameter_message(272, 4, 1, 1, [deeper, model.diameter_avp(701, b"\x21\x43", 10415)])
    decoded = model.decode(message, 0, STANDARD)
    assert [(visit.code, visit.depth, visit.entered) for visit in decoded.visits][-2:] == [
        (456, 4, False), (701, 0, False)]
    assert (decoded.summary >> 64) & 0xFFFFFFFF == 0x12340000


def test_radius_vendor_specific():
    attributes = [
        model.radius_vsa(10415, [model.radius_sub_attribute(21, b"\x06"),
                                 model.radius_sub_attribute(1, b"262011234567890")]),
        model.radius_attribute(31, b"4917112233"),
        model.radius_attribute(8, bytes((10, 1, 2, 3))),
    ]
    message = model.radius_message(1, 0x5A, attributes)
    decoded = model.decode(message, 0x10000 | 0x0042, STANDARD)
    assert [(visit.code, visit.vendor, visit.depth) for visit in decoded.visits] == [
        (26, 0, 0), (21, 10415, 1), (1, 10415, 1), (31, 0, 0), (8, 0, 0)]
    summary = decoded.summary
    assert summary >> 96 == model.crc32(b"262011234567890")
    assert (summary >> 64) & 0xFFFFFFFF == 0x49171122
    assert (summary >> 40) & 0xFFFFFF == 1
    assert (summary >> 8) & 0xFFFFFFFF == 0
    assert summary & 0xFF == 0b1111_0000
    assert decoded.key == (0x42 << 33) | 0x5A


def test_short_address_data_reads_zero():
    message = model.radius_message(4, 1, [model.radius_attribute(31, b"49\xff")])
    decoded = model.decode(message, 0x10000, STANDARD)
    assert (decoded.summary >> 64) & 0xFFFFFFFF == 0x49F00000
    message = model.diameter_message(272, 4, 1, 1, [model.diameter_avp(701, b"\x94", 10415, padding=b"\xff\xff\xff")])
    decoded = model.decode(message, 0, STANDARD)
    assert (decoded.summary >> 64) & 0xFFFFFFFF == 0x49000000


def test_empty_digest_is_valid():
    message = model.radius_message(4, 1, [model.radius_vsa(10415, [model.radius_sub_attribute(1)])])
    decoded = model.decode(message, 0x10000, STANDARD)
    assert decoded.summary >> 96 == 0
    assert decoded.summary & 0b10_0000


def test_malformed_rules():
    good = model.diameter_message(272, 4, 1, 1, [model.diameter_u32(268, 2001)])
    assert not model.decode(good, 0, STANDARD).malformed
    assert model.decode(good, 0, STANDARD, framing_error=True).malformed
    assert model.decode(good + b"\x00\x00\x00\x00", 0, STANDARD).malformed
    assert model.decode(bytes([2]) + good[1:], 0, STANDARD).malformed
    short = model.diameter_message(272, 4, 1, 1, [model.diameter_avp(268, b"\x00" * 4, length=7)])
    assert model.decode(short, 0, STANDARD).malformed
    long_child = model.diameter_group(443, [model.diameter_avp(444, b"12345")])
    long_child = bytearray(long_child)
    long_child[7] -= 3
    message = model.diameter_message(272, 4, 1, 1, [bytes(long_child)])
    assert model.decode(message, 0, STANDARD).malformed

    assert not model.decode(model.radius_message(5, 1, []), 0x10000, STANDARD).malformed
    assert model.decode(model.radius_message(12, 1, []), 0x10000, STANDARD).malformed
    assert model.decode(model.radius_message(4, 1, [model.radius_attribute(26, b"\x00\x00")]),
                        0x10000, STANDARD).malformed
    vsa = model.radius_vsa(10415, [model.radius_sub_attribute(1, b"12", length=5)])
    assert model.decode(model.radius_message(4, 1, [vsa]), 0x10000, STANDARD).malformed


def test_match_priority_and_descend():
    table = match_table((
        (2, PROTOCOL_DIAMETER, 873, 10415, False, ACTION_DIGEST),
        (9, PROTOCOL_DIAMETER, 873, 10415, True, ACTION_FRAMED_IP),
        (4, PROTOCOL_RADIUS, 873, 10415, True, ACTION_MSISDN_ASCII),
        (40, PROTOCOL_DIAMETER, 1, 0, False, ACTION_DIGEST),
    ))
    assert table.lookup(PROTOCOL_DIAMETER, 873, 10415) == (ACTION_DIGEST, True)
    assert table.lookup(PROTOCOL_RADIUS, 873, 10415) == (ACTION_MSISDN_ASCII, False)
    assert table.lookup(PROTOCOL_DIAMETER, 873, 0) == (ACTION_NONE, False)
    assert table.lookup(PROTOCOL_DIAMETER, 1, 0) == (ACTION_NONE, False)


def test_protocol_decides_between_entries():
    data = b"\x0a\x01\x02\x03"
    table = match_table((
        (3, PROTOCOL_RADIUS, 210, 41234, False, ACTION_DIGEST),
        (5, PROTOCOL_DIAMETER, 210, 41234, False, ACTION_FRAMED_IP),
        (6, PROTOCOL_DIAMETER, 211, 0, False, ACTION_MSISDN_TBCD),
    ))
    diameter = model.diameter_message(272, 4, 1, 1, [model.diameter_avp(210, data, 41234),
                                                      model.diameter_avp(211, data)])
    summary = model.decode(diameter, 0, table).summary
    assert (summary >> 64) & 0xFFFFFFFF == 0x0A010203
    assert summary & 0b11_1000 == 0b01_1000

    vsa = model.radius_vsa(41234, [model.radius_sub_attribute(210, data)])
    radius = model.radius_message(4, 1, [model.radius_attribute(211, data), vsa])
    summary = model.decode(radius, 0x10000, table).summary
    assert summary >> 96 == model.crc32(data)
    assert summary & 0b11_1000 == 0b10_0000


def test_writes_from_the_entry_count_up_are_ignored():
    assert model.MATCH_ENTRIES == 16
    table = match_table((
        (15, PROTOCOL_DIAMETER, 264, 0, False, ACTION_DIGEST),
        (16, PROTOCOL_DIAMETER, 263, 0, False, ACTION_DIGEST),
        (47, PROTOCOL_DIAMETER, 263, 0, False, ACTION_DIGEST),
        (63, PROTOCOL_DIAMETER, 263, 0, False, ACTION_DIGEST),
    ))
    assert len(table.entries) == 16
    assert table.lookup(PROTOCOL_DIAMETER, 264, 0) == (ACTION_DIGEST, False)
    assert table.lookup(PROTOCOL_DIAMETER, 263, 0) == (ACTION_NONE, False)

# ---------------------------------------------------------------------------
# Transaction table
# ---------------------------------------------------------------------------

# Five keys of set 1
KEYS = (0x000000000001, 0x000000000100, 0x000000010000, 0x000001000000, 0x000100000000)


def summary_of(tag):
    return (tag << 96) | (272 << 40) | (4 << 8) | 0x40


def test_eviction_takes_the_oldest_way():
    table = model.TransactionTable()
    stamps = (5, 3, 7, 7)
    for key, stamp in zip(KEYS, stamps):
        assert model.set_index(key) == 1
        assert table.request(key, summary_of(key), stamp << 10) is None

    # ages 3, 5, 1, 1: way 1 leaves
    record = table.request(KEYS[4], summary_of(KEYS[4]), (8 << 10) | 0x3FF)
    assert record >> 128 == summary_of(KEYS[1]) | STATUS_EVICTED
    assert record & ((1 << 128) - 1) == (KEYS[1] << 80) | (((8 << 10) | 0x3FF) << 48) | (3 << 33)
    assert [way.key for way in table.sets[1]] == [KEYS[0], KEYS[4], KEYS[2], KEYS[3]]

    # ages 3, 0, 1, 1: way 0 leaves, then ways 2 and 3 tie and way 2 leaves
    record = table.request(0x000000020003, 0, 8 << 10)
    assert (record & ((1 << 128) - 1)) >> 80 == KEYS[0]
    record = table.request(0x000002000003, 0, 8 << 10)
    assert (record & ((1 << 128) - 1)) >> 80 == KEYS[2]
    assert [way.key for way in table.sets[1]] == [0x000000020003, KEYS[4], 0x000002000003, KEYS[3]]


def test_expired_way_before_oldest():
    table = model.TransactionTable()
    table.timeout = 4
    for key, stamp in zip(KEYS, (10, 12, 14, 11)):
        table.request(key, summary_of(key), stamp << 10)

    # at stamp 16 ages are 6, 4, 2, 5: ways 0, 1 and 3 are expired, way 0 is oldest
    record = table.request(KEYS[4], summary_of(KEYS[4]), 16 << 10)
    assert model.record_status(record) == STATUS_TIMEOUT
    assert record >> 128 == summary_of(KEYS[0]) | STATUS_TIMEOUT
    assert table.sets[1][0].key == KEYS[4]

    # the scan takes the next oldest expired way, then the last one
    record = table.scan_visit(1, 16 << 10)
    assert (record & ((1 << 128) - 1)) >> 80 == KEYS[3]
    record = table.scan_visit(1, 16 << 10)
    assert (record & ((1 << 128) - 1)) >> 80 == KEYS[1]
    assert table.scan_visit(1, 16 << 10) is None


def test_age_wraps():
    table = model.TransactionTable()
    table.timeout = 100
    table.request(KEYS[0], 0, 32700 << 10)
    assert not table.expired(table.sets[1][0], 31)
    assert table.expired(table.sets[1][0], 32)


def test_replace_pair_and_unmatched():
    table = model.TransactionTable()
    first = summary_of(1) | 0x10
    second = summary_of(2)
    table.request(KEYS[0], first, 9 << 10)
    record = table.request(KEYS[0], second, 11 << 10)
    assert record >> 128 == first | STATUS_REPLACED
    assert (record >> 33) & 0x7FFF == 9

    answer = (0x1234 << 96) | (272 << 40)
    record = table.answer(KEYS[0], answer, 12 << 10)
    assert record == ((second | STATUS_PAIRED) << 128) | (answer | STATUS_PAIRED)

    record = table.answer(KEYS[0], answer, (12 << 10) + 5)
    assert record >> 128 == answer | STATUS_UNMATCHED
    assert record & ((1 << 128) - 1) == (KEYS[0] << 80) | (((12 << 10) + 5) << 48) | (12 << 33)


# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------

def beats_of(data, meta, count=None, starts=None):
    chunks = [data[index:index + 16] for index in range(0, len(data), 16)]
    beats = []
    for index, chunk in enumerate(chunks):
        last = index == len(chunks) - 1
        beats.append(model.Beat(
            start=index == 0 if starts is None else starts[index],
            end=last,
            count=(len(chunk) if count is None else count) if last else 16,
            meta=meta,
            data=chunk.ljust(16, b"\xee"),
        ))
    return beats


def test_slice_counts_and_records():
    request = model.radius_message(4, 7, [model.radius_attribute(8, bytes((10, 0, 0, 9)))])
    answer = model.radius_message(5, 7, [])
    beats = beats_of(request, 0x10001)
    beats += beats_of(request, 0x10001, count=0)
    beats += beats_of(request, 0x10001, starts=[False, False])
    beats += beats_of(answer, 0x18001)
    beats += beats_of(answer, 0x18001)
    result = model.replay([(model.REG_MATCH_CODE, 8), (model.REG_MATCH_VENDOR, 0),
                           (model.REG_MATCH_WRITE, model.match_write_word(3, model.match_control(
                               True, PROTOCOL_RADIUS, False, ACTION_FRAMED_IP)))],
                          beats, [model.Phase(0, 0x12345678)])
    assert [model.record_status(record.value) for record in result.records] == [STATUS_PAIRED, STATUS_UNMATCHED]
    assert (result.records[0].value >> 192) & 0xFFFFFFFF == 0x0A000009
    assert result.counters == {"messages": 3, "malformed": 2, "requests": 1, "answers": 2, "paired": 1,
                               "unmatched": 1, "evicted": 0, "timeouts": 0, "records": 2}


def drop_traffic():
    """A request and its answer, then an answer that misses, on one RADIUS connection."""
    request = model.radius_message(4, 7, [])
    answer = model.radius_message(5, 7, [])
    stray = model.radius_message(5, 8, [])
    return beats_of(request, 0x10001) + beats_of(answer, 0x18001) + beats_of(stray, 0x18001)


def test_control_reads_back_unmatched_drop():
    slice_model = model.SliceModel()
    assert slice_model.register_read(model.REG_CONTROL) == 0x1
    assert not slice_model.unmatched_drop
    for written, stored in ((0xF, 0x9), (0x8, 0x8), (0xFFFFFFF6, 0x0), (0x9, 0x9), (0x5, 0x1)):
        slice_model.register_write(model.REG_CONTROL, written)
        assert slice_model.register_read(model.REG_CONTROL) == stored


def test_unmatched_drop_counts_the_miss_without_a_record():
    kept = model.replay([], drop_traffic(), [model.Phase(0, 0x1000)])
    assert [model.record_status(record.value) for record in kept.records] == [STATUS_PAIRED, STATUS_UNMATCHED]

    dropped = model.replay([(model.REG_CONTROL, 0x9)], drop_traffic(), [model.Phase(0, 0x1000)])
    assert [model.record_status(record.value) for record in dropped.records] == [STATUS_PAIRED]
    assert dropped.counters["unmatched"] == 1
    assert dropped.counters["paired"] == 1
    assert dropped.counters["records"] == 1
    assert dropped.messages[2].record is None


def test_unmatched_drop_keeps_other_records():
    table_model = model.SliceModel()
    table_model.register_write(model.REG_CONTROL, 0x9)
    table_model.register_write(model.REG_TIMEOUT, 4)
    keys = [(5 << 33) | (index << 8) | index for index in range(6)]
    for key in keys[:5]:
        record = table_model.table.request(key, 0, 0)
        if record is not None:
            table_model.emit(record)
    table_model.timestamp = 8 << 10
    table_model.sweep()
    statuses = [model.record_status(record.value) for record in table_model.records]
    assert statuses == [STATUS_EVICTED, STATUS_TIMEOUT, STATUS_TIMEOUT, STATUS_TIMEOUT, STATUS_TIMEOUT]
    table_model.emit(table_model.table.answer(keys[5], 0, 8 << 10))
    assert len(table_model.records) == 5
    assert table_model.counters["unmatched"] == 1
    assert table_model.counters["records"] == 5


def test_unmatched_drop_written_at_a_phase_break():
    beats = drop_traffic()
    later = drop_traffic()
    later[0].phase_break = True
    phases = [model.Phase(0, 0x1000), model.Phase(64, 0x1000)]
    writes = {1: [(model.REG_CONTROL, model.CONTROL_SCAN_ENABLE | model.CONTROL_COUNTER_CLEAR
                   | model.CONTROL_UNMATCHED_DROP)]}
    result = model.replay([], beats + later, phases, writes=writes)
    assert [(record.phase, model.record_status(record.value)) for record in result.records] == [
        (0, STATUS_PAIRED), (0, STATUS_UNMATCHED), (1, STATUS_PAIRED)]
    assert result.phase_counters[1]["unmatched"] == 1
    assert result.phase_counters[1]["records"] == 1
    assert result.counters == {"messages": 3, "malformed": 0, "requests": 1, "answers": 2, "paired": 1,
                               "unmatched": 1, "evicted": 0, "timeouts": 0, "records": 1}
    assert result.unmatched_drop


def test_held_write_lands_at_the_break():
    lines = [(1, model.WRITE_AT_BREAK, model.REG_CONTROL, 0x1),
             (2, model.WRITE_HELD, model.REG_CONTROL, 0xD),
             (2, model.WRITE_TOGGLE, model.REG_CONTROL, 0x9)]
    assert model.break_writes(lines) == {1: [(model.REG_CONTROL, 0x1)], 2: [(model.REG_CONTROL, 0xD)]}
    value = model.encode_phase_write(2, model.WRITE_HELD, model.REG_CONTROL, 0xD)
    assert f"{value:016X}" == "000220200000000D"
    assert model.decode_phase_write(value) == lines[1]


def test_timeout_clamp():
    slice_model = model.SliceModel()
    slice_model.register_write(model.REG_TIMEOUT, 30001)
    assert slice_model.table.timeout == 30000
    slice_model.register_write(model.REG_TIMEOUT, 12)
    assert slice_model.table.timeout == 12


def test_timeout_clamp_whole_word():
    # bits [14:0] alone read 100, which is below the limit
    slice_model = model.SliceModel()
    slice_model.register_write(model.REG_TIMEOUT, 32768 + 100)
    assert slice_model.table.timeout == 30000
    slice_model.register_write(model.REG_TIMEOUT, 0xFFFFFFFF)
    assert slice_model.table.timeout == 30000
    slice_model.register_write(model.REG_TIMEOUT, 30000)
    assert slice_model.table.timeout == 30000


def test_beat_encoding():
    beat = model.Beat(idle=3, start=True, end=False, phase_break=True, count=16, meta=0xCAFE0001,
                      data=bytes(range(16)))
    value = beat.encode()
    assert f"{value:044X}" == "03B0CAFE00010F0E0D0C0B0A09080706050403020100"
    assert model.Beat.decode(value) == beat

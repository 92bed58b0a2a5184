#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# avp_model.py  reference model of the AVP slice
# ---------------------------------------------------------------------------
"""Reference model of the AVP slice.

The model replays the register writes, ingress beats and timestamp phases of
a case and gives the records and counters that the slice must produce.
Run as a script, it replays case directories from their hex files and
compares the result with their expected records and counters.
"""

import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ---------------------------------------------------------------------------
# Codes
# ---------------------------------------------------------------------------

ACTION_NONE         = 0
ACTION_DIGEST       = 1
ACTION_MSISDN_TBCD  = 2
ACTION_MSISDN_ASCII = 3
ACTION_FRAMED_IP    = 4

STATUS_NONE      = 0
STATUS_PAIRED    = 1
STATUS_EVICTED   = 2
STATUS_REPLACED  = 3
STATUS_TIMEOUT   = 4
STATUS_UNMATCHED = 5

PROTOCOL_DIAMETER = 0
PROTOCOL_RADIUS   = 1

RADIUS_REQUEST_CODES = frozenset((1, 4, 40, 43))
RADIUS_ANSWER_CODES  = frozenset((2, 3, 5, 11, 41, 42, 44, 45))
RADIUS_VENDOR_SPECIFIC = 26

MAX_DEPTH         = 4
WAYS              = 4
SETS              = 256
MATCH_ENTRIES     = 16
TIMEOUT_RESET     = 4096
TIMEOUT_MAXIMUM   = 30000
SWEEP_SETTLE      = 2100

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

REG_ID                = 0x000
REG_SCRATCH           = 0x004
REG_MATCH_CODE        = 0x010
REG_MATCH_VENDOR      = 0x014
REG_CONTROL           = 0x020
REG_STATUS            = 0x024
REG_TIMEOUT           = 0x028
REG_INT_STATUS        = 0x02C
REG_INT_ENABLE        = 0x030
REG_MATCH_WRITE       = 0x040
REG_MATCH_SELECT      = 0x044
REG_MATCH_READ_CODE   = 0x048
REG_MATCH_READ_VENDOR = 0x04C
REG_MATCH_READ_CTRL   = 0x050

CONTROL_SCAN_ENABLE   = 0x1
CONTROL_CLEAR         = 0x2
CONTROL_COUNTER_CLEAR = 0x4
CONTROL_UNMATCHED_DROP = 0x8

COUNTER_NAMES = (
    "messages",
    "malformed",
    "requests",
    "answers",
    "paired",
    "unmatched",
    "evicted",
    "timeouts",
    "records",
)

COUNTER_ADDRESSES = {name: 0x080 + 4 * index for index, name in enumerate(COUNTER_NAMES)}

# ---------------------------------------------------------------------------
# Digest
# ---------------------------------------------------------------------------

CRC_POLYNOMIAL = 0x04C11DB7


def _crc_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            if value & 0x80000000:
                value = ((value << 1) ^ CRC_POLYNOMIAL) & 0xFFFFFFFF
            else:
                value = (value << 1) & 0xFFFFFFFF
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data, value=0):
    """CRC-32 of the digest: MSB first, no reflection, no final XOR."""
    for byte in data:
        value = ((value << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(value >> 24) ^ byte]
    return value


# ---------------------------------------------------------------------------
# Diameter builders
# ---------------------------------------------------------------------------

DIAMETER_FLAG_VENDOR    = 0x80
DIAMETER_FLAG_MANDATORY = 0x40
DIAMETER_FLAG_REQUEST   = 0x80
DIAMETER_FLAG_PROXIABLE = 0x40
DIAMETER_FLAG_RETRANSMIT = 0x10


def diameter_avp(code, data=b"", vendor=None, mandatory=True, padding=b"\x00\x00\x00", length=None):
    """One AVP with its padding; length overrides the header's length field."""
    flags = DIAMETER_FLAG_MANDATORY if mandatory else 0
    header_length = 8
    if vendor is not None:
        flags |= DIAMETER_FLAG_VENDOR
        header_length = 12
    if length is None:
        length = header_length + len(data)
    header = code.to_bytes(4, "big") + bytes([flags]) + length.to_bytes(3, "big")
    if vendor is not None:
        header += vendor.to_bytes(4, "big")
    pad = (-(header_length + len(data))) % 4
    return header + bytes(data) + bytes(padding[:pad]).ljust(pad, b"\x00")


def diameter_group(code, children, vendor=None, mandatory=True):
    return diameter_avp(code, b"".join(children), vendor, mandatory)


def diameter_u32(code, value, vendor=None):
    return diameter_avp(code, (value & 0xFFFFFFFF).to_bytes(4, "big"), vendor)


def diameter_u64(code, value, vendor=None):
    return diameter_avp(code, (value & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "big"), vendor)


def diameter_utf8(code, text, vendor=None):
    return diameter_avp(code, text.encode("ascii"), vendor)


def diameter_message(command, application, hop_by_hop, end_to_end, avps, request=True,
                     flags=None, version=1, length=None):
    body = b"".join(avps)
    if length is None:
        length = 20 + len(body)
    if flags is None:
        flags = DIAMETER_FLAG_PROXIABLE | (DIAMETER_FLAG_REQUEST if request else 0)
    header = bytes([version]) + length.to_bytes(3, "big") + bytes([flags])
    header += command.to_bytes(3, "big") + application.to_bytes(4, "big")
    header += hop_by_hop.to_bytes(4, "big") + end_to_end.to_bytes(4, "big")
    return header + body


# ---------------------------------------------------------------------------
# RADIUS builders
# ---------------------------------------------------------------------------

def radius_attribute(kind, data=b"", length=None):
    if length is None:
        length = 2 + len(data)
    return bytes([kind, length & 0xFF]) + bytes(data)


def radius_sub_attribute(kind, data=b"", length=None):
    return radius_attribute(kind, data, length)


def radius_vsa(vendor, sub_attributes, length=None):
    body = vendor.to_bytes(4, "big") + b"".join(sub_attributes)
    return radius_attribute(RADIUS_VENDOR_SPECIFIC, body, length)


def radius_message(code, identifier, attributes, authenticator=bytes(16), length=None):
    body = b"".join(attributes)
    if length is None:
        length = 20 + len(body)
    header = bytes([code, identifier]) + length.to_bytes(2, "big") + bytes(authenticator)
    return header + body


def tbcd(digits):
    """Telephony BCD, two digits a byte, low nibble first, odd count padded with F."""
    nibbles = [int(digit) for digit in digits]
    if len(nibbles) % 2:
        nibbles.append(0xF)
    return bytes(nibbles[i] | (nibbles[i + 1] << 4) for i in range(0, len(nibbles), 2))


# ---------------------------------------------------------------------------
# Match table
# ---------------------------------------------------------------------------

@dataclass
class MatchEntry:
    code: int = 0
    vendor: int = 0
    valid: bool = False
    protocol: int = 0
    descend: bool = False
    action: int = 0

    def control(self):
        return (self.valid << 8) | (self.protocol << 7) | (self.descend << 6) | self.action


def match_control(valid=True, protocol=PROTOCOL_DIAMETER, descend=False, action=ACTION_NONE):
    return (int(valid) << 8) | (protocol << 7) | (int(descend) << 6) | (action & 0x7)


def match_write_word(index, control):
    return ((index & 0x3F) << 16) | (control & 0x1FF)


class MatchTable:
    def __init__(self, entries=MATCH_ENTRIES):
        self.entries = [MatchEntry() for _ in range(entries)]

    def write(self, index, code, vendor, control):
        if index >= len(self.entries):
            return
        self.entries[index] = MatchEntry(
            code=code & 0xFFFFFFFF,
            vendor=vendor & 0xFFFFFFFF,
            valid=bool(control & 0x100),
            protocol=(control >> 7) & 1,
            descend=bool(control & 0x40),
            action=control & 0x7,
        )

    def reset(self):
        for entry in self.entries:
            entry.valid = False

    def lookup(self, protocol, code, vendor):
        """Action of the lowest matching entry and descend of every matching Diameter entry."""
        action = None
        descend = False
        for entry in self.entries:
            if not entry.valid or entry.protocol != protocol:
                continue
            if entry.code != code or entry.vendor != vendor:
                continue
            if action is None:
                action = entry.action
            if protocol == PROTOCOL_DIAMETER and entry.descend:
                descend = True
        return (action or ACTION_NONE), descend

    def read(self, index):
        if index >= len(self.entries):
            return 0, 0, 0
        entry = self.entries[index]
        return entry.code, entry.vendor, entry.control()


# ---------------------------------------------------------------------------
# Decoder and walker
# ---------------------------------------------------------------------------

class Malformed(Exception):
    pass


@dataclass
class Visit:
    protocol: int
    code: int
    vendor: int
    depth: int
    position: int
    action: int
    entered: bool


@dataclass
class Decoded:
    malformed: bool = False
    reason: str = ""
    protocol: int = 0
    request: bool = False
    command: int = 0
    application: int = 0
    hop_by_hop: int = 0
    key: int = 0
    summary: int = 0
    visits: list = field(default_factory=list)


class Extractor:
    def __init__(self):
        self.digest = 0
        self.digest_valid = False
        self.address = 0
        self.address_valid = False
        self.framed_ip = False

    def take(self, action, data):
        if action == ACTION_DIGEST:
            if not self.digest_valid:
                self.digest = crc32(data)
                self.digest_valid = True
            return
        if action not in (ACTION_MSISDN_TBCD, ACTION_MSISDN_ASCII, ACTION_FRAMED_IP):
            return
        if self.address_valid:
            return
        data = bytes(data[:8]).ljust(8, b"\x00")
        if action == ACTION_MSISDN_TBCD:
            address = 0
            for byte in data[:4]:
                address = (address << 8) | ((byte & 0xF) << 4) | (byte >> 4)
        elif action == ACTION_MSISDN_ASCII:
            address = 0
            for byte in data:
                address = (address << 4) | (byte & 0xF)
        else:
            address = int.from_bytes(data[:4], "big")
        self.address = address
        self.address_valid = True
        self.framed_ip = action == ACTION_FRAMED_IP


def _byte(data, index):
    return data[index] if index < len(data) else 0


def _word(data, index, width):
    value = 0
    for offset in range(width):
        value = (value << 8) | _byte(data, index + offset)
    return value


def _walk_diameter(data, length, match, extractor, visits):
    position = 20
    ends = []
    while ends or position != length:
        enclosing = ends[-1] if ends else length
        code = _word(data, position, 4)
        flags = _byte(data, position + 4)
        avp_length = _word(data, position + 5, 3)
        header_length = 12 if flags & DIAMETER_FLAG_VENDOR else 8
        vendor = _word(data, position + 8, 4) if flags & DIAMETER_FLAG_VENDOR else 0
        if avp_length < header_length:
            raise Malformed("AVP length below its header")
        padded = (avp_length + 3) & ~3
        if position + padded > enclosing:
            raise Malformed("AVP beyond its enclosing end")

        action, descend = match.lookup(PROTOCOL_DIAMETER, code, vendor)
        entered = descend and len(ends) < MAX_DEPTH and avp_length > header_length
        visits.append(Visit(PROTOCOL_DIAMETER, code, vendor, len(ends), position, action, entered))
        extractor.take(action, data[position + header_length:position + avp_length])

        if entered:
            ends.append(position + avp_length)
            following = position + header_length
        else:
            following = position + padded
        while ends and ends[-1] == following:
            ends.pop()
        position = following


def _walk_radius(data, length, match, extractor, visits):
    position = 20
    while position != length:
        kind = _byte(data, position)
        attribute_length = _byte(data, position + 1)
        if attribute_length < 2:
            raise Malformed("attribute length below 2")
        if position + attribute_length > length:
            raise Malformed("attribute beyond the message")
        if kind == RADIUS_VENDOR_SPECIFIC and attribute_length < 6:
            raise Malformed("Vendor-Specific shorter than 6")

        action, _ = match.lookup(PROTOCOL_RADIUS, kind, 0)
        entered = kind == RADIUS_VENDOR_SPECIFIC
        visits.append(Visit(PROTOCOL_RADIUS, kind, 0, 0, position, action, entered))
        extractor.take(action, data[position + 2:position + attribute_length])

        end = position + attribute_length
        if entered:
            vendor = _word(data, position + 2, 4)
            inner = position + 6
            while inner != end:
                sub_kind = _byte(data, inner)
                sub_length = _byte(data, inner + 1)
                if sub_length < 2:
                    raise Malformed("sub-attribute length below 2")
                if inner + sub_length > end:
                    raise Malformed("sub-attribute beyond its Vendor-Specific")
                sub_action, _ = match.lookup(PROTOCOL_RADIUS, sub_kind, vendor)
                visits.append(Visit(PROTOCOL_RADIUS, sub_kind, vendor, 1, inner, sub_action, False))
                extractor.take(sub_action, data[inner + 2:inner + sub_length])
                inner += sub_length
        position = end


def message_key(meta, answer, hop_by_hop):
    connection = meta & 0x7FFF
    direction = (meta >> 15) & 1
    return (connection << 33) | ((direction ^ int(answer)) << 32) | (hop_by_hop & 0xFFFFFFFF)


def set_index(key):
    index = 0
    for shift in range(0, 48, 8):
        index ^= (key >> shift) & 0xFF
    return index


def decode(data, meta, match, framing_error=False):
    """Decode one received message; data holds exactly the received bytes."""
    data = bytes(data)
    result = Decoded(protocol=(meta >> 16) & 1)
    extractor = Extractor()
    try:
        if framing_error:
            raise Malformed("framing")

        # header
        received = len(data)
        if result.protocol == PROTOCOL_DIAMETER:
            version = _byte(data, 0)
            length = _word(data, 1, 3)
            if version != 1:
                raise Malformed("Diameter version")
            if length < 20 or length % 4 or length > 65535:
                raise Malformed("Diameter length")
            if length != received:
                raise Malformed("Diameter length against received bytes")
            result.request = bool(_byte(data, 4) & DIAMETER_FLAG_REQUEST)
            result.command = _word(data, 5, 3)
            result.application = _word(data, 8, 4)
            result.hop_by_hop = _word(data, 12, 4)
        else:
            code = _byte(data, 0)
            length = _word(data, 2, 2)
            if length < 20 or length > 4096:
                raise Malformed("RADIUS length")
            if length != received:
                raise Malformed("RADIUS length against received bytes")
            if code in RADIUS_REQUEST_CODES:
                result.request = True
            elif code not in RADIUS_ANSWER_CODES:
                raise Malformed("RADIUS code")
            result.command = code
            result.application = 0
            result.hop_by_hop = _byte(data, 1)

        # walk
        if result.protocol == PROTOCOL_DIAMETER:
            _walk_diameter(data, length, match, extractor, result.visits)
        else:
            _walk_radius(data, length, match, extractor, result.visits)
    except Malformed as reason:
        result.malformed = True
        result.reason = str(reason)
        return result

    # summary and key
    summary = (extractor.digest if extractor.digest_valid else 0) << 96
    summary |= (extractor.address if extractor.address_valid else 0) << 64
    summary |= (result.command & 0xFFFFFF) << 40
    summary |= (result.application & 0xFFFFFFFF) << 8
    summary |= result.protocol << 7
    summary |= int(result.request) << 6
    summary |= int(extractor.digest_valid) << 5
    summary |= int(extractor.address_valid) << 4
    summary |= int(extractor.address_valid and extractor.framed_ip) << 3
    result.summary = summary
    result.key = message_key(meta, not result.request, result.hop_by_hop)
    return result


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

def age_stamp(timestamp):
    return (timestamp >> 10) & 0x7FFF


def paired_record(request_summary, answer_summary):
    high = (request_summary & ~0x7) | STATUS_PAIRED
    low = (answer_summary & ~0x7) | STATUS_PAIRED
    return (high << 128) | low


def unpaired_record(summary, status, key, timestamp, stamp):
    high = (summary & ~0x7) | status
    info = (key << 80) | ((timestamp & 0xFFFFFFFF) << 48) | ((stamp & 0x7FFF) << 33)
    return (high << 128) | info


def record_status(record):
    return (record >> 128) & 0x7


# ---------------------------------------------------------------------------
# Transaction table
# ---------------------------------------------------------------------------

@dataclass
class Way:
    valid: bool = False
    key: int = 0
    stamp: int = 0
    summary: int = 0


class TransactionTable:
    def __init__(self):
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.timeout = TIMEOUT_RESET

    def clear(self):
        for ways in self.sets:
            for way in ways:
                way.valid = False

    def age(self, way, stamp):
        return (stamp - way.stamp) & 0x7FFF

    def expired(self, way, stamp):
        return way.valid and self.age(way, stamp) >= self.timeout

    def oldest(self, ways, stamp, candidates):
        """Way of greatest age among candidates, ties to the lowest way."""
        best = None
        for index in candidates:
            if best is None or self.age(ways[index], stamp) > self.age(ways[best], stamp):
                best = index
        return best

    def _leave(self, way, status, timestamp):
        return unpaired_record(way.summary, status, way.key, timestamp, way.stamp)

    def request(self, key, summary, timestamp):
        stamp = age_stamp(timestamp)
        ways = self.sets[set_index(key)]
        stored = summary & ~0x7
        record = None

        hits = [index for index, way in enumerate(ways) if way.valid and way.key == key]
        if hits:
            target = hits[0]
            record = self._leave(ways[target], STATUS_REPLACED, timestamp)
        else:
            invalid = [index for index, way in enumerate(ways) if not way.valid]
            expired = [index for index, way in enumerate(ways) if self.expired(way, stamp)]
            if invalid:
                target = invalid[0]
            elif expired:
                target = self.oldest(ways, stamp, expired)
                record = self._leave(ways[target], STATUS_TIMEOUT, timestamp)
            else:
                target = self.oldest(ways, stamp, range(WAYS))
                record = self._leave(ways[target], STATUS_EVICTED, timestamp)

        ways[target] = Way(True, key, stamp, stored)
        return record

    def answer(self, key, summary, timestamp):
        stamp = age_stamp(timestamp)
        ways = self.sets[set_index(key)]
        for way in ways:
            if way.valid and way.key == key:
                way.valid = False
                return paired_record(way.summary, summary)
        return unpaired_record(summary, STATUS_UNMATCHED, key, timestamp, stamp)

    def expired_sets(self, timestamp):
        stamp = age_stamp(timestamp)
        return [index for index, ways in enumerate(self.sets)
                if any(self.expired(way, stamp) for way in ways)]

    def scan_visit(self, index, timestamp):
        """Retire the oldest expired way of one set; None when none is expired."""
        stamp = age_stamp(timestamp)
        ways = self.sets[index]
        expired = [way_index for way_index, way in enumerate(ways) if self.expired(way, stamp)]
        if not expired:
            return None
        target = self.oldest(ways, stamp, expired)
        record = self._leave(ways[target], STATUS_TIMEOUT, timestamp)
        ways[target].valid = False
        return record

    def occupancy(self):
        return sum(way.valid for ways in self.sets for way in ways)


# ---------------------------------------------------------------------------
# Scan schedules
# ---------------------------------------------------------------------------

# While a phase that starts with expired requests has a short settle, the
# scan and the messages race. Each schedule below is one legal outcome of
# that race; a case is only valid when all of them agree.

class EagerScan:
    def phase_start(self, model):
        model.sweep()

    def before_operation(self, model):
        pass


class LazyScan:
    def phase_start(self, model):
        pass

    def before_operation(self, model):
        pass


class RandomScan:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def phase_start(self, model):
        for _ in range(self.random.randrange(4)):
            self.visit(model)

    def before_operation(self, model):
        if self.random.random() < 0.4:
            for _ in range(1 + self.random.randrange(3)):
                self.visit(model)

    def visit(self, model):
        candidates = model.table.expired_sets(model.timestamp)
        if candidates:
            model.scan_visit(self.random.choice(candidates))


# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------

@dataclass
class Beat:
    idle: int = 0
    start: bool = False
    end: bool = False
    phase_break: bool = False
    count: int = 16
    meta: int = 0
    data: bytes = bytes(16)

    def encode(self):
        value = (self.idle & 0xFF) << 168
        value |= int(self.start) << 167
        value |= int(self.end) << 166
        value |= int(self.phase_break) << 165
        value |= (self.count & 0x1F) << 160
        value |= (self.meta & 0xFFFFFFFF) << 128
        value |= int.from_bytes(bytes(self.data).ljust(16, b"\x00")[:16], "little")
        return value

    @classmethod
    def decode(cls, value):
        return cls(
            idle=(value >> 168) & 0xFF,
            start=bool((value >> 167) & 1),
            end=bool((value >> 166) & 1),
            phase_break=bool((value >> 165) & 1),
            count=(value >> 160) & 0x1F,
            meta=(value >> 128) & 0xFFFFFFFF,
            data=(value & ((1 << 128) - 1)).to_bytes(16, "little"),
        )


@dataclass
class Phase:
    settle: int
    timestamp: int

    def encode(self):
        return ((self.settle & 0xFFFF) << 32) | (self.timestamp & 0xFFFFFFFF)

    @classmethod
    def decode(cls, value):
        return cls(settle=(value >> 32) & 0xFFFF, timestamp=value & 0xFFFFFFFF)


@dataclass
class Record:
    value: int
    order_free: bool
    phase: int
    message: int = None

    def encode(self):
        return (int(self.order_free) << 256) | self.value


@dataclass
class MessageResult:
    phase: int
    meta: int
    data: bytes
    decoded: Decoded
    record: int = None


class SliceModel:
    def __init__(self, match_entries=MATCH_ENTRIES, schedule=None):
        self.match = MatchTable(match_entries)
        self.table = TransactionTable()
        self.schedule = schedule or EagerScan()
        self.scan_enable = True
        self.unmatched_drop = False
        self.staged_code = 0
        self.staged_vendor = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.records = []
        self.messages = []
        self.phase = 0
        self.phases = [Phase(0, 0)]
        self.timestamp = 0
        self.phase_counters = []
        self.phase_first_record = []
        self.phase_occupancy = []

    # registers

    def register_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_MATCH_CODE:
            self.staged_code = data
        elif address == REG_MATCH_VENDOR:
            self.staged_vendor = data
        elif address == REG_MATCH_WRITE:
            self.match.write((data >> 16) & 0x3F, self.staged_code, self.staged_vendor, data & 0x1FF)
        elif address == REG_TIMEOUT:
            # Clamped on the whole 32-bit word, not on bits [14:0]
            self.table.timeout = min(data, TIMEOUT_MAXIMUM)
        elif address == REG_CONTROL:
            self.scan_enable = bool(data & CONTROL_SCAN_ENABLE)
            self.unmatched_drop = bool(data & CONTROL_UNMATCHED_DROP)
            if data & CONTROL_CLEAR:
                self.table.clear()
            if data & CONTROL_COUNTER_CLEAR:
                self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def register_read(self, address):
        """CONTROL and the counters; CLEAR and COUNTER_CLEAR read 0."""
        if address == REG_CONTROL:
            return int(self.scan_enable) | (CONTROL_UNMATCHED_DROP if self.unmatched_drop else 0)
        for name, counter_address in COUNTER_ADDRESSES.items():
            if address == counter_address:
                return self.counters[name]
        raise ValueError(f"register {address:#05x} is not modelled for reads")

    # events

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def emit(self, value, message=None):
        status = record_status(value)

        # A dropped miss still counts in UNMATCHED, but makes no record
        if status == STATUS_UNMATCHED and self.unmatched_drop:
            self.count("unmatched")
            return None

        order_free = status == STATUS_TIMEOUT and self.scan_enable
        self.records.append(Record(value, order_free, self.phase, message))
        self.count("records")
        if status == STATUS_PAIRED:
            self.count("paired")
        elif status == STATUS_UNMATCHED:
            self.count("unmatched")
        elif status in (STATUS_EVICTED, STATUS_REPLACED):
            self.count("evicted")
        elif status == STATUS_TIMEOUT:
            self.count("timeouts")
        return value

    def scan_visit(self, index):
        record = self.table.scan_visit(index, self.timestamp)
        if record is not None:
            self.emit(record)
        return record

    def sweep(self):
        if not self.scan_enable:
            return
        for index in range(SETS):
            while self.scan_visit(index) is not None:
                pass

    # phases

    def start_phase(self, number):
        self.phase = number
        self.timestamp = self.phases[number].timestamp
        self.phase_first_record.append(len(self.records))
        self.phase_counters.append(dict(self.counters))
        if not self.scan_enable:
            return
        if self.phases[number].settle >= SWEEP_SETTLE:
            self.sweep()
        else:
            self.schedule.phase_start(self)

    def end_phase(self):
        self.sweep()
        self.phase_occupancy.append(self.table.occupancy())
        start = self.phase_counters[self.phase]
        self.phase_counters[self.phase] = {
            name: (self.counters[name] - start[name]) & 0xFFFFFFFF for name in COUNTER_NAMES
        }

    # messages

    def message(self, data, meta, framing_error):
        decoded = decode(data, meta, self.match, framing_error)
        result = MessageResult(self.phase, meta, bytes(data), decoded)
        self.messages.append(result)
        if decoded.malformed:
            self.count("malformed")
            return result
        self.count("messages")
        if self.scan_enable and self.phases[self.phase].settle < SWEEP_SETTLE:
            self.schedule.before_operation(self)
        if decoded.request:
            self.count("requests")
            record = self.table.request(decoded.key, decoded.summary, self.timestamp)
        else:
            self.count("answers")
            record = self.table.answer(decoded.key, decoded.summary, self.timestamp)
        if record is not None:
            result.record = self.emit(record, len(self.messages) - 1)
        return result

    def run(self, beats, phases, writes=None):
        """writes maps a phase number to the register writes made at the break into it."""
        writes = writes or {}
        self.phases = list(phases) or [Phase(0, 0)]
        self.start_phase(0)
        pending = []
        for beat in beats:
            if beat.phase_break and not pending:
                self.end_phase()
                for address, data in writes.get(self.phase + 1, ()):
                    self.register_write(address, data)
                self.start_phase(self.phase + 1)
            pending.append(beat)
            if not beat.end:
                continue

            # framing
            error = not pending[0].start
            error |= any(later.start for later in pending[1:])
            error |= not 1 <= pending[-1].count <= 16
            data = b"".join(bytes(item.data) for item in pending[:-1])
            data += bytes(pending[-1].data)[:min(pending[-1].count, 16)]
            self.message(data, pending[0].meta, error)
            pending = []
        self.end_phase()
        return self


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


# Lines of phase_writes.hex: {phase[15:0], kind[3:0], address[11:0], data[31:0]}
WRITE_AT_BREAK = 0
WRITE_TOGGLE   = 1
WRITE_HELD     = 2


def encode_phase_write(phase, kind, address, data):
    return ((phase & 0xFFFF) << 48) | ((kind & 0xF) << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def decode_phase_write(value):
    return (value >> 48) & 0xFFFF, (value >> 44) & 0xF, (value >> 32) & 0xFFF, value & 0xFFFFFFFF


def break_writes(lines):
    """Writes at phase breaks, by phase; toggle lines change nothing in the model.

    A held write lands at the break too, because the table has run every
    operation of the phase before it and starts none until the write.
    """
    writes = {}
    for phase, kind, address, data in lines:
        if kind in (WRITE_AT_BREAK, WRITE_HELD):
            writes.setdefault(phase, []).append((address, data))
    return writes


def read_case(directory):
    directory = Path(directory)
    config = [((value >> 32) & 0xFFF, value & 0xFFFFFFFF) for value in read_hex(directory / "config.hex")]
    beats = [Beat.decode(value) for value in read_hex(directory / "beats.hex")]
    phases = [Phase.decode(value) for value in read_hex(directory / "phases.hex")]
    records = read_hex(directory / "records.hex")
    counters = read_hex(directory / "counters.hex")
    counts = read_hex(directory / "counts.hex")
    return config, beats, phases, records, counters, counts


def read_phase_writes(directory):
    path = Path(directory) / "phase_writes.hex"
    if not path.exists():
        return []
    return [decode_phase_write(value) for value in read_hex(path)]


def replay(config, beats, phases, schedule=None, match_entries=MATCH_ENTRIES, writes=None):
    model = SliceModel(match_entries, schedule)
    for address, data in config:
        model.register_write(address, data)
    return model.run(beats, phases, writes)


def outcome(model):
    """Per phase, the ordered records and the order-free records as a sorted list."""
    phases = []
    for number in range(len(model.phase_first_record)):
        ordered = [record.value for record in model.records if record.phase == number and not record.order_free]
        free = sorted(record.value for record in model.records if record.phase == number and record.order_free)
        phases.append((ordered, free))
    return phases, [model.counters[name] for name in COUNTER_NAMES]


def check_case(directory):
    config, beats, phases, records, counters, counts = read_case(directory)
    model = replay(config, beats, phases, writes=break_writes(read_phase_writes(directory)))
    errors = []
    if counts != [len(beats), len(records), len(phases), len(config)]:
        errors.append("counts.hex does not match the files")
    expected = [record.encode() for record in model.records]
    if expected != records:
        errors.append(f"records differ ({len(expected)} from the model, {len(records)} in the file)")
    if [model.counters[name] for name in COUNTER_NAMES] != counters:
        errors.append("counters differ")
    return errors


def main(arguments):
    if not arguments:
        print("usage: avp_model.py CASE_DIRECTORY...", file=sys.stderr)
        return 2
    failures = 0
    for directory in arguments:
        errors = check_case(directory)
        for error in errors:
            print(f"{directory}: {error}")
        if errors:
            failures += 1
        else:
            print(f"{directory}: model agrees")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

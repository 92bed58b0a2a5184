#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  bench case generator of the AVP slice
# ---------------------------------------------------------------------------
"""Bench cases of the AVP slice.

Writes tests/cases/NAME/ for every bench run from the reference model.
``--check`` regenerates into a temporary folder and fails when tests/cases
differs from it.

Every file is plain hex text for $readmemh and starts with a comment line
naming this generator. The files of the case-file format of the interface
specification are counts.hex, config.hex, beats.hex, phases.hex, records.hex
and counters.hex. The side files below are added.

phase_records.hex
    One 32-bit line per phase: the number of records.hex lines that belong
    to earlier phases. Before a phase break the bench waits until that many
    records have been received.

phase_counters.hex
    Nine 32-bit lines per phase, in the order of counters.hex: the counter
    increments made by that phase alone. counters.hex is their sum.

match_update/updates.hex
    Register writes of 44 bits, {addr[11:0], data[31:0]} as in config.hex,
    that the bench issues in order, one after another, from the first beat
    of traffic on. The list ends with the line FFFFFFFFFFF, which is not a
    write. Each group of three writes (MATCH_CODE, MATCH_VENDOR, MATCH_WRITE)
    rewrites match entry 7 or 9 between its configured content and its
    updated content. The bench may stop at any point of the list.

walker/stretch.hex
    Four 32-bit lines that locate the header-bound stretch: the index of its
    first beat in beats.hex, the beats of one repeat, the messages of one
    repeat and the number of repeats. The repeats follow one another without
    idle cycles, and every repeat has the same lengths and item layout. Four
    more lines in the same order locate the stretch of cut messages.

ahb/phase_writes.hex, ageing/phase_writes.hex
    Register writes tied to phases, one 64-bit line each: {phase[15:0],
    kind[3:0], addr[11:0], data[31:0]}. Kind 0 is a write that the bench
    makes at the break into that phase, once the earlier phases are idle,
    UNMATCHED reads the model's count and every record has left; the model
    makes it there too. Kind 1 marks a phase in which the bench writes
    CONTROL in mid-traffic, alternating between data and data with
    UNMATCHED_DROP inverted, starting with data. The model keeps the bit at
    its value from the break, which is 0, and the bench decides which misses
    were dropped.

    Kind 2 is a held write at the break into phase p. The bench holds the
    record port at 0 from the break into phase p - 1, whose last message
    makes its 66th record, so the FIFO (64) and the output buffer (2) fill
    and the table then starts nothing. At the break the bench waits until
    every operation of phase p - 1 has run, makes the write, and releases
    the port once the source waits behind the full FIFO in phase p. The
    model makes the write at the break. RECORDS counts the records taken
    at the port, so after a counter clear in a held write it also counts
    the 66 held records, and a later break clears the counters while idle.

ahb/drops.hex
    One 32-bit line per line of records.hex: 0, or for an UNMATCHED record
    of a kind 1 phase, 8000_0000 plus the index in beats.hex of its answer's
    end beat. The bench takes the misses of such a phase in table order: each
    is kept or dropped by the bit of one CONTROL write, the writes follow one
    another, and a miss whose end beat was taken after a write ended uses
    that write or a later one. A later break write clears the counters, so
    counters.hex does not depend on the division.

match_update/alternatives.hex
    One 260-bit line per line of records.hex, in the same order and format:
    the record that results when its message used the updated contents of
    entries 7 and 9. A received record passes when it equals its records.hex
    line or its alternatives.hex line. Each message contains at most one AVP
    that either content of either entry matches, and no answer contains one,
    so these two lines are the only outcomes of a record; a match entry seen
    half written gives neither.

Timing assumptions of the expected records:
- The timestamp is held at the phase's value for the whole phase. It changes
  only at a phase break, after the bench has received every record of the
  earlier phases, and the bench waits the phase's settle cycles before
  traffic.
- TIMEOUT records are order free while the scan is enabled. A phase that
  starts with expired requests and a settle below 2,100 cycles lets the scan
  race the traffic. Such a case is written only when several scan schedules
  give the same records, and such a phase is followed by a phase at the same
  timestamp with a settle of 2,100 cycles, so every TIMEOUT record carries
  the timestamp of its own phase.
- In reset_core and reset_all the bench may cut any phase by a core reset.
  Every phase uses its own keys and leaves the table empty, so each phase's
  records are the same whether or not the table was cleared before it. After
  a core reset the bench writes config.hex again before the next phase, and
  the counters read at the end are the sum of phase_counters.hex over the
  phases after the last core reset.
- In ahb and reset_fabric the configuration uses match entries 0 to 11 only,
  so the bench may write entries 12 to 15 with a protocol of RADIUS and a
  code of 255, which no message of any case contains.
"""

import argparse
import filecmp
import random
import shutil
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import avp_model as model
from avp_model import (
    ACTION_DIGEST,
    ACTION_FRAMED_IP,
    ACTION_MSISDN_ASCII,
    ACTION_MSISDN_TBCD,
    ACTION_NONE,
    COUNTER_NAMES,
    PROTOCOL_DIAMETER,
    PROTOCOL_RADIUS,
    REG_CONTROL,
    REG_MATCH_CODE,
    REG_MATCH_VENDOR,
    REG_MATCH_WRITE,
    REG_TIMEOUT,
    Beat,
    Phase,
    diameter_avp,
    diameter_group,
    diameter_message,
    diameter_u32,
    diameter_u64,
    diameter_utf8,
    radius_attribute,
    radius_message,
    radius_sub_attribute,
    radius_vsa,
    tbcd,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
HEADER = "// generated by model/gen_cases.py, do not edit"
UPDATE_END = 0xFFFFFFFFFFF

# Records that the FIFO and the output buffer hold while the record port is held at 0
HELD_RECORDS = 66
SCHEDULE_SEEDS = range(1, 9)

VENDOR_3GPP = 10415
VENDOR_OTHER = 28458

# ---------------------------------------------------------------------------
# Diameter codes
# ---------------------------------------------------------------------------

APP_COMMON = 0
APP_CREDIT_CONTROL = 4
APP_S6A = 16777251

CMD_REAUTH = 258
CMD_CREDIT_CONTROL = 272
CMD_SESSION_TERMINATION = 275
CMD_DEVICE_WATCHDOG = 280
CMD_UPDATE_LOCATION = 316

AVP_USER_NAME = 1
AVP_FRAMED_IP_ADDRESS = 8
AVP_CALLED_STATION_ID = 30
AVP_CALLING_STATION_ID = 31
AVP_EVENT_TIMESTAMP = 55
AVP_AUTH_APPLICATION_ID = 258
AVP_SESSION_ID = 263
AVP_ORIGIN_HOST = 264
AVP_VENDOR_ID = 266
AVP_RESULT_CODE = 268
AVP_AUTH_SESSION_STATE = 277
AVP_ORIGIN_STATE_ID = 278
AVP_DESTINATION_REALM = 283
AVP_REAUTH_REQUEST_TYPE = 285
AVP_DESTINATION_HOST = 293
AVP_ORIGIN_REALM = 296
AVP_CC_INPUT_OCTETS = 412
AVP_CC_OUTPUT_OCTETS = 414
AVP_CC_REQUEST_NUMBER = 415
AVP_CC_REQUEST_TYPE = 416
AVP_CC_TIME = 420
AVP_CC_TOTAL_OCTETS = 421
AVP_GRANTED_SERVICE_UNIT = 431
AVP_RATING_GROUP = 432
AVP_REQUESTED_SERVICE_UNIT = 437
AVP_SERVICE_IDENTIFIER = 439
AVP_SUBSCRIPTION_ID = 443
AVP_SUBSCRIPTION_ID_DATA = 444
AVP_USED_SERVICE_UNIT = 446
AVP_VALIDITY_TIME = 448
AVP_SUBSCRIPTION_ID_TYPE = 450
AVP_MULTIPLE_SERVICES_INDICATOR = 455
AVP_MULTIPLE_SERVICES_CREDIT_CONTROL = 456
AVP_SERVICE_CONTEXT_ID = 461
AVP_SERVICE_SELECTION = 493

# 3GPP vendor AVPs
AVP_MAX_BANDWIDTH_DL = 515
AVP_MAX_BANDWIDTH_UL = 516
AVP_FEATURE_LIST_ID = 629
AVP_FEATURE_LIST = 630
AVP_SUPPORTED_FEATURES = 628
AVP_MSISDN = 701
AVP_SERVICE_INFORMATION = 873
AVP_PS_INFORMATION = 874
AVP_QOS_CLASS_IDENTIFIER = 1028
AVP_RAT_TYPE = 1032
AVP_ALLOCATION_RETENTION_PRIORITY = 1034
AVP_PRIORITY_LEVEL = 1046
AVP_PRE_EMPTION_CAPABILITY = 1047
AVP_PRE_EMPTION_VULNERABILITY = 1048
AVP_SUBSCRIPTION_DATA = 1400
AVP_ULR_FLAGS = 1405
AVP_ULA_FLAGS = 1406
AVP_VISITED_PLMN_ID = 1407
AVP_NETWORK_ACCESS_MODE = 1417
AVP_CONTEXT_IDENTIFIER = 1423
AVP_SUBSCRIBER_STATUS = 1424
AVP_ALL_APN_CONFIGURATIONS_INCLUDED = 1428
AVP_APN_CONFIGURATION_PROFILE = 1429
AVP_APN_CONFIGURATION = 1430
AVP_EPS_SUBSCRIBED_QOS_PROFILE = 1431
AVP_AMBR = 1435
AVP_PDN_TYPE = 1456
AVP_3GPP_CHARGING_ID = 2

# ---------------------------------------------------------------------------
# RADIUS codes
# ---------------------------------------------------------------------------

ACCESS_REQUEST = 1
ACCESS_ACCEPT = 2
ACCESS_REJECT = 3
ACCOUNTING_REQUEST = 4
ACCOUNTING_RESPONSE = 5

ATTR_USER_NAME = 1
ATTR_USER_PASSWORD = 2
ATTR_NAS_IP_ADDRESS = 4
ATTR_SERVICE_TYPE = 6
ATTR_FRAMED_PROTOCOL = 7
ATTR_FRAMED_IP_ADDRESS = 8
ATTR_FRAMED_IP_NETMASK = 9
ATTR_REPLY_MESSAGE = 18
ATTR_CLASS = 25
ATTR_SESSION_TIMEOUT = 27
ATTR_CALLED_STATION_ID = 30
ATTR_CALLING_STATION_ID = 31
ATTR_NAS_IDENTIFIER = 32
ATTR_ACCT_STATUS_TYPE = 40
ATTR_ACCT_INPUT_OCTETS = 42
ATTR_ACCT_OUTPUT_OCTETS = 43
ATTR_ACCT_SESSION_ID = 44
ATTR_EVENT_TIMESTAMP = 55
ATTR_NAS_PORT_TYPE = 61
ATTR_ACCT_INTERIM_INTERVAL = 85

# 3GPP vendor sub-attributes
VSA_IMSI = 1
VSA_CHARGING_ID = 2
VSA_PDP_TYPE = 3
VSA_SGSN_ADDRESS = 6
VSA_GGSN_ADDRESS = 7
VSA_IMSI_MCC_MNC = 8
VSA_NSAPI = 10
VSA_SELECTION_MODE = 12
VSA_CHARGING_CHARACTERISTICS = 13
VSA_RAT_TYPE = 21

# ---------------------------------------------------------------------------
# Match tables
# ---------------------------------------------------------------------------

D = PROTOCOL_DIAMETER
R = PROTOCOL_RADIUS

# index, protocol, code, vendor, descend, action
STANDARD_ENTRIES = (
    (0, D, AVP_SUBSCRIPTION_ID, 0, True, ACTION_NONE),
    (1, D, AVP_SUBSCRIPTION_ID_DATA, 0, False, ACTION_DIGEST),
    (2, D, AVP_USER_NAME, 0, False, ACTION_DIGEST),
    (3, D, AVP_MSISDN, VENDOR_3GPP, False, ACTION_MSISDN_TBCD),
    (4, D, AVP_FRAMED_IP_ADDRESS, 0, False, ACTION_FRAMED_IP),
    (5, D, AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, 0, True, ACTION_NONE),
    (6, D, AVP_USED_SERVICE_UNIT, 0, True, ACTION_NONE),
    (7, R, ATTR_USER_NAME, 0, False, ACTION_DIGEST),
    (8, R, ATTR_CALLING_STATION_ID, 0, False, ACTION_MSISDN_ASCII),
    (9, R, ATTR_FRAMED_IP_ADDRESS, 0, False, ACTION_FRAMED_IP),
    (10, R, VSA_IMSI, VENDOR_3GPP, False, ACTION_DIGEST),
    (11, D, AVP_SUBSCRIPTION_DATA, VENDOR_3GPP, True, ACTION_NONE),
    (12, D, AVP_APN_CONFIGURATION_PROFILE, VENDOR_3GPP, True, ACTION_NONE),
    (13, D, AVP_APN_CONFIGURATION, VENDOR_3GPP, True, ACTION_NONE),
    (14, D, AVP_EPS_SUBSCRIBED_QOS_PROFILE, VENDOR_3GPP, True, ACTION_NONE),
)

WALKER_ENTRIES = (
    (0, D, AVP_SUBSCRIPTION_ID, 0, True, ACTION_NONE),
    (1, D, AVP_SUBSCRIPTION_ID_DATA, 0, False, ACTION_DIGEST),
    (2, D, AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, 0, True, ACTION_NONE),
    (3, D, AVP_USED_SERVICE_UNIT, 0, True, ACTION_NONE),
    (4, D, AVP_CC_TOTAL_OCTETS, 0, False, ACTION_DIGEST),
    (5, D, AVP_MSISDN, VENDOR_3GPP, False, ACTION_MSISDN_TBCD),
    (6, D, AVP_SUBSCRIPTION_DATA, VENDOR_3GPP, True, ACTION_NONE),
    (7, D, AVP_APN_CONFIGURATION_PROFILE, VENDOR_3GPP, True, ACTION_NONE),
    (8, D, AVP_APN_CONFIGURATION, VENDOR_3GPP, True, ACTION_NONE),
    (9, D, AVP_EPS_SUBSCRIBED_QOS_PROFILE, VENDOR_3GPP, True, ACTION_NONE),
    (10, R, VSA_IMSI, VENDOR_3GPP, False, ACTION_DIGEST),
    (12, R, ATTR_USER_NAME, 0, False, ACTION_DIGEST),
    (13, R, ATTR_CALLING_STATION_ID, 0, False, ACTION_MSISDN_ASCII),
    (14, R, ATTR_CALLING_STATION_ID, 0, False, ACTION_FRAMED_IP),
    (11, D, AVP_SERVICE_INFORMATION, VENDOR_3GPP, False, ACTION_DIGEST),
)

UPDATE_BASE_ENTRIES = (
    (0, D, AVP_SUBSCRIPTION_ID_DATA, 0, False, ACTION_DIGEST),
    (1, D, AVP_MSISDN, VENDOR_3GPP, False, ACTION_MSISDN_TBCD),
    (2, D, AVP_USER_NAME, 0, False, ACTION_DIGEST),
    (3, R, ATTR_USER_NAME, 0, False, ACTION_DIGEST),
    (4, R, ATTR_CALLING_STATION_ID, 0, False, ACTION_MSISDN_ASCII),
    (5, D, AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, 0, True, ACTION_NONE),
    (6, D, AVP_USED_SERVICE_UNIT, 0, True, ACTION_NONE),
)

UPDATE_FIRST = (
    (7, R, ATTR_FRAMED_IP_ADDRESS, 0, False, ACTION_FRAMED_IP),
    (9, D, AVP_SUBSCRIPTION_ID, 0, True, ACTION_NONE),
)

UPDATE_SECOND = (
    (7, R, VSA_IMSI, VENDOR_3GPP, False, ACTION_DIGEST),
    (9, D, AVP_SUBSCRIPTION_ID, 0, False, ACTION_DIGEST),
)


# Entries with their own code and vendor each, at every combination of
# protocol, vendor and action. Codes are free RADIUS types and Diameter codes,
# and the vendor is a number that no other item uses, so every item of the
# other protocol with the same code and vendor must take no action.
SWEEP_CODE = 200
SWEEP_VENDOR = 41234
SWEEP_ACTIONS = (ACTION_DIGEST, ACTION_MSISDN_TBCD, ACTION_MSISDN_ASCII, ACTION_FRAMED_IP)


def sweep_entries(indices):
    entries = []
    for number, index in enumerate(indices):
        protocol = R if number % 2 else D
        vendor = SWEEP_VENDOR if (number >> 1) % 2 else 0
        action = SWEEP_ACTIONS[(number >> 2) % 4]
        entries.append((index, protocol, SWEEP_CODE + index, vendor, False, action))
    return entries


def entry_writes(entries):
    writes = []
    for index, protocol, code, vendor, descend, action in entries:
        control = model.match_control(True, protocol, descend, action)
        writes.append((REG_MATCH_CODE, code))
        writes.append((REG_MATCH_VENDOR, vendor))
        writes.append((REG_MATCH_WRITE, model.match_write_word(index, control)))
    return writes


# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------

@dataclass
class Outgoing:
    data: bytes
    meta: int
    idle: int = 0
    gap: int = 0
    starts: list = None
    count: int = None
    fill: bytes = b""
    later_meta: int = None
    phase_break: bool = False


@dataclass
class Stretch:
    first: int
    beats: int
    messages: int
    repeats: int

    def encode(self):
        return [self.first, self.beats, self.messages, self.repeats]


class Case:
    def __init__(self, name, seed, timestamp=0x00400000, settle=0):
        self.name = name
        self.random = random.Random(seed)
        self.config = []
        self.phases = [Phase(settle, timestamp)]
        self.messages = []
        self.break_next = False
        self.updates = None
        self.alternative_config = None
        self.empty_phases = False
        self.sustained = False
        self.sweep = []
        self.stretch = None
        self.cut_stretch = None
        self.phase_writes = []

    def write(self, address, data):
        self.config.append((address, data & 0xFFFFFFFF))

    def entries(self, entries, limit=None):
        for entry in entries:
            if limit is None or entry[0] < limit:
                self.config.extend(entry_writes([entry]))

    def protocol_sweep(self, entries, diameter, radius):
        """For each entry, an item of its protocol and one of the other, each in its own transaction.

        A RADIUS item is sent again behind another item, so that the walker
        steps onto it: as the second sub-attribute of its Vendor-Specific
        attribute, or right after a 3GPP Vendor-Specific attribute."""
        rng = self.random
        lead = radius_sub_attribute(VSA_NSAPI, b"\x05")
        for index, protocol, code, vendor, _, action in entries:
            if action == ACTION_DIGEST:
                data = rng.randbytes(1 + rng.randrange(12))
            elif action == ACTION_MSISDN_ASCII:
                data = digits(rng, 8).encode()
            else:
                data = rng.randbytes(4)
            for item_protocol in (protocol, 1 - protocol):
                if item_protocol == D:
                    diameter([diameter_avp(code, data, vendor or None)])
                elif vendor:
                    radius([radius_vsa(vendor, [radius_sub_attribute(code, data)])])
                    radius([radius_vsa(vendor, [lead, radius_sub_attribute(code, data)])])
                else:
                    radius([radius_attribute(code, data)])
                    radius([radius_vsa(VENDOR_3GPP, [lead]), radius_attribute(code, data)])
        self.sweep.extend(entries)

    def phase(self, settle, timestamp, writes=(), kind=model.WRITE_AT_BREAK):
        self.phases.append(Phase(settle, timestamp & 0xFFFFFFFF))
        self.break_next = True
        for address, data in writes:
            self.phase_writes.append((len(self.phases) - 1, kind, address, data & 0xFFFFFFFF))

    def toggle(self, data):
        self.phase_writes.append((len(self.phases) - 1, model.WRITE_TOGGLE, REG_CONTROL, data & 0xFFFFFFFF))

    def send(self, data, meta, **options):
        message = Outgoing(bytes(data), meta, **options)
        if self.break_next:
            message.phase_break = True
            self.break_next = False
        self.messages.append(message)
        return message


def beats_of(message):
    data = message.data
    chunks = [data[index:index + 16] for index in range(0, len(data), 16)] or [b""]
    beats = []
    for index, chunk in enumerate(chunks):
        last = index == len(chunks) - 1
        start = index == 0 if message.starts is None else bool(message.starts[index])
        count = 16
        payload = chunk
        if last:
            count = len(chunk) if message.count is None else message.count
            payload = (chunk + message.fill)[:16]
        meta = message.meta
        if index and message.later_meta is not None:
            meta = message.later_meta
        beats.append(Beat(
            idle=message.idle if index == 0 else message.gap,
            start=start,
            end=last,
            phase_break=message.phase_break and index == 0,
            count=count,
            meta=meta,
            data=payload.ljust(16, b"\x00"),
        ))
    return beats


def case_beats(case):
    beats = []
    for message in case.messages:
        beats.extend(beats_of(message))
    return beats


def meta_word(connection, direction, protocol, upper=0):
    return ((upper & 0x7FFF) << 17) | (protocol << 16) | ((direction & 1) << 15) | (connection & 0x7FFF)


# ---------------------------------------------------------------------------
# Subscribers and peers
# ---------------------------------------------------------------------------

def digits(rng, count):
    return "".join(str(rng.randrange(10)) for _ in range(count))


@dataclass
class Subscriber:
    imsi: str
    msisdn: str
    address: bytes


def subscriber(rng):
    return Subscriber(
        imsi="26201" + digits(rng, 10),
        msisdn="49171" + digits(rng, 7),
        address=bytes([10, rng.randrange(256), rng.randrange(256), 1 + rng.randrange(254)]),
    )


class Flow:
    """One connection between two peers, the client on direction 0."""

    def __init__(self, rng, connection, protocol, client, server, realm):
        self.rng = rng
        self.connection = connection
        self.protocol = protocol
        self.client = client
        self.server = server
        self.realm = realm
        self.hop_by_hop = [rng.getrandbits(32), rng.getrandbits(32)]
        self.end_to_end = rng.getrandbits(32)
        self.identifier = rng.randrange(256)
        self.sessions = 0

    def meta(self, direction):
        return meta_word(self.connection, direction, self.protocol, self.rng.getrandbits(15))

    def next_hop_by_hop(self, direction):
        value = self.hop_by_hop[direction]
        self.hop_by_hop[direction] = (value + 1) & 0xFFFFFFFF
        self.end_to_end = (self.end_to_end + 1) & 0xFFFFFFFF
        return value, self.end_to_end

    def next_identifier(self):
        value = self.identifier
        self.identifier = (value + 1) & 0xFF
        return value

    def session_id(self):
        self.sessions += 1
        return f"{self.client};{1700000000 + self.sessions};{self.rng.getrandbits(32):08x}"


def host_name(rng, role, realm):
    return f"{role}{rng.randrange(1, 40):02d}.{realm}"


def realm_name(rng):
    return f"epc.mnc{rng.randrange(1, 99):03d}.mcc{rng.choice((262, 234, 208, 310)):03d}.3gppnetwork.org"


def make_flows(rng, roles, protocol, count, connections):
    flows = []
    for _ in range(count):
        realm = realm_name(rng)
        client = host_name(rng, roles[0], realm)
        server = host_name(rng, roles[1], realm)
        connection = rng.randrange(1, 0x8000)
        while connection in connections:
            connection = rng.randrange(1, 0x8000)
        connections.append(connection)
        flows.append(Flow(rng, connection, protocol, client, server, realm))
    return flows


@dataclass
class Transaction:
    request: bytes
    request_meta: int
    answer: bytes
    answer_meta: int
    kind: str


def diameter_pair(flow, command, application, request_avps, answer_avps, initiator=0, retransmit=False):
    hop_by_hop, end_to_end = flow.next_hop_by_hop(initiator)
    request = diameter_message(command, application, hop_by_hop, end_to_end, request_avps, request=True)
    answer = diameter_message(command, application, hop_by_hop, end_to_end, answer_avps, request=False)
    return Transaction(request, flow.meta(initiator), answer, flow.meta(1 - initiator), f"diameter {command}")


def radius_pair(flow, code, request_attributes, answer_code, answer_attributes):
    identifier = flow.next_identifier()
    authenticator = flow.rng.randbytes(16)
    request = radius_message(code, identifier, request_attributes, authenticator)
    answer = radius_message(answer_code, identifier, answer_attributes, flow.rng.randbytes(16))
    return Transaction(request, flow.meta(0), answer, flow.meta(1), f"radius {code}")


# ---------------------------------------------------------------------------
# Credit control
# ---------------------------------------------------------------------------

def subscription_id(kind, value, padding=b"\x00\x00\x00"):
    return diameter_group(AVP_SUBSCRIPTION_ID, [
        diameter_u32(AVP_SUBSCRIPTION_ID_TYPE, kind),
        diameter_avp(AVP_SUBSCRIPTION_ID_DATA, value.encode("ascii"), padding=padding),
    ])


def credit_control(rng, flow, person, request_type=None, number=None, used=None, framed=False,
                   subscription=True, imsi_subscription=True):
    if request_type is None:
        request_type = rng.choice((1, 2, 2, 2, 3))
    if number is None:
        number = 0 if request_type == 1 else rng.randrange(1, 40)
    session = flow.session_id()
    rating_group = rng.choice((10, 20, 100, 3001))
    request = [
        diameter_utf8(AVP_SESSION_ID, session),
        diameter_utf8(AVP_ORIGIN_HOST, flow.client),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
        diameter_utf8(AVP_DESTINATION_REALM, flow.realm),
        diameter_u32(AVP_AUTH_APPLICATION_ID, APP_CREDIT_CONTROL),
        diameter_utf8(AVP_SERVICE_CONTEXT_ID, "32251@3gpp.org"),
        diameter_u32(AVP_CC_REQUEST_TYPE, request_type),
        diameter_u32(AVP_CC_REQUEST_NUMBER, number),
        diameter_u32(AVP_EVENT_TIMESTAMP, 0xE8000000 + rng.getrandbits(24)),
    ]
    if subscription:
        request.append(subscription_id(0, person.msisdn))
        if imsi_subscription:
            request.append(subscription_id(1, person.imsi))
    if framed:
        request.append(diameter_avp(AVP_FRAMED_IP_ADDRESS, person.address))
    request.append(diameter_u32(AVP_MULTIPLE_SERVICES_INDICATOR, 1))
    credit = [diameter_group(AVP_REQUESTED_SERVICE_UNIT, []), diameter_u32(AVP_RATING_GROUP, rating_group)]
    if request_type != 1 or used:
        octets = used if used is not None else rng.randrange(1, 1 << 34)
        credit.append(diameter_group(AVP_USED_SERVICE_UNIT, [diameter_u64(AVP_CC_TOTAL_OCTETS, octets)]))
    request.append(diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, credit))

    answer = [
        diameter_utf8(AVP_SESSION_ID, session),
        diameter_u32(AVP_RESULT_CODE, 2001),
        diameter_utf8(AVP_ORIGIN_HOST, flow.server),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
        diameter_u32(AVP_AUTH_APPLICATION_ID, APP_CREDIT_CONTROL),
        diameter_u32(AVP_CC_REQUEST_TYPE, request_type),
        diameter_u32(AVP_CC_REQUEST_NUMBER, number),
    ]
    if request_type != 3:
        answer.append(diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
            diameter_group(AVP_GRANTED_SERVICE_UNIT, [diameter_u64(AVP_CC_TOTAL_OCTETS, 10 << 20)]),
            diameter_u32(AVP_RATING_GROUP, rating_group),
            diameter_u32(AVP_VALIDITY_TIME, 3600),
            diameter_u32(AVP_RESULT_CODE, 2001),
        ]))
    return diameter_pair(flow, CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, request, answer)


def reauth(rng, flow):
    session = flow.session_id()
    request = [
        diameter_utf8(AVP_SESSION_ID, session),
        diameter_utf8(AVP_ORIGIN_HOST, flow.server),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
        diameter_utf8(AVP_DESTINATION_REALM, flow.realm),
        diameter_utf8(AVP_DESTINATION_HOST, flow.client),
        diameter_u32(AVP_AUTH_APPLICATION_ID, APP_CREDIT_CONTROL),
        diameter_u32(AVP_REAUTH_REQUEST_TYPE, 0),
    ]
    answer = [
        diameter_utf8(AVP_SESSION_ID, session),
        diameter_u32(AVP_RESULT_CODE, 2001),
        diameter_utf8(AVP_ORIGIN_HOST, flow.client),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
    ]
    return diameter_pair(flow, CMD_REAUTH, APP_CREDIT_CONTROL, request, answer, initiator=1)


def watchdog(rng, flow, initiator=0):
    hosts = (flow.client, flow.server)
    request = [
        diameter_utf8(AVP_ORIGIN_HOST, hosts[initiator]),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
        diameter_u32(AVP_ORIGIN_STATE_ID, rng.getrandbits(32)),
    ]
    answer = [
        diameter_u32(AVP_RESULT_CODE, 2001),
        diameter_utf8(AVP_ORIGIN_HOST, hosts[1 - initiator]),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
    ]
    return diameter_pair(flow, CMD_DEVICE_WATCHDOG, APP_COMMON, request, answer, initiator=initiator)


# ---------------------------------------------------------------------------
# S6a location update
# ---------------------------------------------------------------------------

def apn_configuration(rng, context, apn, ambr=True):
    qos = diameter_group(AVP_EPS_SUBSCRIBED_QOS_PROFILE, [
        diameter_u32(AVP_QOS_CLASS_IDENTIFIER, 9, VENDOR_3GPP),
        diameter_group(AVP_ALLOCATION_RETENTION_PRIORITY, [
            diameter_u32(AVP_PRIORITY_LEVEL, rng.randrange(1, 15), VENDOR_3GPP),
            diameter_u32(AVP_PRE_EMPTION_CAPABILITY, 1, VENDOR_3GPP),
            diameter_u32(AVP_PRE_EMPTION_VULNERABILITY, 0, VENDOR_3GPP),
        ], VENDOR_3GPP),
    ], VENDOR_3GPP)
    children = [
        diameter_u32(AVP_CONTEXT_IDENTIFIER, context, VENDOR_3GPP),
        diameter_u32(AVP_PDN_TYPE, 0, VENDOR_3GPP),
        diameter_utf8(AVP_SERVICE_SELECTION, apn),
        qos,
    ]
    if ambr:
        children.append(aggregate_bandwidth(rng))
    return diameter_group(AVP_APN_CONFIGURATION, children, VENDOR_3GPP)


def aggregate_bandwidth(rng):
    return diameter_group(AVP_AMBR, [
        diameter_u32(AVP_MAX_BANDWIDTH_UL, rng.choice((50, 100, 200)) * 1000000, VENDOR_3GPP),
        diameter_u32(AVP_MAX_BANDWIDTH_DL, rng.choice((100, 300, 500)) * 1000000, VENDOR_3GPP),
    ], VENDOR_3GPP)


def subscription_data(rng, person, ambr=True, msisdn=True):
    children = []
    if msisdn:
        children.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP))
    children.extend([
        diameter_u32(AVP_SUBSCRIBER_STATUS, 0, VENDOR_3GPP),
        diameter_u32(AVP_NETWORK_ACCESS_MODE, 2, VENDOR_3GPP),
        aggregate_bandwidth(rng),
        diameter_group(AVP_APN_CONFIGURATION_PROFILE, [
            diameter_u32(AVP_CONTEXT_IDENTIFIER, 1, VENDOR_3GPP),
            diameter_u32(AVP_ALL_APN_CONFIGURATIONS_INCLUDED, 0, VENDOR_3GPP),
            apn_configuration(rng, 1, rng.choice(("internet", "ims", "mms.operator.example")), ambr),
        ], VENDOR_3GPP),
    ])
    return diameter_group(AVP_SUBSCRIPTION_DATA, children, VENDOR_3GPP)


def update_location(rng, flow, person, ambr=None):
    if ambr is None:
        ambr = rng.random() < 0.5
    session = flow.session_id()
    request = [
        diameter_utf8(AVP_SESSION_ID, session),
        diameter_u32(AVP_AUTH_SESSION_STATE, 1),
        diameter_utf8(AVP_ORIGIN_HOST, flow.client),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
        diameter_utf8(AVP_DESTINATION_REALM, flow.realm),
        diameter_utf8(AVP_USER_NAME, person.imsi),
        diameter_u32(AVP_RAT_TYPE, 1004, VENDOR_3GPP),
        diameter_u32(AVP_ULR_FLAGS, 0x22, VENDOR_3GPP),
        diameter_avp(AVP_VISITED_PLMN_ID, bytes((0x62, 0xF2, 0x10)), VENDOR_3GPP),
        diameter_group(AVP_SUPPORTED_FEATURES, [
            diameter_u32(AVP_VENDOR_ID, VENDOR_3GPP),
            diameter_u32(AVP_FEATURE_LIST_ID, 1, VENDOR_3GPP),
            diameter_u32(AVP_FEATURE_LIST, 0x1C000607, VENDOR_3GPP),
        ], VENDOR_3GPP),
    ]
    answer = [
        diameter_utf8(AVP_SESSION_ID, session),
        diameter_u32(AVP_RESULT_CODE, 2001),
        diameter_u32(AVP_AUTH_SESSION_STATE, 1),
        diameter_utf8(AVP_ORIGIN_HOST, flow.server),
        diameter_utf8(AVP_ORIGIN_REALM, flow.realm),
        diameter_u32(AVP_ULA_FLAGS, 1, VENDOR_3GPP),
        subscription_data(rng, person, ambr),
    ]
    return diameter_pair(flow, CMD_UPDATE_LOCATION, APP_S6A, request, answer)


# ---------------------------------------------------------------------------
# RADIUS access and accounting
# ---------------------------------------------------------------------------

def imsi_vsa(person, extra=True):
    subs = [radius_sub_attribute(VSA_IMSI, person.imsi.encode())]
    if extra:
        subs.append(radius_sub_attribute(VSA_CHARGING_CHARACTERISTICS, b"0800"))
        subs.append(radius_sub_attribute(VSA_SELECTION_MODE, b"0"))
    return radius_vsa(VENDOR_3GPP, subs)


def pack_vsas(vendor, sub_attributes):
    """Vendor-Specific attributes holding the sub-attributes in order, each within 255 bytes."""
    groups = [[]]
    for sub in sub_attributes:
        if 6 + sum(map(len, groups[-1])) + len(sub) > 255:
            groups.append([])
        groups[-1].append(sub)
    return [radius_vsa(vendor, group) for group in groups]


def nas_address(flow):
    return bytes([192, 168, flow.connection & 0xFF, 1 + (flow.connection >> 8) % 254])


def session_class(rng):
    return b"session-class:" + rng.randbytes(20).hex().encode()


def access(rng, flow, person, reject=False, framed_answer=True):
    attributes = [
        radius_attribute(ATTR_USER_NAME, f"{person.imsi}@wlan.{flow.realm}".encode()),
        radius_attribute(ATTR_USER_PASSWORD, rng.randbytes(16)),
        radius_attribute(ATTR_NAS_IP_ADDRESS, nas_address(flow)),
        radius_attribute(ATTR_NAS_IDENTIFIER, flow.client.encode()),
        radius_attribute(ATTR_CALLED_STATION_ID, b"internet.mnc001.mcc262.gprs"),
        radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn.encode()),
        imsi_vsa(person),
    ]
    if reject:
        answer = [radius_attribute(ATTR_REPLY_MESSAGE, b"Authentication rejected")]
        return radius_pair(flow, ACCESS_REQUEST, attributes, ACCESS_REJECT, answer)
    answer = []
    if framed_answer:
        answer.append(radius_attribute(ATTR_FRAMED_IP_ADDRESS, person.address))
        answer.append(radius_attribute(ATTR_FRAMED_IP_NETMASK, bytes((255, 255, 255, 255))))
    answer.extend([
        radius_attribute(ATTR_SESSION_TIMEOUT, (86400).to_bytes(4, "big")),
        radius_attribute(ATTR_ACCT_INTERIM_INTERVAL, (900).to_bytes(4, "big")),
        radius_attribute(ATTR_CLASS, session_class(rng)),
    ])
    return radius_pair(flow, ACCESS_REQUEST, attributes, ACCESS_ACCEPT, answer)


def accounting(rng, flow, person, status=None, framed=True, calling=True, vsa=True):
    if status is None:
        status = rng.choice((1, 2, 3, 3))
    attributes = [
        radius_attribute(ATTR_ACCT_STATUS_TYPE, status.to_bytes(4, "big")),
        radius_attribute(ATTR_ACCT_SESSION_ID, rng.randbytes(16).hex().upper().encode()),
        radius_attribute(ATTR_USER_NAME, f"{person.imsi}@wlan.{flow.realm}".encode()),
    ]
    if framed:
        attributes.append(radius_attribute(ATTR_FRAMED_IP_ADDRESS, person.address))
    if calling:
        attributes.append(radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn.encode()))
    attributes.append(radius_attribute(ATTR_CALLED_STATION_ID, b"internet.mnc001.mcc262.gprs"))
    if status != 1:
        attributes.append(radius_attribute(ATTR_ACCT_INPUT_OCTETS, rng.getrandbits(32).to_bytes(4, "big")))
        attributes.append(radius_attribute(ATTR_ACCT_OUTPUT_OCTETS, rng.getrandbits(32).to_bytes(4, "big")))
    attributes.append(radius_attribute(ATTR_CLASS, session_class(rng)))
    if vsa:
        attributes.append(radius_vsa(VENDOR_3GPP, [
            radius_sub_attribute(VSA_IMSI, person.imsi.encode()),
            radius_sub_attribute(VSA_CHARGING_ID, rng.getrandbits(32).to_bytes(4, "big")),
        ]))
    return radius_pair(flow, ACCOUNTING_REQUEST, attributes, ACCOUNTING_RESPONSE, [])


# ---------------------------------------------------------------------------
# Key planning
# ---------------------------------------------------------------------------

def hop_by_hop_for_set(meta, answer, target, rng):
    """Hop-by-hop ID whose key falls into set target."""
    upper = rng.getrandbits(24) << 8
    key = model.message_key(meta, answer, upper)
    return upper | (model.set_index(key) ^ target)


def header_only(command, application, hop_by_hop, request, end_to_end=0, flags=None):
    return diameter_message(command, application, hop_by_hop, end_to_end, [], request=request, flags=flags)


class ShortTraffic:
    """Header-only Diameter transactions on chosen sets."""

    def __init__(self, case, connections):
        self.case = case
        self.rng = case.random
        self.connections = connections

    def transaction(self, target=None, command=None, connection=None, direction=0):
        rng = self.rng
        if connection is None:
            connection = rng.choice(self.connections)
        if command is None:
            command, application = rng.choice(((CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL),
                                                (CMD_UPDATE_LOCATION, APP_S6A),
                                                (CMD_SESSION_TERMINATION, APP_CREDIT_CONTROL),
                                                (CMD_DEVICE_WATCHDOG, APP_COMMON)))
        else:
            command, application = command
        request_meta = meta_word(connection, direction, D, rng.getrandbits(15))
        answer_meta = meta_word(connection, 1 - direction, D, rng.getrandbits(15))
        if target is None:
            hop_by_hop = rng.getrandbits(32)
        else:
            hop_by_hop = hop_by_hop_for_set(request_meta, False, target, rng)
        end_to_end = rng.getrandbits(32)
        request = header_only(command, application, hop_by_hop, True, end_to_end)
        answer = header_only(command, application, hop_by_hop, False, end_to_end)
        return Transaction(request, request_meta, answer, answer_meta, "diameter short")


def send_request(case, transaction, **options):
    return case.send(transaction.request, transaction.request_meta, **options)


def send_answer(case, transaction, **options):
    return case.send(transaction.answer, transaction.answer_meta, **options)


# ---------------------------------------------------------------------------
# Mixed realistic traffic
# ---------------------------------------------------------------------------

class Network:
    """Peers of one tap port and a pool of subscribers."""

    def __init__(self, rng, gy=3, s6a=2, radius_access=2, radius_accounting=2):
        self.rng = rng
        connections = []
        self.gy = make_flows(rng, ("pgw", "ocs"), D, gy, connections)
        self.s6a = make_flows(rng, ("mme", "hss"), D, s6a, connections)
        self.radius_access = make_flows(rng, ("bng", "aaa"), R, radius_access, connections)
        self.radius_accounting = make_flows(rng, ("bng", "acct"), R, radius_accounting, connections)
        self.people = [subscriber(rng) for _ in range(64)]

    def person(self):
        return self.rng.choice(self.people)

    def transaction(self, weights=(35, 10, 5, 3, 20, 27)):
        rng = self.rng
        kind = rng.choices(("gy", "s6a", "watchdog", "reauth", "access", "accounting"), weights)[0]
        if kind == "gy":
            return credit_control(rng, rng.choice(self.gy), self.person(), framed=rng.random() < 0.3)
        if kind == "s6a":
            return update_location(rng, rng.choice(self.s6a), self.person())
        if kind == "watchdog":
            return watchdog(rng, rng.choice(self.gy + self.s6a), rng.randrange(2))
        if kind == "reauth":
            return reauth(rng, rng.choice(self.gy))
        if kind == "access":
            return access(rng, rng.choice(self.radius_access), self.person(), reject=rng.random() < 0.1)
        return accounting(rng, rng.choice(self.radius_accounting), self.person())


def retransmission(transaction):
    """The same request again, with the T flag for Diameter."""
    data = bytearray(transaction.request)
    if transaction.kind.startswith("diameter"):
        data[4] |= model.DIAMETER_FLAG_RETRANSMIT
    return bytes(data)


def mixed_traffic(case, network, beats_goal, window=24, idle=None, retransmit=0.01, drop=0.01,
                  stray=0.005, short=None):
    """Requests and answers of a network, answered out of order within a window."""
    rng = case.random
    pending = []
    sent = 0
    while sent < beats_goal or pending:
        options = {}
        if idle is not None:
            options = idle(rng)
        answer_now = pending and (sent >= beats_goal or len(pending) >= window or rng.random() < 0.45)
        if answer_now:
            choice = rng.randrange(min(len(pending), 6))
            transaction = pending.pop(choice)
            message = send_answer(case, transaction, **options)
            if rng.random() < stray:
                case.send(transaction.answer, transaction.answer_meta)
        elif short is not None and rng.random() < short[0]:
            transaction = short[1].transaction()
            message = send_request(case, transaction, **options)
            pending.append(transaction)
        else:
            transaction = network.transaction()
            message = send_request(case, transaction, **options)
            if rng.random() < retransmit:
                case.send(retransmission(transaction), transaction.request_meta)
            if rng.random() >= drop:
                pending.append(transaction)
        sent += (len(message.data) + 15) // 16


# ---------------------------------------------------------------------------
# Run: workload
# ---------------------------------------------------------------------------

def standard_config(case, timeout=4096, scan=True, limit=None):
    case.entries(STANDARD_ENTRIES, limit)
    case.write(REG_TIMEOUT, timeout)
    case.write(REG_CONTROL, model.CONTROL_SCAN_ENABLE if scan else 0)


def workload():
    case = Case("workload", 101, timestamp=0x0A000000)
    case.sustained = True
    standard_config(case)
    network = Network(case.random)
    mixed_traffic(case, network, beats_goal=30000, window=32)
    return case


# ---------------------------------------------------------------------------
# Run: walker
# ---------------------------------------------------------------------------

def filler(length):
    """A Session-Id AVP of exactly length bytes, length a multiple of 4 and at least 12."""
    text = ("probe.example.net;" + "0123456789" * 30)[:length - 8]
    return diameter_utf8(AVP_SESSION_ID, text)


def walker():
    case = Case("walker", 102, timestamp=0x0B000000)
    case.entries(WALKER_ENTRIES)

    # entry 15 takes the code and vendor still staged for entry 11
    control = model.match_control(True, D, True, ACTION_NONE)
    case.write(REG_MATCH_WRITE, model.match_write_word(model.MATCH_ENTRIES - 1, control))

    # indices from the entry count up are ignored
    control = model.match_control(True, D, False, ACTION_MSISDN_ASCII)
    case.write(REG_MATCH_CODE, AVP_ORIGIN_HOST)
    case.write(REG_MATCH_VENDOR, 0)
    for index in (model.MATCH_ENTRIES, 47, 48, 63):
        case.write(REG_MATCH_WRITE, model.match_write_word(index, control))
    case.write(REG_TIMEOUT, 4096)

    rng = case.random
    network = Network(rng, gy=2, s6a=1, radius_access=1, radius_accounting=1)
    flow = network.gy[0]
    garbage = rng.randbytes(16)

    def send_pair(transaction, answer=True):
        send_request(case, transaction, fill=garbage, later_meta=rng.getrandbits(32))
        if answer:
            send_answer(case, transaction, fill=garbage)

    def ccr(avps, answer_avps=()):
        return diameter_pair(flow, CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, avps, list(answer_avps))

    # Subscription-Id at every offset, MSCC closing three levels on one byte
    for offset in range(20, 180, 4):
        if offset == 24:
            continue
        person = network.person()
        leading = [] if offset == 20 else [filler(offset - 20)] if offset - 20 >= 12 else [
            diameter_avp(AVP_RATING_GROUP, b"")]
        credit = diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
            diameter_u32(AVP_RATING_GROUP, 10),
            diameter_group(AVP_USED_SERVICE_UNIT, [
                diameter_u32(AVP_CC_TIME, 60),
                diameter_u64(AVP_CC_TOTAL_OCTETS, rng.getrandbits(40)),
            ]),
        ])
        tail = [diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP)] if offset % 8 else []
        avps = leading + [subscription_id(0, person.msisdn, b"\xa5\xa5\xa5"), credit] + tail
        send_pair(ccr(avps, [diameter_u32(AVP_RESULT_CODE, 2001), credit]))

    # deep CC-Total-Octets as the only digest
    for offset in range(20, 84, 4):
        if offset == 24:
            continue
        leading = [] if offset == 20 else [filler(offset - 20)] if offset - 20 >= 12 else [
            diameter_avp(AVP_RATING_GROUP, b"")]
        credit = diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
            diameter_group(AVP_USED_SERVICE_UNIT, [diameter_u64(AVP_CC_TOTAL_OCTETS, rng.getrandbits(48))]),
        ])
        send_pair(ccr(leading + [credit, diameter_u32(AVP_RATING_GROUP, 7)]))

    # many small AVPs
    for length in (24, 48, 70):
        person = network.person()
        avps = []
        for index in range(length):
            kind = rng.randrange(4)
            if kind == 0:
                avps.append(diameter_avp(AVP_RATING_GROUP, b""))
            elif kind == 1:
                avps.append(diameter_u32(AVP_SERVICE_IDENTIFIER, rng.getrandbits(32)))
            elif kind == 2:
                avps.append(diameter_u32(AVP_RAT_TYPE, 1004, VENDOR_3GPP))
            else:
                avps.append(diameter_avp(AVP_ORIGIN_STATE_ID, rng.randbytes(rng.randrange(1, 5)),
                                         padding=b"\xff\xff\xff"))
            if index == length // 2:
                avps.append(subscription_id(1, person.imsi))
        avps.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP))
        send_pair(ccr(avps))

    # dense mixes of small and grouped AVPs
    for _ in range(60):
        person = network.person()
        avps = []
        for _ in range(rng.randrange(16, 40)):
            roll = rng.random()
            if roll < 0.15:
                avps.append(diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
                    diameter_u32(AVP_RATING_GROUP, rng.randrange(100)),
                    diameter_group(AVP_USED_SERVICE_UNIT, [
                        diameter_u64(AVP_CC_TOTAL_OCTETS, rng.getrandbits(40))])]))
            elif roll < 0.25:
                avps.append(subscription_id(rng.randrange(2), person.msisdn[:rng.randrange(1, 13)],
                                            rng.randbytes(3)))
            elif roll < 0.3:
                avps.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP))
            elif roll < 0.65:
                avps.append(diameter_avp(AVP_RATING_GROUP, rng.randbytes(rng.randrange(5))))
            else:
                avps.append(diameter_u32(AVP_SERVICE_IDENTIFIER, rng.getrandbits(32), rng.choice((None, VENDOR_3GPP))))
        send_pair(ccr(avps), answer=rng.random() < 0.5)

    # RADIUS with many short attributes and sub-attributes
    radius_flow = network.radius_accounting[0]
    for count in (30, 60, 90, 40, 50, 70, 80, 100, 120):
        person = network.person()
        subs = [radius_sub_attribute(rng.choice((VSA_NSAPI, VSA_RAT_TYPE, VSA_SELECTION_MODE)),
                                     rng.randbytes(1)) for _ in range(count)]
        subs.insert(count // 2, radius_sub_attribute(VSA_IMSI, person.imsi.encode()))
        attributes = [radius_attribute(ATTR_CLASS, b"") for _ in range(count // 3)]
        attributes.extend(pack_vsas(VENDOR_3GPP, subs))
        attributes.append(radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn.encode()))
        attributes.append(radius_attribute(ATTR_USER_NAME, person.imsi.encode()))
        send_pair(radius_pair(radius_flow, ACCOUNTING_REQUEST, attributes, ACCOUNTING_RESPONSE, []))

    # nesting to four levels
    s6a = network.s6a[0]
    for variant in range(8):
        person = network.person()
        other = network.person()
        inner = [diameter_u32(AVP_QOS_CLASS_IDENTIFIER, 9, VENDOR_3GPP)]
        if variant & 1:
            # a descending AVP at depth four is skipped whole
            inner.append(diameter_group(AVP_SUBSCRIPTION_DATA, [
                diameter_avp(AVP_MSISDN, tbcd(other.msisdn), VENDOR_3GPP)], VENDOR_3GPP))
        if variant & 2:
            inner.append(diameter_group(AVP_APN_CONFIGURATION, [
                diameter_u32(AVP_CC_TOTAL_OCTETS, 5)], VENDOR_3GPP))
        qos = diameter_group(AVP_EPS_SUBSCRIBED_QOS_PROFILE, inner, VENDOR_3GPP)
        configuration = diameter_group(AVP_APN_CONFIGURATION, [
            diameter_u32(AVP_CONTEXT_IDENTIFIER, 1, VENDOR_3GPP),
            diameter_utf8(AVP_SERVICE_SELECTION, "internet"),
            qos,
        ], VENDOR_3GPP)
        profile = diameter_group(AVP_APN_CONFIGURATION_PROFILE, [
            diameter_u32(AVP_CONTEXT_IDENTIFIER, 1, VENDOR_3GPP), configuration], VENDOR_3GPP)
        data = diameter_group(AVP_SUBSCRIPTION_DATA, [
            diameter_u32(AVP_SUBSCRIBER_STATUS, 0, VENDOR_3GPP), profile], VENDOR_3GPP)
        answer = [diameter_u32(AVP_RESULT_CODE, 2001), data]
        if variant & 4:
            answer.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP))
        request = [diameter_utf8(AVP_USER_NAME, person.imsi)]
        send_pair(diameter_pair(s6a, CMD_UPDATE_LOCATION, APP_S6A, request, answer))
    for _ in range(6):
        send_pair(update_location(rng, s6a, network.person()))

    # RADIUS id 0 of length 64 against a Diameter header with the same first four bytes
    radius_flow = network.radius_access[0]
    person = network.person()
    attributes = [radius_attribute(ATTR_USER_NAME, person.imsi.encode()),
                  radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn.encode()),
                  radius_attribute(ATTR_CLASS, b"01234567890")]
    radius_bytes = radius_message(ACCESS_REQUEST, 0, attributes, rng.randbytes(16))
    assert len(radius_bytes) == 64
    diameter_bytes = diameter_message(CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, 0x00000100, 7,
                                      [subscription_id(1, person.imsi)])
    assert len(diameter_bytes) == 64 and diameter_bytes[:4] == radius_bytes[:4]
    connection = radius_flow.connection
    case.send(radius_bytes, meta_word(connection, 0, R))
    case.send(diameter_bytes, meta_word(connection, 0, D))
    case.send(radius_bytes, meta_word(connection, 1, D))
    case.send(diameter_bytes, meta_word(connection, 1, R))
    case.send(radius_message(ACCESS_ACCEPT, 0, [], rng.randbytes(16)), meta_word(connection, 1, R))
    case.send(header_only(CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, 0x00000100, False, 7), meta_word(connection, 1, D))

    # digest and address data of every short length and alignment
    for length in range(0, 41):
        person = network.person()
        text = (person.msisdn * 4)[:length]
        lead = [filler(12 + 4 * (length % 4))]
        avps = lead + [subscription_id(0, text, rng.randbytes(3)),
                       diameter_avp(AVP_MSISDN, tbcd(person.msisdn)[:length % 10], VENDOR_3GPP,
                                    padding=rng.randbytes(3))]
        send_pair(ccr(avps))
        attributes = [radius_attribute(ATTR_CLASS, rng.randbytes(length % 7)),
                      radius_attribute(ATTR_USER_NAME, (person.imsi * 3)[:length].encode()),
                      radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn[:length % 10].encode())]
        send_pair(radius_pair(network.radius_access[0], ACCESS_REQUEST, attributes, ACCESS_REJECT, []))

    # match details
    person = network.person()
    for variant in range(6):
        avps = [diameter_utf8(AVP_ORIGIN_HOST, flow.client)]
        if variant == 0:
            avps.append(diameter_group(AVP_SERVICE_INFORMATION, [
                diameter_group(AVP_PS_INFORMATION, [diameter_u32(AVP_3GPP_CHARGING_ID, 77, VENDOR_3GPP)],
                               VENDOR_3GPP),
                subscription_id(0, person.msisdn)], VENDOR_3GPP))
        elif variant == 1:
            avps.append(diameter_group(AVP_SUBSCRIPTION_ID, []))
            avps.append(subscription_id(1, person.imsi))
        elif variant == 2:
            avps.append(diameter_group(AVP_SUBSCRIPTION_ID, [diameter_utf8(AVP_SUBSCRIPTION_ID_DATA, "1")],
                                       VENDOR_3GPP))
            avps.append(diameter_utf8(AVP_CALLING_STATION_ID, person.msisdn))
        elif variant == 3:
            avps.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn)))
            avps.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_OTHER))
            avps.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn[::-1]), VENDOR_3GPP))
        elif variant == 4:
            avps.append(diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
                diameter_group(AVP_USED_SERVICE_UNIT, [
                    diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
                        diameter_group(AVP_USED_SERVICE_UNIT, [
                            diameter_u64(AVP_CC_TOTAL_OCTETS, 99)])])])]))
            avps.append(diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP))
        else:
            avps.append(diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
                diameter_group(AVP_USED_SERVICE_UNIT, [
                    diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
                        diameter_group(AVP_USED_SERVICE_UNIT, [
                            diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, [
                                diameter_u64(AVP_CC_TOTAL_OCTETS, 98)])])])])]))
        send_pair(ccr(avps))
    for vendor in (VENDOR_OTHER, VENDOR_3GPP):
        attributes = [radius_vsa(vendor, [radius_sub_attribute(VSA_IMSI, person.imsi[::-1].encode())]),
                      radius_attribute(ATTR_USER_NAME, person.imsi.encode()),
                      radius_vsa(vendor, []),
                      radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn.encode())]
        send_pair(radius_pair(network.radius_access[0], ACCESS_REQUEST, attributes, ACCESS_REJECT, []))

    # Short address data with more items behind it, at every alignment. The
    # bytes after the data (padding, then the next header) are not all zero,
    # and must read as 0.
    for length in range(8):
        for slot in range(4):
            person = network.person()
            following = [diameter_u32(AVP_SERVICE_IDENTIFIER, rng.getrandbits(32))
                         for _ in range(1 + (length + slot) % 3)]
            avps = [filler(12 + 4 * slot),
                    diameter_avp(AVP_MSISDN, tbcd(person.msisdn)[:length], VENDOR_3GPP, padding=b"\xff\xff\xff")]
            send_pair(ccr(avps + following))
        for lead in range(8):
            person = network.person()
            following = [radius_attribute(ATTR_CLASS, rng.randbytes(1 + rng.randrange(4)))
                         for _ in range(1 + (length + lead) % 3)]
            attributes = [radius_attribute(ATTR_CLASS, rng.randbytes(2 * lead + length % 2)),
                          radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn[:length].encode())]
            send_pair(radius_pair(network.radius_access[0], ACCESS_REQUEST, attributes + following,
                                  ACCESS_REJECT, []))

    # header-bound stretch in a phase of its own
    case.phase(0, case.phases[0].timestamp)
    case.stretch = header_bound_stretch(case, flow, network.radius_accounting[0])

    # the same requests with a cut message behind each, in a phase of its own
    case.phase(0, case.phases[0].timestamp)
    case.cut_stretch = cut_message_stretch(case, flow, network.radius_accounting[0])
    return case


def dense_diameter_avps():
    """Minimum-size AVPs with groups nested to four levels."""
    def plain():
        return diameter_avp(AVP_RATING_GROUP)

    def vendor():
        return diameter_avp(AVP_RAT_TYPE, vendor=VENDOR_3GPP)

    def credit(*children):
        return diameter_group(AVP_MULTIPLE_SERVICES_CREDIT_CONTROL, list(children))

    def used(*children):
        return diameter_group(AVP_USED_SERVICE_UNIT, list(children))

    def profile(code, *children):
        return diameter_group(code, list(children), VENDOR_3GPP)

    avps = [plain(), plain(), vendor(), plain(), vendor(), vendor(), plain()]

    # four levels that close on one byte
    avps.append(credit(plain(), used(plain(), credit(plain(), used(plain(), plain())))))
    avps.extend([plain(), vendor(), plain()])

    # four levels that close one by one, with a descending AVP at depth four
    avps.append(credit(used(credit(used(plain(), credit(plain(), plain()), vendor()), plain()), vendor()), plain()))

    # empty groups are stepped over
    avps.extend([credit(), used(), plain(), vendor()])

    # vendor groups to four levels, three closing together
    avps.append(profile(AVP_SUBSCRIPTION_DATA, vendor(), profile(
        AVP_APN_CONFIGURATION_PROFILE, vendor(), profile(
            AVP_APN_CONFIGURATION, plain(), profile(AVP_EPS_SUBSCRIBED_QOS_PROFILE, vendor(), plain()))),
        plain()))
    avps.extend([plain(), plain(), vendor(), plain()])
    avps.append(credit(used(credit(used(vendor())))))
    avps.extend([vendor(), plain(), plain(), plain(), vendor(), plain()])
    return avps


def dense_radius_attributes():
    """Vendor-Specific attributes of minimum sub-attributes, among minimum attributes."""
    kinds = (VSA_NSAPI, VSA_SELECTION_MODE, VSA_RAT_TYPE, VSA_PDP_TYPE)
    attributes = []
    for index, count in enumerate((1, 2, 3, 0, 5, 8, 13, 124, 40, 124, 2, 21)):
        subs = [radius_sub_attribute(kinds[(index + number) % 4]) for number in range(count)]
        attributes.append(radius_vsa(VENDOR_3GPP, subs))
        if index % 3 == 2:
            attributes.append(radius_attribute(ATTR_CLASS))
    return attributes


def header_bound_stretch(case, flow, radius_flow, repeats=24):
    """Repeats of one Diameter and one RADIUS request with nothing but headers, then their answers.

    Every repeat has the same bytes apart from its identifiers, so it has the
    same beats and headers. The bench measures the walker over whole repeats
    while the ingress buffer is full."""
    rng = case.random
    first = len(case_beats(case))
    avps = dense_diameter_avps()
    attributes = dense_radius_attributes()
    transactions = []
    for _ in range(repeats):
        diameter = diameter_pair(flow, CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, avps, [])
        radius = radius_pair(radius_flow, ACCOUNTING_REQUEST, attributes, ACCOUNTING_RESPONSE, [])
        for transaction in (diameter, radius):
            send_request(case, transaction)
            transactions.append(transaction)
    repeat_beats = (len(case_beats(case)) - first) // repeats
    for transaction in transactions:
        send_answer(case, transaction)
    return Stretch(first, repeat_beats, 2, repeats)


def cut_message_stretch(case, flow, radius_flow, repeats=12):
    """Repeats of the header-bound requests, each followed by a message cut short in the beat of its last header.

    The last item of each cut message reaches its declared length, so the walk
    closes the message before its end beat shows that it is short."""
    rng = case.random
    first = len(case_beats(case))
    avps = dense_diameter_avps()
    attributes = dense_radius_attributes()
    cut_diameter = diameter_message(CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, rng.getrandbits(32),
                                    rng.getrandbits(32), [diameter_u32(AVP_RESULT_CODE, 1),
                                                          diameter_avp(AVP_SESSION_ID, rng.randbytes(120))])[:48]
    cut_radius = radius_message(ACCOUNTING_REQUEST, rng.randrange(256),
                                [radius_attribute(ATTR_CLASS, b"ab"), radius_attribute(ATTR_CLASS, rng.randbytes(100))],
                                rng.randbytes(16))[:32]
    transactions = []
    for _ in range(repeats):
        diameter = diameter_pair(flow, CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, avps, [])
        radius = radius_pair(radius_flow, ACCOUNTING_REQUEST, attributes, ACCOUNTING_RESPONSE, [])
        send_request(case, diameter)
        case.send(cut_diameter, flow.meta(0))
        send_request(case, radius)
        case.send(cut_radius, radius_flow.meta(0))
        transactions.extend((diameter, radius))
    repeat_beats = (len(case_beats(case)) - first) // repeats
    for transaction in transactions:
        send_answer(case, transaction)
    return Stretch(first, repeat_beats, 4, repeats)


# ---------------------------------------------------------------------------
# Run: table
# ---------------------------------------------------------------------------

def table():
    case = Case("table", 103, timestamp=0x0C000000)
    sweep = sweep_entries(range(model.MATCH_ENTRIES))
    case.entries(sweep)
    case.write(REG_TIMEOUT, 4096)
    case.write(REG_CONTROL, model.CONTROL_SCAN_ENABLE)
    rng = case.random
    short = ShortTraffic(case, [rng.randrange(1, 0x8000) for _ in range(6)])
    radius_connections = [rng.randrange(1, 0x8000) for _ in range(2)]
    identifiers = [0, 0]
    pending = []

    def accounting_pair(request_attributes=(), answer_attributes=()):
        which = rng.randrange(2)
        identifier = identifiers[which]
        identifiers[which] = (identifier + 1) & 0xFF
        request = radius_message(ACCOUNTING_REQUEST, identifier, list(request_attributes), rng.randbytes(16))
        answer = radius_message(ACCOUNTING_RESPONSE, identifier, list(answer_attributes), rng.randbytes(16))
        connection = radius_connections[which]
        return Transaction(request, meta_word(connection, 0, R, rng.getrandbits(15)),
                           answer, meta_word(connection, 1, R, rng.getrandbits(15)), "radius")

    messages = 0
    while messages < 5200 or pending:
        if pending and (messages >= 5200 or len(pending) >= 24 or rng.random() < 0.5):
            transaction = pending.pop(rng.randrange(min(len(pending), 8)))
            send_answer(case, transaction)
        elif rng.random() < 0.2:
            transaction = accounting_pair()
            send_request(case, transaction)
            pending.append(transaction)
        else:
            transaction = short.transaction()
            send_request(case, transaction)
            if rng.random() < 0.01:
                case.send(retransmission(transaction), transaction.request_meta)
                messages += 1
            if rng.random() < 0.995:
                pending.append(transaction)
        messages += 1

    # Two-beat messages with one item in the end beat: RADIUS of every length
    # from 22 to 32 bytes, and Diameter of 32 bytes whose AVP has a length of 9
    # to 12. The walk ends inside the end beat, at odd lengths and on padding
    # too, and the walker still keeps up with the full beat rate.
    def state_pair():
        transaction = short.transaction()
        avps = [diameter_avp(AVP_ORIGIN_STATE_ID, rng.randbytes(1 + rng.randrange(4)), padding=rng.randbytes(3))
                for _ in range(2)]
        hop_by_hop = int.from_bytes(transaction.request[12:16], "big")
        end_to_end = int.from_bytes(transaction.request[16:20], "big")
        command = int.from_bytes(transaction.request[5:8], "big")
        application = int.from_bytes(transaction.request[8:12], "big")
        request = diameter_message(command, application, hop_by_hop, end_to_end, avps[:1])
        answer = diameter_message(command, application, hop_by_hop, end_to_end, avps[1:], request=False)
        return Transaction(request, transaction.request_meta, answer, transaction.answer_meta, "diameter short")

    messages = 0
    while messages < 1200 or pending:
        if pending and (messages >= 1200 or len(pending) >= 24 or rng.random() < 0.5):
            transaction = pending.pop(rng.randrange(min(len(pending), 8)))
            send_answer(case, transaction)
        else:
            if rng.random() < 0.5:
                transaction = state_pair()
            else:
                transaction = accounting_pair([radius_attribute(ATTR_CLASS, rng.randbytes(rng.randrange(11)))],
                                              [radius_attribute(ATTR_REPLY_MESSAGE, rng.randbytes(rng.randrange(11)))])
            send_request(case, transaction)
            pending.append(transaction)
        messages += 1

    # Two-beat RADIUS messages of a Vendor-Specific attribute that holds one
    # sub-attribute ending the message: two headers in two beats, so the walker
    # must take the sub-attribute and enter the next message in one cycle.
    vsa_types = (VSA_NSAPI, VSA_SELECTION_MODE, VSA_CHARGING_CHARACTERISTICS, VSA_RAT_TYPE)

    def vsa_attribute():
        sub_attribute = radius_sub_attribute(rng.choice(vsa_types), rng.randbytes(rng.randrange(5)))
        return radius_vsa(rng.choice((VENDOR_3GPP, VENDOR_OTHER)), [sub_attribute])

    messages = 0
    while messages < 400 or pending:
        if pending and (messages >= 400 or len(pending) >= 24 or rng.random() < 0.5):
            transaction = pending.pop(rng.randrange(min(len(pending), 8)))
            send_answer(case, transaction)
        else:
            transaction = accounting_pair([vsa_attribute()], [vsa_attribute()])
            send_request(case, transaction)
            pending.append(transaction)
        messages += 1

    # every entry decides for its own protocol only
    network = Network(rng, gy=1, s6a=0, radius_access=1, radius_accounting=0)

    def diameter(avps):
        transaction = diameter_pair(network.gy[0], CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, avps, [])
        send_request(case, transaction)
        send_answer(case, transaction)

    def radius(attributes):
        transaction = radius_pair(network.radius_access[0], ACCESS_REQUEST, attributes, ACCESS_REJECT, [])
        send_request(case, transaction)
        send_answer(case, transaction)

    case.protocol_sweep(sweep, diameter, radius)
    return case


# ---------------------------------------------------------------------------
# Run: collide
# ---------------------------------------------------------------------------

COLLIDE_TIMEOUT = 64
COLLIDE_BASE = 32700 << 10


def collide():
    # The scan is off, so expired requests stay until a message meets them.
    case = Case("collide", 104, timestamp=COLLIDE_BASE)
    standard_config(case, timeout=COLLIDE_TIMEOUT, scan=False)
    rng = case.random
    connections = [rng.randrange(1, 0x8000) for _ in range(4)]
    short = ShortTraffic(case, connections)
    network = Network(rng, gy=1, s6a=1, radius_access=1, radius_accounting=1)
    used = []

    def fresh_set():
        while True:
            target = rng.randrange(256)
            if target not in used:
                used.append(target)
                return target

    for gap in (0, 2, 4, 8, 16, 40):
        # two inserts then the first answer
        target = fresh_set()
        first = short.transaction(target)
        second = short.transaction(target)
        send_request(case, first, idle=gap)
        send_request(case, second, idle=gap)
        send_answer(case, first, idle=gap)
        send_answer(case, second, idle=gap)

        # three inserts into a set with two free ways
        target = fresh_set()
        old = [short.transaction(target) for _ in range(2)]
        new = [short.transaction(target) for _ in range(3)]
        for transaction in old:
            send_request(case, transaction)
        for transaction in new:
            send_request(case, transaction, idle=gap)
        send_answer(case, new[2], idle=gap)
        send_answer(case, old[0], idle=gap)
        for transaction in (new[0], old[1], new[1]):
            send_answer(case, transaction, idle=gap)

        # evicting insert then the evicted key's answer
        target = fresh_set()
        full = [short.transaction(target) for _ in range(5)]
        for transaction in full:
            send_request(case, transaction, idle=gap)
        send_answer(case, full[0], idle=gap)
        send_answer(case, full[4], idle=gap)
        for transaction in full[1:4]:
            send_answer(case, transaction, idle=gap)

        # retransmission and a reused hop-by-hop ID with other content
        target = fresh_set()
        transaction = short.transaction(target)
        send_request(case, transaction)
        case.send(retransmission(transaction), transaction.request_meta, idle=gap)
        send_answer(case, transaction, idle=gap)
        person = network.person()
        other = network.person()
        flow = network.gy[0]
        first = credit_control(rng, flow, person, subscription=True)
        second_data = bytearray(credit_control(rng, flow, other).request)
        second_data[12:16] = first.request[12:16]
        send_request(case, first)
        case.send(bytes(second_data), first.request_meta, idle=gap)
        send_answer(case, first, idle=gap)

        # RADIUS identifier reuse
        flow = network.radius_access[0]
        first = access(rng, flow, network.person())
        flow.identifier = first.request[1]
        second = access(rng, flow, network.person())
        send_request(case, first)
        send_request(case, second, idle=gap)
        send_answer(case, second, idle=gap)
        send_answer(case, first, idle=gap)

        # both peers use one hop-by-hop ID on one connection
        connection = rng.choice(connections)
        hop_by_hop = rng.getrandbits(32)
        peers = []
        for direction in (0, 1):
            request = header_only(CMD_REAUTH, APP_CREDIT_CONTROL, hop_by_hop, True, rng.getrandbits(32))
            answer = header_only(CMD_REAUTH, APP_CREDIT_CONTROL, hop_by_hop, False, 0)
            answer = bytearray(answer)
            answer[8:12] = (APP_CREDIT_CONTROL + direction + 1).to_bytes(4, "big")
            peers.append(Transaction(request, meta_word(connection, direction, D), bytes(answer),
                                     meta_word(connection, 1 - direction, D), "peer"))
        send_request(case, peers[0])
        send_request(case, peers[1], idle=gap)
        send_answer(case, peers[gap % 2], idle=gap)
        send_answer(case, peers[1 - gap % 2], idle=gap)

        # one set, four inserts, answers in reverse, then six inserts
        target = fresh_set()
        chain = [short.transaction(target) for _ in range(4)]
        for transaction in chain:
            send_request(case, transaction, idle=gap)
        for transaction in reversed(chain):
            send_answer(case, transaction, idle=gap)
        chain = [short.transaction(target) for _ in range(6)]
        for transaction in chain:
            send_request(case, transaction, idle=gap)
        for transaction in chain:
            send_answer(case, transaction, idle=gap)

    # random operations on a few sets at short distances
    hot = [fresh_set() for _ in range(6)]
    open_requests = []
    for _ in range(400):
        gap = rng.choice((0, 0, 0, 2, 4, 6, 10))
        roll = rng.random()
        if open_requests and roll < 0.45:
            send_answer(case, open_requests.pop(rng.randrange(len(open_requests))), idle=gap)
        elif open_requests and roll < 0.5:
            transaction = rng.choice(open_requests)
            case.send(retransmission(transaction), transaction.request_meta, idle=gap)
        else:
            transaction = short.transaction(rng.choice(hot))
            send_request(case, transaction, idle=gap)
            open_requests.append(transaction)
    for transaction in open_requests:
        send_answer(case, transaction)

    # ages: groups of sets filled across phases
    oldest = [fresh_set() for _ in range(3)]
    expiring = [fresh_set() for _ in range(3)]
    mixed = [fresh_set() for _ in range(3)]
    layout = {}
    for target in oldest + expiring + mixed:
        batch = [short.transaction(target) for _ in range(3)]
        for transaction in batch:
            send_request(case, transaction)
        layout[target] = batch
    for target in oldest:
        send_answer(case, layout[target][0])
        send_answer(case, layout[target][1])
    for target in expiring:
        send_answer(case, layout[target][0])
        send_answer(case, layout[target][2])
    for target in mixed:
        send_answer(case, layout[target][1])
        send_answer(case, layout[target][2])

    case.phase(0, COLLIDE_BASE + (10 << 10))
    for target in oldest:
        layout[target].append(short.transaction(target))
        send_request(case, layout[target][-1])
    for target in expiring:
        batch = [short.transaction(target) for _ in range(3)]
        for transaction in batch:
            send_request(case, transaction)
        layout[target].extend(batch)

    # the oldest way is evicted, not the lowest
    case.phase(0, COLLIDE_BASE + (40 << 10))
    for target in oldest:
        batch = [short.transaction(target) for _ in range(3)]
        for transaction in batch:
            send_request(case, transaction)
    for target in expiring:
        send_answer(case, layout[target][4])
        layout[target].append(short.transaction(target))
        send_request(case, layout[target][-1])

    # expired ways: oldest first, ties to the lowest, a hit before any of them
    case.phase(0, COLLIDE_BASE + (80 << 10))
    for index, target in enumerate(expiring):
        batch = [short.transaction(target) for _ in range(2)]
        for transaction in batch:
            send_request(case, transaction, idle=2 * index)
        if index == 0:
            send_request(case, layout[target][5], idle=2 * index)
        else:
            send_answer(case, layout[target][5], idle=2 * index)
        for _ in range(2):
            send_request(case, short.transaction(target), idle=2 * index)
        send_answer(case, layout[target][1], idle=2 * index)

    # an invalid way before an expired one
    for target in mixed:
        batch = [short.transaction(target) for _ in range(4)]
        for transaction in batch:
            send_request(case, transaction)
        send_answer(case, layout[target][0])
    return case


# ---------------------------------------------------------------------------
# Run: backpressure
# ---------------------------------------------------------------------------

def backpressure():
    case = Case("backpressure", 105, timestamp=0x0D000000)
    standard_config(case)
    rng = case.random
    network = Network(rng, gy=2, s6a=1, radius_access=1, radius_accounting=1)
    short = ShortTraffic(case, [flow.connection for flow in network.gy])

    def gaps(rng):
        roll = rng.random()
        if roll < 0.6:
            return {"later_meta": rng.getrandbits(32)}
        if roll < 0.9:
            return {"idle": rng.randrange(1, 9), "gap": rng.randrange(3)}
        return {"idle": rng.randrange(20, 200), "gap": rng.randrange(1, 6)}

    for round_number in range(2):
        mixed_traffic(case, network, beats_goal=1500, window=16, idle=gaps, short=(0.3, short))

        # bursts of records to fill the output FIFO
        burst = [short.transaction() for _ in range(150)]
        for transaction in burst:
            send_request(case, transaction)
        for transaction in burst:
            send_answer(case, transaction)
    return case


# ---------------------------------------------------------------------------
# Run: malformed
# ---------------------------------------------------------------------------

def malformed():
    case = Case("malformed", 106, timestamp=0x0E000000)
    standard_config(case)
    rng = case.random
    network = Network(rng, gy=1, s6a=1, radius_access=1, radius_accounting=1)
    gy = network.gy[0]
    radius_flow = network.radius_access[0]
    d_meta = gy.meta(0)
    r_meta = radius_flow.meta(0)

    def good():
        transaction = network.transaction()
        send_request(case, transaction, fill=rng.randbytes(16), later_meta=rng.getrandbits(32))
        send_answer(case, transaction)

    def bad(data, meta, **options):
        case.send(data, meta, fill=rng.randbytes(16), **options)
        good()

    def diameter(avps, **fields):
        return diameter_message(CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, rng.getrandbits(32), rng.getrandbits(32),
                                avps, **fields)

    def radius(attributes, **fields):
        return radius_message(ACCOUNTING_REQUEST, rng.randrange(256), attributes, rng.randbytes(16), **fields)

    person = network.person()
    valid = credit_control(rng, gy, person).request
    good()

    # framing
    bad(valid, d_meta, starts=[0] + [0] * 40)
    bad(valid, d_meta, starts=[1, 1] + [0] * 40)
    bad(valid, d_meta, starts=[1] + [0] * ((len(valid) - 1) // 16 - 1) + [1])
    for count in (0, 17, 31):
        bad(valid, d_meta, count=count)
    # Cut short after the header of a last item that reaches the declared
    # length: the walk reaches the declared end while the end beat is already
    # in view, with the next message right behind it
    long_diameter = diameter([diameter_u32(AVP_RESULT_CODE, 1), diameter_avp(AVP_SESSION_ID, rng.randbytes(120))])
    long_radius = radius([radius_attribute(ATTR_CLASS, rng.randbytes(100))])
    for cut in (32, 44, 48, 60, 64, 96):
        bad(long_diameter[:cut], d_meta)
    for cut in (24, 32, 40, 48, 64):
        bad(long_radius[:cut], r_meta)

    # a lost end beat merges two messages into one
    lost = credit_control(rng, gy, person)
    request = credit_control(rng, gy, person)
    case.send(lost.request[:48] + request.request, d_meta, starts=[1, 0, 0, 1] + [0] * 64,
              fill=rng.randbytes(16))
    send_answer(case, request)
    good()

    # Diameter header
    for version in (0, 2):
        bad(diameter([diameter_u32(AVP_RESULT_CODE, 1)], version=version), d_meta)
    bad(bytes(diameter([], length=16))[:16], d_meta)
    bad(bytes(diameter([], length=12))[:12], d_meta)
    bad(diameter([diameter_u32(AVP_RESULT_CODE, 1)]) + b"\x00\x00", d_meta)
    data = bytearray(diameter([diameter_u32(AVP_RESULT_CODE, 1)]) + b"\x00\x00")
    data[1:4] = len(data).to_bytes(3, "big")
    bad(bytes(data), d_meta)
    bad(diameter([], length=65536 + 20), d_meta)
    bad(diameter([diameter_u32(AVP_RESULT_CODE, 1)], length=36), d_meta)
    bad(diameter([diameter_u32(AVP_RESULT_CODE, 1)], length=28), d_meta)

    # Diameter AVPs
    bad(diameter([diameter_avp(AVP_RESULT_CODE, b"\x00" * 4, length=7)]), d_meta)
    bad(diameter([diameter_avp(AVP_RESULT_CODE, b"\x00" * 4, length=0)]), d_meta)
    bad(diameter([diameter_avp(AVP_MSISDN, b"\x00" * 4, VENDOR_3GPP, length=11)]), d_meta)
    bad(diameter([diameter_avp(AVP_MSISDN, b"\x00" * 4, VENDOR_3GPP, length=8)]), d_meta)
    bad(diameter([diameter_u32(AVP_RESULT_CODE, 1), diameter_avp(AVP_RESULT_CODE, b"\x00" * 4, length=20)]),
        d_meta)
    data = bytearray(diameter([diameter_u32(AVP_RESULT_CODE, 1)]) + b"\x00\x00\x01\x0c")
    data[1:4] = len(data).to_bytes(3, "big")
    bad(bytes(data), d_meta)
    short_group = bytearray(subscription_id(0, person.msisdn))
    short_group[5:8] = (len(short_group) - 4).to_bytes(3, "big")
    bad(diameter([bytes(short_group), diameter_u32(AVP_RESULT_CODE, 1)]), d_meta)
    odd_group = diameter_group(AVP_SUBSCRIPTION_ID, [diameter_u32(AVP_SUBSCRIPTION_ID_TYPE, 0),
                                                     diameter_avp(AVP_SUBSCRIPTION_ID_DATA, b"12345")])
    odd_group = bytearray(odd_group)
    odd_group[5:8] = (len(odd_group) - 3).to_bytes(3, "big")
    bad(diameter([bytes(odd_group)]), d_meta)
    inner_long = diameter_group(AVP_SUBSCRIPTION_ID, [diameter_avp(AVP_SUBSCRIPTION_ID_DATA, b"1234", length=16),
                                                      diameter_u32(AVP_SUBSCRIPTION_ID_TYPE, 0)])
    bad(diameter([inner_long]), d_meta)
    tiny_group = bytearray(diameter_group(AVP_SUBSCRIPTION_ID, [b"\x00\x00\x01\xc2"]))
    bad(diameter([bytes(tiny_group), diameter_u32(AVP_RESULT_CODE, 1)]), d_meta)

    # well formed edges
    case.send(diameter([]), d_meta)
    case.send(diameter([diameter_avp(AVP_RATING_GROUP, b"")]), d_meta)
    garbage_group = diameter_avp(AVP_PS_INFORMATION, rng.randbytes(13), VENDOR_3GPP)
    case.send(diameter([garbage_group, diameter_avp(AVP_FRAMED_IP_ADDRESS, person.address)]), d_meta)
    deep = diameter_group(AVP_SUBSCRIPTION_DATA, [diameter_group(AVP_APN_CONFIGURATION_PROFILE, [
        diameter_group(AVP_APN_CONFIGURATION, [diameter_group(AVP_EPS_SUBSCRIBED_QOS_PROFILE, [
            diameter_avp(AVP_APN_CONFIGURATION, rng.randbytes(9), VENDOR_3GPP)], VENDOR_3GPP)],
            VENDOR_3GPP)], VENDOR_3GPP)], VENDOR_3GPP)
    case.send(diameter([deep, diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP)]), d_meta)
    good()

    # RADIUS header
    bad(radius([], length=19)[:19], r_meta)
    bad(radius([], length=4100), r_meta)
    bad(radius([radius_attribute(ATTR_CLASS, b"abc")], length=24), r_meta)
    bad(radius([radius_attribute(ATTR_CLASS, b"abc")], length=26), r_meta)
    for code in (0, 6, 12, 13, 46, 255):
        data = bytearray(radius([radius_attribute(ATTR_USER_NAME, person.imsi.encode())]))
        data[0] = code
        bad(bytes(data), r_meta)

    # RADIUS attributes
    bad(radius([radius_attribute(ATTR_CLASS, b"abcd", length=1)]), r_meta)
    bad(radius([radius_attribute(ATTR_CLASS, b"abcd", length=0)]), r_meta)
    bad(radius([radius_attribute(ATTR_CLASS, b"abcd", length=7)]), r_meta)
    data = bytearray(radius([radius_attribute(ATTR_CLASS, b"abcd")]) + b"\x19")
    data[2:4] = len(data).to_bytes(2, "big")
    bad(bytes(data), r_meta)
    bad(radius([radius_attribute(ATTR_CLASS, b"ab"), radius_vsa(VENDOR_3GPP, [], length=5)[:5]]), r_meta)
    bad(radius([radius_attribute(26, b"")]), r_meta)
    bad(radius([radius_vsa(VENDOR_3GPP, [radius_sub_attribute(VSA_IMSI, b"1234", length=1)])]), r_meta)
    bad(radius([radius_vsa(VENDOR_3GPP, [radius_sub_attribute(VSA_IMSI, b"1234", length=0)])]), r_meta)
    bad(radius([radius_vsa(VENDOR_3GPP, [radius_sub_attribute(VSA_IMSI, b"1234", length=7)])]), r_meta)
    vsa = bytearray(radius_vsa(VENDOR_3GPP, [radius_sub_attribute(VSA_IMSI, b"1234")]) + b"\x01")
    vsa[1] += 1
    bad(radius([bytes(vsa)]), r_meta)
    vsa = bytearray(radius_vsa(VENDOR_3GPP, [radius_sub_attribute(VSA_IMSI, b"1234")]))
    vsa[1] -= 1
    bad(radius([bytes(vsa), radius_attribute(ATTR_CLASS, b"x")]), r_meta)

    # well formed RADIUS edges
    case.send(radius([]), r_meta)
    case.send(radius([radius_attribute(ATTR_CLASS, b""), radius_vsa(VENDOR_3GPP, []),
                      radius_vsa(VENDOR_3GPP, [radius_sub_attribute(VSA_NSAPI, b"")]),
                      radius_attribute(ATTR_USER_NAME, person.imsi.encode())]), r_meta)

    # The longest messages, with the extracted items at their end, beyond
    # byte 32,768 for Diameter. They are answers, so their unmatched records
    # show the summary. One byte more than the longest is malformed.
    def filling(room, largest, smallest, item):
        items = []
        while room:
            length = min(room, largest)
            if room - length in range(1, smallest):
                length -= smallest
            items.append(item(length))
            room -= length
        return items

    for size in (32900, 65532, 65536):
        tail = [subscription_id(0, person.msisdn), diameter_avp(AVP_MSISDN, tbcd(person.msisdn), VENDOR_3GPP)]
        room = size - 20 - len(b"".join(tail))
        avps = filling(room, 4000, 8, lambda length: diameter_avp(AVP_SESSION_ID, rng.randbytes(length - 8)))
        message = diameter(avps + tail, request=False)
        assert len(message) == size
        if size > 65535:
            bad(message, d_meta)
        else:
            case.send(message, d_meta)
    for size in (4096, 4097):
        tail = [radius_attribute(ATTR_USER_NAME, person.imsi.encode())]
        room = size - 20 - len(tail[0])
        attributes = filling(room, 255, 2, lambda length: radius_attribute(ATTR_CLASS, rng.randbytes(length - 2)))
        message = radius_message(ACCOUNTING_RESPONSE, rng.randrange(256), attributes + tail, rng.randbytes(16))
        assert len(message) == size
        if size > 4096:
            bad(message, r_meta)
        else:
            case.send(message, r_meta)

    # a dropped request leaves its answer unmatched
    transaction = network.transaction()
    data = bytearray(transaction.request)
    if transaction.kind.startswith("diameter"):
        data[0] = 2
    else:
        data[0] = 7
    case.send(bytes(data), transaction.request_meta)
    send_answer(case, transaction)
    for _ in range(20):
        good()

    # A message cut short as above between header-dense answers, which keep
    # the ingress buffer full, so the walker enters the next one straight
    # after the drop
    def dense_answers(count):
        for number in range(count):
            if number % 2:
                case.send(radius_message(ACCOUNTING_RESPONSE, rng.randrange(256), dense_radius_attributes(),
                                         rng.randbytes(16)), r_meta)
            else:
                case.send(diameter(dense_diameter_avps(), request=False), d_meta)

    for cut in (48, 96):
        dense_answers(3)
        case.send(long_diameter[:cut], d_meta)
        dense_answers(2)
    return case


# ---------------------------------------------------------------------------
# Run: ahb
# ---------------------------------------------------------------------------

DROP_TOGGLE_MESSAGES = 1200


def ahb():
    base = 0x20000000
    case = Case("ahb", 107, timestamp=base)
    standard_config(case, timeout=300, limit=12)
    rng = case.random
    network = Network(rng, gy=1, s6a=1, radius_access=1, radius_accounting=1)
    short = ShortTraffic(case, [network.gy[0].connection])

    for _ in range(12):
        transaction = network.transaction()
        send_request(case, transaction)
        send_answer(case, transaction)
    kept = [network.transaction() for _ in range(8)]
    for transaction in kept:
        send_request(case, transaction)
    send_request(case, kept[0])
    crowd = [short.transaction(17) for _ in range(6)]
    for transaction in crowd:
        send_request(case, transaction)
    send_answer(case, crowd[0])
    case.send(b"\x01\x00\x00\x10" + bytes(12), kept[1].request_meta)
    case.send(radius_message(9, 1, []), network.radius_access[0].meta(0))

    case.phase(model.SWEEP_SETTLE, base + (400 << 10))
    for transaction in kept[:4]:
        send_answer(case, transaction)
    for _ in range(8):
        transaction = network.transaction()
        send_request(case, transaction)
        send_answer(case, transaction)

    # UNMATCHED_DROP set at breaks, toggled in mid-traffic and written with
    # CLEAR and COUNTER_CLEAR; each phase ends with misses
    stamp = base + (400 << 10)
    scan = model.CONTROL_SCAN_ENABLE
    drop = model.CONTROL_UNMATCHED_DROP
    clear = model.CONTROL_CLEAR
    counter_clear = model.CONTROL_COUNTER_CLEAR
    strays = ShortTraffic(case, [rng.randrange(1, 0x8000) for _ in range(4)])
    pending = []

    def mixed(count, limit):
        for _ in range(count):
            roll = rng.random()
            if roll < 0.5:
                send_answer(case, strays.transaction())
            elif pending and (roll < 0.75 or len(pending) >= limit):
                send_answer(case, pending.pop(rng.randrange(len(pending))))
            else:
                transaction = strays.transaction()
                send_request(case, transaction)
                pending.append(transaction)

    def misses(count):
        for _ in range(count):
            send_answer(case, strays.transaction())

    case.phase(64, stamp, [(REG_CONTROL, scan | drop)])
    mixed(60, 8)
    misses(6)

    case.phase(64, stamp, [(REG_CONTROL, scan)])
    case.toggle(scan | drop)
    mixed(DROP_TOGGLE_MESSAGES, 16)
    misses(8)

    # the clear leaves the open requests' answers to miss
    case.phase(400, stamp, [(REG_CONTROL, scan | clear | counter_clear | drop)])
    while pending:
        send_answer(case, pending.pop(0))
    mixed(60, 8)
    while pending:
        send_answer(case, pending.pop(0))
    misses(6)

    case.phase(64, stamp, [(REG_CONTROL, scan | counter_clear)])
    mixed(60, 8)
    while pending:
        send_answer(case, pending.pop(0))
    misses(4)

    case.phase(400, stamp, [(REG_CONTROL, scan | clear | drop)])
    mixed(40, 8)
    while pending:
        send_answer(case, pending.pop(0))
    misses(8)

    # The record port is held from the break into phase 7, whose last answer
    # makes its 66th record, so COUNTER_CLEAR and UNMATCHED_DROP land
    # together on a full FIFO (review case E-5).
    case.phase(64, stamp, [(REG_CONTROL, scan)])
    made = 0
    while made < HELD_RECORDS:
        roll = rng.random()
        if roll < 0.4:
            send_answer(case, strays.transaction())
            made += 1
        elif pending and roll < 0.7:
            send_answer(case, pending.pop(rng.randrange(len(pending))))
            made += 1
        else:
            transaction = strays.transaction()
            send_request(case, transaction)
            pending.append(transaction)

    case.phase(64, stamp, [(REG_CONTROL, scan | counter_clear | drop)], kind=model.WRITE_HELD)
    mixed(80, 16)
    while pending:
        send_answer(case, pending.pop(0))
    misses(6)

    case.phase(64, stamp, [(REG_CONTROL, scan | counter_clear)])
    mixed(20, 8)
    while pending:
        send_answer(case, pending.pop(0))
    misses(4)
    return case


# ---------------------------------------------------------------------------
# Run: match_update
# ---------------------------------------------------------------------------

def match_update():
    case = Case("match_update", 108, timestamp=0x30000000)
    sweep = sweep_entries(range(10, model.MATCH_ENTRIES))
    case.entries(UPDATE_BASE_ENTRIES)
    case.entries(UPDATE_FIRST)
    case.entries(sweep)
    case.write(REG_TIMEOUT, 4096)
    case.alternative_config = case.config + entry_writes(UPDATE_SECOND)
    updates = []
    for _ in range(32):
        updates.extend(entry_writes(UPDATE_SECOND[:1]))
        updates.extend(entry_writes(UPDATE_SECOND[1:]))
        updates.extend(entry_writes(UPDATE_FIRST[:1]))
        updates.extend(entry_writes(UPDATE_FIRST[1:]))
    case.updates = updates

    rng = case.random
    network = Network(rng, gy=2, s6a=0, radius_access=1, radius_accounting=1)
    pending = []
    for _ in range(320):
        if pending and (len(pending) >= 8 or rng.random() < 0.45):
            send_answer(case, pending.pop(rng.randrange(len(pending))))
            continue
        person = network.person()
        kind = rng.randrange(3)
        if kind == 0:
            transaction = credit_control(rng, rng.choice(network.gy), person, imsi_subscription=False)
        elif kind == 1:
            transaction = accounting(rng, network.radius_accounting[0], person, calling=False, vsa=False)
        else:
            flow = network.radius_access[0]
            attributes = [
                radius_attribute(ATTR_NAS_IP_ADDRESS, nas_address(flow)),
                radius_attribute(ATTR_CALLING_STATION_ID, person.msisdn.encode()),
                imsi_vsa(person),
                radius_attribute(ATTR_USER_NAME, f"{person.imsi}@wlan.{flow.realm}".encode()),
            ]
            answer = [radius_attribute(ATTR_SESSION_TIMEOUT, (3600).to_bytes(4, "big"))]
            transaction = radius_pair(flow, ACCESS_REQUEST, attributes, ACCESS_ACCEPT, answer)
        send_request(case, transaction)
        pending.append(transaction)
    while pending:
        send_answer(case, pending.pop(0))

    # every entry above 9 decides for its own protocol only, while 7 and 9 are rewritten
    gy = network.gy[0]

    def diameter(avps):
        transaction = diameter_pair(gy, CMD_CREDIT_CONTROL, APP_CREDIT_CONTROL, avps, [])
        send_request(case, transaction)
        send_answer(case, transaction)

    def radius(attributes):
        transaction = radius_pair(network.radius_access[0], ACCESS_REQUEST, attributes, ACCESS_REJECT, [])
        send_request(case, transaction)
        send_answer(case, transaction)

    case.protocol_sweep(sweep, diameter, radius)
    return case


# ---------------------------------------------------------------------------
# Run: ageing
# ---------------------------------------------------------------------------

AGEING_TIMEOUT = 100
AGEING_BASE = 32700 << 10

# Ticks between the phase that leaves requests and the late-sweep phase, and
# the messages of that phase
LATE_JUMP = 1100
LATE_MESSAGES = 2400


def ageing():
    case = Case("ageing", 109, timestamp=AGEING_BASE)
    standard_config(case, timeout=AGEING_TIMEOUT)
    rng = case.random
    connections = [rng.randrange(1, 0x8000) for _ in range(4)]
    short = ShortTraffic(case, connections)
    network = Network(rng, gy=1, s6a=1, radius_access=1, radius_accounting=1)

    reserved = rng.sample(range(256), 24)
    crowded = reserved[0]
    single = reserved[1:9]
    quiet = reserved[9:]

    def spread():
        while True:
            target = rng.randrange(256)
            if target not in reserved:
                return target

    # phase 0: requests that will expire
    four = [short.transaction(crowded) for _ in range(4)]
    for transaction in four:
        send_request(case, transaction)
    lone = [short.transaction(target) for target in single]
    for transaction in lone:
        send_request(case, transaction)
    for _ in range(200):
        send_request(case, short.transaction(spread()))
    for _ in range(20):
        transaction = network.transaction()
        send_request(case, transaction)
        send_answer(case, transaction)

    # phase 1: requests that expire by the sweep phase
    case.phase(32, AGEING_BASE + (50 << 10))
    later = [short.transaction(rng.choice(quiet)) for _ in range(40)]
    for transaction in later:
        send_request(case, transaction)
    for transaction in later[:10]:
        send_answer(case, transaction)
    later = later[10:]

    # phase 2: the scan races back-to-back traffic
    case.phase(32, AGEING_BASE + (120 << 10))
    burst = [short.transaction(spread()) for _ in range(48)]
    for transaction in burst:
        send_request(case, transaction)
    for transaction in burst:
        send_answer(case, transaction)
    for target in single:
        fill = [short.transaction(target) for _ in range(4)]
        for transaction in fill:
            send_request(case, transaction)
        for transaction in fill:
            send_answer(case, transaction)
    for transaction in later[:15]:
        send_answer(case, transaction)
    survivors = later[15:]

    # same timestamp: the scan finishes before the timestamp moves on
    case.phase(model.SWEEP_SETTLE, AGEING_BASE + (120 << 10))
    for _ in range(8):
        transaction = short.transaction(spread())
        send_request(case, transaction)
        send_answer(case, transaction)

    # phase 4: a full sweep before traffic retires every expired request
    case.phase(model.SWEEP_SETTLE, AGEING_BASE + (200 << 10))
    for transaction in survivors[:10]:
        send_answer(case, transaction)
    waiting = [short.transaction(spread()) for _ in range(300)]
    for transaction in waiting:
        send_request(case, transaction)

    # phase 5: expired requests under full load
    case.phase(32, AGEING_BASE + (320 << 10))
    pending = []
    for _ in range(1000):
        if pending and (len(pending) >= 8 or rng.random() < 0.5):
            send_answer(case, pending.pop(rng.randrange(len(pending))))
        else:
            transaction = short.transaction(spread())
            send_request(case, transaction)
            pending.append(transaction)
    for transaction in pending:
        send_answer(case, transaction)

    # Late sweeps (review case R2-5). Requests are left in half of the sets,
    # then the timestamp moves on by more than 1,024 ticks, so the sweep that
    # is under way becomes late at once. Back-to-back two-beat messages on the
    # other half keep the buffer at 32 beats or more, and the scan then runs
    # only in the late sweep's slots until the pointer wraps. The scan and the
    # traffic never meet on a set, so the records do not depend on the race.
    late_base = AGEING_BASE + (320 << 10)
    for _ in range(2):
        stale_sets = rng.sample(range(256), 128)
        busy_sets = [target for target in range(256) if target not in stale_sets]
        case.phase(model.SWEEP_SETTLE, late_base)
        for _ in range(160):
            send_request(case, short.transaction(rng.choice(stale_sets)))
        late_base += LATE_JUMP << 10
        case.phase(4, late_base)
        pending = []
        for _ in range(LATE_MESSAGES):
            if pending and (len(pending) >= 8 or rng.random() < 0.5):
                send_answer(case, pending.pop(rng.randrange(len(pending))))
            else:
                transaction = short.transaction(rng.choice(busy_sets))
                send_request(case, transaction)
                pending.append(transaction)
        for transaction in pending:
            send_answer(case, transaction)
    case.phase(model.SWEEP_SETTLE, late_base)
    for _ in range(4):
        transaction = short.transaction(spread())
        send_request(case, transaction)
        send_answer(case, transaction)

    # With UNMATCHED_DROP at 1 the scan retires requests before their answers
    # come, and those answers then miss without a record (review case E-6).
    case.phase(model.SWEEP_SETTLE, late_base,
               [(REG_CONTROL, model.CONTROL_SCAN_ENABLE | model.CONTROL_UNMATCHED_DROP)])
    retired = [short.transaction(spread()) for _ in range(16)]
    for transaction in retired:
        send_request(case, transaction)
    for _ in range(4):
        transaction = short.transaction(spread())
        send_request(case, transaction)
        send_answer(case, transaction)
    late_base += (AGEING_TIMEOUT + 20) << 10
    case.phase(model.SWEEP_SETTLE, late_base)
    for transaction in retired:
        send_answer(case, transaction)
        transaction = short.transaction(spread())
        send_request(case, transaction)
        send_answer(case, transaction)
    return case


# ---------------------------------------------------------------------------
# Runs: resets
# ---------------------------------------------------------------------------

def reset_case(name, seed, phases):
    case = Case(name, seed, timestamp=0x40000000, settle=64)
    case.empty_phases = True
    standard_config(case, limit=12)
    rng = case.random
    network = Network(rng, gy=1, s6a=1, radius_access=1, radius_accounting=1)
    for phase in range(phases):
        if phase:
            case.phase(64, 0x40000000 + phase * (16 << 10))
        pending = []
        for _ in range(8):
            transaction = network.transaction((30, 10, 10, 5, 25, 20))
            send_request(case, transaction)
            pending.append(transaction)
            if len(pending) > 2 or rng.random() < 0.5:
                send_answer(case, pending.pop(0))
        for transaction in pending:
            send_answer(case, transaction)
    return case


def reset_core():
    return reset_case("reset_core", 110, 3)


def reset_fabric():
    return reset_case("reset_fabric", 111, 3)


def reset_all():
    return reset_case("reset_all", 112, 4)


RUNS = (
    workload,
    walker,
    table,
    collide,
    backpressure,
    malformed,
    ahb,
    match_update,
    ageing,
    reset_core,
    reset_fabric,
    reset_all,
)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def replay(case, beats, config=None, schedule=None):
    return model.replay(case.config if config is None else config, beats, case.phases, schedule,
                        writes=model.break_writes(case.phase_writes))


def toggle_phases(case):
    return {phase for phase, kind, _, _ in case.phase_writes if kind == model.WRITE_TOGGLE}


def check_toggles(case):
    """A toggle phase starts with the bit at 0, and a later break clears the counters."""
    control = [data for address, data in case.config if address == REG_CONTROL]
    for number in sorted(toggle_phases(case)):
        for phase, kind, address, data in case.phase_writes:
            if kind == model.WRITE_AT_BREAK and address == REG_CONTROL and phase <= number:
                control.append(data)
        if control and control[-1] & model.CONTROL_UNMATCHED_DROP:
            raise AssertionError(f"{case.name}: phase {number} toggles UNMATCHED_DROP from 1")
        if not any(kind == model.WRITE_AT_BREAK and address == REG_CONTROL and phase > number
                   and data & model.CONTROL_COUNTER_CLEAR for phase, kind, address, data in case.phase_writes):
            raise AssertionError(f"{case.name}: no counter clear follows the toggles of phase {number}")


def held_phases(case):
    return {phase for phase, kind, _, _ in case.phase_writes if kind == model.WRITE_HELD}


def check_held(case, reference):
    """A held write finds every record of the phase before it in the FIFO and the output buffer."""
    held = sorted(held_phases(case))
    if len(held) > 1 or (held and held[0] < 2):
        raise AssertionError(f"{case.name}: one held write after phase 1 at most")
    for number in held:
        records = [record for record in reference.records if record.phase == number - 1]
        results = [result for result in reference.messages if result.phase == number - 1]
        if len(records) != HELD_RECORDS or any(record.order_free for record in records):
            raise AssertionError(f"{case.name}: phase {number - 1} makes {len(records)} records, "
                                 f"{HELD_RECORDS} in a fixed order needed")
        if any(result.decoded.malformed for result in results) or results[-1].record is None:
            raise AssertionError(f"{case.name}: the last message of phase {number - 1} must make its last record")
        if not any(kind == model.WRITE_AT_BREAK and address == REG_CONTROL and phase > number
                   and data & model.CONTROL_COUNTER_CLEAR for phase, kind, address, data in case.phase_writes):
            raise AssertionError(f"{case.name}: no counter clear in an idle break follows phase {number}")


def drop_lines(case, beats, reference):
    ends = [index for index, beat in enumerate(beats) if beat.end]
    toggled = toggle_phases(case)
    lines = []
    for record in reference.records:
        line = 0
        if (record.phase in toggled and record.message is not None
                and model.record_status(record.value) == model.STATUS_UNMATCHED):
            line = 0x80000000 | ends[record.message]
        lines.append(line)
    return lines


def schedule_free(case, beats, reference):
    """Every legal race between the scan and the traffic gives the same outcome."""
    expected = model.outcome(reference)
    schedules = [model.LazyScan()] + [model.RandomScan(seed) for seed in SCHEDULE_SEEDS]
    for schedule in schedules:
        other = replay(case, beats, schedule=schedule)
        if model.outcome(other) != expected or other.phase_counters != reference.phase_counters:
            raise AssertionError(f"{case.name}: outcome depends on the scan schedule")


def rewritten_keys(entries):
    return [(protocol, code, vendor) for _, protocol, code, vendor, _, _ in entries]


def update_free(case, reference, alternative):
    """Each message meets at most one rewritten entry, and answers meet none."""
    keys = rewritten_keys(UPDATE_FIRST) + rewritten_keys(UPDATE_SECOND)
    for first, second in zip(reference.messages, alternative.messages):
        if first.decoded.malformed != second.decoded.malformed:
            raise AssertionError(f"{case.name}: an update changes a message's validity")
        visits = {}
        for visit in first.decoded.visits + second.decoded.visits:
            if (visit.protocol, visit.code, visit.vendor) in keys:
                visits[visit.position] = visit
        limit = 1 if first.decoded.request else 0
        if len(visits) > limit:
            raise AssertionError(f"{case.name}: a message meets {len(visits)} rewritten entries")
    for first, second in zip(reference.records, alternative.records):
        if first.order_free != second.order_free:
            raise AssertionError(f"{case.name}: an update changes a record's order")
        if model.record_status(first.value) != model.record_status(second.value):
            raise AssertionError(f"{case.name}: an update changes a record's status")


class ProtocolFault(model.MatchTable):
    """A match table whose entry index matches either protocol always or never."""

    def __init__(self, table, index, matches):
        self.entries = table.entries
        self.index = index
        self.matches = matches

    def lookup(self, protocol, code, vendor):
        action = None
        descend = False
        for number, entry in enumerate(self.entries):
            if not entry.valid or entry.code != code or entry.vendor != vendor:
                continue
            if protocol == PROTOCOL_DIAMETER and entry.protocol == protocol and entry.descend:
                descend = True
            same = self.matches if number == self.index else entry.protocol == protocol
            if same and action is None:
                action = entry.action
        return (action or ACTION_NONE), descend


def configured_match(case):
    configured = model.SliceModel()
    for address, data in case.config:
        configured.register_write(address, data)
    return configured.match


def shown_summaries(reference):
    """Summaries without their status bits, as the records show them."""
    mask = (1 << 125) - 1
    shown = set()
    for record in reference.records:
        shown.add((record.value >> 131) & mask)
        shown.add((record.value >> 3) & mask)
    return shown


def sweep_visible(case, reference):
    """A sweep entry that matched its other protocol, or not its own, changes a record."""
    table = configured_match(case)
    shown = shown_summaries(reference)
    for index, _, code, vendor, _, _ in case.sweep:
        for matches in (False, True):
            fault = ProtocolFault(table, index, matches)
            changed = False
            for result in reference.messages:
                decoded = result.decoded
                if decoded.malformed or (decoded.summary >> 3) not in shown:
                    continue
                if not any(visit.code == code and visit.vendor == vendor for visit in decoded.visits):
                    continue
                if model.decode(result.data, result.meta, fault).summary != decoded.summary:
                    changed = True
                    break
            if not changed:
                raise AssertionError(f"{case.name}: entry {index} matching "
                                     f"{'both protocols' if matches else 'neither protocol'} changes no record")


class SkipVendorFault(model.MatchTable):
    """A match table that sees the wrong vendor for a RADIUS item after a sub-attribute.

    With stays set, a sub-attribute that follows another in its
    Vendor-Specific attribute is looked up with vendor 0. Otherwise the
    attribute right after a Vendor-Specific attribute is looked up with its
    vendor. The lookups come in the order of the visits of the clean decode."""

    def __init__(self, table, visits, stays):
        self.entries = table.entries
        self.visits = visits
        self.stays = stays
        self.count = 0

    def lookup(self, protocol, code, vendor):
        number = self.count
        self.count += 1
        if protocol == PROTOCOL_RADIUS and number > 0 and self.visits[number - 1].depth == 1:
            if self.stays and self.visits[number].depth == 1:
                vendor = 0
            elif not self.stays and self.visits[number].depth == 0:
                vendor = self.visits[number - 1].vendor
        return super().lookup(protocol, code, vendor)


def skip_vendor_visible(case, reference):
    """A RADIUS item stepped onto with the wrong vendor changes a record, inside a
    Vendor-Specific attribute and right after one."""
    table = configured_match(case)
    shown = shown_summaries(reference)
    for stays in (True, False):
        changed = False
        for result in reference.messages:
            decoded = result.decoded
            if decoded.malformed or decoded.protocol != PROTOCOL_RADIUS or (decoded.summary >> 3) not in shown:
                continue
            fault = SkipVendorFault(table, decoded.visits, stays)
            if model.decode(result.data, result.meta, fault).summary != decoded.summary:
                changed = True
                break
        if not changed:
            wrong = "vendor 0 on a later sub-attribute" if stays else "the vendor of the attribute before"
            raise AssertionError(f"{case.name}: {wrong} changes no record")


def walker_cost(result, beats):
    if result.decoded.malformed:
        return beats
    return max(beats, len(result.decoded.visits) + 1)


def message_beats(result):
    return max(1, (len(result.data) + 15) // 16)


def estimate(case, beats, reference):
    """Core cycles of the run and the walker backlog in cycles."""
    idle = sum(beat.idle for beat in beats)
    settle = sum(phase.settle for phase in case.phases)
    backlog = 0
    worst = 0
    walker = 0
    for result in reference.messages:
        count = message_beats(result)
        cost = walker_cost(result, count)
        walker += cost
        backlog = max(0, backlog + cost - count)
        worst = max(worst, backlog)
    cycles = max(len(beats), walker) + idle + settle + 256 + 300 * len(case.phases)
    return cycles, worst


def validate(case, beats, reference):
    for result in reference.messages:
        if message_beats(result) > 4096:
            raise AssertionError(f"{case.name}: message of {message_beats(result)} beats")
    for beat in beats:
        if beat.idle > 255:
            raise AssertionError(f"{case.name}: idle count above 255")
    for phase in case.phases:
        if phase.settle > 0xFFFF:
            raise AssertionError(f"{case.name}: settle above 65535")

    sweep_visible(case, reference)
    if case.sweep:
        skip_vendor_visible(case, reference)
    if case.empty_phases and any(reference.phase_occupancy):
        raise AssertionError(f"{case.name}: a phase leaves requests in the table")
    schedule_free(case, beats, reference)

    # One spare cycle a message beside its headers, because the walker reads at most one
    # beat a cycle and so never catches up on a message with more headers than beats.
    if case.sustained:
        for result in reference.messages:
            if len(result.decoded.visits) + 2 > message_beats(result):
                raise AssertionError(f"{case.name}: a message has too many headers for the full beat rate")


def expired_at_phase_starts(case, beats):
    """Requests a long settle must retire, per phase."""
    counts = []
    traced = model.SliceModel(schedule=model.LazyScan())
    for address, data in case.config:
        traced.register_write(address, data)
    original = traced.start_phase

    def start(number):
        stamp = model.age_stamp(traced.phases[number].timestamp)
        counts.append(sum(traced.table.expired(way, stamp) for ways in traced.table.sets for way in ways))
        original(number)

    traced.start_phase = start
    traced.run(beats, case.phases, model.break_writes(case.phase_writes))
    return counts


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in values)


def write_file(path, values, digits):
    path.write_text(HEADER + "\n" + hex_lines(values, digits))


def check_settles(case, beats, reference):
    """A long settle holds a whole sweep, and a racing phase drains before the timestamp moves."""
    scan = reference.scan_enable
    phases = case.phases
    for number, count in enumerate(expired_at_phase_starts(case, beats)):
        if phases[number].settle >= model.SWEEP_SETTLE and count + 256 > 1000:
            raise AssertionError(f"{case.name}: {count} expired requests exceed one settle")
        if not scan or not count or phases[number].settle >= model.SWEEP_SETTLE or number + 1 == len(phases):
            continue
        following = phases[number + 1]
        if following.timestamp != phases[number].timestamp or following.settle < model.SWEEP_SETTLE:
            raise AssertionError(f"{case.name}: phase {number} races the scan and has no drain phase")


def write_case(case, directory):
    beats = case_beats(case)
    reference = replay(case, beats)
    validate(case, beats, reference)
    check_settles(case, beats, reference)

    directory.mkdir(parents=True, exist_ok=True)
    records = [record.encode() for record in reference.records]
    counters = [reference.counters[name] for name in COUNTER_NAMES]
    write_file(directory / "counts.hex", [len(beats), len(records), len(case.phases), len(case.config)], 8)
    write_file(directory / "config.hex", [(address << 32) | data for address, data in case.config], 11)
    write_file(directory / "beats.hex", [beat.encode() for beat in beats], 44)
    write_file(directory / "phases.hex", [phase.encode() for phase in case.phases], 12)
    write_file(directory / "records.hex", records, 65)
    write_file(directory / "counters.hex", counters, 8)
    write_file(directory / "phase_records.hex", reference.phase_first_record, 8)
    phase_counters = []
    for increments in reference.phase_counters:
        phase_counters.extend(increments[name] for name in COUNTER_NAMES)
    write_file(directory / "phase_counters.hex", phase_counters, 8)

    if case.updates is not None:
        alternative = replay(case, beats, config=case.alternative_config)
        update_free(case, reference, alternative)
        write_file(directory / "alternatives.hex", [record.encode() for record in alternative.records], 65)
        writes = [(address << 32) | data for address, data in case.updates]
        write_file(directory / "updates.hex", writes + [UPDATE_END], 11)

    if case.stretch is not None:
        lines = case.stretch.encode()
        if case.cut_stretch is not None:
            lines += case.cut_stretch.encode()
        write_file(directory / "stretch.hex", lines, 8)

    if case.phase_writes:
        check_toggles(case)
        check_held(case, reference)
        write_file(directory / "phase_writes.hex", [model.encode_phase_write(*line) for line in case.phase_writes],
                   16)
        if toggle_phases(case):
            write_file(directory / "drops.hex", drop_lines(case, beats, reference), 8)

    cycles, backlog = estimate(case, beats, reference)
    return {
        "name": case.name,
        "beats": len(beats),
        "messages": len(reference.messages),
        "malformed": reference.counters["malformed"],
        "records": len(records),
        "order_free": sum(record.order_free for record in reference.records),
        "phases": len(case.phases),
        "writes": len(case.config),
        "cycles": cycles,
        "backlog": backlog,
    }


def generate(root):
    summaries = []
    for run in RUNS:
        case = run()
        summaries.append(write_case(case, root / case.name))
    for summary in summaries:
        errors = model.check_case(root / summary["name"])
        if errors:
            raise AssertionError(f"{summary['name']}: {'; '.join(errors)}")
    return summaries


def differences(left, right):
    found = []
    comparison = filecmp.dircmp(left, right)
    stack = [comparison]
    while stack:
        current = stack.pop()
        found.extend(f"{current.left}/{name} only in one tree" for name in current.left_only + current.right_only)
        for name in current.common_files:
            if not filecmp.cmp(Path(current.left) / name, Path(current.right) / name, shallow=False):
                found.append(f"{current.left}/{name} differs")
        stack.extend(current.subdirs.values())
    return sorted(found)


def print_summary(summaries):
    print(f"{'run':<14}{'beats':>8}{'messages':>10}{'malformed':>11}{'records':>9}{'free':>6}"
          f"{'phases':>8}{'writes':>8}{'cycles':>9}{'backlog':>9}")
    for item in summaries:
        print(f"{item['name']:<14}{item['beats']:>8}{item['messages']:>10}{item['malformed']:>11}"
              f"{item['records']:>9}{item['order_free']:>6}{item['phases']:>8}{item['writes']:>8}"
              f"{item['cycles']:>9}{item['backlog']:>9}")
    print(f"{'total':<14}{sum(item['beats'] for item in summaries):>8}"
          f"{'':>38}{sum(item['cycles'] for item in summaries):>25}")


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the bench cases of the AVP slice.")
    parser.add_argument("--check", action="store_true", help="fail when tests/cases differs from a fresh run")
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args(arguments)

    if options.check:
        with tempfile.TemporaryDirectory() as scratch:
            fresh = Path(scratch) / "cases"
            summaries = generate(fresh)
            if not CASES.is_dir():
                print(f"{CASES} is missing")
                return 1
            found = differences(CASES, fresh)
            for line in found:
                print(line.replace(str(fresh), str(CASES)))
            if found:
                print("tests/cases is out of date: run python3 model/gen_cases.py")
                return 1
        if not options.quiet:
            print_summary(summaries)
        print("tests/cases matches the generator")
        return 0

    names = [run.__name__ for run in RUNS]
    for directory in CASES.glob("*"):
        if directory.is_dir() and directory.name in names:
            shutil.rmtree(directory)
    summaries = generate(CASES)
    if not options.quiet:
        print_summary(summaries)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

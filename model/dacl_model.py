"""Functional reference model of Pewsey-DACL, as seen at its ports and registers."""

from dataclasses import dataclass
from functools import lru_cache
from typing import NamedTuple

SLICES = 4
ROWS = 64
BLOCKS = 64
PORTS = 64
TABLES = 2
BUCKETS = 256
WAYS = 4

MASK32 = 0xFFFF_FFFF
COUNTER_MAX = 0xFFFF

# Register map
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_PARITY_ERRORS = 0x0002
ADDR_ECC_CORRECTED = 0x0003
ADDR_ECC_UNCORRECTABLE = 0x0004
ADDR_ECC_INJECT = 0x0005
ADDR_DEFAULT_ACTION = 0x0100
ADDR_DESCRIPTOR = 0x0200
ADDR_SESSION = 0x1000
ADDR_RULE = 0x8000

COUNTER_ADDRESSES = (ADDR_PARITY_ERRORS, ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE)
ID_VALUE = 0x4441_0100
ECC_INJECT_BITS = 0x01FF_01FF

# Lookup request fields: name, lsb, width
REQUEST_FIELDS = (
    ("mac", 0, 48),
    ("vlan", 48, 12),
    ("port", 60, 6),
    ("src", 66, 32),
    ("dst", 98, 32),
    ("protocol", 130, 8),
    ("sport", 138, 16),
    ("dport", 154, 16),
    ("dscp", 170, 6),
    ("tag", 176, 8),
)

# Rule fields: name, lsb, width
RULE_FIELDS = (
    ("src_value", 0, 32),
    ("src_mask", 32, 32),
    ("dst_value", 64, 32),
    ("dst_mask", 96, 32),
    ("protocol_value", 128, 8),
    ("protocol_mask", 136, 8),
    ("dscp_value", 144, 6),
    ("dscp_mask", 150, 6),
    ("sport_low", 156, 16),
    ("sport_high", 172, 16),
    ("dport_low", 188, 16),
    ("dport_high", 204, 16),
    ("action", 220, 8),
)
RULE_BITS = 228

# Session way
WAY_VALID = 1
WAY_TAG_LSB = 1
WAY_POINTER_LSB = 53
WAY_PARITY_BIT = 59
WAY_DEFINED = (1 << 60) - 1

KEY_BITS = 60
TAG_BITS = 52


class ModelError(Exception):
    pass


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def make_request(**values):
    request = 0
    for name, lsb, width in REQUEST_FIELDS:
        request |= (values.get(name, 0) & ((1 << width) - 1)) << lsb
    return request


def request_fields(request):
    return {name: field(request, lsb, width) for name, lsb, width in REQUEST_FIELDS}


# Session hash

def rotate_left(byte, count):
    count %= 8
    return (byte << count | byte >> (8 - count)) & 0xFF


def session_key(mac, vlan):
    return (vlan & 0xFFF) << 48 | (mac & 0xFFFF_FFFF_FFFF)


def session_tag(key):
    return key >> 8


def session_hash(tag, table):
    """XOR of the seven tag bytes, the last one holding four bits. Table 1 rotates byte q left by q + 1."""
    value = 0
    for byte_index in range(7):
        byte = (tag >> (8 * byte_index)) & 0xFF
        value ^= byte if table == 0 else rotate_left(byte, byte_index + 1)
    return value


def session_bucket(key, table):
    return (key & 0xFF) ^ session_hash(session_tag(key), table)


def parity(value):
    return bin(value).count("1") & 1


def make_way(key, pointer, valid=True, bad_parity=False):
    way = int(valid) | session_tag(key) << WAY_TAG_LSB | (pointer & 0x3F) << WAY_POINTER_LSB
    way |= (parity(way) ^ int(bad_parity)) << WAY_PARITY_BIT
    return way


# Rules

@dataclass
class Rule:
    src_value: int = 0
    src_mask: int = 0
    dst_value: int = 0
    dst_mask: int = 0
    protocol_value: int = 0
    protocol_mask: int = 0
    dscp_value: int = 0
    dscp_mask: int = 0
    sport_low: int = 0
    sport_high: int = 0xFFFF
    dport_low: int = 0
    dport_high: int = 0xFFFF
    action: int = 0

    def pack(self):
        bits = 0
        for name, lsb, width in RULE_FIELDS:
            bits |= (getattr(self, name) & ((1 << width) - 1)) << lsb
        return bits

    @classmethod
    def unpack(cls, bits):
        return cls(**{name: field(bits, lsb, width) for name, lsb, width in RULE_FIELDS})

    def matches(self, packet):
        if (packet["src"] ^ self.src_value) & self.src_mask:
            return False
        if (packet["dst"] ^ self.dst_value) & self.dst_mask:
            return False
        if (packet["protocol"] ^ self.protocol_value) & self.protocol_mask:
            return False
        if (packet["dscp"] ^ self.dscp_value) & self.dscp_mask:
            return False
        if not self.sport_low <= packet["sport"] <= self.sport_high:
            return False
        return self.dport_low <= packet["dport"] <= self.dport_high


# SEC-DED (64,57)

CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = tuple(position for position in range(3, 64) if position & (position - 1))
CODE_DATA_BITS = 57
CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


def encode_codeword(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        word |= ((data >> index) & 1) << position
    for check in CHECK_POSITIONS:
        bit = 0
        for position in range(1, 64):
            if position != check and position & check:
                bit ^= (word >> position) & 1
        word |= bit << check
    word |= parity(word >> 1)
    return word


def decode_codeword(word):
    syndrome = 0
    for position in range(1, 64):
        if (word >> position) & 1:
            syndrome ^= position
    overall = parity(word)
    status = CLEAN
    if overall:
        word ^= 1 << syndrome
        status = CORRECTED
    elif syndrome:
        status = UNCORRECTABLE
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        data |= ((word >> position) & 1) << index
    return data, status


def encode_rule(bits):
    word = 0
    for code in range(4):
        data = field(bits, CODE_DATA_BITS * code, CODE_DATA_BITS)
        word |= encode_codeword(data) << (64 * code)
    return word


@lru_cache(maxsize=None)
def decode_rule(word):
    """Returns the corrected rule bits, corrected and uncorrectable."""
    bits = 0
    corrected = False
    uncorrectable = False
    for code in range(4):
        data, status = decode_codeword(field(word, 64 * code, 64))
        bits |= data << (CODE_DATA_BITS * code)
        corrected |= status == CORRECTED
        uncorrectable |= status == UNCORRECTABLE
    return bits, corrected, uncorrectable


class Outcome(NamedTuple):
    result: int
    rows: int
    length: int
    parity_error: bool
    corrected: bool
    uncorrectable: bool


class DaclModel:
    """One object per engine. Register accesses and lookups take effect one at a time, in call order."""

    def __init__(self, lanes=4):
        if lanes not in (3, 4, 5):
            raise ModelError(f"LANES {lanes} is outside 3 to 5")
        self.lanes = lanes
        self.row_rules = SLICES * lanes

        # Kept through a core reset, unknown at power-up
        self.banks = {}
        self.rule_staging = [[None] * 7 for _ in range(SLICES)]
        self.session_staging = None
        self.inject_positions = None

        self.reset_core()

    # Reset and the clear sweep

    def reset_core(self):
        self.ways = [[[0] * WAYS for _ in range(BUCKETS)] for _ in range(TABLES)]
        self.way_known = [[[WAY_VALID] * WAYS for _ in range(BUCKETS)] for _ in range(TABLES)]
        self.descriptors = [[0, 0, 0] for _ in range(BLOCKS)]
        self.default_actions = [0] * PORTS
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.inject_enables = 0
        self.inject_known = False
        self.refused = 0

    # Placement

    def rows(self, length):
        return -(-length // self.row_rules)

    def place(self, base, index):
        row = base + index // self.row_rules
        slice_index = (index // self.lanes) % SLICES
        lane = index % self.lanes
        return slice_index, lane, row

    def descriptor_fits(self, base, length):
        return length <= 64 and base + self.rows(length) <= ROWS

    # Register access

    def write(self, address, data):
        address &= 0xFFFF
        data &= MASK32
        if address in COUNTER_ADDRESSES:
            self.counters[address] = 0
        elif address == ADDR_ECC_INJECT:
            self.inject_positions = (data & 0xFF, (data >> 16) & 0xFF)
            self.inject_enables = data & 0x0100_0100
            self.inject_known = True
        elif ADDR_DEFAULT_ACTION <= address < ADDR_DEFAULT_ACTION + PORTS:
            self.default_actions[address - ADDR_DEFAULT_ACTION] = data & 0xFF
        elif ADDR_DESCRIPTOR <= address < ADDR_DESCRIPTOR + BLOCKS:
            self._write_descriptor(address - ADDR_DESCRIPTOR, data & 0x3F, (data >> 8) & 0x7F)
        elif ADDR_SESSION <= address < ADDR_SESSION + 0x1000:
            self._write_session(address - ADDR_SESSION, data)
        elif address >= ADDR_RULE:
            self._write_rule(address - ADDR_RULE, data)

    def read(self, address):
        """Returns the read data and the mask of bits whose value the specification defines."""
        address &= 0xFFFF
        if address == ADDR_ID:
            return ID_VALUE | self.lanes, MASK32
        if address == ADDR_STATUS:
            return 1 | self.refused << 1, MASK32
        if address in COUNTER_ADDRESSES:
            return self.counters[address], MASK32
        if address == ADDR_ECC_INJECT:
            # The bit positions are data and need not survive a core reset
            if not self.inject_known:
                return self.inject_enables, 0x0100_0100
            first, second = self.inject_positions
            return first | second << 16 | self.inject_enables, MASK32
        if ADDR_DEFAULT_ACTION <= address < ADDR_DEFAULT_ACTION + PORTS:
            return self.default_actions[address - ADDR_DEFAULT_ACTION], MASK32
        if ADDR_DESCRIPTOR <= address < ADDR_DESCRIPTOR + BLOCKS:
            base, length, generation = self.descriptors[address - ADDR_DESCRIPTOR]
            return base | length << 8 | generation << 16, MASK32
        if ADDR_SESSION <= address < ADDR_SESSION + 0x1000:
            return self._read_session(address - ADDR_SESSION)
        if address >= ADDR_RULE:
            return self._read_rule(address - ADDR_RULE)
        return 0, MASK32

    def _write_descriptor(self, block, base, length):
        if not self.descriptor_fits(base, length):
            self.refused = 1
            return
        self.refused = 0
        generation = (self.descriptors[block][2] + 1) % 16
        self.descriptors[block] = [base, length, generation]

    @staticmethod
    def _session_place(offset):
        return offset >> 11, (offset >> 3) & 0xFF, (offset >> 1) & 3, offset & 1

    def _write_session(self, offset, data):
        table, bucket, way, half = self._session_place(offset)
        if half == 0:
            self.session_staging = data
            return
        known = 0xFFFF_FFFF << 32
        low = 0
        if self.session_staging is not None:
            known |= MASK32
            low = self.session_staging
        self.ways[table][bucket][way] = data << 32 | low
        self.way_known[table][bucket][way] = known

    def _read_session(self, offset):
        table, bucket, way, half = self._session_place(offset)
        value = self.ways[table][bucket][way] & WAY_DEFINED
        known = self.way_known[table][bucket][way] & WAY_DEFINED
        return field(value, 32 * half, 32), field(known, 32 * half, 32)

    @staticmethod
    def _rule_place(offset):
        return offset >> 13, (offset >> 10) & 7, (offset >> 4) & 0x3F, offset & 0xF

    def _write_rule(self, offset, data):
        slice_index, lane, row, word = self._rule_place(offset)
        if lane >= self.lanes or word > 7:
            return
        staging = self.rule_staging[slice_index]
        if word < 7:
            staging[word] = data
            return
        if None in staging:
            self.banks[(slice_index, lane, row)] = None
            return
        bits = (data & 0xF) << 224
        for index, value in enumerate(staging):
            bits |= value << (32 * index)
        stored = encode_rule(bits)
        first, second = self.inject_positions or (0, 0)
        if self.inject_enables & 0x100:
            stored ^= 1 << first
        if self.inject_enables & 0x0100_0000:
            stored ^= 1 << second
        self.banks[(slice_index, lane, row)] = stored

    def _read_rule(self, offset):
        slice_index, lane, row, word = self._rule_place(offset)
        if lane >= self.lanes or word > 7:
            return 0, MASK32
        stored = self.banks.get((slice_index, lane, row))
        if stored is None:
            return 0, 0
        bits, corrected, uncorrectable = decode_rule(stored)
        if word < 7:
            return field(bits, 32 * word, 32), 0 if uncorrectable else MASK32
        value = field(bits, 224, 4) | corrected << 30 | uncorrectable << 31
        # A failed rule defines only its flag, not its data or the corrected flag
        return value, 0xBFFF_FFF0 if uncorrectable else MASK32

    # Lookup

    def lookup(self, request):
        """Returns the outcome of one lookup without changing any state."""
        packet = request_fields(request)
        key = session_key(packet["mac"], packet["vlan"])
        tag = session_tag(key)
        default = self.default_actions[packet["port"]]

        hit_pointer = None
        parity_error = False
        for table in range(TABLES):
            bucket = session_bucket(key, table)
            for way in range(WAYS):
                value = self.ways[table][bucket][way]
                known = self.way_known[table][bucket][way]
                if known & WAY_DEFINED != WAY_DEFINED:
                    if value & WAY_VALID:
                        raise ModelError(f"lookup reads way {table}/{bucket}/{way}, which is partly unwritten")
                    continue
                good = parity(value & WAY_DEFINED) == 0
                parity_error |= not good
                valid = value & WAY_VALID
                if hit_pointer is None and valid and good and field(value, WAY_TAG_LSB, 52) == tag:
                    hit_pointer = field(value, WAY_POINTER_LSB, 6)

        result = packet["tag"]
        if hit_pointer is None:
            result |= default << 8
            return Outcome(result, 1, 0xFF, parity_error, False, False)

        base, length, _ = self.descriptors[hit_pointer]
        corrected = False
        first = None
        first_failed = False
        for index in range(length):
            stored = self.banks.get(self.place(base, index))
            if stored is None:
                raise ModelError(f"lookup reads rule {index} of block {hit_pointer}, which was never written")
            bits, single, failed = decode_rule(stored)
            corrected |= single
            if first is None and (failed or Rule.unpack(bits).matches(packet)):
                first = index
                first_failed = failed
                first_action = field(bits, 220, 8)

        result |= hit_pointer << 16 | 1 << 28 | int(corrected) << 30
        if first is None or first_failed:
            result |= default << 8
        else:
            result |= first_action << 8 | 1 << 29
        if first is not None:
            result |= first << 22 | int(first_failed) << 31
        return Outcome(result, max(1, self.rows(length)), length, parity_error, corrected, first_failed)

    def count(self, outcome):
        flags = (
            (ADDR_PARITY_ERRORS, outcome.parity_error),
            (ADDR_ECC_CORRECTED, outcome.corrected),
            (ADDR_ECC_UNCORRECTABLE, outcome.uncorrectable),
        )
        for address, flag in flags:
            if flag:
                self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    def lookup_and_count(self, request):
        outcome = self.lookup(request)
        self.count(outcome)
        return outcome


# What software writes

def session_address(table, bucket, way, half):
    return ADDR_SESSION + table * 0x800 + bucket * 8 + way * 2 + half


def rule_address(slice_index, lane, row, word):
    return ADDR_RULE + slice_index * 0x2000 + lane * 0x400 + row * 0x10 + word


def way_writes(table, bucket, way, value):
    return [
        (session_address(table, bucket, way, 0), value & MASK32),
        (session_address(table, bucket, way, 1), value >> 32),
    ]


def choose_place(model, key):
    """The d-left choice: the table whose bucket holds fewer valid ways (table 0 on a tie), then its first free way."""
    loads = []
    for table in range(TABLES):
        bucket = session_bucket(key, table)
        loads.append(sum(model.ways[table][bucket][way] & WAY_VALID for way in range(WAYS)))
    table = 0 if loads[0] <= loads[1] else 1
    bucket = session_bucket(key, table)
    for way in range(WAYS):
        if not model.ways[table][bucket][way] & WAY_VALID:
            return table, bucket, way
    return None


def install_host(model, key, pointer, place=None, bad_parity=False):
    if place is None:
        place = choose_place(model, key)
        if place is None:
            raise ModelError(f"no free way for key {key:#x}")
    table, bucket, way = place
    return way_writes(table, bucket, way, make_way(key, pointer, bad_parity=bad_parity))


def rule_writes(model, slice_index, lane, row, rule, skip_staged=False):
    """The eight words of one rule, word 7 last. With skip_staged, words that the slice's staging register already
    holds are left out."""
    bits = rule.pack() if isinstance(rule, Rule) else rule
    writes = []
    for word in range(7):
        value = field(bits, 32 * word, 32)
        if skip_staged and model.rule_staging[slice_index][word] == value:
            continue
        writes.append((rule_address(slice_index, lane, row, word), value))
    writes.append((rule_address(slice_index, lane, row, 7), field(bits, 224, 4)))
    return writes


def descriptor_write(block, base, length):
    return ADDR_DESCRIPTOR + block, (base & 0x3F) | (length & 0x7F) << 8

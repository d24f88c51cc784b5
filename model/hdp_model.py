import copy
from dataclasses import dataclass, field

# CRC-32C

CRC_POLY = 0x82F63B78


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ CRC_POLY if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


# CONSTANTS

CR = 0x0D
LF = 0x0A
SP = 0x20
HTAB = 0x09
COLON = 0x3A
COMMA = 0x2C

START, HEADER, BODY, CHUNK_SIZE, CHUNK_DATA, CHUNK_END, TRAILER, OPAQUE = range(8)
PHASE_NAMES = ["START", "HEADER", "BODY", "CHUNK_SIZE", "CHUNK_DATA", "CHUNK_END", "TRAILER", "OPAQUE"]

LINE_START, NAME, VALUE = range(3)

FIELD_OTHER, FIELD_CL, FIELD_TE, FIELD_HOST = range(4)
FRAMING_NAMES = {b"content-length": FIELD_CL, b"transfer-encoding": FIELD_TE, b"host": FIELD_HOST}
DESCRIPTOR_BANK = {FIELD_CL: 0, FIELD_TE: 1, FIELD_HOST: 2}

HIT, MISS, TAG_HIT, LONG, EMPTY = range(5)
STATUS_NAMES = ["HIT", "MISS", "TAG_HIT", "LONG", "EMPTY"]

KIND_HOST, KIND_CL, KIND_TE = range(3)

CL_DIGITS, CL_TRAIL, CL_BAD, CL_NONE = range(4)

RESULT_OK, RESULT_FULL, RESULT_DUPLICATE, RESULT_RESERVED = range(4)

REG_ID = 0x0000
REG_CONFIG = 0x0004
REG_STATUS = 0x0008
REG_NAME0 = 0x0010
REG_LOAD_HASH = 0x0030
REG_LOAD_INFO = 0x0034
REG_LOAD_CMD = 0x0038
REG_LOAD_RESULT = 0x003C
REG_DESC_CL = 0x0040
REG_DESC_TE = 0x0044
REG_DESC_HOST = 0x0048
REG_FLOW_CLEAR = 0x0050

ID_VALUE = 0x48445001

COUNTERS = [
    (0x0100, "BEATS"),
    (0x0104, "RECORDS"),
    (0x0108, "HITS"),
    (0x010C, "MISSES"),
    (0x0110, "TAG_HITS"),
    (0x0114, "LONG_NAMES"),
    (0x0118, "MALFORMED_LINES"),
    (0x011C, "CONFLICT_STALLS"),
    (0x0120, "PASS_STALLS"),
    (0x0124, "WAIT_STALLS"),
    (0x0128, "OUTPUT_STALLS"),
    (0x012C, "PROTOCOL_ERRORS"),
    (0x0130, "OPAQUE_EVENTS"),
    (0x0134, "LOADER_REFUSALS"),
]
COUNTER_ADDRESS = {name: address for address, name in COUNTERS}
STALL_COUNTERS = ("CONFLICT_STALLS", "PASS_STALLS", "WAIT_STALLS", "OUTPUT_STALLS")

REC_FIFO_DEPTH = 32
VAL_FIFO_DEPTH_PER_SLOT = 16
COUNT_WAIT = 4
LOADER_PATIENCE = 32


def lower(byte):
    return byte + 0x20 if 0x41 <= byte <= 0x5A else byte


def is_hex(byte):
    return 0x30 <= byte <= 0x39 or 0x61 <= byte <= 0x66


def hex_value(byte):
    return byte - 0x30 if byte <= 0x39 else byte - 0x61 + 10


# STATUS LINE

STATUS_PATTERN = b"HTTP/d.d ddd "
STATUS_LENGTH = len(STATUS_PATTERN)


def status_kind(line):
    """Bodiless and 101 flags from a start line's first 13 bytes, both False unless they form a status line."""
    if len(line) < STATUS_LENGTH:
        return False, False
    for byte, want in zip(line, STATUS_PATTERN):
        if want == ord("d"):
            if not 0x30 <= byte <= 0x39:
                return False, False
        elif byte != want:
            return False, False
    code = int(line[9:12])
    bodiless = (100 <= code <= 199 and code != 101) or code in (204, 304)
    return bodiless, code == 101


def pack_record(flow, line, status, handler, length_field):
    return (flow << 25) | (line << 18) | (status << 15) | (handler << 5) | length_field


def unpack_record(record):
    return {
        "flow": record >> 25,
        "line": (record >> 18) & 0x7F,
        "status": (record >> 15) & 0x7,
        "handler": (record >> 5) & 0x3FF,
        "length_field": record & 0x1F,
    }


# DICTIONARY AND NAME STORE

class Dictionary:
    def __init__(self):
        self.banks = [[0] * 256 for _ in range(8)]
        for bank in range(3):
            self.banks[bank][255] = 1
        self.store = [[bytes(16)] * 256 for _ in range(4)]

    @staticmethod
    def place(hash_value):
        return hash_value & 7, (hash_value >> 3) & 0xFF, (hash_value >> 11) & 0xFF

    def ways(self, bank, row):
        word = self.banks[bank][row]
        return [word & 0xFFFFFFFF, word >> 32]

    def insert(self, hash_value, length, store_row, handler, name_bytes):
        bank, row, tag = self.place(hash_value)
        if bank <= 2 and row == 255:
            return RESULT_RESERVED
        ways = self.ways(bank, row)
        valid = [way >> 31 for way in ways]
        if all(valid):
            return RESULT_FULL
        for way in ways:
            if way >> 31 and ((way >> 23) & 0xFF) == tag and ((way >> 18) & 0x1F) == length - 1:
                return RESULT_DUPLICATE
        macro = hash_value & 3
        self.store[macro][store_row] = bytes(name_bytes[0:16])
        if length > 16:
            self.store[(macro + 1) % 4][store_row] = bytes(name_bytes[16:32])
        entry = (1 << 31) | (tag << 23) | ((length - 1) << 18) | (store_row << 10) | handler
        slot = 0 if not valid[0] else 1
        ways[slot] = entry
        self.banks[bank][row] = ways[0] | (ways[1] << 32)
        return RESULT_OK

    def remove(self, hash_value, length):
        bank, row, tag = self.place(hash_value)
        if bank <= 2 and row == 255:
            return RESULT_DUPLICATE
        ways = self.ways(bank, row)
        for slot, way in enumerate(ways):
            if way >> 31 and ((way >> 23) & 0xFF) == tag and ((way >> 18) & 0x1F) == length - 1:
                ways[slot] = way & 0x7FFFFFFF
                self.banks[bank][row] = ways[0] | (ways[1] << 32)
                return RESULT_OK
        return RESULT_DUPLICATE

    def lookup(self, hash_value, name, crossed):
        bank, row, tag = self.place(hash_value)
        length = len(name)
        for way in self.ways(bank, row):
            if not way >> 31 or ((way >> 23) & 0xFF) != tag or ((way >> 18) & 0x1F) != length - 1:
                continue
            handler = way & 0x3FF
            if crossed:
                return TAG_HIT, handler
            store_row = (way >> 10) & 0xFF
            macro = hash_value & 3
            stored = self.store[macro][store_row] + self.store[(macro + 1) % 4][store_row]
            if stored[:length] == bytes(name):
                return HIT, handler
            return MISS, 0
        return MISS, 0

    def descriptor(self, field_kind):
        return self.banks[DESCRIPTOR_BANK[field_kind]][255] & 1


# FLOW STATE

@dataclass
class FlowState:
    phase: int = START
    response: bool = False
    start_bytes: bytes = b""
    status_bytes: bytes = b""
    bodiless: bool = False
    switching: bool = False
    line: int = 0
    sub: int = LINE_START
    name: bytearray = field(default_factory=bytearray)
    name_crossed: bool = False
    field_kind: int = FIELD_OTHER
    field_enabled: bool = False
    field_line: int = 0
    field_id: int = 0
    value_started: bool = False
    cl_state: int = CL_NONE
    cl_digits: int = 0
    cl_value: int = 0
    cl_line_duplicate: bool = False
    te_token: bytearray = field(default_factory=bytearray)
    te_in_token: bool = False
    te_last: bytes = b""
    cl_seen: bool = False
    cl_duplicate: bool = False
    cl_invalid: bool = False
    cl_overflow: bool = False
    cl_count: int = 0
    te_seen: bool = False
    te_chunked: bool = False
    count: int = 0
    count_source: tuple = None
    chunk_digits: int = 0
    chunk_value: int = 0
    chunk_in_digits: bool = True
    trailer_empty: bool = True


# PASSES

@dataclass
class Request:
    kind: str
    bank: int
    macros: frozenset


@dataclass
class Pass:
    beat: int
    index: int
    first_lane: int
    last_lane: int
    start_phase: int
    count_source: tuple
    records: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    items: list = field(default_factory=list)
    rounds: int = 1
    flow: int = 0
    tlast: bool = False

    def record_transfers(self):
        transfers = []
        for position in range(0, len(self.records), 2):
            pair = self.records[position:position + 2]
            if len(pair) == 2:
                transfers.append((0xFF, pair[0] | (pair[1] << 32)))
            else:
                transfers.append((0x0F, pair[0]))
        return transfers


@dataclass
class Beat:
    flow: int
    last: bool
    keep: int
    idle: int
    data: bytes

    def lanes(self):
        count = 0
        while count < 16 and (self.keep >> count) & 1:
            count += 1
        return list(range(count))

    def keep_is_contiguous(self):
        return self.keep & (self.keep + 1) == 0


def arbitration_rounds(requests):
    waiting = list(requests)
    rounds = 0
    while waiting:
        rounds += 1
        banks = set()
        macros = set()
        fetch_served = False
        left = []
        for request in waiting:
            if request.kind == "fetch":
                if fetch_served or request.bank in banks:
                    left.append(request)
                    continue
                fetch_served = True
            elif request.bank in banks or macros & request.macros:
                left.append(request)
                continue
            banks.add(request.bank)
            macros |= request.macros
        waiting = left
    return max(rounds, 1)


# BLOCK

class Block:
    def __init__(self, slots=1):
        if slots not in (1, 2, 3):
            raise ValueError("SLOTS must be 1, 2 or 3")
        self.slots = slots
        self.dictionary = Dictionary()
        self.counters = {name: 0 for _, name in COUNTERS}
        self.name_regs = [0] * 8
        self.load_hash = 0
        self.load_info = 0
        self.load_result = 0
        self.live = {}
        self.saved = {}
        self.clear_marks = set()
        self.cleared_segment = None
        self.field_serial = 0

    # REGISTER PORT

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def loader_name(self):
        data = bytearray()
        for word in self.name_regs:
            data += word.to_bytes(4, "little")
        return bytes(data)

    def reg_write(self, address, data):
        data &= 0xFFFFFFFF
        if address in (REG_ID, REG_CONFIG, REG_STATUS, REG_LOAD_RESULT):
            return 0
        if REG_NAME0 <= address < REG_NAME0 + 32 and address % 4 == 0:
            self.name_regs[(address - REG_NAME0) // 4] = data
            return 0
        if address == REG_LOAD_HASH:
            self.load_hash = data
            return 0
        if address == REG_LOAD_INFO:
            self.load_info = data
            return 0
        if address == REG_LOAD_CMD:
            length = (self.load_info & 0x1F) + 1
            if data == 1:
                store_row = (self.load_info >> 5) & 0xFF
                handler = (self.load_info >> 13) & 0x3FF
                result = self.dictionary.insert(self.load_hash, length, store_row, handler, self.loader_name())
            elif data == 2:
                result = self.dictionary.remove(self.load_hash, length)
            else:
                return 0
            self.load_result = result
            if result != RESULT_OK:
                self.count("LOADER_REFUSALS")
            return 0
        if address in (REG_DESC_CL, REG_DESC_TE, REG_DESC_HOST):
            bank = (address - REG_DESC_CL) // 4
            self.dictionary.banks[bank][255] = data & 1
            return 0
        if address == REG_FLOW_CLEAR:
            self.clear_marks.add(data & 0x7F)
            return 0
        if any(address == counter_address for counter_address, _ in COUNTERS):
            return 0
        return 1

    def reg_read(self, address):
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_CONFIG:
            return self.slots, 0
        if address == REG_STATUS:
            return 1, 0
        if REG_NAME0 <= address < REG_NAME0 + 32 and address % 4 == 0:
            return self.name_regs[(address - REG_NAME0) // 4], 0
        if address == REG_LOAD_HASH:
            return self.load_hash, 0
        if address == REG_LOAD_INFO:
            return self.load_info, 0
        if address == REG_LOAD_RESULT:
            return self.load_result, 0
        if address in (REG_DESC_CL, REG_DESC_TE, REG_DESC_HOST):
            return self.dictionary.banks[(address - REG_DESC_CL) // 4][255] & 1, 0
        for counter_address, name in COUNTERS:
            if address == counter_address:
                return self.counters[name], 0
        return 0, 1

    def load_name(self, name, store_row, handler, hash_value=None, length=None):
        """Loader register writes for one insert, applied here and returned."""
        writes = []
        padded = bytes(name) + bytes(32 - len(name)) if len(name) <= 32 else bytes(name[:32])
        for word in range((min(len(name), 32) + 3) // 4):
            writes.append((REG_NAME0 + 4 * word, int.from_bytes(padded[4 * word:4 * word + 4], "little")))
        if hash_value is None:
            hash_value = crc32c(name)
        if length is None:
            length = len(name)
        writes.append((REG_LOAD_HASH, hash_value))
        writes.append((REG_LOAD_INFO, ((length - 1) & 0x1F) | (store_row << 5) | (handler << 13)))
        writes.append((REG_LOAD_CMD, 1))
        for address, data in writes:
            self.reg_write(address, data)
        return writes

    # PARSE

    def state(self, flow):
        if flow not in self.live:
            self.live[flow] = FlowState()
            self.saved[flow] = FlowState()
        return self.live[flow]

    def parse(self, beats, events=None):
        """Parse every beat into passes; events maps a beat index to register writes applied before it."""
        events = events or {}
        all_passes = []
        self.records = []
        self.values = []
        previous = None
        for beat_index, beat in enumerate(beats):
            for address, data in events.get(beat_index, []):
                self.reg_write(address, data)
            self.count("BEATS")
            if not beat.keep_is_contiguous():
                self.count("PROTOCOL_ERRORS")
            flow = beat.flow
            starts_segment = previous is None or previous.last
            if previous is not None and not previous.last and previous.flow != flow:
                self.count("PROTOCOL_ERRORS")
                self.live[previous.flow] = copy.deepcopy(self.saved[previous.flow])
                # the torn segment's clear is used again by the flow's next segment
                if self.cleared_segment == previous.flow:
                    self.clear_marks.add(previous.flow)
                starts_segment = True
            state = self.state(flow)
            if starts_segment:
                self.cleared_segment = None
            if starts_segment and flow in self.clear_marks:
                self.clear_marks.discard(flow)
                self.cleared_segment = flow
                state = FlowState()
                self.live[flow] = state
            passes = self.parse_beat(beat_index, beat, state)
            for item in passes:
                item.flow = flow
                item.tlast = beat.last
                for record in item.records:
                    self.records.append(record)
                self.values.extend(item.items)
            if beat.last:
                if state.sub == NAME and state.phase == HEADER and len(state.name) > 0:
                    state.name_crossed = True
                self.saved[flow] = copy.deepcopy(state)
            all_passes.append(passes)
            previous = beat
        return all_passes

    def parse_beat(self, beat_index, beat, state):
        lanes = beat.lanes()
        events = []
        phase_at = {}
        source_at = {}
        for lane in lanes:
            phase_at[lane] = state.phase
            source_at[lane] = state.count_source
            state.count_source = None
            self.step(state, beat.data[lane], lane, beat_index, beat.flow, events)
        if not lanes:
            return [Pass(beat_index, 0, 0, 0, state.phase, None)]

        # pass cuts
        last_valid = lanes[-1]
        name_end_lanes = [lane for lane, kind, _ in events if kind == "name_end"]
        hard_cuts = sorted({lane for lane, kind, _ in events if kind == "cut" and lane != last_valid})
        cuts = []
        first = lanes[0]
        while True:
            end = next((lane for lane in hard_cuts if lane >= first), last_valid)
            ends = [lane for lane in name_end_lanes if first <= lane <= end]
            if len(ends) > self.slots:
                end = ends[self.slots - 1]
            if end == last_valid:
                break
            cuts.append(end)
            first = min(lane for lane in lanes if lane > end)
        bounds = []
        first = lanes[0]
        for cut in cuts:
            bounds.append((first, cut))
            first = min(lane for lane in lanes if lane > cut)
        bounds.append((first, last_valid))

        passes = []
        for index, (first, last) in enumerate(bounds):
            item = Pass(beat_index, index, first, last, phase_at[first], source_at[first])
            host_items = {}
            for lane, kind, payload in events:
                if not first <= lane <= last:
                    continue
                if kind == "name_end":
                    record, requests = self.resolve(payload)
                    item.records.append(record)
                    item.requests.extend(requests)
                elif kind == "item":
                    item.items.append(payload)
                elif kind in ("host_byte", "host_end"):
                    field_id, line, flow = payload[0], payload[1], payload[2]
                    if field_id not in host_items:
                        host_items[field_id] = {"tid": flow, "tuser": KIND_HOST | (line << 2), "tlast": 0,
                                                "keep": 0, "data": bytearray(16)}
                        item.items.append(host_items[field_id])
                    entry = host_items[field_id]
                    if kind == "host_byte":
                        entry["keep"] |= 1 << lane
                        entry["data"][lane] = payload[3]
                    else:
                        entry["tlast"] = 1
            fetches = [request for request in item.requests if request.kind == "fetch"]
            lookups = [request for request in item.requests if request.kind == "lookup"]
            item.requests = fetches + lookups
            item.rounds = arbitration_rounds(item.requests)
            passes.append(item)
        return passes

    def resolve(self, name_end):
        flow, line, name, crossed, field_kind = name_end
        length = len(name)
        requests = []
        if field_kind != FIELD_OTHER:
            requests.append(Request("fetch", DESCRIPTOR_BANK[field_kind], frozenset()))
        if length == 0:
            status, handler, length_field = EMPTY, 0, 0
        elif length > 32:
            status, handler, length_field = LONG, 0, 31
        else:
            hash_value = crc32c(name)
            macros = {hash_value & 3}
            if length > 16:
                macros.add(((hash_value & 3) + 1) % 4)
            requests.append(Request("lookup", hash_value & 7, frozenset(macros)))
            status, handler = self.dictionary.lookup(hash_value, name, crossed)
            length_field = length - 1
        self.count("RECORDS")
        status_counter = {HIT: "HITS", MISS: "MISSES", TAG_HIT: "TAG_HITS", LONG: "LONG_NAMES"}
        if status in status_counter:
            self.count(status_counter[status])
        return pack_record(flow, line, status, handler, length_field), requests

    def new_block(self, state):
        state.line = 0
        state.sub = LINE_START
        state.name = bytearray()
        state.name_crossed = False
        state.cl_seen = False
        state.cl_duplicate = False
        state.cl_invalid = False
        state.cl_overflow = False
        state.cl_count = 0
        state.te_seen = False
        state.te_chunked = False

    def go_opaque(self, state):
        state.phase = OPAQUE
        self.count("OPAQUE_EVENTS")

    def step(self, state, byte, lane, beat_index, flow, events):
        phase = state.phase
        if phase == BODY:
            state.count -= 1
            if state.count == 0:
                state.phase = START
                state.start_bytes = b""
            return
        if phase == CHUNK_DATA:
            state.count -= 1
            if state.count == 0:
                state.phase = CHUNK_END
            return
        if phase == OPAQUE:
            return
        if phase == START and byte != LF and len(state.status_bytes) < STATUS_LENGTH:
            state.status_bytes += bytes([byte])
        if byte == CR and phase in (START, TRAILER):
            if phase == START and len(state.start_bytes) < 2:
                state.start_bytes += bytes([byte])
            return
        if phase == START:
            if byte == LF:
                state.response = state.start_bytes == b"ht"
                state.phase = HEADER
                self.new_block(state)
                state.bodiless, state.switching = status_kind(state.status_bytes)
                state.status_bytes = b""
            elif len(state.start_bytes) < 2:
                state.start_bytes += bytes([lower(byte)])
            return
        if phase == HEADER:
            self.header_byte(state, byte, lane, beat_index, flow, events)
            return
        if phase == CHUNK_SIZE:
            if byte == LF:
                events.append((lane, "cut", None))
                state.count_source = (beat_index, lane)
                if state.chunk_digits == 0 or state.chunk_digits > 12:
                    self.go_opaque(state)
                elif state.chunk_value == 0:
                    state.phase = TRAILER
                    state.trailer_empty = True
                else:
                    state.phase = CHUNK_DATA
                    state.count = state.chunk_value
                state.chunk_digits = 0
                state.chunk_value = 0
                state.chunk_in_digits = True
            elif state.chunk_in_digits and is_hex(lower(byte)):
                state.chunk_digits += 1
                state.chunk_value = state.chunk_value * 16 + hex_value(lower(byte))
            else:
                state.chunk_in_digits = False
            return
        if phase == CHUNK_END:
            if byte == LF:
                state.phase = CHUNK_SIZE
            return
        if phase == TRAILER:
            if byte == LF:
                if state.trailer_empty:
                    state.phase = START
                    state.start_bytes = b""
                state.trailer_empty = True
            else:
                state.trailer_empty = False
            return

    def header_byte(self, state, byte, lane, beat_index, flow, events):
        if state.sub in (LINE_START, NAME):
            if byte == LF:
                if state.sub == LINE_START or all(value == CR for value in state.name):
                    self.header_end(state, lane, beat_index, events)
                else:
                    self.count("MALFORMED_LINES")
                    self.next_line(state)
            elif byte == COLON:
                name = bytes(state.name)
                field_kind = FRAMING_NAMES.get(name, FIELD_OTHER)
                events.append((lane, "name_end", (flow, state.line, name, state.name_crossed, field_kind)))
                state.sub = VALUE
                state.field_kind = field_kind
                state.field_line = state.line
                self.field_serial += 1
                state.field_id = self.field_serial
                state.value_started = False
                state.field_enabled = field_kind != FIELD_OTHER and bool(self.dictionary.descriptor(field_kind))
                if field_kind == FIELD_CL:
                    state.cl_state = CL_NONE
                    state.cl_digits = 0
                    state.cl_value = 0
                    state.cl_line_duplicate = state.cl_seen
                    state.cl_seen = True
                elif field_kind == FIELD_TE:
                    state.te_seen = True
                    state.te_token = bytearray()
                    state.te_in_token = False
                    state.te_last = b""
            else:
                state.sub = NAME
                state.name.append(lower(byte))
            return

        # value bytes
        if byte == CR:
            return
        if byte == LF:
            self.value_end(state, lane, beat_index, flow, events)
            self.next_line(state)
            return
        if not state.value_started:
            if byte in (SP, HTAB):
                return
            state.value_started = True
        kind = state.field_kind
        if kind == FIELD_CL:
            digit = 0x30 <= byte <= 0x39
            if state.cl_state in (CL_NONE, CL_DIGITS) and digit:
                state.cl_state = CL_DIGITS
                state.cl_digits += 1
                state.cl_value = state.cl_value * 10 + byte - 0x30
            elif state.cl_state in (CL_DIGITS, CL_TRAIL) and byte in (SP, HTAB):
                state.cl_state = CL_TRAIL
            else:
                state.cl_state = CL_BAD
        elif kind == FIELD_TE:
            if byte in (COMMA, SP, HTAB):
                if state.te_in_token:
                    state.te_last = bytes(state.te_token)
                state.te_token = bytearray()
                state.te_in_token = False
            else:
                state.te_token.append(lower(byte))
                state.te_in_token = True
        elif kind == FIELD_HOST and state.field_enabled:
            events.append((lane, "host_byte", (state.field_id, state.field_line, flow, lower(byte))))

    def next_line(self, state):
        state.line = min(state.line + 1, 127)
        state.sub = LINE_START
        state.name = bytearray()
        state.name_crossed = False
        state.field_kind = FIELD_OTHER

    def value_end(self, state, lane, beat_index, flow, events):
        kind = state.field_kind
        line = state.field_line
        if kind == FIELD_CL:
            invalid = state.cl_state in (CL_NONE, CL_BAD)
            overflow = state.cl_digits > 15 or state.cl_value >= 1 << 48
            duplicate = state.cl_line_duplicate
            count = 0 if invalid or overflow else state.cl_value
            state.cl_invalid |= invalid
            state.cl_overflow |= overflow
            state.cl_duplicate |= duplicate
            state.cl_count = count
            if state.field_enabled:
                data = count | (overflow << 48) | (duplicate << 49) | (invalid << 50)
                events.append((lane, "item", {"tid": flow, "tuser": KIND_CL | (line << 2), "tlast": 1,
                                              "keep": 0x007F, "data": bytearray(data.to_bytes(16, "little"))}))
        elif kind == FIELD_TE:
            if state.te_in_token:
                state.te_last = bytes(state.te_token)
            state.te_chunked = state.te_last == b"chunked"
            if state.field_enabled:
                events.append((lane, "item", {"tid": flow, "tuser": KIND_TE | (line << 2), "tlast": 1,
                                              "keep": 0x0001,
                                              "data": bytearray(int(state.te_chunked).to_bytes(16, "little"))}))
        elif kind == FIELD_HOST and state.field_enabled:
            events.append((lane, "host_end", (state.field_id, line, flow)))

    def header_end(self, state, lane, beat_index, events):
        if state.response or state.cl_seen or state.te_seen:
            events.append((lane, "cut", None))
            state.count_source = (beat_index, lane)
        # RFC 9112 section 6.3 rule 1 comes before the fields, and a 101 switches the connection to another protocol
        if state.bodiless:
            state.phase = START
            state.start_bytes = b""
        elif state.switching:
            self.go_opaque(state)
        elif state.te_seen and state.te_chunked:
            state.phase = CHUNK_SIZE
            state.chunk_digits = 0
            state.chunk_value = 0
            state.chunk_in_digits = True
        elif state.te_seen:
            self.go_opaque(state)
        elif state.cl_seen and (state.cl_invalid or state.cl_overflow or state.cl_duplicate):
            self.go_opaque(state)
        elif state.cl_seen:
            if state.cl_count == 0:
                state.phase = START
                state.start_bytes = b""
            else:
                state.phase = BODY
                state.count = state.cl_count
        elif not state.response:
            state.phase = START
            state.start_bytes = b""
        else:
            self.go_opaque(state)

    # CYCLE MODEL

    def simulate(self, beats, passes, rec_ready=None, val_ready=None, early_accept=False, fifo_margin=0):
        """Run the cycle model; ready patterns are functions of the cycle (None means always ready).

        fifo_margin shifts the FIFO occupancy seen by the output room check, to find counts that
        depend on the exact cycle in which a transfer enters or leaves a FIFO.
        """
        slots = self.slots
        rec_worst = (slots + 1) // 2
        val_worst = slots + 1
        stalls = {name: 0 for name in STALL_COUNTERS}

        def source_pass(source):
            beat_number, lane = source
            for item in passes[beat_number]:
                if item.first_lane <= lane <= item.last_lane:
                    return item
            raise AssertionError("count source outside its beat")

        emit_time = {}
        enter_time = {}
        pipe = [None] * 12
        p5_left = 0
        s0 = None
        s1 = None
        s1_next = 0
        next_beat = 0
        offer = beats[0].idle if beats else 0
        rec_fifo = 0
        val_fifo = 0
        cycle = 0
        number = len(beats)
        while True:
            # early_accept takes each beat into the skid buffer as soon as it is offered
            if s0 is None and next_beat < number and offer <= cycle:
                s0 = next_beat
                enter_time[s0] = cycle
                next_beat += 1
                if next_beat < number:
                    offer = (offer if early_accept else cycle) + 1 + beats[next_beat].idle
            if s0 is None and s1 is None and next_beat >= number and all(stage is None for stage in pipe) \
                    and rec_fifo == 0 and val_fifo == 0:
                break

            snapshot_pipe = list(pipe)
            leaving = pipe[11]
            moving_s0 = False
            if pipe[5] is not None and p5_left > 1:
                p5_left -= 1
                stalls["CONFLICT_STALLS"] += 1
                for stage in range(11, 6, -1):
                    pipe[stage] = pipe[stage - 1]
                pipe[6] = None
            else:
                for stage in range(11, 2, -1):
                    pipe[stage] = pipe[stage - 1]
                emitted = None
                emitted_last = False
                if s1 is not None:
                    item = passes[s1][s1_next]
                    wait = False
                    if item.count_source is not None:
                        source = source_pass(item.count_source)
                        key = (source.beat, source.index)
                        if key in emit_time and cycle < emit_time[key] + COUNT_WAIT:
                            wait = True
                    in_flight = sum(1 for stage in snapshot_pipe[2:12] if stage is not None) + 1
                    blocked_room = (REC_FIFO_DEPTH - rec_fifo - fifo_margin < in_flight * rec_worst
                                    or VAL_FIFO_DEPTH_PER_SLOT * (slots + 1) - val_fifo - fifo_margin
                                    < in_flight * val_worst)
                    if wait:
                        stalls["WAIT_STALLS"] += 1
                    elif blocked_room:
                        stalls["OUTPUT_STALLS"] += 1
                    else:
                        emitted = item
                        emit_time[(item.beat, item.index)] = cycle
                        if s1_next > 0:
                            stalls["PASS_STALLS"] += 1
                        s1_next += 1
                        emitted_last = s1_next == len(passes[s1])
                pipe[2] = emitted
                if pipe[5] is not None:
                    p5_left = pipe[5].rounds
                if s1 is None or emitted_last:
                    # A segment start takes its flow's state from a segment in flight, so S0 never waits
                    moving_s0 = s0 is not None
                    if emitted_last or moving_s0:
                        s1 = None
                    if moving_s0:
                        s1 = s0
                        s1_next = 0
                        s0 = None

            # output FIFOs
            if rec_fifo and (rec_ready is None or rec_ready(cycle)):
                rec_fifo -= 1
            if val_fifo and (val_ready is None or val_ready(cycle)):
                val_fifo -= 1
            if leaving is not None:
                rec_fifo += len(leaving.record_transfers())
                val_fifo += len(leaving.items)
            cycle += 1
            if cycle > 10_000_000:
                raise RuntimeError("cycle model did not drain")
        self.cycles = cycle
        self.emit_time = emit_time
        self.enter_time = enter_time
        return stalls

    def run(self, beats, events=None, rec_ready=None, val_ready=None):
        passes = self.parse(beats, events)
        stalls = self.simulate(beats, passes, rec_ready, val_ready)
        for name, value in stalls.items():
            self.count(name, value)
        self.passes = passes
        return passes


# STREAM HELPERS

def beats_from_bytes(flow, data, tlast=True, idle=0, sizes=None):
    """Cut a segment into beats of 16 lanes (or the given sizes), lanes filled from lane 0."""
    beats = []
    position = 0
    sizes = list(sizes) if sizes else []
    while position < len(data) or not beats:
        size = sizes.pop(0) if sizes else 16
        chunk = data[position:position + size]
        position += len(chunk)
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(flow, False, keep, 0, bytes(chunk) + bytes(16 - len(chunk))))
    beats[0].idle = idle
    beats[-1].last = tlast
    return beats


def record_text(record):
    fields = unpack_record(record)
    return "flow %d line %d %s handler %d length %d" % (
        fields["flow"], fields["line"], STATUS_NAMES[fields["status"]], fields["handler"],
        fields["length_field"] + 1)

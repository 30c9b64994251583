# Wentletrap-PRS reference model

from dataclasses import dataclass, field, replace
from typing import Dict, List, Optional, Tuple

POLY_IEEE = 0x04C11DB7
POLY_CASTAGNOLI = 0x1EDC6F41

TCAM_ENTRIES = 16
CONTAINERS = 24
SIDE_CONTAINERS = 12
LANES = 4
PROFILES = 64
STREAMS = 8
MAX_BEATS = 8
HEADER_BYTES = 128
LATENCY = 20
PARSE_STEPS = 8
IDLE_CYCLES = 24

# synchronizer stages behind the one that the pin clears
RESET_STAGES = 2

ID_VALUE = 0x50525301

OKAY = 0
SLVERR = 2

# register map
ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_STATUS = 0x0008
ADDR_PARSE_START = 0x000C
ADDR_READ_TILE = 0x0010
ADDR_COUNTERS = 0x0100
ADDR_TCAM = 0x1000
ADDR_FIELD_MAP = 0x2000
ADDR_MASK = 0x4000


def accept_count_addr(stream: int) -> int:
    return ADDR_COUNTERS + 8 * stream


def drop_count_addr(stream: int) -> int:
    return ADDR_COUNTERS + 8 * stream + 4


def tcam_addr(entry: int, word: int) -> int:
    return ADDR_TCAM + 16 * entry + 4 * word


def field_map_addr(container: int) -> int:
    return ADDR_FIELD_MAP + 4 * container


def mask_addr(profile: int, word: int) -> int:
    return ADDR_MASK + 32 * profile + 4 * word


# CRC-32, most significant bit first, no reflection and no final inversion

def _crc_table(poly: int) -> List[int]:
    table = []
    for top in range(256):
        crc = top << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ poly) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


_CRC_TABLES = {POLY_IEEE: _crc_table(POLY_IEEE), POLY_CASTAGNOLI: _crc_table(POLY_CASTAGNOLI)}


def crc32(data: bytes, poly: int, start: int = 0xFFFFFFFF) -> int:
    table = _CRC_TABLES.get(poly) or _crc_table(poly)
    crc = start
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ table[((crc >> 24) ^ byte) & 0xFF]
    return crc


def field32(data: bytes, position: int) -> int:
    position &= ~1
    return int.from_bytes(bytes(data[position:position + 4]).ljust(4, b"\0"), "big")


def signed8(value: int) -> int:
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# configuration records

@dataclass
class TcamEntry:
    key_value: int = 0
    key_mask: int = 0
    state_value: int = 0
    state_mask: int = 0
    valid: bool = False
    next_state: int = 0
    advance: int = 0
    var_enable: bool = False
    var_byte: int = 0
    var_nibble: bool = False
    var_scale: int = 0
    key_offset: int = 0
    record: bool = False
    record_class: int = 0
    record_format: int = 0
    tunnel: bool = False
    end: bool = False

    def words(self) -> List[int]:
        word2 = (self.state_value & 0xF) | (self.state_mask & 0xF) << 4 | int(self.valid) << 8
        word3 = (self.next_state & 0xF) \
            | (self.advance & 0xFF) << 4 \
            | int(self.var_enable) << 12 \
            | (self.var_byte & 3) << 13 \
            | int(self.var_nibble) << 15 \
            | (self.var_scale & 3) << 16 \
            | (self.key_offset & 0x7F) << 18 \
            | int(self.record) << 25 \
            | (self.record_class & 7) << 26 \
            | (self.record_format & 1) << 29 \
            | int(self.tunnel) << 30 \
            | int(self.end) << 31
        return [self.key_value & 0xFFFFFFFF, self.key_mask & 0xFFFFFFFF, word2, word3]

    @classmethod
    def from_words(cls, words: List[int]) -> "TcamEntry":
        word2, word3 = words[2], words[3]
        return cls(
            key_value=words[0], key_mask=words[1],
            state_value=word2 & 0xF, state_mask=(word2 >> 4) & 0xF, valid=bool(word2 >> 8 & 1),
            next_state=word3 & 0xF, advance=signed8(word3 >> 4),
            var_enable=bool(word3 >> 12 & 1), var_byte=(word3 >> 13) & 3,
            var_nibble=bool(word3 >> 15 & 1), var_scale=(word3 >> 16) & 3,
            key_offset=(word3 >> 18) & 0x7F, record=bool(word3 >> 25 & 1),
            record_class=(word3 >> 26) & 7, record_format=(word3 >> 29) & 1,
            tunnel=bool(word3 >> 30 & 1), end=bool(word3 >> 31 & 1))

    def matches(self, state: int, window: int) -> bool:
        return self.valid \
            and ((state ^ self.state_value) & self.state_mask) == 0 \
            and ((window ^ self.key_value) & self.key_mask) == 0


@dataclass
class ParseStart:
    state: int = 0
    key_position: int = 0
    record: bool = False
    record_class: int = 0
    record_format: int = 0

    def word(self) -> int:
        return (self.state & 0xF) | (self.key_position & 0x7F) << 4 | int(self.record) << 11 \
            | (self.record_class & 7) << 12 | (self.record_format & 1) << 15

    @classmethod
    def from_word(cls, word: int) -> "ParseStart":
        return cls(word & 0xF, (word >> 4) & 0x7F, bool(word >> 11 & 1), (word >> 12) & 7, (word >> 15) & 1)


@dataclass
class FieldMapEntry:
    offset0: int = 0
    offset1: int = 0
    layer_class: int = 0
    enable: bool = False

    def word(self) -> int:
        return (self.offset0 & 0x7F) | (self.offset1 & 0x7F) << 8 | (self.layer_class & 7) << 16 \
            | int(self.enable) << 24

    @classmethod
    def from_word(cls, word: int) -> "FieldMapEntry":
        return cls(word & 0x7F, (word >> 8) & 0x7F, (word >> 16) & 7, bool(word >> 24 & 1))


@dataclass
class LaneMask:
    byte_enable: int = 0
    poly_select: int = 0
    sort: bool = False
    enable: bool = False

    def bits(self) -> int:
        return (self.byte_enable & ((1 << 48) - 1)) | (self.poly_select & 1) << 48 \
            | int(self.sort) << 49 | int(self.enable) << 50

    @classmethod
    def from_bits(cls, bits: int) -> "LaneMask":
        return cls(bits & ((1 << 48) - 1), (bits >> 48) & 1, bool(bits >> 49 & 1), bool(bits >> 50 & 1))


def mask_row(lanes: List[LaneMask]) -> int:
    row = 0
    for lane, mask in enumerate(lanes):
        row |= mask.bits() << (64 * lane)
    return row


def row_lanes(row: int) -> List[LaneMask]:
    return [LaneMask.from_bits(row >> (64 * lane)) for lane in range(LANES)]


def row_words(row: int) -> List[int]:
    return [(row >> (32 * word)) & 0xFFFFFFFF for word in range(8)]


@dataclass
class Program:
    parse_start: ParseStart = field(default_factory=ParseStart)
    tcam: List[TcamEntry] = field(default_factory=lambda: [TcamEntry() for _ in range(TCAM_ENTRIES)])
    field_map: List[FieldMapEntry] = field(default_factory=lambda: [FieldMapEntry() for _ in range(CONTAINERS)])


# parse, extraction and hash of one header

@dataclass
class ParseResult:
    layers: Dict[int, Tuple[int, int]]
    tunnel: bool
    truncated: bool
    steps: List[str]


def header_length(end_beat: Optional[int]) -> int:
    return HEADER_BYTES if end_beat is None else 16 * (end_beat + 1)


def parse(program: Program, data: bytes, end_beat: Optional[int]) -> ParseResult:
    length = header_length(end_beat)
    length_known = MAX_BEATS if end_beat is None else end_beat + 1
    start = program.parse_start
    state = start.state
    key_position = start.key_position
    cursor = 0
    layers: Dict[int, Tuple[int, int]] = {}
    if start.record:
        layers[start.record_class] = (0, start.record_format)
    tunnel = False
    ended = False
    steps = []

    for cycle in range(1, PARSE_STEPS + 1):
        if ended:
            break
        position = key_position & ~1
        if position + 4 > HEADER_BYTES or (cycle >= length_known and position + 4 > length):
            ended = True
            steps.append(f"t{cycle} past length kp={key_position}")
            continue
        if position + 4 > 16 * cycle:
            steps.append(f"t{cycle} wait kp={key_position}")
            continue
        window = field32(data, position)
        hit = next((index for index, entry in enumerate(program.tcam) if entry.matches(state, window)), None)
        if hit is None:
            ended = True
            steps.append(f"t{cycle} miss state={state} at={position} window={window:08x}")
            continue
        entry = program.tcam[hit]
        advance = entry.advance
        if entry.var_enable:
            variable = (window >> (24 - 8 * entry.var_byte)) & 0xFF
            if entry.var_nibble:
                variable &= 0xF
            advance += variable << entry.var_scale
        new_cursor = cursor + advance
        if new_cursor < 0 or new_cursor > 127:
            ended = True
            steps.append(f"t{cycle} entry {hit} at={position} cursor {new_cursor} out of range")
            continue
        state = entry.next_state
        cursor = new_cursor
        key_position = new_cursor + entry.key_offset
        if entry.record:
            layers[entry.record_class] = (new_cursor, entry.record_format)
        if entry.tunnel:
            tunnel = True
        if entry.end:
            ended = True
        steps.append(f"t{cycle} entry {hit} at={position} cursor={cursor} state={state} kp={key_position}")

    return ParseResult(layers, tunnel, not ended, steps)


def extract(program: Program, layers: Dict[int, Tuple[int, int]], data: bytes, length: int) -> List[Optional[int]]:
    containers: List[Optional[int]] = []
    for entry in program.field_map:
        if not entry.enable or entry.layer_class not in layers:
            containers.append(None)
            continue
        offset, layer_format = layers[entry.layer_class]
        position = (offset + (entry.offset1 if layer_format else entry.offset0)) & ~1
        containers.append(field32(data, position) if position + 4 <= length else None)
    return containers


def swap_bits(side: List[int]) -> Tuple[bool, bool]:
    source = (side[0] << 96) | (side[1] << 64) | (side[2] << 32) | side[3]
    destination = (side[4] << 96) | (side[5] << 64) | (side[6] << 32) | side[7]
    return source > destination, (side[8] >> 16) > (side[8] & 0xFFFF)


def lane_input(side: List[int], lane: LaneMask) -> bytes:
    words = [(side[2 * word] << 32) | side[2 * word + 1] for word in range(6)]
    address_swap, port_swap = swap_bits(side)
    if lane.sort and address_swap:
        words[0], words[2] = words[2], words[0]
        words[1], words[3] = words[3], words[1]
    if lane.sort and port_swap:
        ports = side[8]
        swapped = ((ports & 0xFFFF) << 16) | (ports >> 16)
        words[4] = (swapped << 32) | (words[4] & 0xFFFFFFFF)
    stream = b"".join(word.to_bytes(8, "big") for word in words)
    return bytes(byte if lane.byte_enable >> index & 1 else 0 for index, byte in enumerate(stream))


def lane_hash(side: List[int], lane: LaneMask) -> int:
    if not lane.enable:
        return 0
    poly = POLY_CASTAGNOLI if lane.poly_select else POLY_IEEE
    return crc32(lane_input(side, lane), poly)


@dataclass(frozen=True)
class Vector:
    data: int
    hash: int
    meta: int

    def container(self, index: int) -> int:
        return (self.data >> (32 * index)) & 0xFFFFFFFF

    def lane(self, index: int) -> int:
        return (self.hash >> (32 * index)) & 0xFFFFFFFF


def header_vector(program: Program, row: int, data: bytes, end_beat: Optional[int], profile: int) -> Vector:
    data = bytes(data).ljust(HEADER_BYTES, b"\0")
    length = header_length(end_beat)
    result = parse(program, data, end_beat)
    containers = extract(program, result.layers, data, length)
    values = [value or 0 for value in containers]
    side = values[SIDE_CONTAINERS:] if result.tunnel else values[:SIDE_CONTAINERS]
    vector_data = 0
    valid = 0
    for index, value in enumerate(containers):
        if value is not None:
            vector_data |= value << (32 * index)
            valid |= 1 << index
    vector_hash = 0
    for lane, mask in enumerate(row_lanes(row)):
        vector_hash |= lane_hash(side, mask) << (32 * lane)
    truncated = result.truncated or end_beat is None
    meta = valid | int(result.tunnel) << 24 | int(truncated) << 25 | (profile & 0x3F) << 26
    return Vector(vector_data, vector_hash, meta)


# registers and the cycle model of the top

@dataclass
class StreamInput:
    valid: bool = False
    start: bool = False
    end: bool = False
    profile: int = 0
    data: bytes = bytes(16)


@dataclass
class StepResult:
    vector: Optional[Vector]
    accepts: List[int]
    drops: List[int]
    starts: List[int] = field(default_factory=list)


@dataclass
class OpenHeader:
    start_cycle: int
    profile: int
    beats: List[bytes]


class Chip:
    """Register file, input stage and pipeline of prs_top, one call per clk cycle."""

    def __init__(self):
        self.program = Program()
        self.mask_rows: List[Optional[int]] = [None] * PROFILES
        self.pin_low_before = False
        self.synchronizer = [False] * RESET_STAGES
        self.closed: List[int] = []
        self.core_reset()

    def core_reset(self):
        self.enable = False
        self.program.parse_start = ParseStart()
        self.program.tcam = [replace(entry, valid=False) for entry in self.program.tcam]
        self.program.field_map = [replace(entry, enable=False) for entry in self.program.field_map]
        self.staging = [0] * 7
        self.read_tile = 0
        self.accept_count = [0] * STREAMS
        self.drop_count = [0] * STREAMS
        self.slot: Optional[int] = None
        self.sync_seen = False
        self.open: List[Optional[OpenHeader]] = [None] * STREAMS
        self.pending: Dict[int, Vector] = {}
        self.last_start: Optional[int] = None

    def resetting(self) -> bool:
        """Whether the core takes the reset at the edge that ends the next step."""
        return self.synchronizer[-1]

    def reset_pending(self) -> bool:
        """Whether the pin's last fall still has edges to reach, as the core takes or leaves the reset."""
        return self.pin_low_before or any(self.synchronizer)

    def idle(self, cycle: int) -> bool:
        """STATUS.idle in a cycle: enable clear and no header accepted in the 24 cycles before it."""
        if self.enable:
            return False
        return self.last_start is None or cycle - self.last_start > IDLE_CYCLES

    # AXI accesses

    def write(self, address: int, data: int, strobe: int = 0xF, idle: bool = True) -> int:
        if strobe != 0xF or address & 3:
            return SLVERR
        if address == ADDR_CTRL:
            self.enable = bool(data & 1)
            return OKAY
        if address == ADDR_READ_TILE:
            self.read_tile = data & 7
            return OKAY
        if address == ADDR_PARSE_START:
            if not idle:
                return SLVERR
            self.program.parse_start = ParseStart.from_word(data)
            return OKAY
        if ADDR_TCAM <= address < ADDR_TCAM + 16 * TCAM_ENTRIES:
            if not idle:
                return SLVERR
            entry, word = (address - ADDR_TCAM) // 16, (address >> 2) & 3
            words = self.program.tcam[entry].words()
            words[word] = data
            self.program.tcam[entry] = TcamEntry.from_words(words)
            return OKAY
        if ADDR_FIELD_MAP <= address < ADDR_FIELD_MAP + 4 * CONTAINERS:
            if not idle:
                return SLVERR
            self.program.field_map[(address - ADDR_FIELD_MAP) // 4] = FieldMapEntry.from_word(data)
            return OKAY
        if ADDR_MASK <= address < ADDR_MASK + 32 * PROFILES:
            if not idle:
                return SLVERR
            profile, word = (address - ADDR_MASK) // 32, (address >> 2) & 7
            if word < 7:
                self.staging[word] = data
            else:
                words = self.staging + [data]
                self.mask_rows[profile] = sum(value << (32 * index) for index, value in enumerate(words))
            return OKAY
        return SLVERR

    def read(self, address: int, idle: bool = True) -> Tuple[int, Optional[int]]:
        if address & 3:
            return SLVERR, None
        if address == ADDR_ID:
            return OKAY, ID_VALUE
        if address == ADDR_CTRL:
            return OKAY, int(self.enable)
        if address == ADDR_STATUS:
            return OKAY, int(idle) | int(self.sync_seen) << 1
        if address == ADDR_PARSE_START:
            return OKAY, self.program.parse_start.word()
        if address == ADDR_READ_TILE:
            return OKAY, self.read_tile
        if ADDR_COUNTERS <= address < ADDR_COUNTERS + 8 * STREAMS:
            stream = (address - ADDR_COUNTERS) // 8
            return OKAY, self.drop_count[stream] if address & 4 else self.accept_count[stream]
        if ADDR_TCAM <= address < ADDR_TCAM + 16 * TCAM_ENTRIES:
            entry, word = (address - ADDR_TCAM) // 16, (address >> 2) & 3
            return OKAY, self.program.tcam[entry].words()[word]
        if ADDR_FIELD_MAP <= address < ADDR_FIELD_MAP + 4 * CONTAINERS:
            return OKAY, self.program.field_map[(address - ADDR_FIELD_MAP) // 4].word()
        if ADDR_MASK <= address < ADDR_MASK + 32 * PROFILES:
            if not idle:
                return SLVERR, 0
            row = self.mask_rows[(address - ADDR_MASK) // 32]
            return OKAY, None if row is None else (row >> (32 * ((address >> 2) & 7))) & 0xFFFFFFFF
        return SLVERR, None

    # one clk cycle: the outputs of this cycle, then the inputs sampled at its end

    def step(self, cycle: int, rst_n: bool, sync: bool, streams: List[StreamInput]) -> StepResult:
        vector = self.pending.pop(cycle, None)
        accepts = [0] * STREAMS
        drops = [0] * STREAMS
        starts = []

        # The pin moves in the middle of a step, so a step with rst_n low leaves
        # it low in part of the next one too. A step with the pin low in any
        # part of it leaves the synchronizer's first stage low at the edge that
        # ends it, and the core takes the reset RESET_STAGES edges later: from
        # the third edge after the pin falls to the third edge after it rises.
        resetting = self.resetting()
        pin_low = not rst_n or self.pin_low_before
        self.pin_low_before = not rst_n
        self.synchronizer = [pin_low] + self.synchronizer[:-1]
        if resetting:
            self.core_reset()
            return StepResult(vector, accepts, drops)

        if sync:
            self.slot = 0
            self.sync_seen = True
        elif self.slot is not None:
            self.slot = (self.slot + 1) % STREAMS

        for stream, beat in enumerate(streams):
            current = self.open[stream]
            if current is not None:
                if not beat.valid:
                    self.open[stream] = None
                    drops[stream] += 1
                    continue
                if beat.start:
                    self.open[stream] = None
                    drops[stream] += 2
                    continue
                current.beats.append(bytes(beat.data))
                if beat.end or len(current.beats) == MAX_BEATS:
                    self._close(stream, current, beat.end)
                    accepts[stream] += 1
                continue
            if beat.valid and beat.start:
                if self.slot == stream and self.enable:
                    header = OpenHeader(cycle, beat.profile, [bytes(beat.data)])
                    self.open[stream] = header
                    self.last_start = cycle
                    starts.append(stream)
                    if beat.end:
                        self._close(stream, header, True)
                        accepts[stream] += 1
                else:
                    drops[stream] += 1

        for stream in range(STREAMS):
            self.accept_count[stream] = (self.accept_count[stream] + accepts[stream]) & 0xFFFFFFFF
            self.drop_count[stream] = (self.drop_count[stream] + drops[stream]) & 0xFFFFFFFF
        return StepResult(vector, accepts, drops, starts)

    def _close(self, stream: int, header: OpenHeader, ended: bool):
        self.open[stream] = None
        row = self.mask_rows[header.profile]
        if row is None:
            raise ValueError(f"profile {header.profile} has no mask row")
        data = b"".join(header.beats)
        end_beat = len(header.beats) - 1 if ended else None
        when = header.start_cycle + LATENCY
        if when in self.pending:
            raise ValueError(f"two vectors in cycle {when}")
        self.pending[when] = header_vector(self.program, row, data, end_beat, header.profile)
        self.closed.append(header.start_cycle)

    def busy(self) -> bool:
        return bool(self.pending) or any(self.open)

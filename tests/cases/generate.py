#!/usr/bin/env python3
# Testbench case generator

import argparse
import random
import sys
from copy import deepcopy
from dataclasses import dataclass, field, replace
from pathlib import Path
from typing import Dict, List, Optional, Tuple

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))
sys.path.insert(0, str(HERE))

import prs_model as m  # noqa: E402
import packets as p  # noqa: E402
import programs  # noqa: E402

# Every trace line is a 256-bit word with its operation in bits 255:252.
#
# A cycle line carries hdr_sync (251), rst_n (250), s_axi_aresetn (249), the expected vector's index
# (247:232, 0 for none), the accepts (231:224) and two-bit drop counts (223:208) that the input stage
# records in this cycle, a flag on the start beat of a header that will give a vector (200), a flag on a
# cycle in which the input stage accepts a start (201), and for each stream k in bits 24k+23:24k its
# valid, start and end bits, profile, beat number and header index.
#
# An AXI line carries the address (247:232), the write data or expected read data (231:200), the
# strobe (199:196), the expected response (195:194), the read check (193:192), delays in AXI cycles
# before the address, before the data and before the response is taken (191:168), and the flags
# first (167), busy (166), abortable (165) and settled (164). A read across a core reset expects bits
# 127:96 when its response comes after the reset.
#
# A transfer with a reset pulse carries the pin in bit 162 (1 for s_axi_aresetn), and the pulse's start
# in whole clk cycles after the handshake edge (95:88) and thousandths of a cycle (87:72), and its length
# in thousandths of a cycle (71:56). A pulsed read expects bits 231:200 when it acts after a core reset
# and bits 127:96 when its response comes before it. A read in the pulsed mode expects bits 231:200 when
# the pulsed transfer went through, acting after a core reset or taken before an AXI reset, and bits
# 127:96 otherwise.
#
# A reset edges line carries no fields: the bench places core reset pulses of its own and follows each edge.
#
# A freeze line carries its length in clk cycles (247:232) and a flag (231) set when AXI operations are
# queued before it, which asks the bench to find a transfer waiting for its response as test mode starts.
OP_CYCLE = 0
OP_WRITE = 1
OP_READ = 2
OP_BARRIER = 3
OP_PAIR = 5
OP_CROSS_WRITE = 6
OP_CROSS_READ = 7
OP_SHIFT = 8
OP_WAIT_IDLE = 9
OP_POLL_IDLE = 10
OP_FREEZE = 11
OP_PULSE_WRITE = 12
OP_PULSE_READ = 13
OP_RESET_EDGES = 14
OP_END = 15

MODE_EXACT = 0
MODE_COUNTER = 1
MODE_RESPONSE = 2
MODE_PULSED = 3

# Registers whose accesses neither wait for the pipe nor read its state, so that they may run across a
# freeze whatever cycles the bench gives them
STEADY_REGISTERS = (m.ADDR_ID, m.ADDR_READ_TILE)

TRACE_DEPTH = 32768
HEADER_DEPTH = 4096
VECTOR_DEPTH = 4096


@dataclass
class Beat:
    valid: bool = False
    start: bool = False
    end: bool = False
    profile: int = 0
    header: int = 0
    index: int = 0


@dataclass
class Item:
    """A run of beats that one stream sends from a chosen slot on."""
    beats: List[Beat]
    slot_offset: int = 0


@dataclass
class Trace:
    name: str
    seed: int
    junk: bool = True
    chip: m.Chip = field(default_factory=m.Chip)
    lines: List[int] = field(default_factory=list)
    headers: List[bytes] = field(default_factory=list)
    header_ids: Dict[bytes, int] = field(default_factory=dict)
    vectors: List[Optional[m.Vector]] = field(default_factory=lambda: [None])
    vector_ids: Dict[m.Vector, int] = field(default_factory=dict)
    cycle_lines: Dict[int, int] = field(default_factory=dict)

    def __post_init__(self):
        self.random = random.Random(self.seed)
        self.cycle = 0
        self.phase = 0
        self.sync_period = 8
        self.idle = False
        self.rst_n = True
        self.aresetn = True
        self.queues: List[List[Item]] = [[] for _ in range(m.STREAMS)]
        self.active: List[List[Beat]] = [[] for _ in range(m.STREAMS)]
        self.last_sync = -1000
        self.unsettled = False
        self.pipe_bound = False

        # The AXI clock divider's level after the edge that ends the latest line, and axi_clk_out at the
        # falling edge of clk where that line was driven; None until a core reset clears the divider.
        self.divider: Optional[bool] = None
        self.axi_clock_high: Optional[bool] = None

    # tables

    def header(self, data: bytes) -> int:
        data = bytes(data).ljust(m.HEADER_BYTES, b"\0")[:m.HEADER_BYTES]
        if data not in self.header_ids:
            self.header_ids[data] = len(self.headers)
            self.headers.append(data)
        return self.header_ids[data]

    def vector(self, vector: Optional[m.Vector]) -> int:
        if vector is None:
            return 0
        if vector not in self.vector_ids:
            self.vector_ids[vector] = len(self.vectors)
            self.vectors.append(vector)
        return self.vector_ids[vector]

    # AXI operations

    def operation(self, op: int, address: int, data: int = 0, strobe: int = 0xF, response: int = m.OKAY,
                  mode: int = MODE_EXACT, delays: Optional[tuple] = None, first: bool = False, busy: bool = False,
                  abortable: bool = False, settled: bool = False, after: int = 0,
                  pulse: Optional[Tuple[bool, int, int, int]] = None):
        if delays is None:
            delays = tuple(self.random.choice([0, 0, 0, 1, 2, 5]) for _ in range(3))
        word = op << 252 | (address & 0xFFFF) << 232 | (data & 0xFFFFFFFF) << 200 | (strobe & 0xF) << 196 \
            | (response & 3) << 194 | (mode & 3) << 192 | (delays[0] & 0xFF) << 184 | (delays[1] & 0xFF) << 176 \
            | (delays[2] & 0xFF) << 168 | int(first) << 167 | int(busy) << 166 | int(abortable) << 165 \
            | int(settled) << 164 | (after & 0xFFFFFFFF) << 96
        if pulse is not None:
            axi, delay, offset, length = pulse
            if not 0 < offset < 1000 or offset == 500:
                raise ValueError(f"pulse offset {offset} meets a clk edge")
            word |= int(axi) << 162 | (delay & 0xFF) << 88 | (offset & 0xFFFF) << 72 | (length & 0xFFFF) << 56
        self.lines.append(word)
        self.unsettled = True
        if op not in (OP_WRITE, OP_READ) or address not in STEADY_REGISTERS or mode != MODE_EXACT or first \
                or busy or settled or pulse is not None:
            self.pipe_bound = True

    def write(self, address: int, data: int, strobe: int = 0xF, idle: Optional[bool] = None, **options):
        response = self.chip.write(address, data, strobe, self.idle if idle is None else idle)
        if address == m.ADDR_CTRL and response == m.OKAY and data & 1:
            self.idle = False
        self.operation(OP_WRITE, address, data, strobe, response, **options)
        return response

    def read(self, address: int, mode: int = MODE_EXACT, idle: Optional[bool] = None, **options):
        response, data = self.chip.read(address, self.idle if idle is None else idle)
        if mode == MODE_EXACT and data is None:
            mode = MODE_RESPONSE
        self.operation(OP_READ, address, data or 0, 0xF, response, mode, **options)

    def write_read(self, address: int, data: int):
        response = self.chip.write(address, data, 0xF, self.idle)
        read_response, value = self.chip.read(address, self.idle)
        if response != m.OKAY or read_response != m.OKAY:
            raise ValueError("write and read pair needs a writable register")
        if address == m.ADDR_CTRL and data & 1:
            self.idle = False
        self.operation(OP_PAIR, address, data, delays=(0, 0, self.random.choice([0, 2])))

    def barrier(self):
        if self.chip.busy() or any(self.active) or any(self.queues):
            raise ValueError(f"{self.name}: barrier with headers in flight")
        if self.chip.reset_pending() or not self.rst_n:
            raise ValueError(f"{self.name}: barrier while rst_n is held or being released")
        self.lines.append(OP_BARRIER << 252)
        self.unsettled = False
        self.pipe_bound = False

    def wait_idle(self):
        if self.chip.enable:
            raise ValueError("the pipe can only go idle with CTRL.enable clear")
        self.barrier()
        self.operation(OP_WAIT_IDLE, m.ADDR_STATUS, int(self.chip.sync_seen) << 1, delays=(0, 0, 0))
        self.idle = True

    def poll_idle(self):
        """Poll STATUS while the trace goes on, to see when the pipe turns idle."""
        if self.chip.enable:
            raise ValueError("the pipe can only go idle with CTRL.enable clear")
        self.operation(OP_POLL_IDLE, m.ADDR_STATUS, int(self.chip.sync_seen) << 1, delays=(0, 0, 0))

    def set_enable(self, enable: bool):
        self.write(m.ADDR_CTRL, int(enable))
        self.barrier()

    def cross_reset_write(self, enable: int):
        """Write CTRL and pull rst_n low right after the handshake; the bench checks the outcome."""
        self.barrier()
        self.operation(OP_CROSS_WRITE, m.ADDR_CTRL, enable, delays=(0, 0, 0))
        self._after_cross_reset()

    def cross_reset_read(self, address: int):
        self.barrier()
        response, before = self.chip.read(address, self.idle)
        after_chip = m.Chip()
        after_chip.mask_rows = self.chip.mask_rows
        _, after = after_chip.read(address)
        self.operation(OP_CROSS_READ, address, before, response=response, delays=(0, 0, 0), after=after)
        self._after_cross_reset()

    def pulsed_write(self, address: int, data: int, pulse: Tuple[bool, int, int, int], readback: List[int]):
        """Write with a reset pulse after its handshake, then read back what either outcome leaves."""
        self.barrier()
        axi = pulse[0]
        through = deepcopy(self.chip)
        other = deepcopy(self.chip)
        if axi:
            response = through.write(address, data, 0xF, self.idle)
        else:
            through.core_reset()
            response = through.write(address, data)
            if other.write(address, data, 0xF, self.idle) != response:
                raise ValueError(f"{self.name}: write {address:04x} answers differently across a core reset")
            other.core_reset()
        self.operation(OP_PULSE_WRITE, address, data, response=response, delays=(0, 0, 0), abortable=True,
                       pulse=pulse)
        if not axi:
            self.divider = None
        # The pipe is idle at once after a core reset, unless the write set CTRL.enable.
        self.chip = through
        if not axi:
            self.idle = not self.chip.enable
        for target in readback:
            read_response, value = through.read(target, self.idle)
            other_response, other_value = other.read(target, self.idle)
            if read_response != other_response or value is None or other_value is None:
                raise ValueError(f"{self.name}: read back of {target:04x} after a pulse is not known")
            self.operation(OP_READ, target, value, response=read_response, mode=MODE_PULSED, delays=(0, 0, 0),
                           after=other_value)
        self.barrier()

    def pulsed_read(self, address: int, pulse: Tuple[bool, int, int, int], following: List[int] = ()):
        """Read with a reset pulse after its handshake, and then at once the registers that follow."""
        self.barrier()
        response, before = self.chip.read(address, self.idle)
        after = before
        if not pulse[0]:
            reset_chip = deepcopy(self.chip)
            reset_chip.core_reset()
            after_response, after = reset_chip.read(address)
            if after_response != response:
                raise ValueError(f"{self.name}: read {address:04x} answers differently across a core reset")
        self.operation(OP_PULSE_READ, address, after, response=response, delays=(0, 0, 0), abortable=True,
                       after=before, pulse=pulse)
        if not pulse[0]:
            self.chip.core_reset()
            self.idle = True
            self.divider = None
        for target in following:
            self.read(target, delays=(0, 0, 0))
        self.barrier()

    def _after_cross_reset(self):
        self.chip.core_reset()
        self.idle = False
        self.divider = None
        self.barrier()

    def reset_edges(self):
        """Core reset pulses that the bench places itself and follows edge by edge on axi_clk_out."""
        self.barrier()
        self.lines.append(OP_RESET_EDGES << 252)
        self.chip.core_reset()
        self.idle = True
        self.divider = None
        self.barrier()

    def freeze(self, cycles: int):
        """Hold test_mode high for some cycles of clk with test_clk quiet, between two lines.

        Test mode starts where the last line was driven, which must be in a low phase of axi_clk_out.
        Queued AXI operations may only touch the steady registers, and one of them is to be met waiting.
        """
        if self.pipe_bound:
            raise ValueError(f"{self.name}: test mode with AXI operations on the pipe still queued")
        if self.divider is None:
            raise ValueError(f"{self.name}: test mode where the AXI clock's phase is not known")

        # Play one more line when axi_clk_out would stand high. The divider holds its level through a
        # visit without test_clk, so the AXI flops would take an extra edge as test mode ends.
        if self.axi_clock_high:
            self.tick()
        if self.axi_clock_high:
            raise ValueError(f"{self.name}: no low phase of axi_clk_out for the freeze")
        self.lines.append(OP_FREEZE << 252 | cycles << 232 | int(self.unsettled) << 231)

    def shift(self, shift_cycles: int, check_cycles: int):
        self.barrier()
        self.lines.append(OP_SHIFT << 252 | shift_cycles << 232 | check_cycles << 216)

        # The bench may spend idle cycles before the shift, and test_clk clears the divider.
        self.divider = None

    # configuration

    def load_program(self, program: m.Program, check: bool = True):
        self.write(m.ADDR_PARSE_START, program.parse_start.word())
        for entry, tcam in enumerate(program.tcam):
            for word, value in enumerate(tcam.words()):
                self.write(m.tcam_addr(entry, word), value)
        for container, entry in enumerate(program.field_map):
            self.write(m.field_map_addr(container), entry.word())
        if check:
            self.read(m.ADDR_PARSE_START)
            for entry in self.random.sample(range(m.TCAM_ENTRIES), 3):
                self.read(m.tcam_addr(entry, self.random.randrange(4)))
            self.read(m.field_map_addr(self.random.randrange(m.CONTAINERS)))

    def load_profile(self, profile: int, lanes: List[m.LaneMask]):
        for word, value in enumerate(m.row_words(m.mask_row(lanes))):
            self.write(m.mask_addr(profile, word), value)

    def read_counters(self):
        for stream in range(m.STREAMS):
            self.read(m.accept_count_addr(stream))
            self.read(m.drop_count_addr(stream))

    # header streams

    def send(self, stream: int, data: bytes, beats: int, profile: int, end: bool = True,
             slot_offset: int = 0, gap: Optional[int] = None, restart: Optional[int] = None, trailing: int = 0):
        """Queue a header; gap and restart name the beat that goes missing or carries a second start."""
        header = self.header(data)
        sequence = []
        for index in range(beats):
            beat = Beat(True, index == 0, end and index == beats - 1, profile, header, index)
            if index:
                beat.profile = self.random.randrange(64) if self.junk else profile
            if gap == index:
                sequence.append(Beat(False, False, False, 0, header, index))
                continue
            if restart == index:
                beat.start = True
            sequence.append(beat)
        for index in range(trailing):
            sequence.append(Beat(True, False, False, profile, header, (beats + index) % m.MAX_BEATS))
        self.queues[stream].append(Item(sequence, slot_offset))

    def tick(self, sync: Optional[bool] = None, rst_n: Optional[bool] = None, aresetn: Optional[bool] = None):
        if rst_n is not None:
            if self.rst_n and not rst_n and self.unsettled:
                raise ValueError(f"{self.name}: core reset with AXI operations still queued")
            self.rst_n = rst_n
        if aresetn is not None:
            self.aresetn = aresetn
        if sync is None:
            sync = self.phase == 0 and self.sync_period > 0 and self.cycle - self.last_sync >= self.sync_period
        slot = 0 if sync else self.phase
        if sync:
            self.last_sync = self.cycle

        # follow the AXI clock divider, cleared at each edge where the core takes the reset
        resetting = self.chip.resetting()
        self.axi_clock_high = self.divider
        if resetting:
            self.divider = False
        elif self.divider is not None:
            self.divider = not self.divider

        beats = []
        for stream in range(m.STREAMS):
            queue = self.queues[stream]
            if not self.active[stream] and queue and slot == (stream + queue[0].slot_offset) % m.STREAMS:
                self.active[stream] = list(queue.pop(0).beats)
            if self.active[stream]:
                beats.append(self.active[stream].pop(0))
            elif self.junk and self.headers:
                beats.append(Beat(False, False, False, self.random.randrange(64),
                                  self.random.randrange(len(self.headers)), self.random.randrange(m.MAX_BEATS)))
            else:
                beats.append(Beat())

        inputs = [m.StreamInput(beat.valid, beat.start, beat.end, beat.profile,
                                self.headers[beat.header][16 * beat.index:16 * beat.index + 16]
                                if self.headers else bytes(16)) for beat in beats]
        closed_before = len(self.chip.closed)
        if self.chip.resetting():
            for when in self.chip.pending:
                if when != self.cycle:
                    self.lines[self.cycle_lines[when - m.LATENCY]] &= ~(1 << 200)
        result = self.chip.step(self.cycle, self.rst_n, sync, inputs)

        word = OP_CYCLE << 252 | int(sync) << 251 | int(self.rst_n) << 250 | int(self.aresetn) << 249 \
            | self.vector(result.vector) << 232 | int(bool(result.starts)) << 201
        for stream in range(m.STREAMS):
            word |= (result.accepts[stream] & 1) << (224 + stream)
            word |= (result.drops[stream] & 3) << (208 + 2 * stream)
            beat = beats[stream]
            word |= (int(beat.valid) << 23 | int(beat.start) << 22 | int(beat.end) << 21 | (beat.profile & 63) << 15
                     | (beat.index & 7) << 12 | (beat.header & 0xFFF)) << (24 * stream)
        self.cycle_lines[self.cycle] = len(self.lines)
        self.lines.append(word)

        # mark the start beat of every header whose vector is now certain
        for start_cycle in self.chip.closed[closed_before:]:
            self.lines[self.cycle_lines[start_cycle]] |= 1 << 200
        self.cycle += 1
        self.phase = (slot + 1) % m.STREAMS

    def run(self, limit: int = 100000):
        """Play lines until every queued header has been sent."""
        count = 0
        while any(self.queues) or any(self.active):
            self.tick()
            count += 1
            if count > limit:
                raise ValueError(f"{self.name}: queued headers never started")

    def run_starts(self, limit: int = 100000):
        """Play lines until every queued header has started; their later beats follow."""
        count = 0
        while any(self.queues):
            self.tick()
            count += 1
            if count > limit:
                raise ValueError(f"{self.name}: queued headers never started")

    def idle_lines(self, count: int, **options):
        for _ in range(count):
            self.tick(**options)

    def drain(self):
        self.run()
        while self.chip.busy():
            self.tick()
        self.idle_lines(2)

    # output

    def power_up(self):
        self.chip = m.Chip()
        for index in range(4):
            self.tick(rst_n=False, aresetn=False, sync=index == 1)
        self.operation(OP_READ, m.ADDR_ID, m.ID_VALUE, first=True, delays=(0, 0, 0))
        self.tick(rst_n=True, aresetn=True)
        self.idle_lines(7)
        self.wait_idle()

    def finish(self, directory: Path):
        self.lines.append(OP_END << 252)
        if len(self.lines) > TRACE_DEPTH or len(self.headers) > HEADER_DEPTH or len(self.vectors) > VECTOR_DEPTH:
            raise ValueError(f"{self.name}: {len(self.lines)} lines, {len(self.headers)} headers, "
                             f"{len(self.vectors)} vectors exceed the bench's tables")
        banner = f"// generated by tests/cases/generate.py for the {self.name} run, seed {self.seed}\n"
        with open(directory / f"{self.name}_trace.hex", "w") as out:
            out.write(banner)
            out.writelines(f"{word:064x}\n" for word in self.lines)
        with open(directory / f"{self.name}_headers.hex", "w") as out:
            out.write(banner)
            for data in self.headers or [bytes(m.HEADER_BYTES)]:
                out.write(f"{int.from_bytes(data, 'little'):0256x}\n")
        with open(directory / f"{self.name}_vectors.hex", "w") as out:
            out.write(banner)
            for vector in self.vectors:
                value = 0 if vector is None else vector.meta << 896 | vector.hash << 768 | vector.data
                out.write(f"{value:0232x}\n")
        cycles = sum(1 for word in self.lines if word >> 252 == OP_CYCLE)
        print(f"{self.name}: {len(self.lines)} lines, {cycles} cycles, {len(self.headers)} headers, "
              f"{len(self.vectors) - 1} vectors")


# header stacks

def address4(rng) -> bytes:
    return bytes([10, rng.randrange(256), rng.randrange(256), rng.randrange(1, 255)])


def address6(rng) -> bytes:
    return bytes([0x20, 0x01, 0x0D, 0xB8]) + bytes(rng.randrange(256) for _ in range(12))


def ports(rng):
    return rng.randrange(1024, 65535), rng.choice([80, 443, 53, 8080, rng.randrange(1, 65535)])


def outer_l2(rng, ethertype, vlans=()):
    return p.ethernet(0x02_00_00_00_00_00 | rng.randrange(1 << 24), 0x02_10_00_00_00_00 | rng.randrange(1 << 24),
                      ethertype, vlans)


def l4(rng, protocol, source_port=None, destination_port=None):
    if source_port is None:
        source_port, destination_port = ports(rng)
    if protocol == p.PROTO_TCP:
        return p.tcp(source_port, destination_port, rng.randrange(1 << 32))
    return p.udp(source_port, destination_port, 8 + rng.randrange(1400))


def inner_frame(rng, inner, protocol=p.PROTO_TCP, options=b"", vlan=False, flow=None):
    vlans = [(p.ETH_VLAN, rng.randrange(4096))] if vlan else []
    if inner == 4:
        source, destination = (flow[0], flow[1]) if flow else (address4(rng), address4(rng))
        network = p.ipv4(source, destination, protocol, 20, options, ident=0x4321)
        ethertype = p.ETH_IPV4
    else:
        source, destination = (flow[0], flow[1]) if flow else (address6(rng), address6(rng))
        network = p.ipv6(source, destination, protocol, 20)
        ethertype = p.ETH_IPV6
    transport = l4(rng, protocol, *(flow[2:] if flow else ()))
    return p.ethernet(0x02_20_00_00_00_01, 0x02_20_00_00_00_02, ethertype, vlans) + network + transport


def vxlan_stack(rng, outer, inner, protocol=p.PROTO_TCP, inner_options=b"", outer_vlan=False, inner_vlan=False,
                flow=None):
    vlans = [(p.ETH_VLAN, 100)] if outer_vlan else []
    frame = inner_frame(rng, inner, protocol, inner_options, inner_vlan, flow)
    tunnel = p.udp(rng.randrange(49152, 65535), p.VXLAN_PORT, 16 + len(frame)) + p.vxlan(rng.randrange(1 << 24))
    if outer == 4:
        network = p.ipv4(address4(rng), address4(rng), p.PROTO_UDP, len(tunnel) + len(frame))
        return outer_l2(rng, p.ETH_IPV4, vlans) + network + tunnel + frame
    network = p.ipv6(address6(rng), address6(rng), p.PROTO_UDP, len(tunnel) + len(frame))
    return outer_l2(rng, p.ETH_IPV6, vlans) + network + tunnel + frame


def plain_stack(rng, network_version, protocol, options=b"", vlans=(), flow=None, ident=0x1234):
    if network_version == 4:
        source, destination = (flow[0], flow[1]) if flow else (address4(rng), address4(rng))
        network = p.ipv4(source, destination, protocol, 20, options, ident=ident)
        ethertype = p.ETH_IPV4
    else:
        source, destination = (flow[0], flow[1]) if flow else (address6(rng), address6(rng))
        network = p.ipv6(source, destination, protocol, 20, flow_label=ident)
        ethertype = p.ETH_IPV6
    if protocol in (p.PROTO_TCP, p.PROTO_UDP):
        transport = l4(rng, protocol, *(flow[2:] if flow else ()))
    elif protocol == p.PROTO_ICMP:
        transport = p.icmp()
    else:
        transport = p.esp(rng.randrange(1 << 32))
    return outer_l2(rng, ethertype, vlans) + network + transport


def beats_for(data: bytes) -> int:
    return min(m.MAX_BEATS, (len(data) + 15) // 16)


def option_words(count: int) -> bytes:
    return bytes([1] * (4 * count - 1) + [0])


def mixed_stacks(rng):
    """(name, header bytes, beats, end) for every stack of the mixed run."""
    vlan = [(p.ETH_VLAN, 7)]
    two_tags = [(p.ETH_VLAN, 20), (p.ETH_VLAN, 30)]
    qinq = [(p.ETH_QINQ, 20), (p.ETH_VLAN, 30)]
    stacks = [
        ("ipv4 tcp", plain_stack(rng, 4, p.PROTO_TCP)),
        ("ipv4 ihl 6 tcp", plain_stack(rng, 4, p.PROTO_TCP, option_words(1))),
        ("ipv4 ihl 15 udp", plain_stack(rng, 4, p.PROTO_UDP, option_words(10))),
        ("vlan ipv4 udp", plain_stack(rng, 4, p.PROTO_UDP, vlans=vlan)),
        ("two vlan tags ipv6 tcp", plain_stack(rng, 6, p.PROTO_TCP, vlans=two_tags)),
        ("802.1ad tag, not in the program", plain_stack(rng, 4, p.PROTO_TCP, vlans=qinq)),
        ("ipv6 udp", plain_stack(rng, 6, p.PROTO_UDP)),
        ("ipv6 tcp", plain_stack(rng, 6, p.PROTO_TCP)),
        ("ipv4 icmp", plain_stack(rng, 4, p.PROTO_ICMP)),
        ("ipv4 esp", plain_stack(rng, 4, p.PROTO_ESP)),
        ("ipv6 esp", plain_stack(rng, 6, p.PROTO_ESP)),
        ("arp", outer_l2(rng, 0x0806) + bytes(range(28))),
        ("ipv4 udp not vxlan", plain_stack(rng, 4, p.PROTO_UDP, flow=(address4(rng), address4(rng), 5000, 4790))),
        ("vxlan ipv4 in ipv4 tcp", vxlan_stack(rng, 4, 4, p.PROTO_TCP)),
        ("vxlan ipv4 ihl 7 in ipv4 udp", vxlan_stack(rng, 4, 4, p.PROTO_UDP, option_words(2))),
        ("vxlan ipv6 in ipv6 tcp", vxlan_stack(rng, 6, 6, p.PROTO_TCP)),
        ("vxlan ipv6 in ipv4 udp", vxlan_stack(rng, 4, 6, p.PROTO_UDP)),
        ("vxlan ipv4 in ipv6 udp", vxlan_stack(rng, 6, 4, p.PROTO_UDP)),
        ("vlan vxlan, cut after eight steps", vxlan_stack(rng, 4, 4, p.PROTO_TCP, outer_vlan=True)),
        ("vxlan inner vlan, not in the program", vxlan_stack(rng, 4, 4, p.PROTO_TCP, inner_vlan=True)),
    ]
    cases = [(name, data, beats_for(data), True) for name, data in stacks]

    # cut headers: the fields past the end beat are invalid and zero
    short = plain_stack(rng, 4, p.PROTO_TCP)
    cases += [
        ("ipv4 tcp in one beat", short, 1, True),
        ("ipv4 tcp in two beats", short, 2, True),
        ("ipv4 tcp in three beats", short, 3, True),
        ("ipv6 tcp in three beats", plain_stack(rng, 6, p.PROTO_TCP), 3, True),
        ("vxlan in five beats", vxlan_stack(rng, 4, 4, p.PROTO_TCP), 5, True),
        ("ipv4 ihl 15 udp in four beats", plain_stack(rng, 4, p.PROTO_UDP, option_words(10)), 4, True),
        ("ipv4 tcp padded to eight beats", p.pad(short, 8, 0x55), 8, True),
        ("vxlan ipv6 in ipv6 without end", p.pad(vxlan_stack(rng, 6, 6, p.PROTO_UDP), 8), 8, False),
    ]
    return cases


def workload_headers(rng, count: int):
    kinds = [
        lambda: plain_stack(rng, 4, p.PROTO_TCP),
        lambda: plain_stack(rng, 4, p.PROTO_UDP),
        lambda: plain_stack(rng, 6, p.PROTO_TCP),
        lambda: plain_stack(rng, 6, p.PROTO_UDP),
        lambda: plain_stack(rng, 4, p.PROTO_TCP, option_words(2)),
        lambda: plain_stack(rng, 4, p.PROTO_UDP, vlans=[(p.ETH_VLAN, 9)]),
    ]
    return [p.pad(kinds[index % len(kinds)](), 5, rng.randrange(256)) for index in range(count)]


# runs

def configure_reference(trace: Trace, profiles=range(8)):
    trace.load_program(programs.reference_program())
    rows = programs.reference_profiles()
    for profile in profiles:
        trace.load_profile(profile, rows[profile % len(rows)])


def closing(trace: Trace):
    trace.drain()
    trace.set_enable(False)
    trace.wait_idle()
    trace.read_counters()
    trace.read(m.ADDR_STATUS)


def run_workload(directory: Path):
    trace = Trace("workload", 11, junk=False)
    trace.power_up()
    configure_reference(trace)
    trace.set_enable(True)

    # back-to-back five-beat headers on every stream, stream k with profile k
    pool = workload_headers(trace.random, 64)
    rounds = 400
    for round_index in range(rounds):
        for stream in range(m.STREAMS):
            trace.send(stream, pool[(round_index % 8) * 8 + stream], 5, stream)
    closing(trace)
    trace.finish(directory)


def run_stacks(directory: Path):
    trace = Trace("stacks", 12)
    trace.power_up()
    configure_reference(trace)
    trace.set_enable(True)

    rng = trace.random
    for repeat in range(4):
        cases = mixed_stacks(rng)
        rng.shuffle(cases)
        for index, (name, data, beats, end) in enumerate(cases):
            trace.send((index + repeat) % m.STREAMS, data, beats, rng.randrange(8), end=end)
        trace.run()

    # an ICMP or ESP flow hashes alike whatever ports the TCP header before it left in the tile
    program = programs.reference_program()
    rows = programs.reference_profiles()
    for index, (version, protocol) in enumerate([(4, p.PROTO_ICMP), (4, p.PROTO_ESP), (6, p.PROTO_ESP)]):
        make = address4 if version == 4 else address6
        first = plain_stack(random.Random(index), version, protocol, flow=(make(rng), make(rng)))
        tail = p.icmp(0x04D2, 7) if protocol == p.PROTO_ICMP else p.esp(rng.randrange(1 << 32), 9)
        second = first[:-len(tail)] + tail
        vectors = [m.header_vector(program, m.mask_row(rows[index]), data, beats_for(data) - 1, index)
                   for data in (first, second)]
        if vectors[0] != vectors[1] or vectors[0].meta & (1 << 8):
            raise AssertionError("one ICMP or ESP flow hashes two ways")
        for data in (first, second):
            trace.send(2 * index + 1, plain_stack(rng, version, p.PROTO_TCP), 4, index)
            trace.send(2 * index + 1, data, beats_for(data), index)
    trace.drain()
    trace.set_enable(False)
    trace.wait_idle()
    fresh_entry(trace)
    closing(trace)
    trace.finish(directory)


def fresh_entry(trace: Trace):
    """TCAM entry 15 rewritten while idle, key word last, and matched by the first header after the enable."""
    rng = trace.random
    old_key = trace.chip.program.tcam[15].key_value
    entry = programs.step(programs.ETH, p.ETH_LOCAL << 16, programs.ETHERTYPE, next_state=programs.DONE,
                          advance=14, record=True, record_class=programs.L3, end=True)
    words = entry.words()
    for word in [1, 2, 3, 0]:
        trace.write(m.tcam_addr(15, word), words[word], delays=(0, 0, 0))
    trace.write(m.ADDR_CTRL, 1, delays=(0, 0, 0))
    trace.barrier()

    # Each stream's first slot after the enable carries a header that only the new key matches, so its
    # parse differs in the first step from one with the old key word.
    program = trace.chip.program
    stale = replace(program, tcam=program.tcam[:15] + [replace(entry, key_value=old_key)])
    for stream in range(m.STREAMS):
        data = outer_l2(rng, p.ETH_LOCAL) + p.ipv4(address4(rng), address4(rng), p.PROTO_TCP, 20) \
            + l4(rng, p.PROTO_TCP)
        padded = data.ljust(m.HEADER_BYTES, b"\0")
        if not m.parse(program, padded, beats_for(data) - 1).steps[0].startswith("t1 entry 15 "):
            raise AssertionError("the first step does not take entry 15")
        if m.parse(stale, padded, beats_for(data) - 1).steps[0].startswith("t1 entry 15 "):
            raise AssertionError("the old key word of entry 15 matches the header too")
        trace.send(stream, data, beats_for(data), stream)
    trace.drain()


def flow_pairs(rng):
    pairs = []
    for version, protocol in [(4, p.PROTO_TCP), (6, p.PROTO_UDP), (4, p.PROTO_UDP), (6, p.PROTO_TCP)]:
        make = address4 if version == 4 else address6
        flow = (make(rng), make(rng), rng.randrange(1024, 65535), rng.choice([80, 443, 53]))
        reverse = (flow[1], flow[0], flow[3], flow[2])
        seed = rng.randrange(1 << 30)
        forward_data = plain_stack(random.Random(seed), version, protocol, flow=flow, ident=0x2222)
        reverse_data = plain_stack(random.Random(seed), version, protocol, flow=reverse, ident=0x2222)
        pairs.append((forward_data, reverse_data, flow))

    # addresses that differ only in their last word, and ports that are equal
    source = address6(rng)
    destination = source[:12] + bytes([source[12] ^ 0x80]) + source[13:]
    for flow in [(source, destination, 7000, 7001), (address4(rng), address4(rng), 4000, 4000)]:
        version = 6 if len(flow[0]) == 16 else 4
        seed = rng.randrange(1 << 30)
        pairs.append((plain_stack(random.Random(seed), version, p.PROTO_TCP, flow=flow),
                      plain_stack(random.Random(seed), version, p.PROTO_TCP, flow=(flow[1], flow[0], flow[3], flow[2])),
                      flow))

    # the inner flow of a tunnel, with the same outer headers both ways
    for outer, inner in [(4, 4), (6, 6), (4, 6)]:
        make = address4 if inner == 4 else address6
        flow = (make(rng), make(rng), rng.randrange(1024, 65535), 443)
        seed = rng.randrange(1 << 30)
        forward_data = vxlan_stack(random.Random(seed), outer, inner, p.PROTO_TCP, flow=flow)
        reverse_data = vxlan_stack(random.Random(seed), outer, inner, p.PROTO_TCP,
                                   flow=(flow[1], flow[0], flow[3], flow[2]))
        pairs.append((forward_data, reverse_data, flow))
    return pairs


def check_flow(program, row, forward: bytes, reverse: bytes, flow, beats: int):
    forward_vector = m.header_vector(program, row, forward, beats - 1, 0)
    reverse_vector = m.header_vector(program, row, reverse, beats - 1, 0)
    tunnel = bool(forward_vector.meta >> 24 & 1)
    base = m.SIDE_CONTAINERS if tunnel else 0
    for lane, mask in enumerate(m.row_lanes(row)):
        if mask.sort and forward_vector.lane(lane) != reverse_vector.lane(lane):
            raise AssertionError(f"sorting lane {lane} differs between a flow and its reverse")
    if forward_vector.data == reverse_vector.data:
        raise AssertionError("a flow and its reverse give the same vector")
    source = int.from_bytes(flow[0][:4], "big")
    destination = int.from_bytes(flow[1][:4], "big")
    if forward_vector.container(base) != source or forward_vector.container(base + 4) != destination:
        raise AssertionError("the vector lost the source and destination order")
    if reverse_vector.container(base) != destination:
        raise AssertionError("the reverse vector lost the source and destination order")


def run_flows(directory: Path):
    trace = Trace("flows", 13)
    trace.power_up()
    configure_reference(trace)
    trace.set_enable(True)

    program = programs.reference_program()
    rows = programs.reference_profiles()
    sorting_profiles = [0, 3, 4, 7]
    for index, (forward, reverse, flow) in enumerate(flow_pairs(trace.random)):
        beats = beats_for(forward)
        for profile in sorting_profiles:
            check_flow(program, m.mask_row(rows[profile]), forward, reverse, flow, beats)
            stream = (index + profile) % m.STREAMS
            trace.send(stream, forward, beats, profile)
            trace.send((stream + 3) % m.STREAMS, reverse, beats, profile)
            trace.send(stream, reverse, beats, profile)
    trace.run()
    sort_sweep(trace, sorting_profiles)
    closing(trace)
    trace.finish(directory)


def split_pair(rng, width: int, bit: int, greater: bool) -> Tuple[int, int]:
    """Two numbers that agree above a bit and differ in it, with the bits below it comparing the other way."""
    high = rng.randrange(1 << width) >> (bit + 1) << (bit + 1)
    smaller, larger = high, high | 1 << bit
    if bit:
        low = [rng.randrange(1 << bit), rng.randrange(1 << bit)]
        while low[0] == low[1]:
            low[1] = rng.randrange(1 << bit)
        smaller |= max(low)
        larger |= min(low)
    return (larger, smaller) if greater else (smaller, larger)


def sort_sweep(trace: Trace, profiles: List[int]):
    """Address and port pairs split at every bit in both orders, through every tile and on both sides.

    Each pair agrees above the bit and compares the other way below it, so that the bit alone decides the
    swap bits and a comparator that takes a differing bit for an equal one swaps the wrong way.
    """
    rng = trace.random
    program = programs.reference_program()
    row = m.mask_row(programs.reference_profiles()[profiles[0]])
    cases = []
    for side in range(2):
        for bit in range(128):
            for order in range(2):
                port_order = order ^ (bit // 16) % 2
                source, destination = split_pair(rng, 128, bit, bool(order))
                source_port, destination_port = split_pair(rng, 16, bit % 16, bool(port_order))
                flow = (source.to_bytes(16, "big"), destination.to_bytes(16, "big"), source_port, destination_port)
                if side:
                    data = vxlan_stack(rng, 4, 6, p.PROTO_TCP, flow=flow)
                else:
                    data = plain_stack(rng, 6, p.PROTO_TCP, flow=flow)

                # check that the pair reaches the hashed side with the planned swap bits
                vector = m.header_vector(program, row, data, beats_for(data) - 1, profiles[0])
                base = side * m.SIDE_CONTAINERS
                swaps = m.swap_bits([vector.container(base + index) for index in range(m.SIDE_CONTAINERS)])
                if vector.meta >> 24 & 1 != side or swaps != (bool(order), bool(port_order)):
                    raise AssertionError(f"sort sweep pair for bit {bit} on side {side} misses the sorter")
                cases.append(data)

    # send every pair on every stream, each stream from its own starting point
    for stream in range(m.STREAMS):
        for index in range(len(cases)):
            case = (index + 64 * stream) % len(cases)
            trace.send(stream, cases[case], beats_for(cases[case]), profiles[(case + stream) % len(profiles)])


PROFILE_SET = [3, 12, 21, 30, 39, 46, 57, 63]


def run_profiles(directory: Path):
    trace = Trace("profiles", 14)
    trace.power_up()
    trace.load_program(programs.reference_program())
    rows = programs.reference_profiles()
    for index, profile in enumerate(PROFILE_SET):
        lanes = [m.LaneMask(mask.byte_enable, mask.poly_select, mask.sort, mask.enable) for mask in rows[index]]
        lanes[index % 4].enable = index < 4
        trace.load_profile(profile, lanes)
    trace.set_enable(True)

    rng = trace.random
    for round_index in range(40):
        data = plain_stack(rng, 4 if round_index % 3 else 6, p.PROTO_TCP if round_index % 2 else p.PROTO_UDP)
        for stream in range(m.STREAMS):
            trace.send(stream, data, 5, PROFILE_SET[(stream + round_index) % len(PROFILE_SET)])
    closing(trace)
    trace.finish(directory)


def run_framing(directory: Path):
    trace = Trace("framing", 15)
    trace.power_up()
    configure_reference(trace)
    trace.set_enable(True)

    rng = trace.random
    good = [plain_stack(rng, 4, p.PROTO_TCP), plain_stack(rng, 6, p.PROTO_UDP), vxlan_stack(rng, 4, 4)]

    def header(index):
        return good[index % len(good)]

    for round_index in range(2):
        # start out of slot, its later beats ignored, then a good header
        trace.send(0, header(0), 4, 1)
        trace.send(0, header(1), 4, 2, slot_offset=3)
        trace.send(0, header(2), 6, 3)

        # a gap in hdr_valid, the rest of the header still valid but ignored
        trace.send(1, header(1), 5, 1, gap=2)
        trace.send(1, header(0), 5, 4)
        trace.send(1, header(2), 6, 5, gap=5)
        trace.send(1, header(1), 4, 6)

        # a start inside an open header: both dropped, the rest ignored
        trace.send(2, header(2), 6, 2, restart=3)
        trace.send(2, header(0), 5, 2)
        trace.send(2, header(1), 2, 0, restart=1)
        trace.send(2, header(1), 5, 7)

        # eight beats without an end, then a good header in the very next slot
        trace.send(3, p.pad(header(2), 8, 3), 8, 3, end=False)
        trace.send(3, header(0), 3, 3)
        trace.send(3, p.pad(header(1), 8, 9), 8, 4, end=True)
        trace.send(3, header(2), 7, 5)

        # valid beats with no header open, then one-beat headers
        trace.send(4, header(0), 3, 0)
        stray = trace.header(header(1))
        trace.queues[4].append(Item([Beat(True, False, False, 5, stray, index) for index in range(3)]))
        trace.send(4, header(0), 1, 6)
        trace.send(4, header(1), 5, 2)

        # a start in the slot of the next stream, and one a cycle early
        trace.send(5, header(1), 3, 1, slot_offset=1)
        trace.send(5, header(2), 6, 1, slot_offset=7)
        trace.send(5, header(0), 5, 0)

        # a gap on the end beat, then a start in the next slot
        trace.send(6, header(0), 3, 7, gap=2, trailing=2)
        trace.send(6, header(1), 5, 1)
        trace.send(6, header(2), 8, 2, end=False, restart=7)
        trace.send(6, header(0), 5, 3)

        # a gap on beat 1 of a long header, and a dropped start every other slot
        trace.send(7, header(2), 8, 4, gap=1)
        trace.send(7, header(1), 4, 4, slot_offset=4)
        trace.send(7, header(2), 6, 6)
        trace.run()
        trace.drain()

    # starts while CTRL.enable is clear are dropped and counted
    trace.set_enable(False)
    for stream in range(m.STREAMS):
        trace.send(stream, header(stream), 3, stream)
    trace.drain()
    trace.set_enable(True)
    for stream in range(m.STREAMS):
        trace.send(stream, header(stream + 1), 4, stream)
    closing(trace)
    trace.finish(directory)


def traffic_burst(trace: Trace, rounds: int, beats: int = 4):
    rng = trace.random
    if not hasattr(trace, "pool"):
        trace.pool = [plain_stack(rng, rng.choice([4, 6]), rng.choice([p.PROTO_TCP, p.PROTO_UDP]))
                      for _ in range(40)]
    for _ in range(rounds):
        for stream in range(m.STREAMS):
            trace.send(stream, rng.choice(trace.pool), beats, rng.randrange(8))


def run_sync(directory: Path):
    trace = Trace("sync", 16)
    trace.power_up()
    configure_reference(trace)
    trace.set_enable(True)
    traffic_burst(trace, 3)
    trace.drain()

    # a lone hdr_sync at several cycles around the release of rst_n
    for offset in [-2, -1, 1, 2, 3, 4, 7]:
        trace.sync_period = 0
        for line in range(-3, 0):
            trace.tick(rst_n=False, sync=line == offset)
        for line in range(0, 8):
            trace.tick(rst_n=True, sync=line == offset)
        trace.set_enable(True)
        traffic_burst(trace, 1, 3)
        trace.idle_lines(12)
        trace.sync_period = 8
        trace.run()
        trace.drain()
        trace.read_counters()
        trace.barrier()

    # periodic hdr_sync through the reset, released in every phase
    for phase in range(8):
        while trace.phase != phase:
            trace.tick()
        trace.tick(rst_n=False)
        trace.tick(rst_n=False)
        trace.tick(rst_n=True)
        trace.idle_lines(6)
        trace.set_enable(True)
        traffic_burst(trace, 1, 2)
        trace.drain()
        trace.read(m.accept_count_addr(phase))
        trace.read(m.drop_count_addr(phase))
        trace.barrier()

    # hdr_sync now and then, and a sync that moves slot 0
    trace.sync_period = 32
    traffic_burst(trace, 8, 3)
    trace.run()
    while trace.phase != 3:
        trace.tick()
    trace.tick(sync=True)
    traffic_burst(trace, 4, 3)
    trace.drain()
    trace.sync_period = 8
    closing(trace)
    trace.finish(directory)


def run_resets(directory: Path):
    trace = Trace("resets", 17)
    trace.power_up()
    configure_reference(trace)
    trace.set_enable(True)

    # the edges at which the core takes and leaves the reset
    core_reset_edges(trace)
    trace.reset_edges()
    configure_reference(trace, profiles=[])
    trace.set_enable(True)

    # rst_n alone in mid-traffic, released so that slot 0 with hdr_sync is the first cycle after it
    traffic_burst(trace, 60, 5)
    for _ in range(60):
        trace.tick()
    while trace.phase != 2:
        trace.tick()
    trace.tick(rst_n=False)
    trace.operation(OP_READ, m.ADDR_CTRL, 0, first=True, delays=(0, 0, 0))
    trace.tick(rst_n=False)
    trace.tick(rst_n=False)
    trace.tick(rst_n=True)
    trace.tick()
    trace.tick()
    trace.run()
    trace.drain()
    trace.read_counters()
    trace.wait_idle()
    configure_reference(trace, profiles=[])
    trace.set_enable(True)

    # s_axi_aresetn alone in mid-traffic, with a read response held back by rready
    traffic_burst(trace, 40, 5)
    trace.idle_lines(24)
    trace.operation(OP_READ, m.ADDR_ID, m.ID_VALUE, mode=MODE_RESPONSE, delays=(0, 0, 120), abortable=True)
    trace.idle_lines(40)
    trace.tick(aresetn=False)
    trace.operation(OP_WRITE, m.ADDR_READ_TILE, 5, first=True, delays=(0, 0, 0))
    trace.chip.write(m.ADDR_READ_TILE, 5)
    trace.tick()
    trace.tick()
    trace.tick(aresetn=True)
    trace.idle_lines(20)
    trace.read(m.ADDR_READ_TILE)
    trace.read(m.ADDR_CTRL)
    trace.read(m.accept_count_addr(2), mode=MODE_COUNTER)
    trace.drain()
    trace.read_counters()
    trace.barrier()

    # both resets released together in mid-traffic
    traffic_burst(trace, 12, 4)
    trace.idle_lines(30)
    trace.tick(rst_n=False, aresetn=False)
    trace.operation(OP_READ, m.ADDR_ID, m.ID_VALUE, first=True, delays=(0, 0, 0))
    trace.tick()
    trace.tick()
    trace.tick(rst_n=True, aresetn=True)
    trace.drain()
    trace.read_counters()
    trace.wait_idle()

    # s_axi_aresetn while the core reset stops the AXI clock
    trace.barrier()
    trace.operation(OP_READ, m.ADDR_ID, m.ID_VALUE, mode=MODE_RESPONSE, delays=(0, 0, 200), abortable=True)
    trace.idle_lines(24)

    # the held-back read is meant to meet both resets
    trace.unsettled = False
    trace.tick(rst_n=False)
    trace.tick()
    trace.tick()
    trace.tick(aresetn=False)
    trace.tick()
    trace.tick(aresetn=True)
    trace.operation(OP_READ, m.ADDR_CTRL, 0, first=True, delays=(0, 0, 0))
    trace.idle_lines(4)
    trace.tick(rst_n=True)
    trace.idle_lines(8)
    trace.barrier()
    trace.wait_idle()

    # transfers accepted just before a core reset complete after it
    configure_reference(trace, profiles=[])
    trace.set_enable(True)
    traffic_burst(trace, 6, 3)
    trace.drain()
    trace.cross_reset_read(m.accept_count_addr(0))
    trace.write(m.ADDR_CTRL, 1)
    trace.barrier()
    trace.cross_reset_read(m.ADDR_CTRL)
    trace.cross_reset_write(1)
    trace.write(m.ADDR_CTRL, 0)
    trace.barrier()
    trace.wait_idle()
    configure_reference(trace, profiles=[])
    trace.set_enable(True)
    traffic_burst(trace, 6, 5)
    closing(trace)
    trace.finish(directory)


def core_reset_edges(trace: Trace):
    """Headers on both sides of a core reset, placed at the edges where it starts and ends.

    Vectors come in every cycle as rst_n falls. The first and second edges after the fall still give one
    each, and the third takes the reset. After the rise the third edge still takes the reset, so a start
    there is dropped without being counted, while a start at the fourth counts as a drop, since CTRL.enable
    is clear.
    """
    traffic_burst(trace, 4, 4)
    trace.run_starts()
    trace.idle_lines(10)

    # the output of the k-th edge after the fall shows in cycle fall + k
    fall = trace.cycle
    trace.tick(rst_n=False)
    trace.idle_lines(4)
    given = [bool(trace.lines[trace.cycle_lines[fall + edge]] >> 232 & 0xFFFF) for edge in (1, 2, 3)]
    if given != [True, True, False]:
        raise ValueError(f"{trace.name}: vectors {given} after the first three edges after rst_n falls")

    # one-beat starts at the third and fourth edges after the rise
    trace.tick(rst_n=True)
    trace.tick()
    quiet = trace.phase
    counted = (quiet + 1) % m.STREAMS
    for stream in (quiet, counted):
        trace.send(stream, trace.pool[stream], 1, 0)
    trace.idle_lines(4)
    if trace.chip.drop_count[quiet] != 0 or trace.chip.drop_count[counted] != 1:
        raise ValueError(f"{trace.name}: drops {trace.chip.drop_count} after starts around the release")
    trace.read(m.drop_count_addr(quiet))
    trace.read(m.drop_count_addr(counted))
    trace.read(m.accept_count_addr(counted))
    trace.wait_idle()


def run_pulses(directory: Path):
    trace = Trace("pulses", 20)
    trace.power_up()
    configure_reference(trace, profiles=[])
    trace.wait_idle()
    core_reset_sweep(trace)
    trace.wait_idle()
    axi_reset_sweep(trace)
    trace.finish(directory)


# Reset pulses start in whole clk cycles after a transfer's handshake edge and in thousandths of a cycle
# spread over it, apart from the edges themselves, and last from a part of a cycle to several cycles.
PULSE_DELAYS = range(10)
PULSE_OFFSETS = [10, 120, 230, 340, 450, 560, 670, 780, 890, 990]
PULSE_LENGTHS = [300, 1700, 4400]
SWEEP_PROFILE = 50


def pulses(axi: bool):
    index = 0
    for delay in PULSE_DELAYS:
        for step, offset in enumerate(PULSE_OFFSETS):
            yield index, (axi, delay, offset, PULSE_LENGTHS[(step + delay) % len(PULSE_LENGTHS)])
            index += 1


def fill_staging(trace: Trace, words: List[int]):
    for word, value in enumerate(words):
        trace.write(m.mask_addr(SWEEP_PROFILE, word), value, delays=(0, 0, 0))


def core_reset_sweep(trace: Trace):
    """Core reset pulses from the handshake of a write or a read until after its response.

    A write acts either before the reset, which then clears what the reset covers, or after it on the state
    that the reset left, and the bench tells which from the response. The mask row shows the staging
    register that the write found.
    """
    rng = trace.random
    row = [m.mask_addr(SWEEP_PROFILE, word) for word in range(8)]
    for index, pulse in pulses(False):
        kind = index % 6
        if kind == 0:
            trace.pulsed_write(m.ADDR_READ_TILE, 1 + index % 7, pulse, [m.ADDR_READ_TILE])
        elif kind == 1:
            trace.write(m.ADDR_CTRL, 1, delays=(0, 0, 0))
            trace.pulsed_read(m.ADDR_CTRL, pulse)
        elif kind == 2:
            trace.pulsed_write(m.ADDR_PARSE_START, rng.randrange(1, 1 << 16), pulse, [m.ADDR_PARSE_START])
        elif kind == 3:
            address = m.tcam_addr(rng.randrange(m.TCAM_ENTRIES), 2)
            trace.pulsed_write(address, 0x100 | rng.randrange(256), pulse, [address])
        elif kind == 4:
            trace.write(m.ADDR_READ_TILE, 1 + index % 7, delays=(0, 0, 0))
            trace.pulsed_read(m.ADDR_READ_TILE, pulse)
        else:
            fill_staging(trace, [rng.randrange(1, 1 << 32) for _ in range(7)])
            trace.pulsed_write(row[7], rng.randrange(1 << 32), pulse, row)


def axi_reset_sweep(trace: Trace):
    """AXI reset pulses from the handshake of a write or a read until after its response.

    A dropped write takes effect whole or not at all, so the old and new values differ in every bit, and a
    dropped mask row write changes all eight words or none. The read after each pulse is the first transfer
    that the port takes after its reset.
    """
    rng = trace.random
    row = [m.mask_addr(SWEEP_PROFILE, word) for word in range(8)]
    for index, pulse in pulses(True):
        kind = (index + pulse[1]) % 5
        if kind == 0:
            address = m.tcam_addr(rng.randrange(m.TCAM_ENTRIES), rng.choice([0, 1]))
            old = rng.randrange(1 << 32)
            trace.write(address, old, delays=(0, 0, 0))
            trace.pulsed_write(address, ~old & 0xFFFFFFFF, pulse, [address])
        elif kind == 1:
            old = rng.randrange(1 << 16)
            trace.write(m.ADDR_PARSE_START, old, delays=(0, 0, 0))
            trace.pulsed_write(m.ADDR_PARSE_START, ~old & 0xFFFF, pulse, [m.ADDR_PARSE_START])
        elif kind == 2:
            address = m.field_map_addr(rng.randrange(m.CONTAINERS))
            old = m.FieldMapEntry.from_word(rng.randrange(1 << 32)).word()
            trace.write(address, old, delays=(0, 0, 0))
            trace.pulsed_write(address, m.FieldMapEntry.from_word(~old).word(), pulse, [address])
        elif kind == 3:
            trace.pulsed_read(m.ADDR_ID, pulse, [m.tcam_addr(rng.randrange(m.TCAM_ENTRIES), 3)])
        else:
            staging = [rng.randrange(1 << 32) for _ in range(7)]
            fill_staging(trace, staging)
            old = rng.randrange(1 << 32)
            trace.write(row[7], old, delays=(0, 0, 0))
            fill_staging(trace, [~value & 0xFFFFFFFF for value in staging])
            trace.pulsed_write(row[7], ~old & 0xFFFFFFFF, pulse, row)


# beyond the map, TCAM entries 16 and up, and addresses that are not 4-byte aligned
UNMAPPED = [0x0014, 0x0018, 0x00FC, 0x0140, 0x0800, 0x0FFC, 0x1100, 0x1104, 0x1140, 0x1180, 0x11FC, 0x1200,
            0x1FFC, 0x2060, 0x2080, 0x20FC, 0x3000, 0x4800, 0x4FFC, 0x8000, 0xFFFC,
            0x0005, 0x0006, 0x0007, 0x1002, 0x1083, 0x2001, 0x4003, 0x401E]


def run_axi(directory: Path):
    trace = Trace("axi", 18)
    trace.power_up()
    rng = trace.random
    program = programs.reference_program()
    configure_reference(trace)

    # identity, control and status
    trace.read(m.ADDR_ID)
    trace.read(m.ADDR_STATUS)
    trace.write(m.ADDR_CTRL, 0)
    trace.read(m.ADDR_CTRL)
    for tile in [1, 2, 4, 7, 0]:
        trace.write(m.ADDR_READ_TILE, tile)
        trace.read(m.ADDR_READ_TILE)
        trace.read(m.ADDR_PARSE_START)
        trace.read(m.tcam_addr(tile * 2, tile % 4))
        trace.read(m.tcam_addr(15 - tile, 3))
        trace.read(m.field_map_addr(tile * 3 + 1))

    # every TCAM word and field map entry reads back
    for entry in range(m.TCAM_ENTRIES):
        for word in range(4):
            trace.read(m.tcam_addr(entry, word))
    for container in range(m.CONTAINERS):
        trace.read(m.field_map_addr(container))
    for profile in range(8):
        for word in range(8):
            trace.read(m.mask_addr(profile, word))

    # strobes other than 1111, read-only registers and unmapped addresses
    trace.write(m.ADDR_CTRL, 1, strobe=0x7)
    trace.write(m.ADDR_CTRL, 1, strobe=0xE)
    trace.write(m.ADDR_CTRL, 1, strobe=0x1)
    trace.write(m.ADDR_CTRL, 1, strobe=0x0)
    trace.write(m.ADDR_PARSE_START, 0x0123, strobe=0xB)
    trace.write(m.tcam_addr(5, 3), 0xFFFFFFFF, strobe=0xD)
    trace.write(m.mask_addr(2, 7), 0x12345678, strobe=0x7)
    trace.read(m.ADDR_CTRL)
    trace.read(m.ADDR_PARSE_START)
    trace.read(m.tcam_addr(5, 3))
    trace.read(m.mask_addr(2, 7))
    for address in [m.ADDR_ID, m.ADDR_STATUS, m.accept_count_addr(3), m.drop_count_addr(5)]:
        trace.write(address, 0xFFFFFFFF)
        trace.read(address)
    for address in UNMAPPED:
        trace.write(address, 0xA5A5A5A5)
        trace.read(address)
    trace.read(m.ADDR_CTRL)
    for entry, word in [(0, 0), (0, 1), (4, 0), (8, 0), (15, 3)]:
        trace.read(m.tcam_addr(entry, word))
    trace.read(m.field_map_addr(0))
    trace.read(m.field_map_addr(16))
    for word in range(8):
        trace.read(m.mask_addr(0, word))

    # a write and a read of one register in the same cycle
    trace.write_read(m.ADDR_READ_TILE, 6)
    trace.write_read(m.ADDR_PARSE_START, program.parse_start.word())
    trace.write_read(m.tcam_addr(13, 1), 0x0F0F0F0F)
    trace.write_read(m.field_map_addr(23), program.field_map[23].word())
    trace.write_read(m.tcam_addr(13, 1), program.tcam[13].words()[1])
    trace.write_read(m.ADDR_CTRL, 0)

    # mask rows go through the staging register
    trace.load_profile(9, programs.reference_profiles()[3])
    staging = [rng.randrange(1 << 32) for _ in range(7)]
    for word, value in enumerate(staging):
        trace.write(m.mask_addr(10 + word, word), value)
    trace.read(m.mask_addr(9, 0))
    trace.write(m.mask_addr(9, 7), rng.randrange(1 << 32) & ~(0x1FFF << 19))
    for word in range(8):
        trace.read(m.mask_addr(9, word))
    trace.write(m.mask_addr(11, 3), 0xDEADBEEF)
    trace.write(m.mask_addr(20, 7), 0x00040000)
    for word in range(8):
        trace.read(m.mask_addr(20, word))
    trace.load_profile(9, programs.reference_profiles()[5])
    trace.load_profile(20, programs.reference_profiles()[6])
    trace.barrier()

    # configuration writes are refused while CTRL.enable is set
    trace.set_enable(True)
    trace.read(m.ADDR_STATUS)
    trace.write(m.ADDR_PARSE_START, 0)
    trace.write(m.tcam_addr(2, 2), 0)
    trace.write(m.field_map_addr(4), 0)
    trace.write(m.mask_addr(3, 1), 0)
    trace.write(m.mask_addr(3, 7), 0)
    trace.read(m.mask_addr(3, 7))
    trace.read(m.ADDR_PARSE_START)
    trace.read(m.tcam_addr(2, 2))
    trace.read(m.field_map_addr(4))
    trace.barrier()

    # counters and the mask table under full traffic, with drops on every stream
    for round_index in range(30):
        for stream in range(m.STREAMS):
            data = plain_stack(rng, rng.choice([4, 6]), p.PROTO_TCP)
            trace.send(stream, data, 5, (stream + round_index) % 8)
            if round_index % 3 == stream % 3:
                trace.send(stream, data, 2, 0, slot_offset=5)
    for _ in range(40):
        trace.tick()
    for stream in range(m.STREAMS):
        trace.read(m.accept_count_addr(stream), mode=MODE_COUNTER)
        trace.read(m.drop_count_addr(stream), mode=MODE_COUNTER, delays=(1, 0, 3))
    trace.read(m.mask_addr(4, 2))
    trace.read(m.mask_addr(63, 7))
    trace.read(m.ADDR_STATUS)
    trace.read(m.tcam_addr(11, 3))
    trace.write(m.tcam_addr(11, 3), 0)
    trace.read(m.tcam_addr(11, 3))
    for _ in range(60):
        trace.tick()
    for stream in range(0, m.STREAMS, 3):
        trace.read(m.accept_count_addr(stream), mode=MODE_COUNTER, delays=(2, 0, 0))
    trace.run()

    trace.drain()
    trace.barrier()

    # With CTRL.enable clear the pipe stays busy for 24 cycles after the last accepted start, however
    # long the header. One access fits in that window behind the CTRL write, and one more is held back
    # to land three cycles after it, so each pair gets a round of headers of its own.
    def status_busy():
        trace.read(m.ADDR_STATUS, idle=False, delays=(0, 0, 0), busy=True)

    def status_settled():
        trace.read(m.ADDR_STATUS, idle=True, delays=(2, 0, 0), settled=True)

    def row_settled(profile):
        return lambda: trace.write(m.mask_addr(profile, 7), 0x00010000 | profile, idle=True, delays=(2, 0, 0),
                                   settled=True)

    rounds = [
        (8, lambda: trace.read(m.mask_addr(1, 0), idle=False, delays=(0, 0, 0), busy=True), status_settled),
        (5, lambda: trace.write(m.tcam_addr(0, 0), 0x12345678, idle=False, delays=(0, 0, 0), busy=True),
         row_settled(45)),
        (1, lambda: trace.write(m.mask_addr(1, 7), 0, idle=False, delays=(0, 0, 0), busy=True), status_settled),
        (8, status_busy, row_settled(48)),
    ]
    for beats, busy_access, settled_access in rounds:
        trace.set_enable(True)
        for stream in range(m.STREAMS):
            trace.send(stream, plain_stack(rng, 4, p.PROTO_UDP), beats, stream)
        trace.run_starts()
        trace.write(m.ADDR_CTRL, 0, delays=(0, 0, 0))
        busy_access()
        settled_access()
        trace.drain()
        trace.barrier()
        trace.wait_idle()
    trace.read(m.mask_addr(45, 7))
    trace.read(m.mask_addr(48, 7))
    trace.read(m.tcam_addr(0, 0))
    trace.read(m.mask_addr(1, 0))
    trace.read(m.mask_addr(1, 7))
    trace.read_counters()

    # the staging words that refused writes left alone go into the next row
    trace.write(m.mask_addr(40, 7), 0x00030000)
    for word in range(8):
        trace.read(m.mask_addr(40, word))

    # back-to-back accesses with the address and data channels apart
    for _ in range(24):
        address = m.tcam_addr(rng.randrange(m.TCAM_ENTRIES), rng.randrange(4))
        trace.read(address, delays=(rng.randrange(4), 0, rng.randrange(4)))
        trace.write(m.ADDR_READ_TILE, rng.randrange(8), delays=(rng.randrange(5), rng.randrange(5), rng.randrange(4)))
    trace.write(m.ADDR_READ_TILE, 5)
    trace.read(m.ADDR_READ_TILE)

    # a core reset clears the staging register but keeps the mask table
    trace.barrier()
    trace.tick(rst_n=False)
    trace.tick()
    trace.tick(rst_n=True)
    trace.idle_lines(8)
    trace.wait_idle()
    trace.write(m.mask_addr(30, 7), 0x00070000)
    for word in range(8):
        trace.read(m.mask_addr(30, word))
        trace.read(m.mask_addr(9, word))
    for address in [m.ADDR_CTRL, m.ADDR_READ_TILE, m.ADDR_PARSE_START, m.tcam_addr(3, 2), m.field_map_addr(7),
                    m.ADDR_STATUS]:
        trace.read(address)
    trace.read_counters()
    trace.finish(directory)


def random_program(rng) -> m.Program:
    """A program over eight states with sparse keys, mostly short forward steps and a few odd actions."""
    states = rng.sample(range(16), 8)
    program = m.Program()
    program.parse_start = m.ParseStart(states[0], rng.randrange(20), rng.random() < 0.7,
                                       rng.randrange(8), rng.randrange(2))
    entries = []
    for _ in range(m.TCAM_ENTRIES):
        key_mask = 0
        for bit in rng.sample(range(32), rng.choice([0, 2, 3, 4, 5, 6, 8, 12])):
            key_mask |= 1 << bit
        variable = rng.random() < 0.35
        entries.append(m.TcamEntry(
            key_value=rng.randrange(1 << 32), key_mask=key_mask,
            state_value=rng.choice(states), state_mask=rng.choice([0xF] * 8 + [0x0, 0x3, 0xC, rng.randrange(16)]),
            valid=rng.random() < 0.92, next_state=rng.choice(states),
            advance=rng.choice([2 * rng.randrange(0, 9)] * 6 + [2 * rng.randrange(-8, 0), 2 * rng.randrange(-64, 64),
                                rng.randrange(1, 17, 2)]),
            var_enable=variable, var_byte=rng.randrange(4), var_nibble=rng.random() < 0.7,
            var_scale=rng.choice([0, 1, 1, 2, 2, 3]),
            key_offset=rng.choice([0, 0, 2, 4, 6, 8, 10, 12, 16, 2 * rng.randrange(64), rng.randrange(1, 16, 2)]),
            record=rng.random() < 0.8, record_class=rng.randrange(8), record_format=rng.randrange(2),
            tunnel=rng.random() < 0.2, end=rng.random() < 0.08))
    program.tcam = entries
    program.field_map = [m.FieldMapEntry(rng.randrange(128) if rng.random() < 0.15 else rng.randrange(48),
                                         rng.randrange(128) if rng.random() < 0.15 else rng.randrange(48),
                                         rng.randrange(8), rng.random() < 0.92)
                         for _ in range(m.CONTAINERS)]
    return program


def field_walk(trace: Trace, profiles: List[int]):
    """Every halfword position through every extractor of every tile, from a layer that a header byte places."""
    rng = trace.random
    program = m.Program()
    program.parse_start = m.ParseStart(0, 0, True, 0, 0)

    # Window byte 0 gives the cursor, bit 0 of byte 1 the layer's format, and bits 1:0 of byte 2 the
    # number of steps that pass before the record, so that the layer is written in steps 1 to 4.
    for delay in range(4):
        for layer_format in [0, 1]:
            program.tcam[2 * delay + layer_format] = m.TcamEntry(
                key_value=layer_format << 16 | delay << 8, key_mask=0x00010300, state_value=delay, state_mask=0xF,
                valid=True, next_state=4, var_enable=True, record=True, record_class=1,
                record_format=layer_format, end=True)
    for delay in range(3):
        program.tcam[8 + delay] = m.TcamEntry(state_value=delay, state_mask=0xF, valid=True, next_state=delay + 1)

    # extractor j takes containers 4g+j, so offsets 22 apart reach every position from 22 cursors
    program.field_map = [m.FieldMapEntry(22 * (container // 4), 22 * (container // 4) + 1, 1, True)
                         for container in range(m.CONTAINERS)]
    trace.load_program(program, check=False)
    trace.set_enable(True)
    for stream in range(m.STREAMS):
        for layer_format in [0, 1]:
            for cursor in list(range(22)) + rng.sample(range(22, 128), 4):
                data = bytearray(rng.randrange(256) for _ in range(m.HEADER_BYTES))
                data[0] = cursor
                data[1] = (data[1] & 0xFE) | layer_format
                data[2] = (data[2] & 0xFC) | rng.randrange(4)
                beats = rng.choice([3, 5, 6, 7] + [8] * 8)
                trace.send(stream, bytes(data), beats, rng.choice(profiles))
    trace.drain()
    trace.set_enable(False)
    trace.wait_idle()


def tcam_walk(trace: Trace, profiles: List[int]):
    """Each key bit of TCAM entries 0 to 14 in every tile, with windows one bit off an entry's key."""
    rng = trace.random
    keys = [rng.randrange(1 << 32) for _ in range(m.TCAM_ENTRIES - 1)]
    program = m.Program()
    program.parse_start = m.ParseStart(0, 0, True, 0, 0)
    program.tcam = [m.TcamEntry(key_value=key, key_mask=0xFFFFFFFF, valid=True, advance=4, record=True,
                                record_class=1 + entry % 7, record_format=entry % 2, tunnel=True, end=True)
                    for entry, key in enumerate(keys)]

    # entry 15 takes every other window and records nothing
    program.tcam.append(m.TcamEntry(valid=True, advance=4))
    program.field_map = [m.FieldMapEntry(0, 2, container % 8, True) for container in range(m.CONTAINERS)]
    trace.load_program(program, check=False)
    trace.set_enable(True)

    # Steps 1 to 7 are each one bit off an entry's key, which only a broken compare takes, and that
    # entry would then end the parse early. Step 8 matches an entry exactly, which records, sets the
    # tunnel flag and ends the parse.
    for stream in range(m.STREAMS):
        pairs = [(entry, bit) for entry in range(m.TCAM_ENTRIES - 1) for bit in range(32)]
        rng.shuffle(pairs)
        for index in range(0, len(pairs), 7):
            last = (index // 7 + stream) % (m.TCAM_ENTRIES - 1)
            windows = [keys[entry] ^ (1 << bit) for entry, bit in pairs[index:index + 7]]
            windows += [rng.randrange(1 << 32) for _ in range(7 - len(windows))] + [keys[last]]
            data = b"".join(window.to_bytes(4, "big") for window in windows)
            result = m.parse(program, data.ljust(m.HEADER_BYTES, b"\0"), 1)
            if len(result.steps) != 8 or not result.steps[7].startswith(f"t8 entry {last} "):
                raise AssertionError("the TCAM walk does not end on its entry")
            trace.send(stream, data, 2, rng.choice(profiles))
    trace.drain()
    trace.set_enable(False)
    trace.wait_idle()


RANGE_KEY = 0xA0


def range_program(targets: List[int], rising: bool, rng) -> m.Program:
    """Targets take the second step, rising on a fixed advance or falling on a negative one plus a window byte.

    The other entries take the first step, which places the cursor at window byte 1.
    """
    program = m.Program()
    advances = [127, 120, 100, 91, 77, 64, 50, 40] if rising else [-128, -100, -75, -50, -33, -20, -13, -8]
    rng.shuffle(advances)
    offsets = [0, 2, 4, 6, 8, 10, 1, 3]
    rng.shuffle(offsets)
    placers = [entry for entry in range(m.TCAM_ENTRIES) if entry not in targets]
    for index, entry in enumerate(placers):
        program.tcam[entry] = m.TcamEntry(
            key_value=(RANGE_KEY + entry) << 24, key_mask=0xFF000000, state_value=0, state_mask=0xF, valid=True,
            next_state=5, var_enable=True, var_byte=1, key_offset=offsets[index], record=True)
    for index, entry in enumerate(targets):
        program.tcam[entry] = m.TcamEntry(
            key_value=(RANGE_KEY + entry) << 24, key_mask=0xFF000000, state_value=5, state_mask=0xF, valid=True,
            next_state=6, advance=advances[index], var_enable=not rising, var_byte=1 + index % 3,
            var_scale=index % 4, key_offset=2 * index, record=True, record_class=1 + entry % 7,
            record_format=entry % 2, tunnel=True)
    program.field_map = [m.FieldMapEntry(4 * (container // 8), 4 * (container // 8) + 2, container % 8, True)
                         for container in range(m.CONTAINERS)]
    return program


def range_header(rng, program: m.Program, target: int, case: str) -> Tuple[bytes, int]:
    """A header whose second step is the target's, with its new cursor as the case asks."""
    entry = program.tcam[target]
    scale = 1 << entry.var_scale
    placers = [index for index, placer in enumerate(program.tcam) if placer.state_value == 0]
    for _ in range(1000):
        placer = rng.choice(placers)
        offset = program.tcam[placer].key_offset
        cursor = rng.randrange(max(0, 4 - offset), 125 - offset)
        base = cursor + entry.advance

        # pick the variable part of the advance, in units of its scale
        if not entry.var_enable:
            variable = 0
            wanted = {"above": base >= 128, "top": base == 127, "over": base == 128}[case]
        elif case == "below":
            wanted = base < 0
            variable = rng.randrange((-base - 1) // scale + 1) if wanted else 0
        elif case in ("zero", "minus one"):
            gap = -base - (case == "minus one")
            wanted = gap >= 0 and gap % scale == 0 and gap // scale < 256
            variable = gap // scale if wanted else 0
        elif case == "above":
            least = max(0, -(-(128 - base) // scale))
            wanted = least <= 255 // scale
            variable = rng.randrange(least, 255 // scale + 1) if wanted else 0
        else:
            least = -(-256 // scale)
            wanted = least <= 255
            variable = rng.randrange(least, 256) if wanted else 0
        if wanted:
            break
    else:
        raise AssertionError(f"no {case} case for range target {target}")

    data = bytearray(rng.randrange(256) for _ in range(m.HEADER_BYTES))
    data[0:2] = bytes([RANGE_KEY + placer, cursor])
    position = (cursor + offset) & ~1
    data[position] = RANGE_KEY + target
    data[position + entry.var_byte] = variable
    beats = rng.randrange((position + 4 + 15) // 16, m.MAX_BEATS + 1)

    # check that the model takes the planned steps and leaves no trace of an out-of-range one
    result = m.parse(program, bytes(data), beats - 1)
    acting = [step for step in result.steps if " entry " in step]
    leaves = case not in ("zero", "top")
    if len(acting) < 2 or not acting[0].startswith(f"t1 entry {placer} ") or f" entry {target} " not in acting[1] \
            or ("out of range" in acting[1]) != leaves:
        raise AssertionError(f"range case {case} for entry {target} does not parse as planned: {result.steps}")
    if leaves and (len(acting) > 2 or result.tunnel or result.truncated or entry.record_class in result.layers):
        raise AssertionError(f"range case {case} for entry {target} leaves a trace of its action")
    return bytes(data), beats


def range_walk(trace: Trace, profiles: List[int]):
    """Every TCAM entry of every tile moves the cursor past 127 and below 0, and to the edges of the range.

    An out-of-range step must not record its layer or set its tunnel flag, and must end the parse, so that a
    range check that lets it through shows in the vector's tunnel bit.
    """
    rng = trace.random
    halves = [list(range(0, m.TCAM_ENTRIES, 2)), list(range(1, m.TCAM_ENTRIES, 2))]
    for rising in [False, True]:
        for targets in halves:
            # rewrite only the TCAM words that change once the field map is in
            program = range_program(targets, rising, rng)
            if trace.chip.program.field_map == program.field_map:
                for entry, tcam in enumerate(program.tcam):
                    for word, value in enumerate(tcam.words()):
                        if trace.chip.program.tcam[entry].words()[word] != value:
                            trace.write(m.tcam_addr(entry, word), value)
            else:
                trace.load_program(program, check=False)
            trace.set_enable(True)
            for stream in range(m.STREAMS):
                for index, target in enumerate(targets):
                    if rising:
                        cases = ["above", "top" if (stream + index) % 2 else "over"]
                    else:
                        edge = ["zero", "minus one", "far" if program.tcam[target].var_scale else "below"]
                        cases = ["below", "above", edge[(stream + index) % 3]]
                    for case in cases:
                        data, beats = range_header(rng, program, target, case)
                        trace.send(stream, data, beats, rng.choice(profiles))
            trace.drain()
            trace.set_enable(False)
            trace.wait_idle()


def random_lanes(rng):
    lanes = []
    for _ in range(m.LANES):
        enables = rng.choice([(1 << 48) - 1, rng.randrange(1 << 48), programs.FIVE_TUPLE, rng.randrange(1 << 48)])
        lanes.append(m.LaneMask(enables, rng.randrange(2), rng.random() < 0.6, rng.random() < 0.9))
    return lanes


def acting_steps(result: m.ParseResult) -> int:
    return sum(1 for step in result.steps if " entry " in step and "out of range" not in step)


def steered_header(rng, program: m.Program, beats: int, end: bool) -> bytes:
    """Random bytes with keys planted where the parse looks, so that parses run long."""
    data = bytearray(rng.randrange(256) for _ in range(m.HEADER_BYTES))
    end_beat = beats - 1 if end else None
    for _ in range(2 * m.PARSE_STEPS):
        result = m.parse(program, bytes(data), end_beat)
        last = result.steps[-1] if result.steps else ""
        if " miss " not in last:
            break
        state = int(last.split("state=")[1].split()[0])
        position = int(last.split("at=")[1].split()[0])

        # plant the key of an entry that makes the parse longer
        candidates = [entry for entry in program.tcam if entry.valid
                      and ((state ^ entry.state_value) & entry.state_mask) == 0]
        rng.shuffle(candidates)
        for entry in candidates[:8]:
            trial = bytearray(data)
            window = int.from_bytes(trial[position:position + 4], "big")
            window = (window & ~entry.key_mask) | (entry.key_value & entry.key_mask)
            trial[position:position + 4] = window.to_bytes(4, "big")
            if acting_steps(m.parse(program, bytes(trial), end_beat)) > acting_steps(result):
                data = trial
                break
        else:
            break
    return bytes(data)


def run_random(directory: Path, name: str, seed: int, walks):
    trace = Trace(name, seed)
    trace.power_up()
    rng = trace.random
    program = random_program(rng)
    trace.load_program(program)
    profiles = sorted(rng.sample(range(m.PROFILES), 14)) + [0, 63]
    profiles = sorted(set(profiles))
    for profile in profiles:
        trace.load_profile(profile, random_lanes(rng))
    trace.set_enable(True)

    for round_index in range(60):
        for stream in range(m.STREAMS):
            if rng.random() < 0.1:
                continue
            end = rng.random() > 0.1
            beats = m.MAX_BEATS if not end else rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 8, 8])
            data = steered_header(rng, program, beats, end)
            trace.send(stream, data, beats, rng.choice(profiles), end=end)
    trace.drain()

    # read the program back from every tile
    trace.set_enable(False)
    trace.wait_idle()
    # Read every word back from every tile. The configuration address sweeps all words in each pass, so
    # a tile that took writes it was not sent shows them in its own pass.
    for tile in range(8):
        trace.write(m.ADDR_READ_TILE, tile)
        trace.read(m.ADDR_PARSE_START)
        for entry in range(m.TCAM_ENTRIES):
            for word in range(4):
                trace.read(m.tcam_addr(entry, word))
        for container in range(m.CONTAINERS):
            trace.read(m.field_map_addr(container))

    # a second program, loaded while idle, takes effect at once
    second = random_program(rng)
    trace.load_program(second, check=False)
    trace.set_enable(True)
    for round_index in range(20):
        for stream in range(m.STREAMS):
            beats = rng.choice([2, 4, 6, 8])
            trace.send(stream, steered_header(rng, second, beats, True), beats, rng.choice(profiles))
    trace.drain()
    trace.set_enable(False)
    trace.wait_idle()
    for walk in walks:
        walk(trace, profiles)
    closing(trace)
    trace.finish(directory)


def run_shift(directory: Path):
    trace = Trace("shift", 19)
    trace.power_up()
    configure_reference(trace)
    trace.set_enable(True)
    trace.send(0, plain_stack(trace.random, 4, p.PROTO_TCP), 5, 0)
    trace.drain()

    # headers in flight on every stream stop while test mode takes the clocks, and go on after it
    traffic_burst(trace, 3, 5)
    trace.idle_lines(12)
    trace.freeze(13)
    trace.drain()

    # A read of ID queued behind a write of READ_TILE waits for its response through a freeze, and must
    # still answer ID, not the word written before it, at its usual edge. Sixteen lines bring the freeze
    # into that wait, which the bench checks.
    trace.barrier()
    trace.write(m.ADDR_READ_TILE, 7, delays=(0, 0, 0))
    trace.read(m.ADDR_ID, delays=(0, 0, 0))
    trace.read(m.ADDR_READ_TILE, delays=(0, 0, 0))
    trace.idle_lines(16)
    trace.freeze(10)
    trace.barrier()
    trace.read_counters()
    trace.shift(560, 64)
    trace.finish(directory)


RUNS = {
    "workload": run_workload,
    "stacks": run_stacks,
    "flows": run_flows,
    "profiles": run_profiles,
    "framing": run_framing,
    "sync": run_sync,
    "resets": run_resets,
    "pulses": run_pulses,
    "axi": run_axi,
    "program_a": lambda directory: run_random(directory, "program_a", 101, [field_walk]),
    "program_b": lambda directory: run_random(directory, "program_b", 202, [tcam_walk, range_walk]),
    "shift": run_shift,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=HERE)
    arguments = parser.parse_args()
    for name in arguments.runs:
        RUNS[name](arguments.out)


if __name__ == "__main__":
    main()

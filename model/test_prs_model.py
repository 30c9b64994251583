# Reference model self-tests

import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "cases"))

import prs_model as m  # noqa: E402
import packets as p  # noqa: E402
import programs  # noqa: E402

CHECK_INPUT = b"123456789"


def reverse_bits(value: int, width: int) -> int:
    return int(f"{value:0{width}b}"[::-1], 2)


def crc_bitwise(data: bytes, poly: int) -> int:
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = (crc >> 31) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= poly
    return crc


def reflected(data: bytes, poly: int) -> int:
    """The reflected CRC with final inversion, as catalogues list it, from the model's unreflected one."""
    crc = m.crc32(bytes(reverse_bits(byte, 8) for byte in data), poly)
    return reverse_bits(crc, 32) ^ 0xFFFFFFFF


# CRC-32 with both polynomials

def test_crc_ieee_check_value():
    # CRC-32/MPEG-2 uses this polynomial, start value and bit order with no final inversion
    assert m.crc32(CHECK_INPUT, m.POLY_IEEE) == 0x0376E6E7


def test_crc_castagnoli_check_value():
    # CRC-32C (iSCSI) check value, reached through the reflected form
    assert reflected(CHECK_INPUT, m.POLY_CASTAGNOLI) == 0xE3069283


def test_crc_ieee_against_zlib():
    rng = random.Random(1)
    for length in [1, 7, 48, 200]:
        data = bytes(rng.randrange(256) for _ in range(length))
        assert reflected(data, m.POLY_IEEE) == zlib.crc32(data)


@pytest.mark.parametrize("poly", [m.POLY_IEEE, m.POLY_CASTAGNOLI])
def test_crc_table_against_bitwise(poly):
    rng = random.Random(poly)
    for _ in range(20):
        data = bytes(rng.randrange(256) for _ in range(48))
        assert m.crc32(data, poly) == crc_bitwise(data, poly)


def test_lane_feeds_words_from_bit_63():
    side = [0x01020304 * (index + 1) & 0xFFFFFFFF for index in range(12)]
    lane = m.LaneMask(programs.EVERY_BYTE, 1, False, True)
    crc = 0xFFFFFFFF
    for word in range(6):
        value = side[2 * word] << 32 | side[2 * word + 1]
        for bit in range(63, -1, -1):
            feedback = (crc >> 31) ^ ((value >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= m.POLY_CASTAGNOLI
    assert m.lane_hash(side, lane) == crc


def test_disabled_lane_and_byte_enables():
    side = [0xFFFFFFFF] * 12
    assert m.lane_hash(side, m.LaneMask(programs.EVERY_BYTE, 0, False, False)) == 0
    only_first = m.lane_input(side, m.LaneMask(1, 0, False, True))
    assert only_first == b"\xff" + bytes(47)


# parse program

def reference_vector(data: bytes, beats: int, end: bool = True, profile: int = 0):
    program = programs.reference_program()
    row = m.mask_row(programs.reference_profiles()[profile])
    return m.header_vector(program, row, data, beats - 1 if end else None, profile)


def test_vxlan_records_inner_layers_in_eight_steps():
    rng = random.Random(2)
    data = p.ethernet(1, 2, p.ETH_IPV4) + p.ipv4(bytes(4), bytes(4), p.PROTO_UDP) \
        + p.udp(1000, p.VXLAN_PORT) + p.vxlan(5) + p.ethernet(3, 4, p.ETH_IPV4) \
        + p.ipv4(bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2]), p.PROTO_TCP) + p.tcp(1234, 80)
    result = m.parse(programs.reference_program(), p.pad(data, 7, rng.randrange(256)), 6)
    assert result.tunnel and not result.truncated
    assert result.layers[programs.INNER_L4] == (84, 0)
    assert len(result.steps) == 8


def test_step_waits_for_its_bytes():
    program = m.Program()
    program.parse_start = m.ParseStart(state=0, key_position=70)
    program.tcam[0] = m.TcamEntry(valid=True, state_mask=0, next_state=1, advance=2, record=True, end=True)
    result = m.parse(program, bytes(128), None)
    assert [step.split()[1] for step in result.steps] == ["wait"] * 4 + ["entry"]


def test_field_past_the_end_beat_is_invalid_and_zero():
    data = p.ethernet(1, 2, p.ETH_IPV4) + p.ipv4(bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2]), p.PROTO_TCP) \
        + p.tcp(1234, 80)
    vector = reference_vector(data, 2)
    assert vector.meta & (1 << 4) == 0
    assert vector.container(4) == 0
    assert vector.container(0) == 0x0A000001


def test_ipv4_options_move_the_ports():
    data = p.ethernet(1, 2, p.ETH_IPV4) + p.ipv4(bytes(4), bytes(4), p.PROTO_TCP, options=bytes(8)) \
        + p.tcp(0x1111, 0x2222)
    assert reference_vector(data, 5).container(8) == 0x11112222


def test_flow_and_reverse_hash_alike_on_sorting_lanes():
    forward_flow = (bytes([10, 0, 0, 9]), bytes([10, 0, 0, 1]), 5000, 80)
    packets = []
    for source, destination, source_port, destination_port in [forward_flow, (forward_flow[1], forward_flow[0],
                                                                              80, 5000)]:
        packets.append(p.ethernet(1, 2, p.ETH_IPV4) + p.ipv4(source, destination, p.PROTO_TCP)
                       + p.tcp(source_port, destination_port))
    forward, reverse = (reference_vector(data, 4) for data in packets)
    assert forward.lane(0) == reverse.lane(0) and forward.lane(1) == reverse.lane(1)
    assert forward.lane(2) != reverse.lane(2)
    assert forward.container(0) == 0x0A000009 and reverse.container(0) == 0x0A000001


# input stage and registers

def idle_streams():
    return [m.StreamInput() for _ in range(m.STREAMS)]


def configured_chip():
    chip = m.Chip()
    for address, value in [(m.ADDR_PARSE_START, programs.reference_program().parse_start.word())]:
        chip.write(address, value)
    for word, value in enumerate(m.row_words(m.mask_row(programs.reference_profiles()[0]))):
        chip.write(m.mask_addr(0, word), value)
    chip.write(m.ADDR_CTRL, 1)
    cycle = 0
    for rst_n in [False, True, True, True]:
        chip.step(cycle, rst_n, False, idle_streams())
        cycle += 1
    chip.write(m.ADDR_CTRL, 1)
    return chip


def send(chip, stream, beats, gap=None, start_cycle=None):
    """Drive one header on a stream from its slot; returns the vectors and drops seen."""
    vectors = []
    drops = 0
    cycle = 100
    for offset in range(40):
        streams = idle_streams()
        index = offset - stream
        if 0 <= index < beats and index != gap:
            streams[stream] = m.StreamInput(True, index == 0, index == beats - 1, 0, bytes(16))
        result = chip.step(cycle + offset, True, offset == 0, streams)
        drops += result.drops[stream]
        if result.vector is not None:
            vectors.append(cycle + offset)
    return vectors, drops


def test_header_gives_one_vector_after_twenty_cycles():
    chip = configured_chip()
    vectors, drops = send(chip, 3, 5)
    assert vectors == [100 + 3 + m.LATENCY] and drops == 0
    assert chip.accept_count[3] == 1


def test_gap_drops_the_header_once_with_no_vector():
    chip = configured_chip()
    vectors, drops = send(chip, 2, 5, gap=2)
    assert vectors == [] and drops == 1
    assert chip.accept_count[2] == 0 and chip.drop_count[2] == 1


def test_start_before_sync_is_dropped():
    chip = configured_chip()
    streams = idle_streams()
    streams[0] = m.StreamInput(True, True, True, 0, bytes(16))
    result = chip.step(50, True, False, streams)
    assert result.drops[0] == 1


def test_mask_row_written_through_staging():
    chip = m.Chip()
    for word in range(7):
        chip.write(m.mask_addr(5, word), word + 1)
    assert chip.read(m.mask_addr(9, 0)) == (m.OKAY, None)
    chip.write(m.mask_addr(9, 7), 0x80)
    assert [chip.read(m.mask_addr(9, word))[1] for word in range(8)] == [1, 2, 3, 4, 5, 6, 7, 0x80]
    assert chip.read(m.mask_addr(9, 0), idle=False) == (m.SLVERR, 0)


def test_register_errors():
    chip = m.Chip()
    assert chip.write(m.ADDR_CTRL, 1, strobe=0x7) == m.SLVERR and not chip.enable
    assert chip.write(m.ADDR_ID, 0) == m.SLVERR
    assert chip.read(m.tcam_addr(m.TCAM_ENTRIES, 0))[0] == m.SLVERR
    assert chip.write(m.tcam_addr(3, 1), 5, idle=False) == m.SLVERR
    assert chip.read(0x0140)[0] == m.SLVERR


def test_idle_24_cycles_after_the_last_accepted_start():
    chip = configured_chip()
    vectors, _ = send(chip, 0, 8)
    chip.write(m.ADDR_CTRL, 0)
    assert vectors == [100 + m.LATENCY]
    assert not chip.idle(100 + m.IDLE_CYCLES) and chip.idle(vectors[0] + 5)
    assert chip.write(m.mask_addr(4, 7), 0, idle=chip.idle(vectors[0] + 5)) == m.OKAY


def test_idle_needs_enable_clear():
    chip = configured_chip()
    assert not chip.idle(1000)
    chip.write(m.ADDR_CTRL, 0)
    assert chip.idle(1000)


def test_start_in_the_first_cycle_after_a_core_reset_is_dropped():
    chip = configured_chip()
    chip.step(200, False, False, idle_streams())
    for cycle in [201, 202, 203]:
        assert chip.step(cycle, True, False, idle_streams()).drops == [0] * m.STREAMS
    streams = idle_streams()
    streams[0] = m.StreamInput(True, True, True, 0, bytes(16))
    result = chip.step(204, True, True, streams)
    assert result.drops[0] == 1 and result.accepts[0] == 0 and not result.starts
    assert chip.drop_count[0] == 1 and not chip.enable


def test_core_reset_takes_the_third_edge_after_the_pin_falls():
    chip = configured_chip()
    chip.step(300, True, True, idle_streams())
    edges = []
    for cycle, rst_n in [(301, False), (302, False), (303, True), (304, True), (305, True), (306, True)]:
        edges.append(chip.resetting())
        streams = idle_streams()
        streams[cycle - 300] = m.StreamInput(True, True, True, 0, bytes(16))
        result = chip.step(cycle, rst_n, False, streams)
        if cycle < 303:
            stream = cycle - 300
            assert result.starts == [stream] and result.accepts[stream] == 1 and chip.accept_count[stream] == 1
        elif cycle < 306:
            assert not result.starts and result.drops == [0] * m.STREAMS
            assert not chip.busy() and chip.accept_count == [0] * m.STREAMS and not chip.enable
        else:
            assert not result.starts and result.drops[6] == 1
    assert edges == [False, False, True, True, True, False]
    assert not chip.reset_pending()

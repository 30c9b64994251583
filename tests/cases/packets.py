# Header stacks for the testbench cases

import struct

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
ETH_QINQ = 0x88A8
ETH_LOCAL = 0x88B5
PROTO_ICMP = 1
PROTO_TCP = 6
PROTO_UDP = 17
PROTO_ESP = 50
VXLAN_PORT = 4789


def mac(value: int) -> bytes:
    return value.to_bytes(6, "big")


def ipv4_address(text: str) -> bytes:
    return bytes(int(part) for part in text.split("."))


def ipv6_address(text: str) -> bytes:
    head, _, tail = text.partition("::")
    head_groups = [int(group, 16) for group in head.split(":") if group]
    tail_groups = [int(group, 16) for group in tail.split(":") if group]
    groups = head_groups + [0] * (8 - len(head_groups) - len(tail_groups)) + tail_groups
    return b"".join(group.to_bytes(2, "big") for group in groups)


def ethernet(destination: int, source: int, ethertype: int, vlans=()) -> bytes:
    header = mac(destination) + mac(source)
    for tpid, tci in vlans:
        header += struct.pack(">HH", tpid, tci)
    return header + struct.pack(">H", ethertype)


def checksum(data: bytes) -> int:
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4(source: bytes, destination: bytes, protocol: int, payload: int = 0, options: bytes = b"",
         ident: int = 0x1234, ttl: int = 64, tos: int = 0) -> bytes:
    if len(options) % 4:
        raise ValueError("IPv4 options must fill whole words")
    ihl = 5 + len(options) // 4
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, tos, 4 * ihl + payload, ident, 0x4000, ttl, protocol, 0,
                         source, destination) + options
    return header[:10] + struct.pack(">H", checksum(header)) + header[12:]


def ipv6(source: bytes, destination: bytes, next_header: int, payload: int = 0, hop_limit: int = 64,
         flow_label: int = 0) -> bytes:
    return struct.pack(">IHBB16s16s", 0x60000000 | (flow_label & 0xFFFFF), payload, next_header, hop_limit,
                       source, destination)


def tcp(source_port: int, destination_port: int, sequence: int = 1, flags: int = 0x18) -> bytes:
    return struct.pack(">HHIIBBHHH", source_port, destination_port, sequence, 0, 0x50, flags, 0xFFFF, 0, 0)


def udp(source_port: int, destination_port: int, length: int = 8) -> bytes:
    return struct.pack(">HHHH", source_port, destination_port, length, 0)


def vxlan(vni: int) -> bytes:
    return struct.pack(">II", 0x08000000, (vni & 0xFFFFFF) << 8)


def icmp(ident: int = 1, sequence: int = 1) -> bytes:
    return struct.pack(">BBHHH", 8, 0, 0, ident, sequence)


def esp(spi: int, sequence: int = 1) -> bytes:
    return struct.pack(">II", spi, sequence)


def pad(header: bytes, beats: int, fill: int = 0) -> bytes:
    length = 16 * beats
    if len(header) > length:
        return header[:length]
    return header + bytes((fill + index) & 0xFF for index in range(length - len(header)))

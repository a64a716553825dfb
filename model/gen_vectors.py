import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import enc_model as model

MAGIC = 0xBE1C0001
END_MARK = 0xE0D0E0D0
SEED = 0xBE1C
PORTS = 8
FRAME_COUNT = 150
LINE_LIMIT = 40000
COMMAND = "python3 model/gen_vectors.py > tests/cases/vectors.hex"

STORED_LENGTHS = list(range(17)) + [17, 20, 31]
REQUIRED_LENGTHS = [1, 31, 32, 33, 59, 60, 64, 127, 128, 129, 1518]
LONG_LENGTHS = [2000, 4096, 9000]

KINDS = [
    "ipv4_tcp", "ipv4_udp", "ipv4_sctp", "ipv4_icmp",
    "ipv4_first_fragment", "ipv4_middle_fragment", "ipv4_last_fragment",
    "ipv4_options_tcp", "ipv4_options_udp", "ipv4_gre",
    "ipv6_tcp", "ipv6_udp", "ipv6_sctp", "ipv6_icmp",
    "ipv6_hop_by_hop", "ipv6_routing", "ipv6_fragment",
    "arp", "lldp", "length_field", "double_tag", "qinq",
]


def checksum16(data):
    total = sum((data[i] << 8) | data[i + 1] for i in range(0, len(data), 2))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def unicast_mac(rng):
    return bytes([rng.getrandbits(8) & 0xFE]) + random_bytes(rng, 5)


# TEMPLATES
def make_template(rng, geneve, vlan, id_hash):
    template = bytearray(random_bytes(rng, 64))
    header = bytearray(unicast_mac(rng) + unicast_mac(rng))
    if vlan:
        header += bytes([0x81, 0x00]) + (rng.randrange(1, 4095) | rng.getrandbits(4) << 12).to_bytes(2, "big")
    header += b"\x08\x00"

    ipv4 = bytearray(20)
    ipv4[0] = 0x45
    ipv4[1] = rng.getrandbits(8)
    ipv4[2:4] = random_bytes(rng, 2)
    ipv4[4:6] = random_bytes(rng, 2)
    ipv4[6] = rng.choice([0x00, 0x40])
    ipv4[8] = rng.choice([64, 255, 1])
    ipv4[9] = 17
    ipv4[10:12] = random_bytes(rng, 2)
    ipv4[12:20] = random_bytes(rng, 8)
    header += ipv4

    udp = bytearray(random_bytes(rng, 8))
    udp[2:4] = (6081 if geneve else 4789).to_bytes(2, "big")
    header += udp

    # Geneve version bits and stale option length are set to catch a builder
    # that rewrites the whole byte.
    if geneve:
        first = rng.getrandbits(2) << 6 | rng.getrandbits(6)
        header += bytes([first, rng.choice([0x00, 0x40, 0x80]), 0x65, 0x58]) + random_bytes(rng, 3) + b"\x00"
    else:
        header += b"\x08\x00\x00\x00" + random_bytes(rng, 3) + b"\x00"

    template[:len(header)] = header
    flags = (model.FLAG_GENEVE * geneve) | (model.FLAG_VLAN * vlan) | (model.FLAG_ID_HASH * id_hash)
    template[63] = rng.getrandbits(5) << 3 | flags
    return bytes(template)


# INNER FRAMES
def ipv4_header(rng, protocol, flags_offset, header_words, flow):
    header = bytearray(4 * header_words)
    header[0] = 0x40 | header_words
    header[1] = rng.getrandbits(8)
    header[4:6] = random_bytes(rng, 2)
    header[6:8] = flags_offset.to_bytes(2, "big")
    header[8] = rng.randrange(1, 256)
    header[9] = protocol
    header[12:20] = flow if flow else random_bytes(rng, 8)
    header[20:] = random_bytes(rng, len(header) - 20)
    header[10:12] = checksum16(header).to_bytes(2, "big")
    return header


def ipv6_header(rng, next_header):
    header = bytearray(40)
    header[0] = 0x60 | rng.getrandbits(4)
    header[1:4] = random_bytes(rng, 3)
    header[6] = next_header
    header[7] = rng.randrange(1, 256)
    header[8:40] = random_bytes(rng, 32)
    return header


def transport(rng, protocol):
    if protocol == 6:
        return random_bytes(rng, 4) + random_bytes(rng, 8) + b"\x50\x18" + random_bytes(rng, 6)
    if protocol == 17:
        return random_bytes(rng, 4) + random_bytes(rng, 4)
    if protocol == 132:
        return random_bytes(rng, 12)
    if protocol in (1, 58):
        return bytes([8 if protocol == 1 else 128, 0]) + random_bytes(rng, 6)
    return random_bytes(rng, 8)


def network_layer(rng, kind, flow):
    if kind.startswith("ipv4"):
        protocol = {"tcp": 6, "udp": 17, "sctp": 132, "icmp": 1, "gre": 47}.get(kind.split("_")[-1], 17)
        flags_offset = rng.choice([0x0000, 0x4000])
        header_words = 5
        if kind == "ipv4_first_fragment":
            flags_offset = 0x2000
        elif kind == "ipv4_middle_fragment":
            flags_offset = 0x2000 | rng.randrange(1, 0x2000)
        elif kind == "ipv4_last_fragment":
            flags_offset = rng.randrange(1, 0x2000)
        elif kind.startswith("ipv4_options"):
            header_words = rng.randrange(6, 16)
        fragment = "fragment" in kind
        return 0x0800, ipv4_header(rng, protocol, flags_offset, header_words, flow if fragment else None) \
            + transport(rng, protocol)

    if kind.startswith("ipv6"):
        extension = {"hop_by_hop": 0, "routing": 43, "fragment": 44}
        name = kind[5:]
        if name in extension:
            header = ipv6_header(rng, extension[name])
            return 0x86DD, header + bytes([6, 0]) + random_bytes(rng, 6) + transport(rng, 6)
        protocol = {"tcp": 6, "udp": 17, "sctp": 132, "icmp": 58}[name]
        return 0x86DD, ipv6_header(rng, protocol) + transport(rng, protocol)

    if kind == "arp":
        return 0x0806, bytes.fromhex("0001080006040001") + random_bytes(rng, 20)
    if kind == "lldp":
        return 0x88CC, random_bytes(rng, 30)
    if kind == "length_field":
        return 0x002E, bytes.fromhex("aaaa03") + random_bytes(rng, 43)
    if kind == "double_tag":
        return 0x8100, random_bytes(rng, 2) + b"\x08\x00" + random_bytes(rng, 40)
    return 0x88A8, random_bytes(rng, 2) + b"\x81\x00" + random_bytes(rng, 40)


def make_frame(rng, kind, inner_vlan, in_len, flow):
    ethertype, payload = network_layer(rng, kind, flow)
    frame = bytearray(unicast_mac(rng) + unicast_mac(rng))
    if inner_vlan and kind not in ("double_tag", "qinq"):
        frame += bytes([0x81, 0x00]) + rng.randrange(1, 4095).to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big") + payload
    frame += random_bytes(rng, max(0, in_len - len(frame)))
    return bytes(frame[:in_len])


# TABLE CONTENTS
def port_tables(rng, port, writes):
    tunnels = rng.sample(range(256), 6)
    optsets = rng.sample(range(64), 3)
    if port == 0:
        tunnels[0], optsets[0] = 0, 0
    if port == 7:
        tunnels[0], optsets[0] = 255, 63

    templates = {}
    for number, tunnel in enumerate(tunnels):
        combination = (port * 6 + number) % 8
        templates[tunnel] = make_template(rng, bool(combination & 1), bool(combination & 2), bool(combination & 4))

    # The first entry of each port is written twice, so a stale first write
    # must not survive.
    first = tunnels[0]
    writes.append((port, model.TARGET_TEMPLATE_LOW, first, random_bytes(rng, 32)))
    writes.append((port, model.TARGET_TEMPLATE_HIGH, first, random_bytes(rng, 32)))
    for tunnel in tunnels:
        writes.append((port, model.TARGET_TEMPLATE_LOW, tunnel, templates[tunnel][:32]))
        writes.append((port, model.TARGET_TEMPLATE_HIGH, tunnel, templates[tunnel][32:]))

    stored = {}
    for number, optset in enumerate(optsets):
        stored[optset] = STORED_LENGTHS[(port * 3 + number) % len(STORED_LENGTHS)]
        writes.append((port, model.TARGET_OPTION_SET, optset, random_bytes(rng, 32)))
        writes.append((port, model.TARGET_OPTION_SET, optset | 0x40, random_bytes(rng, 32)))
        length = bytearray(32)
        if number == 1:
            length = bytearray(random_bytes(rng, 32))
            length[0] &= 0xE0
        length[0] |= stored[optset]
        writes.append((port, model.TARGET_OPTION_LENGTH, optset, bytes(length)))
    return tunnels, optsets, stored


# FRAME LIST
def frame_lengths(rng):
    lengths = REQUIRED_LENGTHS * 2 + LONG_LENGTHS
    while len(lengths) < FRAME_COUNT:
        if rng.random() < 0.06:
            lengths.append(rng.randrange(300, 1519))
        else:
            lengths.append(rng.randrange(34, 300))
    rng.shuffle(lengths)
    return lengths


def build(rng):
    writes = []
    ports = [port_tables(rng, port, writes) for port in range(PORTS)]
    flows = [random_bytes(rng, 8) for _ in range(PORTS)]

    tables = [model.PortModel() for _ in range(PORTS)]
    for port, target, index, data in writes:
        tables[port].write(target, index, data)

    lengths = frame_lengths(rng)
    frames = []
    uses = [0] * PORTS
    for number in range(FRAME_COUNT):
        port = number % PORTS
        tunnels, optsets, _ = ports[port]
        tunnel = tunnels[uses[port] % len(tunnels)]
        optset = optsets[(uses[port] // len(tunnels)) % len(optsets)]
        uses[port] += 1

        kind = KINDS[number % len(KINDS)]
        inner_vlan = (number // len(KINDS)) % 3 == 1
        in_len = lengths[number]

        # Every eleventh frame fills its last output beat exactly.
        if number % 11 == 5 and in_len not in REQUIRED_LENGTHS + LONG_LENGTHS:
            header = model.layout(tables[port], tunnel, optset).length
            in_len = model.BEAT_BYTES * model.beat_count(in_len + header) - header

        frame = make_frame(rng, kind, inner_vlan, in_len, flows[port])
        outer = tables[port].encapsulate(frame, in_len, tunnel, optset)
        frames.append((port, in_len, tunnel, optset, kind, inner_vlan, frame, outer))

    order = list(range(FRAME_COUNT))
    rng.shuffle(order)
    return writes, ports, tables, [frames[i] for i in order]


# COVERAGE
def check_coverage(ports, tables, frames):
    lengths = {frame[1] for frame in frames}
    missing = [length for length in REQUIRED_LENGTHS + LONG_LENGTHS if length not in lengths]
    assert not missing, f"lengths not covered: {missing}"
    assert {frame[4] for frame in frames} == set(KINDS), "frame kinds not covered"
    assert any(frame[5] for frame in frames if frame[4].startswith("ipv")), "no tagged inner frame"
    assert {frame[0] for frame in frames} == set(range(PORTS)), "ports not covered"

    stored_used = set()
    combinations = set()
    for port, in_len, tunnel, optset, *_ in frames:
        geometry = model.layout(tables[port], tunnel, optset)
        combinations.add((geometry.geneve, geometry.vlan, geometry.id_hash))
        if geometry.geneve:
            stored_used.add(ports[port][2][optset])
    assert stored_used == set(STORED_LENGTHS), f"option lengths not covered: {set(STORED_LENGTHS) - stored_used}"
    assert len(combinations) == 8, "template flag combinations not covered"
    assert any(len(outer) % model.BEAT_BYTES == 0 for *_, outer in frames), "no full last beat"


# FILE
def frame_words(data, length):
    padded = bytes(data[:length]).ljust(model.beat_count(length) * model.BEAT_BYTES, b"\0")
    return model.bytes_to_words(padded)


def vector_lines(writes, frames):
    body = []
    for number, (port, target, index, data) in enumerate(writes):
        body.append(f"// write {number}: port {port} target {target} index 0x{index:02x}")
        body += [f"{word:08x}" for word in [port, target, index] + model.bytes_to_words(data)]
    body.append(f"// frames: {len(frames)}")
    body.append(f"{len(frames):08x}")
    for number, (port, in_len, tunnel, optset, kind, inner_vlan, frame, outer) in enumerate(frames):
        tag = " tagged" if inner_vlan else ""
        body.append(f"// frame {number}: port {port} {kind}{tag} in_len {in_len} tunnel {tunnel} "
                    f"optset {optset} out_len {len(outer)}")
        record = [port, in_len, tunnel, optset] + frame_words(frame, in_len)
        record += [len(outer)] + frame_words(outer, len(outer))
        body += [f"{word:08x}" for word in record]
    body.append(f"{END_MARK:08x}")

    data_words = sum(1 for line in body if not line.startswith("//")) + 2
    lines = [
        f"// Generated by model/gen_vectors.py (seed 0x{SEED:04x}); do not edit.",
        f"// Regenerate with: {COMMAND}",
        "// Layout, one 32-bit word per line: magic, write count, write records of 11 words",
        "// (port, target, index, data words 0 to 7), frame count, frame records (port, in_len,",
        "// tunnel, optset, inner words, out_len, outer words), end mark. Byte 4w of a frame is",
        "// in bits 7:0 of its word w, and bytes at or above the length are zero.",
        f"// {data_words} data words",
        f"{MAGIC:08x}",
        f"// writes: {len(writes)}",
        f"{len(writes):08x}",
    ] + body
    return lines


def vector_text():
    rng = random.Random(SEED)
    writes, ports, tables, frames = build(rng)
    check_coverage(ports, tables, frames)
    lines = vector_lines(writes, frames)
    if len(lines) > LINE_LIMIT:
        raise SystemExit(f"vector file has {len(lines)} lines, limit {LINE_LIMIT}")
    return "\n".join(lines) + "\n"


def main():
    text = vector_text()
    if len(sys.argv) > 1:
        with open(sys.argv[1], "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

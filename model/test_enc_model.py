import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import enc_model as model
import gen_vectors

VECTOR_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "vectors.hex")


# TEMPLATES AND FRAMES
def make_template(geneve=False, vlan=False, id_hash=False, version_bits=0x00, filler=0xA5):
    template = bytearray([filler] * 64)
    header = bytearray()
    header += bytes.fromhex("020000000001 020000000002")
    if vlan:
        header += bytes.fromhex("8100 0064")
    header += bytes.fromhex("0800")
    header += bytes.fromhex("4500 ffff 1234 4000 4011 eeee 0a000001 0a000002")
    header += bytes.fromhex("dddd") + (b"\x17\xc1" if geneve else b"\x12\xb5") + bytes.fromhex("cccc bbbb")
    if geneve:
        header += bytes([version_bits | 0x3F]) + bytes.fromhex("00 6558 001234 00")
    else:
        header += bytes.fromhex("08000000 00123400")
    template[:len(header)] = header
    template[63] = (0xF8 if filler else 0) | (model.FLAG_GENEVE * geneve) \
        | (model.FLAG_VLAN * vlan) | (model.FLAG_ID_HASH * id_hash)
    return bytes(template)


def port_with(template, tunnel=0, optset=0, stored_words=0, options=None):
    port = model.PortModel()
    port.write(model.TARGET_TEMPLATE_LOW, tunnel, template[:32])
    port.write(model.TARGET_TEMPLATE_HIGH, tunnel, template[32:])
    options = options or bytes(range(64))
    port.write(model.TARGET_OPTION_SET, optset, options[:32])
    port.write(model.TARGET_OPTION_SET, optset | 0x40, options[32:])
    port.write(model.TARGET_OPTION_LENGTH, optset, stored_words)
    return port


def ethernet(ethertype, payload, vlan=None):
    frame = bytearray.fromhex("00aabbccddee 001122334455")
    if vlan is not None:
        frame += bytes([0x81, 0x00, vlan >> 8, vlan & 0xFF])
    frame += bytes([ethertype >> 8, ethertype & 0xFF])
    return bytes(frame + payload)


def ipv4(protocol, ports=b"\x30\x39\x00\x50", flags_offset=0x4000, header_words=5):
    options = bytes(4 * (header_words - 5))
    header = bytearray.fromhex("4500 0000 0001 0000 40 00 0000 c0a80001 c0a800c7")
    header[0] = 0x40 | header_words
    header[6:8] = flags_offset.to_bytes(2, "big")
    header[9] = protocol
    return bytes(header) + options + ports + bytes(40)


def ipv6(next_header, ports=b"\x30\x39\x00\x50"):
    header = bytearray(40)
    header[0] = 0x60
    header[6] = next_header
    header[7] = 64
    header[8:24] = bytes.fromhex("20010db8000000000000000000000001")
    header[24:40] = bytes.fromhex("20010db8000000000000000000000002")
    return bytes(header) + ports + bytes(40)


def beat(data, start=False, end=False, length=0, tunnel=0, optset=0):
    return {"data": bytes(data).ljust(32, b"\0")[:32], "start": start, "end": end,
            "empty": 0, "len": length, "tunnel": tunnel, "optset": optset}


def frame_slots(frame, tunnel=0, optset=0):
    count = model.beat_count(len(frame))
    return [beat(frame[32 * i:32 * i + 32], start=i == 0, end=i == count - 1,
                 length=len(frame), tunnel=tunnel, optset=optset) for i in range(count)]


# CHECKSUM AND HASH
class ChecksumAndHash(unittest.TestCase):
    def test_worked_ipv4_checksum(self):
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(model.ipv4_checksum(header), 0xB861)

    def test_checksum_carry(self):
        header = bytes.fromhex("ffffffff") + bytes(16)
        self.assertEqual(model.ipv4_checksum(header), 0x0000)
        header = bytes.fromhex("ffff0001") + bytes(16)
        self.assertEqual(model.ipv4_checksum(header), 0xFFFE)

    def test_crc_known_values(self):
        self.assertEqual(model.flow_hash(b"123456789"), 0xCBF43926)
        self.assertEqual(model.flow_hash(b"The quick brown fox jumps over the lazy dog"), 0x414FA339)
        self.assertEqual(model.flow_hash(b""), 0)

    def test_fold_and_port(self):
        self.assertEqual(model.fold(0xCBF43926), 0xF2D2)
        self.assertEqual(model.source_port(0xF2D2), 0xF2D2)
        self.assertEqual(model.fold(0x414FA339), 0xE276)
        self.assertEqual(model.source_port(0xE276), 0xE276)
        self.assertEqual(model.source_port(0x0000), 0xC000)
        self.assertEqual(model.source_port(0x3FFF), 0xFFFF)
        self.assertEqual(model.source_port(0x4000), 0xC000)

    def test_port_range(self):
        generator = random.Random(5)
        for _ in range(1000):
            port = model.source_port(model.fold(generator.getrandbits(32)))
            self.assertTrue(49152 <= port <= 65535)


# FLOW KEY
class FlowKey(unittest.TestCase):
    def expected_ipv4(self, protocol, ports):
        key = bytearray(40)
        key[0] = 4
        key[1] = protocol
        key[2:6] = ports
        key[8:16] = bytes.fromhex("c0a80001c0a800c7")
        return bytes(key)

    def test_ipv4_tcp_udp_sctp(self):
        for protocol in (6, 17, 132):
            frame = ethernet(0x0800, ipv4(protocol))
            self.assertEqual(model.flow_key(frame, len(frame)),
                             self.expected_ipv4(protocol, b"\x30\x39\x00\x50"))

    def test_ipv4_icmp_has_no_ports(self):
        frame = ethernet(0x0800, ipv4(1, ports=b"\x08\x00\xf7\xff"))
        self.assertEqual(model.flow_key(frame, len(frame)), self.expected_ipv4(1, bytes(4)))

    def test_ipv4_fragments_share_a_key(self):
        first = ethernet(0x0800, ipv4(17, flags_offset=0x2000))
        middle = ethernet(0x0800, ipv4(17, ports=b"\x01\x02\x03\x04", flags_offset=0x20B9))
        last = ethernet(0x0800, ipv4(17, ports=b"\x05\x06\x07\x08", flags_offset=0x0172))
        expected = self.expected_ipv4(17, bytes(4))
        for frame in (first, middle, last):
            self.assertEqual(model.flow_key(frame, len(frame)), expected)

    def test_ipv4_dont_fragment_keeps_ports(self):
        frame = ethernet(0x0800, ipv4(6, flags_offset=0x4000))
        self.assertEqual(model.flow_key(frame, len(frame))[2:6], b"\x30\x39\x00\x50")

    def test_ipv4_options_drop_ports(self):
        frame = ethernet(0x0800, ipv4(6, header_words=6))
        self.assertEqual(model.flow_key(frame, len(frame)), self.expected_ipv4(6, bytes(4)))

    def test_inner_vlan_moves_network_header(self):
        plain = ethernet(0x0800, ipv4(6))
        tagged = ethernet(0x0800, ipv4(6), vlan=0x0123)
        self.assertEqual(model.flow_key(tagged, len(tagged)), model.flow_key(plain, len(plain)))

    def test_ipv6(self):
        for protocol in (6, 17, 132):
            frame = ethernet(0x86DD, ipv6(protocol), vlan=0x0005)
            key = model.flow_key(frame, len(frame))
            self.assertEqual(key[0:6], bytes([6, protocol]) + b"\x30\x39\x00\x50")
            self.assertEqual(key[6:8], bytes(2))
            self.assertEqual(key[8:24], bytes.fromhex("20010db8000000000000000000000001"))
            self.assertEqual(key[24:40], bytes.fromhex("20010db8000000000000000000000002"))

    def test_ipv6_extension_header_drops_ports(self):
        frame = ethernet(0x86DD, ipv6(0))
        key = model.flow_key(frame, len(frame))
        self.assertEqual(key[0:6], bytes([6, 0, 0, 0, 0, 0]))

    def test_non_ip(self):
        frame = ethernet(0x0806, bytes(range(46)))
        expected = bytearray(40)
        expected[8:14] = bytes.fromhex("00aabbccddee")
        expected[14:20] = bytes.fromhex("001122334455")
        expected[20:22] = b"\x08\x06"
        self.assertEqual(model.flow_key(frame, len(frame)), bytes(expected))

    def test_non_ip_tagged_uses_inner_ethertype(self):
        frame = ethernet(0x88CC, bytes(46), vlan=0x0ABC)
        self.assertEqual(model.flow_key(frame, len(frame))[20:22], b"\x88\xcc")

    def test_bytes_past_length_read_as_zero(self):
        frame = ethernet(0x0800, ipv4(6))
        short = model.flow_key(frame, 29)
        expected = bytearray(40)
        expected[0:2] = b"\x04\x06"
        expected[8:12] = bytes.fromhex("c0a80000")
        self.assertEqual(short, bytes(expected))
        self.assertEqual(model.flow_key(frame[:29] + bytes(35), 29), short)


# TABLE WRITES
class TableWrites(unittest.TestCase):
    def test_template_halves(self):
        port = model.PortModel()
        port.write(0, 0x81, bytes([1] * 32))
        with self.assertRaises(model.UndefinedEntry):
            port.template(0x81)
        port.write(1, 0x81, bytes([2] * 32))
        self.assertEqual(port.template(0x81), bytes([1] * 32 + [2] * 32))

    def test_integer_data_is_little_endian(self):
        port = model.PortModel()
        port.write(0, 3, 0x0201)
        port.write(1, 3, 1 << 255)
        template = port.template(3)
        self.assertEqual(template[0:3], b"\x01\x02\x00")
        self.assertEqual(template[63], 0x80)

    def test_option_set_half_from_index_bit_6(self):
        port = model.PortModel()
        port.write(2, 0x45, bytes([7] * 32))
        port.write(2, 0x05, bytes([6] * 32))
        port.write(3, 0x05, 16)
        self.assertEqual(port.options(5, 16), bytes([6] * 32 + [7] * 32))

    def test_length_clamp(self):
        port = model.PortModel()
        for stored, used in ((0, 0), (8, 8), (16, 16), (17, 16), (20, 16), (31, 16)):
            port.write(3, 9, stored)
            self.assertEqual(port.option_words(9), used)

    def test_length_uses_bits_4_to_0(self):
        port = model.PortModel()
        port.write(3, 9, 0xE3 | (0xFF << 8))
        self.assertEqual(port.option_words(9), 3)

    def test_second_half_only_needed_past_eight_words(self):
        port = model.PortModel()
        port.write(2, 1, bytes(range(32)))
        self.assertEqual(port.options(1, 8), bytes(range(32)))
        with self.assertRaises(model.UndefinedEntry):
            port.options(1, 9)


# HEADER
class Header(unittest.TestCase):
    def test_vxlan_worked_header(self):
        port = port_with(make_template())
        frame = ethernet(0x0806, bytes(86))
        header = port.header(frame, 100, 0, 0)
        self.assertEqual(len(header), 50)
        self.assertEqual(header[16:18], b"\x00\x88")
        self.assertEqual(header[18:20], b"\x12\x34")
        self.assertEqual(header[24:26], b"\x14\x2f")
        self.assertEqual(header[36:38], b"\x12\xb5")
        self.assertEqual(header[38:40], b"\x00\x74")
        self.assertEqual(header[40:42], b"\x00\x00")
        self.assertEqual(header[42:50], bytes.fromhex("0800000000123400"))
        key = model.flow_key(frame, 100)
        port_value = model.source_port(model.fold(zlib.crc32(key)))
        self.assertEqual(header[34:36], port_value.to_bytes(2, "big"))

    def test_vxlan_ignores_option_length(self):
        port = port_with(make_template(), stored_words=7)
        self.assertEqual(len(port.header(bytes(64), 64, 0, 0)), 50)

    def test_vxlan_vlan_offsets(self):
        port = port_with(make_template(vlan=True))
        header = port.header(bytes(64), 64, 0, 0)
        self.assertEqual(len(header), 54)
        self.assertEqual(header[12:18], bytes.fromhex("8100 0064 0800"))
        self.assertEqual(header[20:22], (20 + 16 + 64).to_bytes(2, "big"))
        self.assertEqual(header[42:44], (16 + 64).to_bytes(2, "big"))
        self.assertEqual(model.ipv4_checksum(header[18:38]), 0)

    def test_geneve_lengths(self):
        for vlan in (False, True):
            for words in range(17):
                port = port_with(make_template(geneve=True, vlan=vlan, version_bits=0x40),
                                 stored_words=words)
                header = port.header(bytes(64), 200, 0, 0)
                base = 54 if vlan else 50
                tunnel = base - 8
                udp = tunnel - 8
                self.assertEqual(len(header), base + 4 * words)
                self.assertEqual(header[tunnel], 0x40 | words)
                self.assertEqual(header[udp + 4:udp + 6], (16 + 4 * words + 200).to_bytes(2, "big"))
                self.assertEqual(header[base:], bytes(range(4 * words)))

    def test_largest_header(self):
        port = port_with(make_template(geneve=True, vlan=True), stored_words=31)
        self.assertEqual(len(port.header(bytes(64), 64, 0, 0)), 118)

    def test_checksum_verifies(self):
        generator = random.Random(3)
        for _ in range(200):
            template = make_template(geneve=generator.random() < 0.5, vlan=generator.random() < 0.5,
                                     id_hash=generator.random() < 0.5)
            port = port_with(template, stored_words=generator.randrange(32))
            length = generator.randrange(1, model.IN_LEN_MAX + 1)
            frame = bytes(generator.getrandbits(8) for _ in range(64))
            header = port.header(frame, length, 0, 0)
            ip = 18 if template[63] & model.FLAG_VLAN else 14
            self.assertEqual(model.ipv4_checksum(header[ip:ip + 20]), 0)

    def test_identification(self):
        frame = ethernet(0x0800, ipv4(17))
        fixed = port_with(make_template()).header(frame, len(frame), 0, 0)
        hashed = port_with(make_template(id_hash=True)).header(frame, len(frame), 0, 0)
        folded = model.fold(model.flow_hash(model.flow_key(frame, len(frame))))
        self.assertEqual(fixed[18:20], b"\x12\x34")
        self.assertEqual(hashed[18:20], folded.to_bytes(2, "big"))
        self.assertEqual(hashed[34:36], model.source_port(folded).to_bytes(2, "big"))

    def test_ignored_template_bytes(self):
        port = port_with(make_template(filler=0x5A))
        outer = port.encapsulate(bytes(range(40)), 40, 0, 0)
        self.assertEqual(outer[50:], bytes(range(40)))


# OUTPUT BEATS
class OutputBeats(unittest.TestCase):
    def test_lengths_and_empty(self):
        port = port_with(make_template(geneve=True), stored_words=1)
        for in_len in (1, 10, 11, 42, 43, 74, 75, 1518, 16265):
            beats = port.output_beats(bytes(in_len), in_len, 0, 0)
            out_len = 54 + in_len
            count = -(-out_len // 32)
            self.assertEqual(len(beats), count)
            self.assertEqual([b["empty"] for b in beats[:-1]], [0] * (count - 1))
            self.assertEqual(beats[-1]["empty"], 32 * count - out_len)
            self.assertTrue(all(b["len"] == out_len for b in beats))
            self.assertEqual([b["start"] for b in beats], [True] + [False] * (count - 1))
            self.assertEqual([b["end"] for b in beats], [False] * (count - 1) + [True])
        self.assertEqual(port.output_beats(bytes(10), 10, 0, 0)[-1]["empty"], 0)

    def test_drop_rule(self):
        port = port_with(make_template(geneve=True, vlan=True), stored_words=16)
        self.assertEqual(port.output_beats(b"", 0, 0, 0), [])
        self.assertEqual(port.output_beats(bytes(16266), 16266, 0, 0), [])
        self.assertEqual(port.output_beats(bytes(16265), 16265, 0, 0)[0]["len"], 16383)


# SLOT STREAM
class SlotStream(unittest.TestCase):
    def setUp(self):
        self.port = port_with(make_template())
        self.frame = bytes((7 * i + 1) & 0xFF for i in range(70))

    def outer(self, frame):
        return self.port.encapsulate(frame, len(frame), 0, 0)

    def sent(self, output):
        beats = [b for b in output if b is not None]
        return b"".join(b["data"] for b in beats)[:beats[0]["len"]]

    def test_well_formed(self):
        frames, output = self.port.run_slots(frame_slots(self.frame))
        self.assertEqual(len(frames), 1)
        self.assertEqual(frames[0].window, 6)
        self.assertEqual([i for i, b in enumerate(output) if b is not None], [12, 13, 14, 15])
        self.assertEqual(self.sent(output), self.outer(self.frame))

    def test_depth_moves_output(self):
        for depth in range(7, 12):
            _, output = self.port.run_slots(frame_slots(self.frame), depth)
            self.assertEqual(next(i for i, b in enumerate(output) if b), depth + 3)

    def test_missing_slot_zero_filled(self):
        slots = frame_slots(self.frame)
        slots.insert(1, None)
        _, output = self.port.run_slots(slots)
        inner = self.frame[:32] + bytes(32) + self.frame[32:38]
        self.assertEqual(self.sent(output), self.outer(inner))

    def test_early_end_zero_filled(self):
        slots = frame_slots(self.frame)[:2]
        slots[1]["end"] = True
        _, output = self.port.run_slots(slots)
        self.assertEqual(self.sent(output), self.outer(self.frame[:64] + bytes(6)))

    def test_beats_past_length_dropped(self):
        slots = frame_slots(self.frame)
        slots[2]["end"] = False
        slots += [beat(b"\xff" * 32), beat(b"\xee" * 32, end=True)]
        frames, output = self.port.run_slots(slots)
        self.assertEqual(len(frames), 1)
        self.assertEqual(self.sent(output), self.outer(self.frame))

    def test_start_inside_window_is_body(self):
        slots = frame_slots(self.frame)
        slots[1] = beat(self.frame[32:64], start=True, length=2000, tunnel=9, optset=9)
        frames, output = self.port.run_slots(slots)
        self.assertEqual(len(frames), 1)
        self.assertEqual(self.sent(output), self.outer(self.frame))
        self.assertTrue(all(b["tunnel"] == 0 for b in output if b))

    def test_beats_outside_frame_dropped(self):
        slots = [beat(b"\x11" * 32), beat(b"\x22" * 32, end=True), None] + frame_slots(self.frame)
        frames, output = self.port.run_slots(slots)
        self.assertEqual(len(frames), 1)
        self.assertEqual(frames[0].slot, 3)
        self.assertEqual(self.sent(output), self.outer(self.frame))

    def test_closed_input_refuses_beats(self):
        slots = frame_slots(self.frame) + [None, None, None] + frame_slots(self.frame)
        frames, _ = self.port.run_slots(slots)
        self.assertEqual([f.slot for f in frames], [0, 6])
        with self.assertRaises(model.ClosedSlot):
            self.port.run_slots(frame_slots(self.frame) + frame_slots(self.frame))

    def test_start_after_window_without_end_is_new_frame(self):
        slots = frame_slots(self.frame)
        slots[2]["end"] = False
        slots += [None, None, None] + frame_slots(self.frame)
        frames, _ = self.port.run_slots(slots)
        self.assertEqual([f.slot for f in frames], [0, 6])

    def test_dropped_frames_consume_window(self):
        empty = beat(b"", start=True, end=True, length=0)
        slots = [empty] + [None] * 5 + frame_slots(self.frame)
        frames, output = self.port.run_slots(slots)
        self.assertEqual([(f.slot, f.dropped) for f in frames], [(0, True), (6, False)])
        self.assertEqual([i for i, b in enumerate(output) if b is not None], [18, 19, 20, 21])

    def test_back_to_back_windows(self):
        slots = []
        for length in (1, 100, 128, 300):
            frame = bytes(range(256))[:length] if length <= 256 else bytes(length)
            frame_window = model.window(model.beat_count(50 + length))
            slots += frame_slots(frame) + [None] * (frame_window - model.beat_count(length))
        frames, output = self.port.run_slots(slots)
        self.assertEqual([f.slot for f in frames], [0, 6, 12, 18])
        self.assertEqual(frames[-1].window, 11)


# PACING
class Pacing(unittest.TestCase):
    def test_fixed_latency(self):
        for depth in range(7, 12):
            self.assertEqual(model.output_start_cycle(20, [], depth), 20 + depth + 3)
        self.assertEqual(model.output_start_cycle(20, [True] * 100), 32)

    def test_stall_window(self):
        for low, expected in ((17, 32), (19, 33), (25, 33), (31, 33), (32, 33), (33, 32)):
            ready = [True] * 100
            ready[low] = False
            self.assertEqual(model.output_start_cycle(20, ready), expected, low)

    def test_output_beats_skip_low_cycles(self):
        ready = [True] * 100
        ready[34] = False
        ready[35] = False
        self.assertEqual(model.output_beat_cycles(20, 4, ready), [32, 33, 36, 37])

    def test_matches_rigid_slot_pipeline(self):
        generator = random.Random(11)
        for depth in (7, 9, 11):
            delay = model.latency(depth)
            ready = [True] * 10 + [generator.random() < 0.6 for _ in range(600)]
            slot_cycles = model.input_slot_cycles(ready, 500)
            give_cycles = [c for c in range(len(ready)) if ready[c]]
            for slot, cycle in enumerate(slot_cycles):
                if slot + delay < len(give_cycles):
                    self.assertEqual(model.output_start_cycle(cycle, ready, depth),
                                     give_cycles[slot + delay])

    def test_input_misses_slot_two_cycles_after_low(self):
        ready = [True] * 40
        ready[30] = False
        ready[35] = False
        ready[36] = False
        self.assertEqual(sorted(set(range(40)) - set(model.input_slot_cycles(ready, 40))), [32, 37, 38])

    def test_window(self):
        self.assertEqual(model.next_start_cycle(40, 6, []), 46)
        self.assertEqual(model.next_start_cycle(40, 9, []), 49)
        ready = [True] * 100
        ready[41] = False
        self.assertEqual(model.next_start_cycle(40, 6, ready), 47)


# VECTOR FILE
class VectorFile(unittest.TestCase):
    def test_committed_file_is_current(self):
        with open(VECTOR_FILE) as vectors:
            current = vectors.read() == gen_vectors.vector_text()
        self.assertTrue(current, "regenerate with: " + gen_vectors.COMMAND)


if __name__ == "__main__":
    unittest.main()

import zlib
from dataclasses import dataclass

# SIZES AND CODES
BEAT_BYTES = 32
TEMPLATE_COUNT = 256
TEMPLATE_BYTES = 64
OPTION_SET_COUNT = 64
OPTION_SET_BYTES = 64
OPTION_WORDS_MAX = 16
IN_LEN_MAX = 16265
WINDOW_MIN = 6
DELAY_DEPTH = 9
KEY_BYTES = 40
KEY_WINDOW = 64

TARGET_TEMPLATE_LOW = 0
TARGET_TEMPLATE_HIGH = 1
TARGET_OPTION_SET = 2
TARGET_OPTION_LENGTH = 3

FLAG_GENEVE = 0x01
FLAG_VLAN = 0x02
FLAG_ID_HASH = 0x04

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PORT_PROTOCOLS = (6, 17, 132)


class UndefinedEntry(Exception):
    pass


class ClosedSlot(Exception):
    pass


def beat_count(length):
    return -(-length // BEAT_BYTES)


def get16(buffer, offset):
    return (buffer[offset] << 8) | buffer[offset + 1]


def put16(buffer, offset, value):
    buffer[offset] = (value >> 8) & 0xFF
    buffer[offset + 1] = value & 0xFF


def data_bytes(data, size=BEAT_BYTES):
    if isinstance(data, int):
        return data.to_bytes(size, "little")
    data = bytes(data)
    if len(data) != size:
        raise ValueError(f"expected {size} data bytes, got {len(data)}")
    return data


def words_to_bytes(words):
    return b"".join((word & 0xFFFFFFFF).to_bytes(4, "little") for word in words)


def bytes_to_words(data):
    data = bytes(data).ljust(-(-len(data) // 4) * 4, b"\0")
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


# TABLES
class Tables:
    def __init__(self):
        self.templates = [[None, None] for _ in range(TEMPLATE_COUNT)]
        self.option_sets = [[None, None] for _ in range(OPTION_SET_COUNT)]
        self.option_lengths = [None] * OPTION_SET_COUNT

    def write(self, target, index, data):
        data = data_bytes(data)
        if target in (TARGET_TEMPLATE_LOW, TARGET_TEMPLATE_HIGH):
            self.templates[index & 0xFF][target] = data
        elif target == TARGET_OPTION_SET:
            self.option_sets[index & 0x3F][(index >> 6) & 1] = data
        elif target == TARGET_OPTION_LENGTH:
            self.option_lengths[index & 0x3F] = data[0] & 0x1F
        else:
            raise ValueError(f"write target {target}")

    def template(self, tunnel):
        low, high = self.templates[tunnel]
        if low is None or high is None:
            raise UndefinedEntry(f"template {tunnel}")
        return low + high

    def option_words(self, optset):
        stored = self.option_lengths[optset]
        if stored is None:
            raise UndefinedEntry(f"option length {optset}")
        return min(stored, OPTION_WORDS_MAX)

    def options(self, optset, words):
        size = 4 * words
        halves = self.option_sets[optset]
        needed = halves[:beat_count(size)]
        if any(half is None for half in needed):
            raise UndefinedEntry(f"option set {optset}")
        return b"".join(needed)[:size]


# HEADER LAYOUT
@dataclass(frozen=True)
class Layout:
    geneve: bool
    vlan: bool
    id_hash: bool
    words: int

    @property
    def ip(self):
        return 14 + 4 * self.vlan

    @property
    def udp(self):
        return self.ip + 20

    @property
    def tunnel(self):
        return self.udp + 8

    @property
    def base(self):
        return self.tunnel + 8

    @property
    def options(self):
        return 4 * self.words

    @property
    def length(self):
        return self.base + self.options


def layout(tables, tunnel, optset):
    flags = tables.template(tunnel)[TEMPLATE_BYTES - 1]
    geneve = bool(flags & FLAG_GENEVE)
    words = tables.option_words(optset) if geneve else 0
    return Layout(geneve, bool(flags & FLAG_VLAN), bool(flags & FLAG_ID_HASH), words)


def ipv4_checksum(header):
    total = sum(get16(header, i) for i in range(0, 20, 2))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# FLOW KEY AND HASH
def flow_key(frame, in_len):
    window = bytes(frame[:min(in_len, KEY_WINDOW)]).ljust(KEY_WINDOW, b"\0")
    key = bytearray(KEY_BYTES)

    ethertype = get16(window, 12)
    network = 14
    if ethertype == ETHERTYPE_VLAN:
        ethertype = get16(window, 16)
        network = 18

    if ethertype == ETHERTYPE_IPV4:
        protocol = window[network + 9]
        header_words = window[network] & 0x0F
        fragment = get16(window, network + 6) & 0x3FFF
        key[0] = 0x04
        key[1] = protocol
        if protocol in PORT_PROTOCOLS and header_words == 5 and fragment == 0:
            key[2:6] = window[network + 20:network + 24]
        key[8:16] = window[network + 12:network + 20]
    elif ethertype == ETHERTYPE_IPV6:
        next_header = window[network + 6]
        key[0] = 0x06
        key[1] = next_header
        if next_header in PORT_PROTOCOLS:
            key[2:6] = window[network + 40:network + 44]
        key[8:40] = window[network + 8:network + 40]
    else:
        key[8:20] = window[0:12]
        put16(key, 20, ethertype)
    return bytes(key)


def flow_hash(key):
    return zlib.crc32(bytes(key)) & 0xFFFFFFFF


def fold(crc):
    return (crc >> 16) ^ (crc & 0xFFFF)


def source_port(folded):
    return 0xC000 | (folded & 0x3FFF)


# HEADER BUILD
def build_header(template, options, geometry, in_len, folded):
    header = bytearray(template[:geometry.base]) + bytearray(options)
    ip = geometry.ip
    udp = geometry.udp
    udp_length = 16 + geometry.options + in_len

    put16(header, ip + 2, 20 + udp_length)
    if geometry.id_hash:
        put16(header, ip + 4, folded)
    put16(header, ip + 10, 0)
    put16(header, udp, source_port(folded))
    put16(header, udp + 4, udp_length)
    put16(header, udp + 6, 0)
    if geometry.geneve:
        header[geometry.tunnel] = (template[geometry.tunnel] & 0xC0) | geometry.words

    put16(header, ip + 10, ipv4_checksum(header[ip:ip + 20]))
    return bytes(header)


# ONE PORT
@dataclass
class Frame:
    slot: int
    in_len: int
    tunnel: int
    optset: int
    data: bytearray
    geometry: Layout
    ended: bool = False

    @property
    def dropped(self):
        return self.in_len == 0 or self.in_len > IN_LEN_MAX

    @property
    def inner_beats(self):
        return beat_count(self.in_len)

    @property
    def out_len(self):
        return self.geometry.length + self.in_len

    @property
    def outer_beats(self):
        return beat_count(self.out_len)

    @property
    def window(self):
        return max(self.outer_beats, WINDOW_MIN)


class PortModel(Tables):
    def header(self, frame, in_len, tunnel, optset):
        geometry = layout(self, tunnel, optset)
        folded = fold(flow_hash(flow_key(frame, in_len)))
        options = self.options(optset, geometry.words)
        return build_header(self.template(tunnel), options, geometry, in_len, folded)

    def encapsulate(self, frame, in_len, tunnel, optset):
        if in_len == 0 or in_len > IN_LEN_MAX:
            return None
        inner = bytes(frame[:in_len]).ljust(in_len, b"\0")
        return self.header(frame, in_len, tunnel, optset) + inner

    def output_beats(self, frame, in_len, tunnel, optset):
        outer = self.encapsulate(frame, in_len, tunnel, optset)
        if outer is None:
            return []
        count = beat_count(len(outer))
        padded = outer.ljust(count * BEAT_BYTES, b"\0")
        beats = []
        for index in range(count):
            last = index == count - 1
            beats.append({
                "data": padded[index * BEAT_BYTES:(index + 1) * BEAT_BYTES],
                "start": index == 0,
                "end": last,
                "empty": count * BEAT_BYTES - len(outer) if last else 0,
                "len": len(outer),
                "tunnel": tunnel,
                "optset": optset,
            })
        return beats

    # SLOT STREAM
    def frames_from_slots(self, slots):
        frames = []
        current = None
        for slot, beat in enumerate(slots):
            in_window = current is not None and slot < current.slot + current.window
            open_frame = current is not None and not current.ended

            # input closed after the end beat until the window ends
            if current is not None and current.ended and in_window:
                if beat is not None:
                    raise ClosedSlot(f"beat in slot {slot} while the input is closed")
                continue
            if beat is None:
                continue

            if open_frame and (in_window or not beat["start"]):
                position = slot - current.slot
                if position < current.inner_beats:
                    start = position * BEAT_BYTES
                    current.data[start:start + BEAT_BYTES] = data_bytes(beat["data"])
                current.ended = bool(beat["end"])
            elif beat["start"]:
                in_len = beat["len"]
                current = Frame(slot, in_len, beat["tunnel"], beat["optset"],
                                bytearray(beat_count(in_len) * BEAT_BYTES),
                                layout(self, beat["tunnel"], beat["optset"]),
                                ended=bool(beat["end"]))
                current.data[0:BEAT_BYTES] = data_bytes(beat["data"])[:len(current.data)]
                frames.append(current)
        return frames

    def run_slots(self, slots, depth=DELAY_DEPTH):
        delay = latency(depth)
        frames = self.frames_from_slots(slots)
        length = len(slots) + delay
        for frame in frames:
            if not frame.dropped:
                length = max(length, frame.slot + delay + frame.outer_beats)
        output = [None] * length
        for frame in frames:
            beats = self.output_beats(frame.data, frame.in_len, frame.tunnel, frame.optset)
            for index, beat in enumerate(beats):
                output[frame.slot + delay + index] = beat
        return frames, output


# PACING AND LATENCY
def latency(depth=DELAY_DEPTH):
    return depth + 3


def window(outer_beats):
    return max(outer_beats, WINDOW_MIN)


def ready_at(out_ready, cycle):
    if cycle < 0 or cycle >= len(out_ready):
        return True
    return bool(out_ready[cycle])


def output_start_cycle(t_in, out_ready, depth=DELAY_DEPTH):
    delay = latency(depth)
    t_out = t_in + delay
    while True:
        stalls = sum(1 for cycle in range(t_in - 1, t_out) if not ready_at(out_ready, cycle))
        if t_in + delay + stalls == t_out:
            break
        t_out = t_in + delay + stalls

    # The formula gives the cycle from which the beat is offered, so the
    # transfer waits for the first cycle with out_ready high.
    while not ready_at(out_ready, t_out):
        t_out += 1
    return t_out


def output_beat_cycles(t_in, outer_beats, out_ready, depth=DELAY_DEPTH):
    cycles = [output_start_cycle(t_in, out_ready, depth)]
    cycle = cycles[0]
    while len(cycles) < outer_beats:
        cycle += 1
        if ready_at(out_ready, cycle):
            cycles.append(cycle)
    return cycles


def slot_taken(out_ready, cycle):
    # Both slices register their ready, so the input side misses a slot two
    # cycles after each cycle with out_ready low.
    return ready_at(out_ready, cycle - 2)


def input_slot_cycles(out_ready, cycles):
    return [cycle for cycle in range(cycles) if slot_taken(out_ready, cycle)]


def next_start_cycle(t_in, frame_window, out_ready):
    if not slot_taken(out_ready, t_in):
        raise ValueError(f"no input slot in cycle {t_in}")
    taken = 0
    cycle = t_in
    while taken < frame_window:
        cycle += 1
        taken += slot_taken(out_ready, cycle)
    return cycle

# ---------------------------------------------------------------------------
# rohc_gse_model.py : cycle-free reference model of rohc_gse
# ---------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID = 0x000
CTRL = 0x004
STATUS = 0x008
TS_STRIDE = (0x010, 0x014, 0x018, 0x01C)
SNAPSHOT = 0x020
CTX_SEL = 0x040
CTX_DATA_LO = 0x044
CTX_DATA_HI = 0x048
CTX_CMD = 0x04C
PROFILE = tuple(0x100 + 4 * index for index in range(8))

ID_BASE = 0x52470001
ID_FINAL = 0x52470002
CTRL_RESET = 0x00004A30
CTRL_FIELDS = 0x0000FF31
STRIDE_RESET = (160, 320, 240, 480)

# RTP RX flags: mode 1, TIS 0, TSS 1
RX_FLAGS = 0x05

COUNTERS = (
    "CNT_PKT_IN", "CNT_HDR_DROP", "CNT_EARLY_LAST", "CNT_NULL_BYTE",
    "CNT_OVERLONG", "CNT_STATIC_MISS", "CNT_UNCOMP", "CNT_IR", "CNT_IR_DYN",
    "CNT_UO0", "CNT_UO1", "CNT_UOR2", "CNT_FIELDS", "CNT_FRAGMENTS",
    "CNT_PAD_BYTES",
)
COUNTER_ADDRESS = {name: 0x080 + 4 * index for index, name in enumerate(COUNTERS)}

# Counters that depend only on the packet sequence; the back-end ones
# depend on the modulator's timing and are never compared.
FRONT_END_COUNTERS = COUNTERS[:12]

READ_ONLY = {ID, STATUS, *COUNTER_ADDRESS.values()}
WRITE_ONLY = {SNAPSHOT, CTX_CMD}
READ_WRITE = {CTRL, *TS_STRIDE, CTX_SEL, CTX_DATA_LO, CTX_DATA_HI, *PROFILE}
MAPPED = READ_ONLY | WRITE_ONLY | READ_WRITE

KIND_COUNTER = {
    "IR": "CNT_IR", "IR-DYN": "CNT_IR_DYN", "UO-0": "CNT_UO0",
    "UO-1": "CNT_UO1", "UOR-2": "CNT_UOR2", "UNCOMP": "CNT_UNCOMP",
}

PROTOCOL_IPV4 = 0x0800

STATE_IR, STATE_FO, STATE_SE, STATE_SO = range(4)

# ---------------------------------------------------------------------------
# CRCs
# ---------------------------------------------------------------------------


def crc_reflected(data, poly, init):
    crc = init
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= poly
    return crc


def crc3(data):
    return crc_reflected(data, 0x6, 0x7)


def crc7(data):
    return crc_reflected(data, 0x79, 0x7F)


def crc8(data):
    return crc_reflected(data, 0xE0, 0xFF)


def crc32(data):
    crc = MASK32
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & MASK32
            else:
                crc = (crc << 1) & MASK32
    return crc


def ones_complement_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\0"
    total = 0
    for index in range(0, len(data), 2):
        total += data[index] << 8 | data[index + 1]
    while total > MASK16:
        total = (total & MASK16) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_complement_sum(header) & MASK16

# ---------------------------------------------------------------------------
# Ingress normalization
# ---------------------------------------------------------------------------


@dataclass
class Beat:
    data: int
    keep: int
    last: bool
    user: int
    idle: int = 0


@dataclass
class Normalized:
    flow: int
    status: str
    data: bytes
    early_last: bool = False
    null_beats: int = 0
    overlong: bool = False


def beat_bytes(beat):
    return bytes((beat.data >> (8 * lane)) & 0xFF if (beat.keep >> lane) & 1 else 0
                 for lane in range(4))


def packet_beats(data, flow, idle=0):
    beats = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        beats.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1,
                          start + 4 >= len(data), flow, idle if start == 0 else 0))
    return beats


def normalize(beats):
    if not beats or not beats[-1].last or any(beat.last for beat in beats[:-1]):
        raise ValueError("a packet is a run of beats closed by its only tlast")
    flow = beats[0].user
    first = beat_bytes(beats[0])
    version, ihl = first[0] >> 4, first[0] & 0xF
    length = first[2] << 8 | first[3]
    if version != 4 or ihl < 5 or not 20 <= length <= 2048 or length < 4 * ihl:
        return Normalized(flow, "header", b"")

    needed = (length + 3) // 4
    last_index = len(beats) - 1
    data = bytearray()
    null_beats = 0
    for index, beat in enumerate(beats[:needed]):
        data += beat_bytes(beat)
        lanes = min(4, length - 4 * index)
        if index < last_index and beat.keep & ((1 << lanes) - 1) != (1 << lanes) - 1:
            null_beats += 1
    data = bytes(data[:length]).ljust(length, b"\0")

    result = Normalized(flow, "ok", data, last_index < needed - 1, null_beats,
                        last_index > needed - 1)
    if ones_complement_sum(data[:4 * ihl]) != MASK16:
        result.status = "checksum"
    return result

# ---------------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------------


@dataclass
class Fields:
    ihl: int
    tos: int
    length: int
    ipid: int
    reserved: int
    df: int
    mf: int
    offset: int
    ttl: int
    protocol: int
    source: int
    destination: int
    source_port: int
    destination_port: int
    udp_length: int
    udp_checksum: int
    rtp_byte0: int
    marker: int
    pt: int
    sn: int
    ts: int
    ssrc: int

    @property
    def candidate(self):
        return (self.ihl == 5 and self.reserved == 0 and self.mf == 0 and self.offset == 0
                and self.protocol == 17 and self.length >= 40
                and self.udp_length == self.length - 20
                and self.rtp_byte0 == 0x80)

    @property
    def udp_candidate(self):
        return (self.ihl == 5 and self.reserved == 0 and self.mf == 0 and self.offset == 0
                and self.protocol == 17 and self.length >= 40
                and self.udp_length == self.length - 20)

    @property
    def checksum_present(self):
        return int(self.udp_checksum != 0)


def parse(data):
    padded = data.ljust(40, b"\0")

    def word(start, size):
        return int.from_bytes(padded[start:start + size], "big")

    return Fields(
        ihl=padded[0] & 0xF, tos=padded[1], length=word(2, 2), ipid=word(4, 2),
        reserved=padded[6] >> 7, df=(padded[6] >> 6) & 1, mf=(padded[6] >> 5) & 1, offset=word(6, 2) & 0x1FFF,
        ttl=padded[8], protocol=padded[9], source=word(12, 4), destination=word(16, 4),
        source_port=word(20, 2), destination_port=word(22, 2), udp_length=word(24, 2),
        udp_checksum=word(26, 2), rtp_byte0=padded[28], marker=padded[29] >> 7,
        pt=padded[29] & 0x7F, sn=word(30, 2), ts=word(32, 4), ssrc=word(36, 4))

# ---------------------------------------------------------------------------
# ROHC packet formats
# ---------------------------------------------------------------------------


def cid_bytes(flow):
    return bytes([flow]) if flow < 128 else bytes([0x80, flow])


def sdvl(value):
    if value < 0x80:
        return bytes([value])
    if value < 0x4000:
        return bytes([0x80 | value >> 8, value & 0xFF])
    return bytes([0xC0 | value >> 16, (value >> 8) & 0xFF, value & 0xFF])


def build_ir(kind, flow, fields, stride, udp_sn=None):
    """IR or IR-DYN of the RTP profile, or of the IP/UDP profile when the
    generated SN is given."""
    header = bytearray([0xFD if kind == "IR" else 0xF8])
    header += cid_bytes(flow)
    header += bytes([0x01 if udp_sn is None else 0x02, 0x00])
    crc_position = len(header) - 1
    if kind == "IR":
        header += bytes([0x40, 0x11])
        header += fields.source.to_bytes(4, "big") + fields.destination.to_bytes(4, "big")
        header += fields.source_port.to_bytes(2, "big")
        header += fields.destination_port.to_bytes(2, "big")
        if udp_sn is None:
            header += fields.ssrc.to_bytes(4, "big")
    header += bytes([fields.tos, fields.ttl]) + fields.ipid.to_bytes(2, "big")
    header += bytes([fields.df << 7 | 0x20, 0x00])
    header += fields.udp_checksum.to_bytes(2, "big")
    if udp_sn is None:
        header += bytes([0x90, fields.marker << 7 | fields.pt]) + fields.sn.to_bytes(2, "big")
        header += fields.ts.to_bytes(4, "big") + b"\0"
        header += bytes([RX_FLAGS]) + sdvl(stride)
    else:
        header += udp_sn.to_bytes(2, "big")
    header[crc_position] = crc8(header)
    return bytes(header)


def build_compressed(kind, flow, fields, ts_scaled, original_header):
    cid = cid_bytes(flow)
    sn = fields.sn
    if kind == "UO-0":
        return bytes([(sn & 0xF) << 3 | crc3(original_header)]) + cid
    if kind == "UO-1":
        return (bytes([0x80 | ts_scaled & 0x3F]) + cid
                + bytes([fields.marker << 7 | (sn & 0xF) << 3 | crc3(original_header)]))
    return (bytes([0xC0 | (ts_scaled >> 1) & 0x1F]) + cid
            + bytes([(ts_scaled & 1) << 7 | fields.marker << 6 | sn & 0x3F,
                     crc7(original_header)]))

# IP/UDP profile (final revision)

UDP_HEADER = 28


def build_compressed_udp(kind, flow, sn, ipid_offset, original_header):
    cid = cid_bytes(flow)
    if kind == "UO-0":
        return bytes([(sn & 0xF) << 3 | crc3(original_header)]) + cid
    if kind == "UO-1":
        return (bytes([0x80 | ipid_offset & 0x3F]) + cid
                + bytes([(sn & 0x1F) << 3 | crc3(original_header)]))
    return bytes([0xC0 | sn & 0x1F]) + cid + bytes([crc7(original_header)])

# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------


@dataclass
class Context:
    sn_ref: int
    ipid_offset: int
    ts_ref: int
    tos: int
    ttl: int
    pt: int
    df: int
    checksum_present: int
    stride_index: int
    state: int
    repetitions: int


@dataclass
class Pdu:
    flow: int
    protocol: int
    label: int
    data: bytes
    kind: str
    packet: bytes

    @property
    def label_bytes(self):
        return self.label.to_bytes(6, "big")


class ModelError(Exception):
    pass


class RohcGse:
    """Block state that survives between packets: registers, counters,
    context SRAMs and the valid register. ip_udp selects the final
    revision, with its profile bits and the IP/UDP profile."""

    def __init__(self, ip_udp=False):
        self.ip_udp = ip_udp
        self.static = {}
        self.dynamic = {}
        self.reset_core()

    def reset_core(self):
        # SRAM contents survive a core reset, every flop does not
        self.ctrl = CTRL_RESET
        self.strides = list(STRIDE_RESET)
        self.ctx_sel = 0
        self.ctx_data = 0
        self.valid = set()
        self.profile = [0] * len(PROFILE)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.snapshot = dict.fromkeys(COUNTERS, 0)

    # Configuration fields

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def repeat(self):
        return max(1, (self.ctrl >> 4) & 3)

    @property
    def refresh_shift(self):
        return min(12, max(4, (self.ctrl >> 8) & 0xF))

    @property
    def rest_age(self):
        return max(1, (self.ctrl >> 12) & 0xF)

    def stride(self, index):
        return self.strides[index] or 1

    def profile_bit(self, flow):
        return self.profile[flow >> 5] >> (flow & 31) & 1

    def label(self, flow):
        return self.static_word(flow, 2) >> 16

    def protocol(self, flow):
        return self.static_word(flow, 2) & MASK16

    def static_word(self, flow, word):
        if (flow, word) not in self.static:
            raise ModelError(f"static word {word} of flow {flow} was never written")
        return self.static[(flow, word)]

    # APB

    def write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFC
        if address not in MAPPED or address in READ_ONLY:
            return True
        data &= MASK32
        if address == CTRL:
            self.ctrl = data & CTRL_FIELDS
        elif address in TS_STRIDE:
            self.strides[TS_STRIDE.index(address)] = data & MASK16
            self.valid.clear()
        elif address == SNAPSHOT:
            self.snapshot = dict(self.counters)
        elif address == CTX_SEL:
            self.ctx_sel = data & 0x3FF
        elif address == CTX_DATA_LO:
            self.ctx_data = self.ctx_data & ~MASK32 | data
        elif address == CTX_DATA_HI:
            self.ctx_data = self.ctx_data & MASK32 | data << 32
        elif address == CTX_CMD:
            self.static_access(data & 1)
        elif address in PROFILE and self.ip_udp:
            group = PROFILE.index(address)
            changed = self.profile[group] ^ data
            self.profile[group] = data
            self.valid -= {32 * group + bit for bit in range(32) if changed >> bit & 1}
        return False

    def static_access(self, write):
        flow, word = self.ctx_sel & 0xFF, self.ctx_sel >> 8
        # Word 3 names no static word: the command completes without an access
        if word == 3:
            return
        if write:
            self.static[(flow, word)] = self.ctx_data
            self.valid.discard(flow)
        else:
            self.ctx_data = self.static_word(flow, word)

    def read(self, address):
        """Returns (data, pslverr)."""
        address &= 0xFFC
        if address not in MAPPED:
            return 0, True
        if address == ID:
            return (ID_FINAL if self.ip_udp else ID_BASE), False
        if address in PROFILE and self.ip_udp:
            return self.profile[PROFILE.index(address)], False
        if address == CTRL:
            return self.ctrl, False
        if address in TS_STRIDE:
            return self.strides[TS_STRIDE.index(address)], False
        if address == CTX_SEL:
            return self.ctx_sel, False
        if address == CTX_DATA_LO:
            return self.ctx_data & MASK32, False
        if address == CTX_DATA_HI:
            return self.ctx_data >> 32, False
        for name, counter_address in COUNTER_ADDRESS.items():
            if address == counter_address:
                return self.snapshot[name], False
        # STATUS after drain, the base revision's PROFILE range, write-only
        # registers: all read as zero
        return 0, False

    # Datapath

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def packet(self, beats):
        """Runs one packet through ingress, parser and compressor and returns
        its PDU, or None for a dropped packet."""
        if not self.enable:
            raise ModelError("traffic while CTRL.ENABLE is 0")
        normalized = normalize(beats)
        self.count("CNT_PKT_IN")
        if normalized.status == "header":
            self.count("CNT_HDR_DROP")
            return None
        self.count("CNT_NULL_BYTE", normalized.null_beats)
        if normalized.early_last:
            self.count("CNT_EARLY_LAST")
        if normalized.overlong:
            self.count("CNT_OVERLONG")
        if normalized.status == "checksum":
            self.count("CNT_HDR_DROP")
            return None
        return self.classify(normalized.flow, normalized.data)

    def classify(self, flow, data):
        fields = parse(data)
        if self.ip_udp and self.profile_bit(flow):
            if fields.udp_candidate:
                word0 = fields.source << 32 | fields.destination
                ports = fields.source_port << 16 | fields.destination_port
                if (word0, ports) == (self.static_word(flow, 0), self.static_word(flow, 1) >> 32):
                    return self.compress_udp(flow, fields, data)
                self.count("CNT_STATIC_MISS")
        elif fields.candidate:
            word0 = fields.source << 32 | fields.destination
            word1 = fields.source_port << 48 | fields.destination_port << 32 | fields.ssrc
            if (word0, word1) == (self.static_word(flow, 0), self.static_word(flow, 1)):
                return self.compress(flow, fields, data)
            self.count("CNT_STATIC_MISS")
        self.count("CNT_UNCOMP")
        return Pdu(flow, PROTOCOL_IPV4, self.label(flow), data, "UNCOMP", data)

    def choose(self, context, ir_trigger, dyn_trigger, last_row):
        """Packet type, new state and repetitions: the rows shared by both
        profiles, then the profile's own last row."""
        repeat = self.repeat
        if ir_trigger:
            return "IR", STATE_IR, repeat
        if dyn_trigger:
            return "IR-DYN", STATE_FO, repeat
        if context.state == STATE_IR and context.repetitions > 0:
            return "IR", STATE_IR, context.repetitions - 1
        if context.state == STATE_FO and context.repetitions > 0:
            return "IR-DYN", STATE_FO, context.repetitions - 1
        if context.state in (STATE_IR, STATE_FO):
            return "UOR-2", STATE_SE, repeat - 1
        if context.state == STATE_SE and context.repetitions > 0:
            return "UOR-2", STATE_SE, context.repetitions - 1
        return last_row

    def compress(self, flow, fields, data):
        valid = flow in self.valid
        context = self.dynamic.get(flow)
        ipid_offset = (fields.ipid - fields.sn) & MASK16
        ts_delta = (fields.ts - context.ts_ref) & MASK32 if valid else None

        ir_trigger = not valid or fields.sn % (1 << self.refresh_shift) == 0
        dyn_trigger = valid and (
            (fields.tos, fields.ttl, fields.pt, fields.df, fields.checksum_present)
            != (context.tos, context.ttl, context.pt, context.df, context.checksum_present)
            or (fields.sn - context.sn_ref) & MASK16 != 1
            or ipid_offset != context.ipid_offset
            or ts_delta != self.stride(context.stride_index))

        last_row = ("UO-1", STATE_SO, 0) if fields.marker else ("UO-0", STATE_SO, 0)
        kind, state, repetitions = self.choose(context, ir_trigger, dyn_trigger, last_row)

        if kind == "IR" and not valid:
            stride_index = 0
        elif kind in ("IR", "IR-DYN"):
            matches = [index for index in range(4) if ts_delta == self.stride(index)]
            stride_index = matches[0] if matches else context.stride_index
        else:
            stride_index = context.stride_index

        if kind in ("IR", "IR-DYN"):
            header = build_ir(kind, flow, fields, self.stride(stride_index))
        else:
            ts_scaled = fields.ts // self.stride(stride_index)
            header = build_compressed(kind, flow, fields, ts_scaled, data[:40])
            if context.checksum_present:
                header += fields.udp_checksum.to_bytes(2, "big")

        self.dynamic[flow] = Context(
            fields.sn, ipid_offset, fields.ts, fields.tos, fields.ttl, fields.pt,
            fields.df, fields.checksum_present, stride_index, state, repetitions)
        if kind == "IR":
            self.valid.add(flow)
        self.count(KIND_COUNTER[kind])
        return Pdu(flow, self.protocol(flow), self.label(flow), header + data[40:], kind, data)

    def compress_udp(self, flow, fields, data):
        valid = flow in self.valid
        context = self.dynamic.get(flow)
        repeat = self.repeat
        sn = (context.sn_ref + 1) & MASK16 if valid else 0
        ipid_offset = (fields.ipid - sn) & MASK16

        ir_trigger = not valid or sn % (1 << self.refresh_shift) == 0
        offset_changed = valid and ipid_offset != context.ipid_offset
        offset_step = (valid and 1 <= (ipid_offset - context.ipid_offset) & MASK16 <= 63
                       and context.state in (STATE_SE, STATE_SO) and context.repetitions == 0)
        dyn_trigger = valid and (
            (fields.tos, fields.ttl, fields.df, fields.checksum_present)
            != (context.tos, context.ttl, context.df, context.checksum_present)
            or offset_changed and not offset_step)

        if offset_changed:
            last_row = ("UO-1", STATE_SO, repeat)
        elif valid and context.state == STATE_SO and context.repetitions > 0:
            last_row = ("UO-1", STATE_SO, context.repetitions - 1)
        else:
            last_row = ("UO-0", STATE_SO, 0)
        kind, state, repetitions = self.choose(context, ir_trigger, dyn_trigger, last_row)

        if kind in ("IR", "IR-DYN"):
            header = build_ir(kind, flow, fields, None, sn)
        else:
            header = build_compressed_udp(kind, flow, sn, ipid_offset, data[:UDP_HEADER])
            if context.checksum_present:
                header += fields.udp_checksum.to_bytes(2, "big")

        # TS, PT and the stride index are not read for an IP/UDP flow
        self.dynamic[flow] = Context(
            sn, ipid_offset, 0, fields.tos, fields.ttl, 0, fields.df,
            fields.checksum_present, 0, state, repetitions)
        if kind == "IR":
            self.valid.add(flow)
        self.count(KIND_COUNTER[kind])
        return Pdu(flow, self.protocol(flow), self.label(flow), header + data[UDP_HEADER:], kind, data)

# ---------------------------------------------------------------------------
# GSE packets
# ---------------------------------------------------------------------------

LT_LABEL = 0
LT_REUSE = 3
MAX_REST = 2048
CRC_BYTES = 4


def gse_header(start, end, label_type, length):
    return bytes([start << 7 | end << 6 | label_type << 4 | length >> 8, length & 0xFF])


def gse_whole(pdu, reuse):
    body = pdu.protocol.to_bytes(2, "big") + (b"" if reuse else pdu.label_bytes) + pdu.data
    return gse_header(1, 1, LT_REUSE if reuse else LT_LABEL, len(body)) + body


def gse_start(pdu, fragment_id, count):
    total = len(pdu.data) + 8
    body = (bytes([fragment_id]) + total.to_bytes(2, "big") + pdu.protocol.to_bytes(2, "big")
            + pdu.label_bytes + pdu.data[:count])
    return gse_header(1, 0, LT_LABEL, len(body)) + body


def gse_fragment(fragment_id, chunk, end):
    return gse_header(0, int(end), LT_REUSE, len(chunk) + 1) + bytes([fragment_id]) + chunk


def split_crc(pdu):
    covered = ((len(pdu.data) + 8).to_bytes(2, "big") + pdu.protocol.to_bytes(2, "big")
               + pdu.label_bytes + pdu.data)
    return crc32(covered).to_bytes(4, "big")


def whole_size(pdu_length, reuse):
    return pdu_length + (4 if reuse else 10)


def has_packet(rest_length, space):
    """The end fragment fits, or a middle fragment can leave the end
    fragment one PDU byte and the CRC-32."""
    return rest_length + 3 <= space or (space >= 4 and rest_length - CRC_BYTES >= 2)

# ---------------------------------------------------------------------------
# Frame packer, field level
# ---------------------------------------------------------------------------


@dataclass
class Rest:
    fragment_id: int
    flow: int
    data: bytes
    age: int
    order: int


class FillError(Exception):
    pass


class FramePacker:
    """Fill policy of the data-field packer, one decision at a time. Which
    PDUs are waiting is the caller's choice, so the same policy can be run
    under any arrival timing."""

    def __init__(self, fragment_ids=4, rest_age=4):
        self.fragment_ids = fragment_ids
        self.rest_age = max(1, rest_age)
        self.rests = {}
        self.splits = 0
        self.fields = 0
        self.padding = 0
        self.max_open = 0

    def oldest(self, rests):
        return min(rests, key=lambda rest: rest.order)

    def fill(self, length, waiting):
        """Builds one data field from the PDUs in the deque `waiting` (taken
        from its left) and the open rests. Returns the field bytes and the
        decision log."""
        field = bytearray()
        log = []
        candidate = None
        for rest in self.rests.values():
            rest.age += 1

        def space():
            return length - len(field)

        def resume(rest):
            if len(rest.data) + 3 <= space():
                field.extend(gse_fragment(rest.fragment_id, rest.data, True))
                log.append(("end", rest.fragment_id, rest.flow, len(rest.data) + 3))
                del self.rests[rest.fragment_id]
                return
            count = min(space() - 3, len(rest.data) - CRC_BYTES - 1)
            field.extend(gse_fragment(rest.fragment_id, rest.data[:count], False))
            log.append(("middle", rest.fragment_id, rest.flow, count + 3))
            rest.data = rest.data[count:]

        def pad():
            log.append(("pad", space(), sorted((rest.fragment_id, len(rest.data))
                                               for rest in self.rests.values())))
            self.padding += space()
            field.extend(bytes(space()))

        while space() > 0:
            if space() < 4:
                pad()
                break
            ready = [rest for rest in self.rests.values() if has_packet(len(rest.data), space())]
            due = [rest for rest in ready if rest.age >= self.rest_age]
            if due:
                resume(self.oldest(due))
                continue
            if waiting:
                pdu = waiting[0]
                own = [rest for rest in self.rests.values() if rest.flow == pdu.flow]
                reuse = candidate == pdu.label
                free = [index for index in range(self.fragment_ids) if index not in self.rests]
                if own and own[0] in ready:
                    resume(own[0])
                elif own and ready:
                    resume(self.oldest(ready))
                elif own:
                    pad()
                    break
                elif whole_size(len(pdu.data), reuse) <= space():
                    waiting.popleft()
                    field.extend(gse_whole(pdu, reuse))
                    log.append(("whole", pdu.flow, whole_size(len(pdu.data), reuse), reuse))
                    candidate = pdu.label
                elif free and space() >= 14 and len(pdu.data) - (space() - 13) + 4 <= MAX_REST:
                    waiting.popleft()
                    count = space() - 13
                    field.extend(gse_start(pdu, free[0], count))
                    log.append(("start", free[0], pdu.flow, count + 13))
                    self.rests[free[0]] = Rest(free[0], pdu.flow,
                                               pdu.data[count:] + split_crc(pdu), 0, self.splits)
                    self.splits += 1
                    candidate = pdu.label
                elif ready:
                    resume(self.oldest(ready))
                else:
                    pad()
                    break
            elif ready:
                resume(self.oldest(ready))
            else:
                pad()
                break
            self.max_open = max(self.max_open, len(self.rests))

        self.fields += 1
        if len(field) != length:
            raise FillError(f"field of {len(field)} bytes for a request of {length}")
        return bytes(field), log


def check_fill_log(log, length, fragment_ids):
    """Invariants of one field's decisions: sizes add up to the request,
    IDs stay in range and are never reused while open, and no padding is
    sent while an open rest has a packet in its space."""
    total = 0
    open_ids = set()
    for entry in log:
        kind = entry[0]
        if kind == "pad":
            size, open_at_pad = entry[1], entry[2]
            blocked = [fragment_id for fragment_id, rest_length in open_at_pad
                       if has_packet(rest_length, size)]
            if blocked:
                raise FillError(f"{size} bytes of padding while IDs {blocked} are open")
        elif kind == "whole":
            size = entry[2]
        elif kind in ("start", "middle", "end"):
            fragment_id, size = entry[1], entry[3]
            if fragment_id >= fragment_ids:
                raise FillError(f"fragment ID {fragment_id} beyond {fragment_ids} IDs")
            if kind == "start" and fragment_id in open_ids:
                raise FillError(f"fragment ID {fragment_id} reused while open")
            if kind == "start":
                open_ids.add(fragment_id)
            if kind == "end":
                open_ids.discard(fragment_id)
        else:
            raise FillError(f"unknown decision {kind}")
        total += size
    if total != length:
        raise FillError(f"decisions fill {total} bytes of a {length}-byte field")


def run_packer(pdus, lengths, fragment_ids=4, rest_age=4, arrivals=None, limit=100000):
    """Packs a PDU list into data fields of the given lengths (the last one
    repeated until every PDU has left). `arrivals[i]` is the index of the
    first field in which PDU i is waiting; None means all wait at once."""
    packer = FramePacker(fragment_ids, rest_age)
    arrivals = arrivals or [0] * len(pdus)
    waiting = deque()
    fields = []
    logs = []
    next_pdu = 0
    index = 0
    while next_pdu < len(pdus) or waiting or packer.rests:
        if index >= limit:
            raise FillError("packer did not drain")
        while next_pdu < len(pdus) and arrivals[next_pdu] <= index:
            waiting.append(pdus[next_pdu])
            next_pdu += 1
        length = lengths[min(index, len(lengths) - 1)]
        field, log = packer.fill(length, waiting)
        check_fill_log(log, length, fragment_ids)
        fields.append(field)
        logs.append(log)
        index += 1
    return fields, logs, packer

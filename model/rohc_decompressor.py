# ---------------------------------------------------------------------------
# rohc_decompressor.py : GSE receiver and ROHC U-mode decompressor
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from rohc_gse_model import (CRC_BYTES, MASK16, MASK32, MAX_REST, PROTOCOL_IPV4, crc3,
                            crc7, crc8, crc32, has_packet, ipv4_checksum)


class GseError(Exception):
    pass


class RohcError(Exception):
    pass

# ---------------------------------------------------------------------------
# GSE receiver
# ---------------------------------------------------------------------------


@dataclass
class ReceivedPdu:
    label: int
    protocol: int
    data: bytes
    fragmented: bool


@dataclass
class Reassembly:
    total: int
    protocol: int
    label: int
    data: bytearray

    def left(self):
        return self.total - 8 + CRC_BYTES - len(self.data)


class GseReceiver:
    """Reads data fields packet by packet. Fragments are reassembled per
    fragment ID across fields; labels are reused only within one field."""

    def __init__(self, fragment_ids=4, check_padding=False):
        self.fragment_ids = fragment_ids
        self.check_padding = check_padding
        self.open = {}
        self.fields = 0

    def reset(self):
        self.open.clear()

    def field(self, data, length=None):
        if length is not None and len(data) != length:
            raise GseError(f"field of {len(data)} bytes for a request of {length}")
        self.fields += 1
        received = []
        candidate = None
        position = 0
        while position < len(data):
            left = len(data) - position
            if data[position] >> 4 == 0:
                if any(data[position:]):
                    raise GseError(f"non-zero padding at byte {position}")
                blocked = [fragment_id for fragment_id, reassembly in self.open.items()
                           if has_packet(reassembly.left(), left)]
                if self.check_padding and blocked:
                    raise GseError(f"{left} bytes of padding while IDs {sorted(blocked)} are open")
                break
            if left < 2:
                raise GseError(f"GSE header cut by the field end at byte {position}")
            start, end = data[position] >> 7, (data[position] >> 6) & 1
            label_type = (data[position] >> 4) & 3
            length_field = (data[position] & 0xF) << 8 | data[position + 1]
            body = data[position + 2:position + 2 + length_field]
            if len(body) != length_field:
                raise GseError(f"GSE packet of {length_field} bytes overruns the field")
            position += 2 + length_field
            if start:
                candidate = self.start_packet(end, label_type, body, candidate, received)
            else:
                self.fragment(end, label_type, body, received)
        return received

    def start_packet(self, end, label_type, body, candidate, received):
        if label_type not in (0, 3) or (not end and label_type != 0):
            raise GseError(f"label type {label_type} not used by this link")
        if end:
            protocol = int.from_bytes(body[:2], "big")
            if label_type == 3:
                if candidate is None:
                    raise GseError("label reuse with no label earlier in the field")
                label, pdu = candidate, body[2:]
            else:
                label, pdu = int.from_bytes(body[2:8], "big"), body[8:]
            if not pdu:
                raise GseError("GSE packet without PDU bytes")
            received.append(ReceivedPdu(label, protocol, bytes(pdu), False))
            return label
        fragment_id = body[0]
        if fragment_id >= self.fragment_ids:
            raise GseError(f"fragment ID {fragment_id} beyond {self.fragment_ids} IDs")
        if fragment_id in self.open:
            raise GseError(f"fragment ID {fragment_id} reused while open")
        total = int.from_bytes(body[1:3], "big")
        protocol = int.from_bytes(body[3:5], "big")
        label = int.from_bytes(body[5:11], "big")
        self.open[fragment_id] = Reassembly(total, protocol, label, bytearray(body[11:]))
        if total - 8 + 4 - len(body[11:]) > MAX_REST:
            raise GseError(f"rest of fragment ID {fragment_id} exceeds {MAX_REST} bytes")
        if self.open[fragment_id].left() <= CRC_BYTES:
            raise GseError(f"start fragment of ID {fragment_id} leaves no PDU byte to its end fragment")
        return label

    def fragment(self, end, label_type, body, received):
        if label_type != 3:
            raise GseError(f"continuation fragment with label type {label_type}")
        fragment_id = body[0]
        if fragment_id not in self.open:
            raise GseError(f"fragment for ID {fragment_id}, which is not open")
        reassembly = self.open[fragment_id]
        reassembly.data += body[1:]
        expected = reassembly.total - 8 + 4
        if len(reassembly.data) > expected or (end and len(reassembly.data) != expected):
            raise GseError(f"ID {fragment_id} holds {len(reassembly.data)} bytes, "
                           f"total length says {expected}")
        if not end:
            if reassembly.left() < CRC_BYTES:
                raise GseError(f"middle fragment of ID {fragment_id} carries a CRC-32 byte")
            if reassembly.left() == CRC_BYTES:
                raise GseError(f"middle fragment of ID {fragment_id} leaves no PDU byte to its end fragment")
            return
        del self.open[fragment_id]
        pdu, crc = bytes(reassembly.data[:-4]), reassembly.data[-4:]
        covered = (reassembly.total.to_bytes(2, "big") + reassembly.protocol.to_bytes(2, "big")
                   + reassembly.label.to_bytes(6, "big") + pdu)
        if crc32(covered).to_bytes(4, "big") != crc:
            raise GseError(f"CRC-32 error on fragment ID {fragment_id}")
        received.append(ReceivedPdu(reassembly.label, reassembly.protocol, pdu, True))

# ---------------------------------------------------------------------------
# ROHC decompressor, RTP profile, U-mode
# ---------------------------------------------------------------------------


def decode_lsb(bits, count, reference, shift, width):
    """W-LSB decoding (RFC 3095, section 4.5.1): the value in
    [reference - shift, reference - shift + 2^count - 1] whose low bits match."""
    low = (reference - shift) & ((1 << width) - 1)
    step = (bits - low) & ((1 << count) - 1)
    return (low + step) & ((1 << width) - 1)


def sn_shift(count):
    return 1 if count <= 4 else (1 << (count - 5)) - 1


def ts_shift(count):
    return 0 if count <= 2 else (1 << (count - 2)) - 1


@dataclass
class FlowContext:
    source: int
    destination: int
    source_port: int
    destination_port: int
    ssrc: int
    tos: int = 0
    ttl: int = 0
    ipid_offset: int = 0
    df: int = 0
    checksum_present: int = 0
    pt: int = 0
    sn: int = 0
    ts: int = 0
    stride: int = 1
    profile: int = 1


def read_sdvl(data, position):
    first = data[position]
    if first & 0x80 == 0:
        return first, position + 1
    if first & 0xC0 == 0x80:
        return (first & 0x3F) << 8 | data[position + 1], position + 2
    if first & 0xE0 == 0xC0:
        return int.from_bytes(bytes([first & 0x1F]) + data[position + 1:position + 3], "big"), position + 3
    raise RohcError(f"SDVL value 0x{first:02x} too large")


def rebuild(context, marker, udp_checksum, payload):
    length = (40 if context.profile == 1 else 28) + len(payload)
    ipid = (context.sn + context.ipid_offset) & MASK16
    ip = bytearray([0x45, context.tos]) + length.to_bytes(2, "big") + ipid.to_bytes(2, "big")
    ip += bytes([context.df << 6, 0, context.ttl, 17, 0, 0])
    ip += context.source.to_bytes(4, "big") + context.destination.to_bytes(4, "big")
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")
    udp = (context.source_port.to_bytes(2, "big") + context.destination_port.to_bytes(2, "big")
           + (length - 20).to_bytes(2, "big") + udp_checksum.to_bytes(2, "big"))
    if context.profile == 2:
        return bytes(ip) + udp + payload
    rtp = (bytes([0x80, marker << 7 | context.pt]) + context.sn.to_bytes(2, "big")
           + context.ts.to_bytes(4, "big") + context.ssrc.to_bytes(4, "big"))
    return bytes(ip) + udp + rtp + payload


class RohcDecompressor:
    """Keeps one context per CID. Every header it rebuilds is checked
    against the CRC that the packet carries. ip_udp also accepts the IP/UDP
    profile of the final revision."""

    def __init__(self, ip_udp=False):
        self.ip_udp = ip_udp
        self.contexts = {}
        self.udp_checksums = {}

    def decompress(self, data):
        first = data[0]
        cid, position = self.read_cid(data, 1)
        if first in (0xFD, 0xF8):
            return self.initialize(first == 0xFD, cid, data, position)
        if cid not in self.contexts:
            raise RohcError(f"compressed packet for CID {cid} without context")
        context = self.contexts[cid]
        if context.profile == 2:
            return self.decompress_udp(cid, context, first, data, position)
        if first & 0x80 == 0:
            sn_bits, sn_count, crc, crc_function = (first >> 3) & 0xF, 4, first & 7, crc3
            marker, ts_bits = 0, None
        elif first & 0xC0 == 0x80:
            second = data[position]
            position += 1
            ts_bits = first & 0x3F
            marker, sn_bits, sn_count = second >> 7, (second >> 3) & 0xF, 4
            crc, crc_function = second & 7, crc3
        elif first & 0xE0 == 0xC0:
            second, third = data[position], data[position + 1]
            position += 2
            if third & 0x80:
                raise RohcError("UOR-2 with an extension")
            ts_bits = (first & 0x1F) << 1 | second >> 7
            marker, sn_bits, sn_count = (second >> 6) & 1, second & 0x3F, 6
            crc, crc_function = third & 0x7F, crc7
        else:
            raise RohcError(f"packet type 0x{first:02x} not used by this link")

        sn = decode_lsb(sn_bits, sn_count, context.sn, sn_shift(sn_count), 16)
        offset = context.ts % context.stride
        if ts_bits is None:
            ts = (context.ts + ((sn - context.sn) & MASK16) * context.stride) & MASK32
        else:
            scaled = decode_lsb(ts_bits, 6, context.ts // context.stride, ts_shift(6), 32)
            ts = (scaled * context.stride + offset) & MASK32
        candidate = FlowContext(**vars(context))
        candidate.sn, candidate.ts = sn, ts
        return self.accept(cid, candidate, marker, crc, crc_function, data, position)

    def decompress_udp(self, cid, context, first, data, position):
        offset = context.ipid_offset
        if first & 0x80 == 0:
            sn_bits, sn_count, crc, crc_function = (first >> 3) & 0xF, 4, first & 7, crc3
        elif first & 0xC0 == 0x80:
            offset = decode_lsb(first & 0x3F, 6, context.ipid_offset, 0, 16)
            second = data[position]
            position += 1
            sn_bits, sn_count, crc, crc_function = second >> 3, 5, second & 7, crc3
        elif first & 0xE0 == 0xC0:
            second = data[position]
            position += 1
            if second & 0x80:
                raise RohcError("UOR-2 with an extension")
            sn_bits, sn_count, crc, crc_function = first & 0x1F, 5, second & 0x7F, crc7
        else:
            raise RohcError(f"packet type 0x{first:02x} not used by this link")

        candidate = FlowContext(**vars(context))
        candidate.sn = decode_lsb(sn_bits, sn_count, context.sn, sn_shift(sn_count), 16)
        candidate.ipid_offset = offset
        return self.accept(cid, candidate, 0, crc, crc_function, data, position)

    def accept(self, cid, candidate, marker, crc, crc_function, data, position):
        """Rebuilds the header from the decoded context and keeps the
        context only if the packet's CRC covers the same header."""
        checksum = 0
        if candidate.checksum_present:
            checksum = int.from_bytes(data[position:position + 2], "big")
            position += 2
        packet = rebuild(candidate, marker, checksum, data[position:])
        if crc_function(packet[:40 if candidate.profile == 1 else 28]) != crc:
            raise RohcError(f"header CRC error on CID {cid}, SN {candidate.sn}")
        self.contexts[cid] = candidate
        return packet

    def read_cid(self, data, position):
        if data[position] & 0x80 == 0:
            return data[position], position + 1
        if data[position] & 0xC0 == 0x80:
            return (data[position] & 0x3F) << 8 | data[position + 1], position + 2
        raise RohcError("CID field not in the large CID space")

    def initialize(self, static, cid, data, position):
        profile = data[position]
        if profile not in ((1, 2) if self.ip_udp else (1,)):
            raise RohcError(f"profile 0x{profile:02x} not supported")
        crc_position = position + 1
        position += 2
        if static:
            if data[position:position + 2] != b"\x40\x11":
                raise RohcError("IPv4 static chain is not IPv4/UDP")
            word = data[position + 2:position + 18]
            ssrc = int.from_bytes(word[12:16], "big") if profile == 1 else 0
            context = FlowContext(int.from_bytes(word[0:4], "big"), int.from_bytes(word[4:8], "big"),
                                  int.from_bytes(word[8:10], "big"), int.from_bytes(word[10:12], "big"),
                                  ssrc, profile=profile)
            position += 18 if profile == 1 else 14
        elif cid in self.contexts and self.contexts[cid].profile == profile:
            context = FlowContext(**vars(self.contexts[cid]))
        else:
            raise RohcError(f"IR-DYN for CID {cid} without static context")

        dynamic = data[position:position + 8]
        position += 8
        context.tos, context.ttl = dynamic[0], dynamic[1]
        ipid = int.from_bytes(dynamic[2:4], "big")
        if dynamic[4] & 0x7F != 0x20 or dynamic[5] != 0:
            raise RohcError("IPv4 dynamic chain flags differ from RND 0, NBO 1")
        context.df = dynamic[4] >> 7
        checksum = int.from_bytes(dynamic[6:8], "big")
        context.checksum_present = int(checksum != 0)
        marker = 0
        if profile == 1:
            rtp = data[position:position + 9]
            position += 9
            if rtp[0] != 0x90 or rtp[8] != 0:
                raise RohcError("RTP dynamic chain without RX or with CSRC entries")
            marker, context.pt = rtp[1] >> 7, rtp[1] & 0x7F
            context.sn = int.from_bytes(rtp[2:4], "big")
            context.ts = int.from_bytes(rtp[4:8], "big")
            flags = data[position]
            if flags >> 5 or flags >> 4 & 1 or flags >> 2 & 3 != 1 or flags >> 1 & 1 or not flags & 1:
                raise RohcError(f"RTP flags byte 0x{flags:02x} is not mode 1 with TSS alone")
            context.stride, position = read_sdvl(data, position + 1)
            if context.stride == 0:
                raise RohcError("TS stride of zero")
        else:
            context.sn = int.from_bytes(data[position:position + 2], "big")
            position += 2
        context.ipid_offset = (ipid - context.sn) & MASK16

        header = bytearray(data[:position])
        header[crc_position] = 0
        if crc8(header) != data[crc_position]:
            raise RohcError(f"CRC-8 error on CID {cid}")
        self.contexts[cid] = context
        return rebuild(context, marker, checksum, data[position:])


def decode_stream(pdus, label_flow, decompressor=None):
    """Rebuilds the IPv4 packet of every received PDU; `label_flow` maps a
    label to its flow. Returns (flow, packet) pairs in arrival order."""
    decompressor = decompressor or RohcDecompressor()
    rebuilt = []
    for pdu in pdus:
        if pdu.label not in label_flow:
            raise GseError(f"label {pdu.label:012x} belongs to no flow")
        if pdu.protocol == PROTOCOL_IPV4:
            rebuilt.append((label_flow[pdu.label], pdu.data))
        else:
            rebuilt.append((label_flow[pdu.label], decompressor.decompress(pdu.data)))
    return rebuilt

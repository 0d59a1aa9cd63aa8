# ---------------------------------------------------------------------------
# test_model.py : self-checks of the model, decoder and vectors
# ---------------------------------------------------------------------------

import copy
import sys
from collections import defaultdict, deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import AFTER_DRAIN, CASES, Either, PlainFlow, RtpFlow, UdpFlow, label_of  # noqa: E402
from rohc_decompressor import (GseError, GseReceiver, RohcDecompressor, RohcError,  # noqa: E402
                               decode_stream)
from rohc_gse_model import (CTRL, CTX_CMD, CTX_DATA_LO, CTX_SEL, ID, ID_BASE, ID_FINAL, PROFILE,  # noqa: E402
                            TS_STRIDE, Beat, FillError,
                            FramePacker, ModelError,
                            Pdu, Rest, RohcGse, build_ir, check_fill_log, crc3, crc7, crc8, crc32,
                            gse_fragment, gse_start, gse_whole, normalize, packet_beats, parse,
                            run_packer, sdvl, split_crc)

ROOT = Path(__file__).resolve().parent.parent


@pytest.fixture(scope="module")
def cases():
    return {case.name: case for case in gen_cases.build_all()}


def configured(flows, ctrl=0x4A31):
    model = RohcGse()
    for flow in flows:
        for word, value in enumerate(flow.words()):
            model.static[(flow.flow, word)] = value
    model.write(CTRL, ctrl)
    return model


def kinds(model, flow, count, **options):
    return [model.packet(packet_beats(flow.emit(**options), flow.flow)).kind
            for _ in range(count)]

# ---------------------------------------------------------------------------
# CRCs and formats
# ---------------------------------------------------------------------------


def test_crc_check_values():
    check = b"123456789"
    assert (crc3(check), crc7(check), crc8(check), crc32(check)) == (0x6, 0x53, 0xD0, 0x0376E6E7)


def test_sdvl_sizes():
    assert [len(sdvl(value)) for value in (1, 127, 128, 16383, 16384, 65535)] == [1, 1, 2, 2, 3, 3]
    assert sdvl(160) == b"\x80\xa0"


@pytest.mark.parametrize("flow, stride", [(5, 90), (5, 160), (200, 160), (200, 20000)])
def test_ir_header_lengths(flow, stride):
    rtp = RtpFlow(flow, gen_cases.random.Random(1), step=stride)
    fields = parse(rtp.emit())
    cid = 1 if flow < 128 else 2
    assert len(build_ir("IR", flow, fields, stride)) == 39 + cid + len(sdvl(stride))
    assert len(build_ir("IR-DYN", flow, fields, stride)) == 21 + cid + len(sdvl(stride))


def test_max_length_ir_is_2051_bytes():
    rtp = RtpFlow(200, gen_cases.random.Random(2))
    model = configured([rtp])
    pdu = model.packet(packet_beats(rtp.emit(payload=2008), 200))
    assert (pdu.kind, len(pdu.packet), len(pdu.data)) == ("IR", 2048, 2051)


def test_gse_packet_sizes():
    pdu = Pdu(3, 0x22F1, label_of(3), bytes(range(100)), "UNCOMP", b"")
    assert len(gse_whole(pdu, False)) == 110
    assert len(gse_whole(pdu, True)) == 104
    assert len(gse_start(pdu, 1, 40)) == 53
    assert len(gse_fragment(1, bytes(7), False)) == 10
    assert len(pdu.data[40:] + split_crc(pdu)) + 3 == len(gse_fragment(1, bytes(64), True))

# ---------------------------------------------------------------------------
# Compressor
# ---------------------------------------------------------------------------


def test_new_flow_sequence_default_repeat():
    rtp = RtpFlow(9, gen_cases.random.Random(3), sn=100)
    model = configured([rtp], ctrl=0x4A31)
    assert kinds(model, rtp, 9) == ["IR"] * 4 + ["UOR-2"] * 3 + ["UO-0"] * 2
    assert kinds(model, rtp, 1, marker=1) == ["UO-1"]


def test_repeat_zero_acts_as_one():
    rtp = RtpFlow(9, gen_cases.random.Random(3), sn=100)
    model = configured([rtp], ctrl=0x4A01)
    assert kinds(model, rtp, 5) == ["IR", "IR", "UOR-2", "UO-0", "UO-0"]


def test_dynamic_changes_give_ir_dyn():
    rtp = RtpFlow(9, gen_cases.random.Random(4), sn=100)
    model = configured([rtp])
    kinds(model, rtp, 10)
    rtp.pt = 8
    assert kinds(model, rtp, 9) == ["IR-DYN"] * 4 + ["UOR-2"] * 3 + ["UO-0"] * 2
    assert kinds(model, rtp, 1, sn_step=5) == ["IR-DYN"]
    kinds(model, rtp, 8)
    assert kinds(model, rtp, 1, ts_step=1000) == ["IR-DYN"]


def test_refresh_at_sn_multiple():
    rtp = RtpFlow(9, gen_cases.random.Random(5), sn=1013)
    model = configured([rtp])
    sequence = kinds(model, rtp, 16)
    assert sequence[10] == "IR" and rtp.sn == 1029
    assert sequence[9] == "UO-0"


def test_stride_index_follows_ts_step():
    rtp = RtpFlow(9, gen_cases.random.Random(6), step=320, sn=100)
    model = configured([rtp])
    assert kinds(model, rtp, 6) == ["IR"] + ["IR-DYN"] * 4 + ["UOR-2"]
    assert model.dynamic[9].stride_index == 1


def test_static_and_stride_writes_clear_valid():
    rtp = RtpFlow(9, gen_cases.random.Random(7), sn=100)
    model = configured([rtp])
    kinds(model, rtp, 10)
    model.write(CTX_SEL, 1 << 8 | 9)
    model.write(CTX_CMD, 0)
    assert kinds(model, rtp, 1) == ["UO-0"]
    model.write(CTX_CMD, 1)
    assert kinds(model, rtp, 1) == ["IR"]
    kinds(model, rtp, 10)
    model.write(TS_STRIDE[3], 480)
    assert kinds(model, rtp, 1) == ["IR"]


def test_static_mismatch_leaves_context():
    rtp = RtpFlow(9, gen_cases.random.Random(8), sn=100)
    model = configured([rtp])
    kinds(model, rtp, 10)
    stray = model.packet(packet_beats(rtp.emit(ssrc=1), 9))
    rtp.rewind()
    assert stray.kind == "UNCOMP" and model.counters["CNT_STATIC_MISS"] == 1
    assert kinds(model, rtp, 1) == ["UO-0"]


def test_word_3_command_has_no_effect():
    model = RohcGse()
    model.write(CTX_SEL, 1 << 8 | 7)
    model.write(CTX_DATA_LO, 0x1234)
    model.write(CTX_CMD, 1)
    model.valid.add(7)
    model.write(CTX_SEL, 3 << 8 | 7)
    for command in (1, 0):
        assert not model.write(CTX_CMD, command)
    assert model.valid == {7} and model.read(CTX_DATA_LO) == (0x1234, False)
    assert (7, 3) not in model.static


def test_undefined_accesses_are_refused():
    model = RohcGse()
    with pytest.raises(ModelError):
        model.write(CTX_SEL, 0)
        model.write(CTX_CMD, 0)
    with pytest.raises(ModelError):
        model.packet(packet_beats(bytes(40), 0))

# ---------------------------------------------------------------------------
# Ingress
# ---------------------------------------------------------------------------


def test_normalization_cases():
    data = PlainFlow(1, gen_cases.random.Random(9)).emit(100)
    beats = packet_beats(data, 1)
    assert normalize(beats).data == data

    short = copy.deepcopy(beats[:10])
    short[-1].last = True
    result = normalize(short)
    assert result.early_last and result.data == data[:40] + bytes(60)

    long = copy.deepcopy(beats)
    long[-1].last = False
    long += [Beat(0xFFFFFFFF, 0xF, True, 1)]
    result = normalize(long)
    assert result.overlong and result.data == data

    holes = copy.deepcopy(beats)
    holes[12].keep, holes[-1].keep = 0x6, 0x7
    result = normalize(holes)
    assert result.null_beats == 1
    assert result.data[48:52] == bytes([0]) + data[49:51] + bytes([0])
    assert result.data[99] == 0


def test_header_checks():
    flow = PlainFlow(1, gen_cases.random.Random(10))
    assert normalize(packet_beats(flow.emit(80, version=6), 1)).status == "header"
    assert normalize(packet_beats(flow.emit(80, length=2049), 1)).status == "header"
    bad = bytearray(flow.emit(80))
    bad[8] ^= 1
    assert normalize(packet_beats(bytes(bad), 1)).status == "checksum"
    with pytest.raises(ValueError):
        normalize([Beat(0, 0xF, False, 0)])

# ---------------------------------------------------------------------------
# Frame packer
# ---------------------------------------------------------------------------


def plain_pdu(flow, size, seed=0):
    data = bytes((seed + index) & 0xFF for index in range(size))
    return Pdu(flow, 0x0800, label_of(flow), data, "UNCOMP", data)


def test_split_refused_when_rest_exceeds_buffer():
    packer = FramePacker()
    field, log = packer.fill(124, deque([plain_pdu(1, 100), plain_pdu(2, 2051)]))
    assert [entry[0] for entry in log] == ["whole", "pad"] and log[-1][1] == 14


def test_split_at_exact_buffer_size():
    packer = FramePacker()
    field, log = packer.fill(130, deque([plain_pdu(1, 100), plain_pdu(2, 2051)]))
    assert [entry[0] for entry in log] == ["whole", "start"]
    assert len(packer.rests[0].data) == 2048


def test_own_rest_resumed_first():
    packer = FramePacker()
    waiting = deque([plain_pdu(1, 1500), plain_pdu(1, 1500, 7), plain_pdu(2, 40)])
    packer.fill(1000, waiting)
    field, log = packer.fill(1000, waiting)
    assert log[0][:3] == ("end", 0, 1)


def test_aged_rest_goes_first():
    packer = FramePacker(rest_age=1)
    waiting = deque([plain_pdu(1, 1500)] + [plain_pdu(2, 100, seed) for seed in range(40)])
    packer.fill(1000, waiting)
    field, log = packer.fill(1000, waiting)
    assert log[0][0] == "end"


@pytest.mark.parametrize("name", ["frag_short", "mixed", "bulk_order"])
def test_padding_bounded_while_pdus_wait(cases, name):
    pdus = [entry.old if isinstance(entry, Either) else entry
            for phase in cases[name].phases for entry in phase]
    for fragment_ids in (2, 3, 4):
        packer = FramePacker(fragment_ids)
        waiting = deque(pdus)
        for length in [374, 1000, 4826, 14, 13, 2000] * 20:
            if not waiting:
                break
            field, log = packer.fill(length, waiting)
            check_fill_log(log, length, fragment_ids)
            padding = sum(entry[1] for entry in log if entry[0] == "pad")
            assert padding <= 28 if waiting else True


@pytest.mark.parametrize("length, padding", [(318, 2), (319, 3), (320, 4)])
def test_crc_whole_in_end_fragment(length, padding):
    plain = PlainFlow(3, gen_cases.random.Random(23))
    model = configured([plain])
    pdu = model.packet(packet_beats(plain.emit(324), plain.flow))
    assert (pdu.kind, len(pdu.data)) == ("UNCOMP", 324)
    packer = FramePacker()
    receiver = GseReceiver(4, check_padding=True)
    waiting = deque([pdu])
    logs, received = [], []
    for request in (23, length, 8):
        field, log = packer.fill(request, waiting)
        check_fill_log(log, request, 4)
        logs.append(log)
        received += receiver.field(field)
    assert logs == [[("start", 0, 3, 23)],
                    [("middle", 0, 3, 316), ("pad", padding, [(0, 5)])],
                    [("end", 0, 3, 8)]]
    assert [item.data for item in received] == [pdu.data]


def test_rest_without_packet_passed_over():
    packer = FramePacker()
    packer.rests = {0: Rest(0, 1, bytes(5), 4, 0), 1: Rest(1, 2, bytes(40), 0, 1)}
    _, log = packer.fill(7, deque([plain_pdu(1, 100)]))
    assert log == [("middle", 1, 2, 7)]
    _, log = packer.fill(6, deque([plain_pdu(1, 100)]))
    assert log == [("middle", 1, 2, 6)]
    del packer.rests[1]
    _, log = packer.fill(7, deque())
    assert log == [("pad", 7, [(0, 5)])]
    check_fill_log(log, 7, 4)
    _, log = packer.fill(8, deque([plain_pdu(1, 100)]))
    assert log == [("end", 0, 1, 8)]


def test_frag_short_uses_every_id(cases):
    pdus = cases["frag_short"].phases[0]
    for fragment_ids in (2, 4):
        _, _, packer = run_packer(pdus, [374, 1000], fragment_ids)
        assert packer.max_open == fragment_ids


def test_first_fields_of_split_boundary_cases(cases):
    for name, length, first in (("frag_short", 124, ["whole", "pad"]),
                                ("mixed", 130, ["whole", "start"])):
        pdus = cases[name].phases[-1]
        ir = next(index for index, pdu in enumerate(pdus) if len(pdu.data) == 2051)
        assert pdus[ir].kind == "IR"
        _, log = FramePacker().fill(length, deque(pdus[ir - 1:]))
        assert [entry[0] for entry in log] == first


def test_mixed_crc_placement_phases(cases):
    case = cases["mixed"]
    settled = [line & 0x1FFF for line in case.dfl if line & gen_cases.SETTLED]
    assert settled == [23, 23, 23]
    assert [line & 0x1FFF for line in case.dfl[:9]] == [23, 318, 8, 23, 319, 8, 23, 320, 8]
    assert [[(len(pdu.data), pdu.protocol) for pdu in phase] for phase in case.phases[:3]] == \
        [[(324, 0x0800)]] * 3
    assert len(case.phases) == 4


def test_frag_short_settled_fields(cases):
    case = cases["frag_short"]
    settled = [line & 0x1FFF for line in case.dfl if line & gen_cases.SETTLED]
    assert settled == [300] * 22 + [16] + [300] * 19 + [10] + [300] * 2 + [124]
    pdus = deque(case.phases[0][:34])
    packer = FramePacker(4, 5)
    logs = []
    for length in settled[:-1]:
        _, log = packer.fill(length, pdus)
        check_fill_log(log, length, 4)
        logs.append(log)
        kinds = [entry[0] for entry in log]
        new = [index for index, kind in enumerate(kinds) if kind in ("start", "whole")]
        assert kinds[-1] != "pad" and (not new or new[0] == len(kinds) - 1)
    assert not pdus and not packer.rests and packer.max_open == 4
    assert [entry[0] for entry in logs[6]] == ["end", "whole"] and logs[6][0][1] == 1
    assert all([entry[0] for entry in log] == ["whole"] for log in logs[11:15])
    assert [entry[0] for entry in logs[15]] == ["end", "whole"]
    assert logs[19][0][:2] == ("end", 1) and logs[22] == [("middle", 2, 12, 16)]
    assert logs[42] == [("middle", 3, 13, 10)]


# ---------------------------------------------------------------------------
# Round trip: model PDUs through packer, receiver and decompressor
# ---------------------------------------------------------------------------


def compare_streams(expected, received, rebuilt):
    """Per-flow order, PDU fields and the rebuilt packets against the
    model's input packets."""
    want, got, packets = defaultdict(list), defaultdict(list), defaultdict(list)
    for pdu in expected:
        want[pdu.flow].append(pdu)
    flows = {pdu.label: pdu.flow for pdu in expected}
    for pdu in received:
        got[flows[pdu.label]].append(pdu)
    for flow, packet in rebuilt:
        packets[flow].append(packet)
    for flow in set(want) | set(got):
        if [(pdu.label, pdu.protocol, pdu.data) for pdu in want[flow]] != \
                [(pdu.label, pdu.protocol, pdu.data) for pdu in got[flow]]:
            raise AssertionError(f"flow {flow}: PDUs differ from the model")
        if [pdu.packet for pdu in want[flow]] != packets[flow]:
            raise AssertionError(f"flow {flow}: rebuilt packets differ from the input")


def round_trip(phases, lengths, fragment_ids, arrivals, ip_udp=False):
    decompressor = RohcDecompressor(ip_udp)
    for phase in phases:
        labels = {pdu.label: pdu.flow for pdu in phase}
        schedule = None if arrivals is None else [index // arrivals for index in range(len(phase))]
        fields, _, _ = run_packer(phase, lengths, fragment_ids, 4, schedule)
        receiver = GseReceiver(fragment_ids, check_padding=True)
        received = [pdu for field in fields for pdu in receiver.field(field)]
        if receiver.open:
            raise AssertionError("fragments left open after the last field")
        compare_streams(phase, received, decode_stream(received, labels, decompressor))


def alternatives(case):
    for choice in ("old", "new"):
        yield [[getattr(entry, choice) if isinstance(entry, Either) else entry
                for entry in phase] for phase in case.phases]


ALL_BUILDERS = (gen_cases.CASE_BUILDERS + gen_cases.NAMED_BUILDERS + gen_cases.EXTRA_BUILDERS
                + gen_cases.HOLD_BUILDERS)


@pytest.mark.parametrize("name", [builder.__name__ for builder in ALL_BUILDERS])
def test_round_trip(cases, name):
    case = cases[name]
    lengths = [line & 0x1FFF for line in case.dfl if line & 0x1FFF]
    for phases in alternatives(case):
        for fragment_ids in (2, 4):
            for arrivals in (None, 3):
                round_trip(phases, lengths, fragment_ids, arrivals)


def test_voice_pt_mostly_uo0(cases):
    kinds_sent = [pdu.kind for pdu in cases["voice_pt"].phases[0]]
    assert {"IR", "IR-DYN", "UOR-2", "UO-0", "UO-1"} <= set(kinds_sent)
    assert kinds_sent[7:].count("UO-0") / len(kinds_sent[7:]) > 0.8


def descriptors(words):
    position = 0
    while position < len(words):
        yield words[position]
        position += 2 + -(-(words[position] & 0xFFF) // 8)


def test_stride_sweep_pairs(cases):
    case = cases["static_rewrite"]
    pairs = [entry for entry in case.phases[1] if isinstance(entry, Either)]
    assert len(pairs) == len(gen_cases.sweep_steps())
    for pair in pairs:
        fields = parse(pair.old.packet)
        assert pair.old.data.startswith(build_ir("IR-DYN", 12, fields, 160))
        assert pair.new.data.startswith(build_ir("IR", 12, fields, 200))

        # An IR-DYN encoded with the new stride is neither outcome
        wrong = build_ir("IR-DYN", 12, fields, 200)
        assert not pair.old.data.startswith(wrong) and not pair.new.data.startswith(wrong)


def test_sweep_phase_check_rejects_sparse_phases(monkeypatch):
    monkeypatch.setattr(gen_cases, "SWEEP_PHASES_NS", (0.0, 10.0))
    with pytest.raises(ValueError, match="without a start"):
        gen_cases.static_rewrite()


@pytest.mark.parametrize("name", [builder.__name__ for builder in gen_cases.EXTRA_BUILDERS])
def test_refresh_burst_at_field_end(cases, name):
    case = cases[name]
    index = gen_cases.refresh_splits(case, case.dfl[0] & 0x1FFF)[0]
    kinds = "".join(KIND_LETTER[pdu.kind] for pdu in case.phases[0][index - 1:index + 8])
    assert kinds == "0IIII2220" and len(case.phases[0]) - index > 20
    assert read_hex(CASES / name / "config.hex")[6] == 7

# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------


def read_hex(path):
    lines = path.read_text().split()
    if not lines or set(lines[-1]) != {"F"}:
        raise ValueError(f"{path} has no terminator")
    return [int(line, 16) for line in lines[:-1]]


def parse_expect(words):
    phases, position = [[]], 0
    while position < len(words):
        word = words[position]
        if word == gen_cases.MARK_EXPECT:
            phases.append([])
            position += 1
            continue
        if word >> 56 != 0xA5:
            raise ValueError(f"expect line {position} is not a descriptor")
        length = word & 0xFFF
        count = -(-length // 8)
        data = b"".join(line.to_bytes(8, "little") for line in words[position + 2:position + 2 + count])
        pdu = ((word >> 48) & 0xFF, (word >> 32) & 0xFFFF, words[position + 1], data[:length])
        position += 2 + count
        if phases[-1] and isinstance(phases[-1][-1], list) and len(phases[-1][-1]) == 1:
            phases[-1][-1].append(pdu)
        else:
            phases[-1].append([pdu] if word & gen_cases.EITHER else pdu)
    return phases


def split_phases(words, marker):
    phases = [[]]
    for word in words:
        if word == marker:
            phases.append([])
        else:
            phases[-1].append(word)
    return phases


def replay(directory, ip_udp=False):
    """Drives a fresh model from ingress.hex and apb.hex alone and checks
    its PDUs against expect.hex and its register reads against apb.hex.
    A write waiting for beat count n is applied before the first packet
    that starts at or after beat n. A later phase starts from a core reset
    only in a run whose reset plan holds one."""
    ingress = split_phases(read_hex(directory / "ingress.hex"), gen_cases.MARK_INGRESS)
    operations = split_phases(read_hex(directory / "apb.hex"), gen_cases.MARK_APB)
    expected = parse_expect(read_hex(directory / "expect.hex"))
    if not len(ingress) == len(operations) == len(expected):
        raise AssertionError("phase markers differ between files")
    reset_plan = read_hex(directory / "config.hex")[2]
    model = RohcGse(ip_udp)
    for index, (beats_words, ops, wanted) in enumerate(zip(ingress, operations, expected)):
        if index == 0 or reset_plan & 1:
            model.reset_core()
        ops = deque(ops)
        produced = []

        def serve(limit):
            while ops and (ops[0] >> 48) <= limit:
                word = ops.popleft()
                address, data = (word >> 32) & 0xFFF, word & 0xFFFFFFFF
                error = bool(word >> 46 & 1)
                if word >> 44 & 1:
                    if model.write(address, data) != error:
                        raise AssertionError(f"pslverr of write 0x{address:03x}")
                else:
                    value, got_error = model.read(address)
                    if got_error != error or (word >> 45 & 1 and value != data):
                        raise AssertionError(f"read of 0x{address:03x} gave 0x{value:08x}")

        packet, accepted = [], 0
        for word in beats_words:
            beat = Beat(word & 0xFFFFFFFF, word >> 32 & 0xF, bool(word >> 36 & 1),
                        word >> 40 & 0xFF, word >> 48)
            if not packet:
                serve(accepted)
            packet.append(beat)
            accepted += 1
            if beat.last:
                produced.append(model.packet(packet))
                packet = []
        if packet:
            raise AssertionError("ingress ends inside a packet")
        produced = [pdu for pdu in produced if pdu]
        if len(produced) != len(wanted):
            raise AssertionError(f"{len(produced)} PDUs replayed, {len(wanted)} expected")
        for pdu, entry in zip(produced, wanted):
            options = entry if isinstance(entry, list) else [entry]
            if (pdu.flow, pdu.protocol, pdu.label, pdu.data) not in options:
                raise AssertionError(f"replayed PDU of flow {pdu.flow} not in expect.hex")
        serve(AFTER_DRAIN - 1)
        if ops and ops[0] >> 48 != AFTER_DRAIN:
            raise AssertionError("an operation waits for more beats than the phase has")
        serve(AFTER_DRAIN)


@pytest.mark.parametrize("name", [builder.__name__ for builder in ALL_BUILDERS])
def test_files_current_and_replay(cases, name):
    files_current_and_replay(cases[name])


def files_current_and_replay(case):
    directory = CASES / case.name
    for file_name, text in case.files().items():
        path = directory / file_name
        assert path.exists(), f"{path} missing: run model/gen_cases.py"
        assert path.read_text() == text, f"{path} is stale: run model/gen_cases.py"
    assert check_links(directory) == len(case.links)
    replay(directory, case.model.ip_udp)


def check_links(directory):
    """Every line of links.hex must name two either-or pairs of one flow,
    the linked one after the earlier one, by their places in the flow's
    order of expect.hex. Returns the number of lines."""
    path = directory / "links.hex"
    if not path.exists():
        return 0
    pairs = {}
    for phase in parse_expect(read_hex(directory / "expect.hex")):
        for entry in phase:
            flow = entry[0][0] if isinstance(entry, list) else entry[0]
            pairs.setdefault(flow, []).append(isinstance(entry, list))
    links = read_hex(path)
    for word in links:
        flow, earlier, later = word >> 48, word >> 24 & 0xFFFFFF, word & 0xFFFFFF
        places = pairs.get(flow, [])
        if not (earlier < later < len(places) and places[earlier] and places[later]):
            raise AssertionError(f"links.hex line {word:016X} does not name two pairs of flow {flow}")
    return len(links)


def test_config_lines(cases):
    for case in cases.values():
        config = read_hex(CASES / case.name / "config.hex")
        assert len(config) == 7 and config[5] == 4 and config[4] >= 200
        assert (config[2] == 0) == (case.config[2] == 0)
    assert read_hex(CASES / "workload" / "config.hex")[6] & 1


def test_budget(cases):
    assert len(gen_cases.CASE_BUILDERS) <= 12
    assert sum(case.total_beats for case in cases.values()) < 1_000_000
    generated = [path.name for path in CASES.iterdir()
                 if (path / "README").exists() and (path / "README").read_text() == gen_cases.README]
    assert sorted(generated) == sorted(cases)


def test_documented(cases):
    text = (ROOT / "doc" / "vectors.rst").read_text()
    for name in cases:
        assert f"``{name}``" in text

# ---------------------------------------------------------------------------
# Every check fails once on a bad input
# ---------------------------------------------------------------------------


def split_field():
    pdu = plain_pdu(1, 300)
    packer = FramePacker()
    first, _ = packer.fill(200, deque([pdu]))
    second, _ = packer.fill(200, deque())
    return pdu, first, second


def receive(*fields, check_padding=False):
    receiver = GseReceiver(4, check_padding)
    for field in fields:
        receiver.field(field)
    return receiver


def flip(data, position, mask=0x01):
    changed = bytearray(data)
    changed[position] ^= mask
    return bytes(changed)


def test_good_inputs_pass():
    _, first, second = split_field()
    assert not receive(first, second).open


BAD_FIELDS = {
    "CRC-32": lambda first, second: (first, flip(second, 100)),
    "total length says": lambda first, second: (flip(first, 4, 0x10), second),
    "reused while open": lambda first, second: (first, first),
    "which is not open": lambda first, second: (second,),
    "non-zero padding": lambda first, second: (first, second[:-1] + b"\x01"),
    "no label earlier": lambda first, second: (gse_whole(plain_pdu(2, 20), True) + bytes(4),),
    "cut by the field end": lambda first, second: (b"\xc0",),
}


@pytest.mark.parametrize("message", BAD_FIELDS)
def test_receiver_rejects(message):
    _, first, second = split_field()
    with pytest.raises(GseError, match=message):
        receive(*BAD_FIELDS[message](first, second))


def test_receiver_rejects_crc_outside_end_fragment():
    pdu, first, _ = split_field()
    rest = pdu.data[187:] + split_crc(pdu)
    for kept, message in ((2, "carries a CRC-32 byte"), (4, "leaves no PDU byte")):
        with pytest.raises(GseError, match=message):
            receive(first, gse_fragment(0, rest[:-kept], False))
    with pytest.raises(GseError, match="leaves no PDU byte"):
        receive(gse_start(pdu, 0, 300))
    receiver = receive(first, gse_fragment(0, rest[:-5], False) + bytes(4), check_padding=True)
    assert receiver.open[0].left() == 5


def test_receiver_rejects_padding_with_rest_open():
    _, first, _ = split_field()
    with pytest.raises(GseError, match="padding while IDs"):
        receive(first, bytes(50), check_padding=True)
    with pytest.raises(GseError, match="for a request of"):
        GseReceiver().field(first, 199)


def compressed_stream():
    rtp = RtpFlow(140, gen_cases.random.Random(11), sn=100)
    model = configured([rtp])
    options = {8: {"sn_step": 3}, 16: {"marker": 1}}
    return [model.packet(packet_beats(rtp.emit(**options.get(index, {})), 140))
            for index in range(17)]


def test_decompressor_accepts_stream():
    stream = compressed_stream()
    decompressor = RohcDecompressor()
    assert [decompressor.decompress(pdu.data) for pdu in stream] == [pdu.packet for pdu in stream]


@pytest.mark.parametrize("index, position, kind", [(0, 10, "IR"), (8, 20, "IR-DYN"),
                                                   (6, 4, "UOR-2"), (7, 0, "UO-0"),
                                                   (16, 3, "UO-1")])
def test_decompressor_rejects_bad_crc(index, position, kind):
    stream = compressed_stream()
    assert stream[index].kind == kind
    decompressor = RohcDecompressor()
    for pdu in stream[:index]:
        decompressor.decompress(pdu.data)
    with pytest.raises(RohcError, match="CRC"):
        decompressor.decompress(flip(stream[index].data, position, 0x08))


def test_decompressor_rejects_missing_context():
    stream = compressed_stream()
    with pytest.raises(RohcError, match="without context"):
        RohcDecompressor().decompress(stream[7].data)
    with pytest.raises(RohcError, match="without static context"):
        RohcDecompressor().decompress(stream[8].data)


BAD_LOGS = {
    "padding while": [("start", 0, 1, 100), ("pad", 100, [(0, 300)])],
    "beyond 4 IDs": [("start", 4, 1, 200)],
    "reused while open": [("start", 1, 1, 100), ("start", 1, 2, 100)],
    "decisions fill": [("whole", 1, 150, False)],
}


@pytest.mark.parametrize("message", BAD_LOGS)
def test_fill_log_rejects(message):
    with pytest.raises(FillError, match=message):
        check_fill_log(BAD_LOGS[message], 200, 4)


def test_compare_rejects_changed_packet():
    stream = compressed_stream()
    labels = {pdu.label: pdu.flow for pdu in stream}
    received = [gen_cases.copy.copy(pdu) for pdu in stream]
    rebuilt = decode_stream(received, labels)
    compare_streams(stream, received, rebuilt)
    rebuilt[5] = (rebuilt[5][0], flip(rebuilt[5][1], 50))
    with pytest.raises(AssertionError, match="rebuilt packets differ"):
        compare_streams(stream, received, rebuilt)


def write_edited(folder, case, name, edit):
    """Writes the files of `case` to `folder`, with `edit` applied to the
    lines of file `name`."""
    files = case.files()
    lines = files[name].split("\n")
    edit(lines)
    files[name] = "\n".join(lines)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)


def test_replay_rejects_changed_expect(tmp_path, cases):
    def edit(lines):
        lines[5] = f"{int(lines[5], 16) ^ 1:016X}"
    write_edited(tmp_path, cases["malformed"], "expect.hex", edit)
    with pytest.raises(AssertionError, match="not in expect.hex"):
        replay(tmp_path)


def test_replay_rejects_changed_read(tmp_path, cases):
    def edit(lines):
        position = next(index for index, line in enumerate(lines)
                        if int(line, 16) >> 44 & 3 == 2 and (int(line, 16) >> 32) & 0xFFF == CTRL)
        lines[position] = f"{int(lines[position], 16) ^ 0x10:016X}"
    write_edited(tmp_path, cases["apb_traffic"], "apb.hex", edit)
    with pytest.raises(AssertionError, match="read of 0x004"):
        replay(tmp_path)


def test_links_reject_a_plain_pdu(tmp_path, final_cases):
    def edit(lines):
        lines[0] = f"{int(lines[0], 16) + 1:016X}"
    write_edited(tmp_path, final_cases["profile_write"], "links.hex", edit)
    with pytest.raises(AssertionError, match="does not name two pairs"):
        check_links(tmp_path)


def test_following_packet_needs_a_pair_just_before():
    case = gen_cases.Case("probe", 1, ip_udp=True)
    with pytest.raises(ValueError, match="does not follow a pair"):
        case.packet_following(bytes(48), 40)

    # A plain PDU of the flow between the pair and its follower
    case.last_pair[40] = 3
    case.flow_pdus[40] = 5
    with pytest.raises(ValueError, match="does not follow a pair"):
        case.packet_following(bytes(48), 40)


def test_read_hex_rejects_missing_terminator(tmp_path):
    (tmp_path / "x.hex").write_text("0000\n")
    with pytest.raises(ValueError, match="no terminator"):
        read_hex(tmp_path / "x.hex")

# ---------------------------------------------------------------------------
# IP/UDP profile (final revision)
# ---------------------------------------------------------------------------


def configured_final(flows, ctrl=0x4A31):
    model = RohcGse(ip_udp=True)
    for flow in flows:
        for word, value in enumerate(flow.words()):
            model.static[(flow.flow, word)] = value
    for flow in flows:
        if isinstance(flow, UdpFlow):
            set_profile(model, flow.flow, 1)
    model.write(CTRL, ctrl)
    return model


def set_profile(model, flow, bit):
    group = flow >> 5
    value = model.read(PROFILE[group])[0] & ~(1 << (flow & 31)) | bit << (flow & 31)
    assert not model.write(PROFILE[group], value)


def send(model, flow, count, **options):
    return [model.packet(packet_beats(flow.emit(**options), flow.flow)) for _ in range(count)]


def ir_sn(pdu):
    assert pdu.kind in ("IR", "IR-DYN") and pdu.data[2 + (pdu.flow >= 128)] == 0x02
    header = 27 if pdu.kind == "IR" else 13
    cid = 2 if pdu.flow >= 128 else 1
    return int.from_bytes(pdu.data[header + cid - 2:header + cid], "big")


def decoded(stream, decompressor=None):
    decompressor = decompressor or RohcDecompressor(ip_udp=True)
    return [decompressor.decompress(pdu.data) for pdu in stream]


def test_profile_registers_by_revision():
    base = RohcGse()
    assert not base.write(PROFILE[7], 0xFFFFFFFF)
    assert base.read(PROFILE[7]) == (0, False) and base.read(ID) == (ID_BASE, False)
    final = RohcGse(ip_udp=True)
    assert final.read(ID) == (ID_FINAL, False)
    assert not final.write(PROFILE[7], 0x80000001)
    assert final.read(PROFILE[7]) == (0x80000001, False)
    assert (final.profile_bit(224), final.profile_bit(255), final.profile_bit(225)) == (1, 1, 0)
    final.reset_core()
    assert final.read(PROFILE[7]) == (0, False)


def test_base_sends_udp_flow_uncompressed():
    udp_flow = UdpFlow(12, gen_cases.random.Random(30))
    model = configured([udp_flow])
    model.write(PROFILE[0], 1 << 12)
    assert [pdu.kind for pdu in send(model, udp_flow, 3)] == ["UNCOMP"] * 3


def test_ip_udp_new_flow_sequence_and_sn():
    udp_flow = UdpFlow(9, gen_cases.random.Random(31))
    model = configured_final([udp_flow])
    stream = send(model, udp_flow, 9)
    assert [pdu.kind for pdu in stream] == ["IR"] * 4 + ["UOR-2"] * 3 + ["UO-0"] * 2
    assert [ir_sn(pdu) for pdu in stream[:4]] == [0, 1, 2, 3]
    assert [pdu.data[0] & 0x1F for pdu in stream[4:7]] == [4, 5, 6]
    assert [pdu.data[0] >> 3 & 0xF for pdu in stream[7:]] == [7, 8]
    assert model.dynamic[9].sn_ref == 8
    assert decoded(stream) == [pdu.packet for pdu in stream]


@pytest.mark.parametrize("flow, checksum", [(5, False), (5, True), (200, False), (200, True)])
def test_ip_udp_header_lengths(flow, checksum):
    udp_flow = UdpFlow(flow, gen_cases.random.Random(32), checksum=checksum)
    model = configured_final([udp_flow], ctrl=0x4A11)
    stream = send(model, udp_flow, 4)
    stream += send(model, udp_flow, 1, ipid_step=6) + send(model, udp_flow, 1)
    udp_flow.tos = 0
    stream += send(model, udp_flow, 1)
    assert [pdu.kind for pdu in stream] == ["IR", "IR", "UOR-2", "UO-0", "UO-1", "UO-1", "IR-DYN"]
    cid = 1 if flow < 128 else 2
    extra = 2 if checksum else 0
    sizes = {"IR": 27 + cid, "IR-DYN": 13 + cid, "UO-0": 1 + cid + extra, "UO-1": 2 + cid + extra,
             "UOR-2": 2 + cid + extra}
    for pdu in stream:
        assert len(pdu.data) == sizes[pdu.kind] + len(pdu.packet) - 28
        assert pdu.data[-(len(pdu.packet) - 28):] == pdu.packet[28:]
    assert decoded(stream) == [pdu.packet for pdu in stream]


def test_ip_udp_offset_changes():
    udp_flow = UdpFlow(9, gen_cases.random.Random(33))
    model = configured_final([udp_flow])
    send(model, udp_flow, 9)
    # a step of 1 to 63 goes in UO-1 for that packet and the next L
    assert [pdu.kind for pdu in send(model, udp_flow, 1, ipid_step=10)] == ["UO-1"]
    assert [pdu.kind for pdu in send(model, udp_flow, 4)] == ["UO-1"] * 3 + ["UO-0"]
    # a second change while UO-1 repetitions are left, a step beyond 63,
    # and a step back all give IR-DYN
    assert [pdu.kind for pdu in send(model, udp_flow, 1, ipid_step=5)] == ["UO-1"]
    assert [pdu.kind for pdu in send(model, udp_flow, 1, ipid_step=5)] == ["IR-DYN"]
    send(model, udp_flow, 10)
    assert [pdu.kind for pdu in send(model, udp_flow, 1, ipid_step=65)] == ["IR-DYN"]
    send(model, udp_flow, 10)
    assert [pdu.kind for pdu in send(model, udp_flow, 1, ipid_step=0)] == ["IR-DYN"]
    # a change during the UOR-2 repetitions gives IR-DYN too
    udp_flow.ttl = 12
    send(model, udp_flow, 5)
    assert [pdu.kind for pdu in send(model, udp_flow, 1, ipid_step=3)] == ["IR-DYN"]


def test_ip_udp_dynamic_changes_and_refresh():
    udp_flow = UdpFlow(9, gen_cases.random.Random(34))
    model = configured_final([udp_flow], ctrl=0x4431)
    kinds_sent = [pdu.kind for pdu in send(model, udp_flow, 17)]
    assert kinds_sent[:4] == ["IR"] * 4 and kinds_sent[9:16] == ["UO-0"] * 7 and kinds_sent[16] == "IR"
    udp_flow.df = 0
    assert [pdu.kind for pdu in send(model, udp_flow, 9)] == ["IR-DYN"] * 4 + ["UOR-2"] * 3 + ["UO-0"] * 2
    udp_flow.checksum = True
    assert [pdu.kind for pdu in send(model, udp_flow, 5)] == ["IR-DYN"] * 4 + ["UOR-2"]


def test_ip_udp_candidates_and_static_miss():
    udp_flow = UdpFlow(9, gen_cases.random.Random(35))
    model = configured_final([udp_flow])
    send(model, udp_flow, 9)
    model.static[(9, 1)] ^= 0xFFFF
    assert [pdu.kind for pdu in send(model, udp_flow, 1)] == ["UO-0"]
    assert [pdu.kind for pdu in send(model, udp_flow, 1, destination_port=7)] == ["UNCOMP"]
    assert model.counters["CNT_STATIC_MISS"] == 1
    assert [pdu.kind for pdu in send(model, udp_flow, 1, payload=11)] == ["UNCOMP"]
    assert [pdu.kind for pdu in send(model, udp_flow, 1, mf=1)] == ["UNCOMP"]
    assert model.counters["CNT_STATIC_MISS"] == 1
    stream = send(model, udp_flow, 2)
    assert [pdu.kind for pdu in stream] == ["UO-1", "UO-1"]


def test_ip_udp_alone_and_mixed_with_rtp_round_trip():
    rng = gen_cases.random.Random(36)
    flows = [UdpFlow(3, rng), UdpFlow(130, rng, checksum=True), RtpFlow(4, rng, sn=100),
             RtpFlow(131, rng, checksum=True, sn=7), UdpFlow(60, rng, payload=500)]
    model = configured_final(flows)
    stream = []
    for step in range(60):
        flow = flows[rng.randrange(len(flows))]
        options = {"ipid_step": 2} if isinstance(flow, UdpFlow) and step % 17 == 0 else {}
        stream += send(model, flow, 1, **options)
    kinds_sent = {pdu.kind for pdu in stream}
    assert {"IR", "UOR-2", "UO-0", "UO-1"} <= kinds_sent
    labels = {label_of(flow.flow): flow.flow for flow in flows}
    fields, _, _ = run_packer(stream, [300], 4, 4)
    receiver = GseReceiver(4, check_padding=True)
    received = [pdu for field in fields for pdu in receiver.field(field)]
    compare_streams(stream, received, decode_stream(received, labels, RohcDecompressor(ip_udp=True)))


def test_profile_write_in_mid_traffic():
    rng = gen_cases.random.Random(37)
    rtp, other = RtpFlow(40, rng, sn=100), RtpFlow(41, rng, sn=500)
    model = configured_final([rtp, other])
    decompressor = RohcDecompressor(ip_udp=True)
    stream = send(model, rtp, 9) + send(model, other, 9)
    # a write that changes no bit leaves every context in use
    set_profile(model, 40, 0)
    assert [pdu.kind for pdu in send(model, rtp, 1) + send(model, other, 1)] == ["UO-0", "UO-0"]
    # flow 40 moves to the IP/UDP profile, flow 41 in the same register does not
    set_profile(model, 40, 1)
    after = send(model, rtp, 2) + send(model, other, 1)
    assert [pdu.kind for pdu in after] == ["IR", "IR", "UO-0"]
    assert after[0].data[2] == 0x02 and ir_sn(after[0]) == 0
    stream += after + send(model, rtp, 10)
    # and back to the RTP profile
    set_profile(model, 40, 0)
    back = send(model, rtp, 1)
    assert back[0].kind == "IR" and back[0].data[2] == 0x01
    stream += back + send(model, rtp, 8)
    assert decoded(stream, decompressor) == [pdu.packet for pdu in stream]


def test_link_loss_with_sn_gap():
    udp_flow = UdpFlow(9, gen_cases.random.Random(38))
    model = configured_final([udp_flow])
    decompressor = RohcDecompressor(ip_udp=True)
    decoded(send(model, udp_flow, 9), decompressor)
    # 13 packets lost on the link: the next UO-0 still decodes
    send(model, udp_flow, 13)
    good = send(model, udp_flow, 1)
    assert good[0].kind == "UO-0" and decoded(good, decompressor) == [good[0].packet]
    # 30 lost before a UO-1: decodes, with the new IP-ID offset
    send(model, udp_flow, 30)
    good = send(model, udp_flow, 1, ipid_step=9)
    assert good[0].kind == "UO-1" and decoded(good, decompressor) == [good[0].packet]
    # the last UO-1 repetitions lost as well: the UO-0 after them still decodes
    send(model, udp_flow, 3)
    good = send(model, udp_flow, 1)
    assert good[0].kind == "UO-0" and decoded(good, decompressor) == [good[0].packet]
    # 14 lost: the UO-0 decodes to a wrong SN, which its CRC-3 catches here
    send(model, udp_flow, 14)
    lost = send(model, udp_flow, 1)
    with pytest.raises(RohcError, match="CRC"):
        decoded(lost, decompressor)


@pytest.mark.parametrize("index, position, kind", [(0, 12, "IR"), (11, 5, "IR-DYN"),
                                                   (2, 0, "UOR-2"), (7, 0, "UO-0"),
                                                   (9, 2, "UO-1")])
def test_ip_udp_decompressor_rejects_bad_crc(index, position, kind):
    udp_flow = UdpFlow(9, gen_cases.random.Random(39))
    model = configured_final([udp_flow], ctrl=0x4A11)
    stream = send(model, udp_flow, 9) + send(model, udp_flow, 1, ipid_step=4)
    stream += send(model, udp_flow, 1)
    udp_flow.ttl += 1
    stream += send(model, udp_flow, 1)
    assert stream[index].kind == kind
    decompressor = RohcDecompressor(ip_udp=True)
    decoded(stream[:index], decompressor)
    with pytest.raises(RohcError, match="CRC"):
        decompressor.decompress(flip(stream[index].data, position, 0x08))


def test_base_decompressor_refuses_ip_udp():
    udp_flow = UdpFlow(9, gen_cases.random.Random(40))
    model = configured_final([udp_flow])
    stream = send(model, udp_flow, 2)
    with pytest.raises(RohcError, match="profile 0x02"):
        RohcDecompressor().decompress(stream[0].data)

# ---------------------------------------------------------------------------
# Bench cases of the final revision
# ---------------------------------------------------------------------------

KIND_LETTER = {"IR": "I", "IR-DYN": "D", "UOR-2": "2", "UO-0": "0", "UO-1": "1", "UNCOMP": "U"}
FINAL_KEPT = ("mixed", "voice_pt", "static_rewrite", "apb_traffic")


@pytest.fixture(scope="module")
def final_cases():
    return {case.name: case for case in gen_cases.build_final()}


def kind_string(case, flow, phase=0):
    return "".join(KIND_LETTER[pdu.kind] for pdu in case.phases[phase]
                   if isinstance(pdu, Pdu) and pdu.flow == flow)


@pytest.mark.parametrize("name", [builder.__name__ for builder in gen_cases.FINAL_BUILDERS])
def test_final_round_trip(final_cases, name):
    case = final_cases[name]
    lengths = [line & 0x1FFF for line in case.dfl if line & 0x1FFF]
    for phases in alternatives(case):
        for fragment_ids in (2, 4):
            round_trip(phases, lengths, fragment_ids, 3, ip_udp=True)


@pytest.mark.parametrize("name", [builder.__name__ for builder in gen_cases.FINAL_BUILDERS])
def test_final_files_current_and_replay(final_cases, name):
    files_current_and_replay(final_cases[name])


def test_final_budget(final_cases, cases):
    assert len(final_cases) + len(FINAL_KEPT) <= 12 and set(FINAL_KEPT) <= set(cases)
    generated = [path.name for path in CASES.iterdir()
                 if (path / "README").exists() and (path / "README").read_text() == gen_cases.FINAL_README]
    assert sorted(generated) == sorted(final_cases)
    text = (ROOT / "doc" / "vectors.rst").read_text()
    for name in final_cases:
        assert f"``{name}``" in text


def test_final_cases_compare_identifier_and_profiles(final_cases):
    for case in final_cases.values():
        reads = {word >> 32 & 0xFFF for word in case.apb
                 if word >> 45 & 1 and not word >> 44 & 1}
        assert any(0x100 <= address <= 0x11C for address in reads), case.name
    first = final_cases["ipudp_alone"].apb
    assert first[0] == 1 << 45 | ID << 32 | ID_FINAL
    assert all(word == 1 << 45 | address << 32 for word, address in zip(first[1:9], PROFILE))


def test_ipudp_alone_rows(final_cases):
    case = final_cases["ipudp_alone"]
    main, summed, low = (kind_string(case, flow) for flow in (9, 44, 32))
    # refresh, UO-1 with REPEAT 3, 2 and 1, IR-DYN for +64 and -1 and for a
    # second step during UO-1 repetitions, UO-1 right after the UOR-2s
    assert main.startswith("IIII222" + "0" * 25 + "IIII222")
    assert "01111001111" in main and "01DDDD" in main and "0110" in main
    assert "2D" in summed and "2221111" in summed
    assert "III220" in main and main.count("U") == 6
    assert len(low) > 200 and set(low[-120:]) == {"0"}


def test_ipudp_loss_decodes_after_link_loss(final_cases):
    case = final_cases["ipudp_loss"]
    stream = [pdu for pdu in case.phases[0] if pdu.flow == 9 and pdu.kind != "UNCOMP"]
    kinds = "".join(KIND_LETTER[pdu.kind] for pdu in stream)
    windows = [(index, 13) for index in range(14, len(kinds))
               if kinds[index - 14:index + 1] == "0" * 15]
    windows += [(index, 30) for index in range(31, len(kinds))
                if kinds[index] == "1" and kinds[index - 31:index] == "0" * 31]
    assert {lost for _, lost in windows} == {13, 30}
    for index, lost in windows:
        decompressor = RohcDecompressor(ip_udp=True)
        decoded(stream[:index - lost], decompressor)
        assert decoded([stream[index]], decompressor) == [stream[index].packet]
    too_far = RohcDecompressor(ip_udp=True)
    index = windows[0][0] + 1
    decoded(stream[:index - 15], too_far)
    with pytest.raises(RohcError, match="CRC"):
        decoded([stream[index]], too_far)


def test_profile_write_restarts_only_changed_flows(final_cases):
    case = final_cases["profile_write"]
    pairs = [entry for entry in case.phases[0] if isinstance(entry, Either)]
    assert len(pairs) == 58
    assert all(pair.new.kind in ("IR", "UNCOMP") and pair.old.kind not in ("IR", "UNCOMP")
               for pair in pairs)
    assert {pair.new.data[2] for pair in pairs if pair.new.kind == "IR"} == {0x02}
    for flow in (72, 73):
        assert set(kind_string(case, flow)[8:]) == {"0"}


def test_stride_sweep_ipudp_pairs_the_next_packet(final_cases):
    case = final_cases["profile_write"]
    pairs = [entry for entry in case.phases[1] if isinstance(entry, Either)]
    steps = len(gen_cases.sweep_steps())
    assert len(pairs) == 2 * steps
    for packet, following in zip(pairs[::2], pairs[1::2]):
        assert [ir_sn(pdu) for pdu in (packet.old, packet.new, following.old, following.new)] == [16, 0, 0, 1]

    # The next packet's pair is linked to the swept packet's, so that an IR
    # of SN 0 twice takes opposite sides of one write
    second = case.expect[case.expect.index(gen_cases.MARK_EXPECT) + 1:]
    flags = [word & gen_cases.EITHER for word in descriptors(second)]
    assert flags.count(gen_cases.EITHER) == 2 * steps
    assert len(case.links) == steps
    assert all(flow == 40 and later == earlier + 1 for flow, earlier, later in case.links)

# ---------------------------------------------------------------------------
# probe_lib.py : padding cases, probe runs and trace analysis
# ---------------------------------------------------------------------------
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as g  # noqa: E402

WORK = ROOT / "build" / "padding"
CASE_ROOT = WORK / "root"
PROBE = WORK / "obj" / "probe"
# Bench flags of every case: bit 1 (fill-policy padding check) only. The
# long-field checks (bit 2) stop a run at the first pause they do not expect.
FLAGS = 2


class ProbeError(RuntimeError):
    """A probe run that did not give a full, passing trace"""


def save_case(case):
    directory = CASE_ROOT / "tests" / "cases" / case.name
    directory.mkdir(parents=True, exist_ok=True)
    for file_name, text in case.files().items():
        (directory / file_name).write_text(text)


def stream_case(name, length, count, pauses=None, shift=12, repeat=3, sn=1000):
    """Back-to-back 48-byte RTP packets of one flow, data fields of one length,
    CTRL.REST_AGE 4; pauses maps a packet index to the idle cycles before it"""
    case = g.Case(name, 7000 + length, flags=FLAGS)
    voice = g.RtpFlow(1, case.rng, payload=8, sn=sn)
    case.configure([voice], ctrl=0x4001 | repeat << 4 | shift << 8)
    pauses = pauses or {}
    for index in range(count):
        case.packet(voice.emit(), voice.flow, pauses.get(index, 0))
    case.field(length)
    case.read_counters()
    save_case(case)
    return case


def run_case(name, keep_trace=False):
    """Runs one case; a bench verdict other than BENCH PASS is an error"""
    if not PROBE.exists():
        raise ProbeError(f"{PROBE} is missing: run scripts/padding/build.sh first")
    trace = WORK / "traces" / f"{name}.trace"
    trace.parent.mkdir(parents=True, exist_ok=True)
    log = WORK / "logs" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        subprocess.run([str(PROBE), "+verilator+seed+1", f"+test={name}", "+period_ns=8.333",
                        f"+trace={trace}"], cwd=CASE_ROOT, stdout=handle, stderr=subprocess.STDOUT,
                       timeout=600, check=False)
    verdict = [line.strip() for line in open(log) if line.startswith("BENCH ")]
    if verdict != ["BENCH PASS"]:
        raise ProbeError(f"{name}: bench verdict {verdict or 'missing'} (log {log})")
    result = analyze(trace)
    if not keep_trace:
        os.remove(trace)
    return result


def analyze(path):
    beats = []          # ingress (cycle, packet, beat index)
    pauses = []         # (last beat cycle before, idle cycles, packet, beat index after)
    stalls = []         # (first cycle of s_axis_tready low, length, beats accepted before)
    fields = []         # per egress field
    pad_decisions = []  # (cycle, F, hold count)
    decisions = []      # (cycle, kind, F)
    egress = []         # (cycle, padding bytes)
    chunks = []         # cycles in which the assembler built a chunk
    accepts = []        # cycles in which a data-field request was accepted
    packet = 0
    beat_index = 0
    last_beat = None
    pause_length = 0
    stall_start = None
    field = None
    lines = 0
    for line in open(path):
        token = line.split()
        if len(token) != 14:
            raise ProbeError(f"{path}: unparsed trace line {line!r}")
        lines += 1
        cycle = int(token[0])
        s_valid, s_ready, s_last = (int(x) for x in token[1])
        m_valid, m_ready, m_last = (int(x) for x in token[2])
        pad = int(token[3])
        commit, kind = int(token[4][0]), int(token[4][1])
        left = int(token[5])
        hold = int(token[7])
        if token[13][0] == "1":
            chunks.append(cycle)
        if token[9] == "1":
            accepts.append(cycle)
        if commit:
            decisions.append((cycle, kind, left))
            if kind == 0:
                pad_decisions.append((cycle, left, hold))
        if s_valid and s_ready:
            if pause_length and last_beat is not None:
                pauses.append((last_beat, pause_length, packet, beat_index))
            pause_length = 0
            beats.append((cycle, packet, beat_index))
            last_beat = cycle
            if s_last:
                packet += 1
                beat_index = 0
            else:
                beat_index += 1
        elif not s_valid and last_beat is not None:
            pause_length += 1
        if s_valid and not s_ready and last_beat is not None:
            if stall_start is None:
                stall_start = (cycle, len(beats))
        elif stall_start is not None:
            stalls.append((stall_start[0], cycle - stall_start[0], stall_start[1]))
            stall_start = None
        if m_valid and m_ready:
            egress.append((cycle, pad))
            if field is None:
                field = {"first": cycle, "pad": 0, "first_pad": None, "pad_beats": 0}
            field["pad"] += pad
            field["pad_beats"] += int(pad > 0)
            if pad and field["first_pad"] is None:
                field["first_pad"] = cycle
            if m_last:
                field["last"] = cycle
                fields.append(field)
                field = None
    if not lines:
        raise ProbeError(f"{path}: empty trace")
    return {"beats": beats, "pauses": pauses, "stalls": stalls, "fields": fields,
            "pad_decisions": pad_decisions, "decisions": decisions, "egress": egress,
            "chunks": chunks, "accepts": accepts}


def places(result, length):
    """Field, place in the field and the field's first GSE packet kind of
    every ingress packet"""
    out, field, place, opened = [], -1, 0, None
    for _, kind, left in result["decisions"]:
        if left == length:
            field, place, opened = field + 1, 0, kind
        if kind in (1, 2, 3):
            out.append({"field": field, "place": place, "opened": opened})
        place += kind != 0
    return out


def field_starts(result, length):
    """Ingress packet index of the first packet of each field that opens with
    a whole packet or a start fragment"""
    return [index for index, packet in enumerate(places(result, length)) if packet["place"] == 0]


def closing(result, packet):
    """The pause before ingress packet `packet` and the padding decision after
    a hold that it caused, if any"""
    found = [p for p in result["pauses"] if p[2] == packet and p[3] == 0]
    if len(found) != 1:
        raise ProbeError(f"no single pause before packet {packet}: {found}")
    before, pause = found[0][0], found[0][1]
    held = [d for d in result["pad_decisions"] if before < d[0] <= before + pause + 20 and d[2] > 0]
    out = {"G": pause, "closed": bool(held)}
    if held:
        ended = [f for f in result["fields"] if f["last"] >= held[0][0]]
        if not ended:
            raise ProbeError(f"the field closed at cycle {held[0][0]} did not end in the run")
        field = ended[0]
        out.update(F=held[0][1], N=field["pad_beats"], first_pad=field["first_pad"] - before)
        stall = [s for s in result["stalls"] if s[0] > before]
        after = sum(1 for b in result["beats"] if b[0] <= before)
        if stall:
            out.update(low=stall[0][1], accepted=stall[0][2] - after)
        else:
            out.update(low=0, accepted=None)
    return out


def shortest_pause(run, low=20, high=120):
    """Binary search of the shortest closing pause; run(G) returns closing()"""
    cache = {}

    def closes(pause):
        if pause not in cache:
            cache[pause] = run(pause)
        return cache[pause]["closed"]

    if not closes(high):
        return None, cache[high]
    if closes(low):
        raise ProbeError(f"a pause of {low} cycles already closes the field")
    while high - low > 1:
        middle = (low + high) // 2
        if closes(middle):
            high = middle
        else:
            low = middle
    return high, cache[high]

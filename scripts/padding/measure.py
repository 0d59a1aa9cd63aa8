#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# measure.py : padding timing measured on the testbench
# ---------------------------------------------------------------------------
import json
import os
import random
import sys
from multiprocessing import Pool

from probe_lib import (WORK, ProbeError, closing, field_starts, g, places, run_case, save_case,
                       shortest_pause, stream_case)

PROCESSES = int(os.environ.get("PADDING_JOBS", "8"))


def count(length):
    """Packets of a stream run: six fields and a margin"""
    return 60 + 6 * length // 14


def threshold(name, length, packet, **stream):
    """Shortest pause before ingress packet `packet` that closes a field"""
    return shortest_pause(
        lambda pause: closing(run_case(stream_case(f"{name}_{pause}", length, count(length),
                                                   {packet: pause}, **stream).name), packet))


def refresh_sn(first_ir, shift):
    """First SN of the stream that makes packet `first_ir` a refresh IR
    (SN of packet i is sn + 1 + i)"""
    return (-(first_ir + 1)) % (1 << shift) + (1 << shift)


# --- rows ------------------------------------------------------------------

def expected_rows(padding, beats):
    """Specification 9.2: T after packets 1, 2 and 3 of a field"""
    if padding < 4:
        return [26 + beats, 25, 25]
    return [34 + beats, 26 + beats, 25]


def rows_layout(length):
    result = run_case(stream_case(f"rows_{length}", length, count(length)).name)
    return field_starts(result, length), result["fields"]


def rows_job(arguments):
    length, packet = arguments
    shortest, at = threshold(f"rows_{length}_{packet}", length, packet)
    return {"T": shortest, **at}


def rows(first, last):
    """rows FIRST LAST: T after packets 1 to 3 of two fields, by how the field before ended"""
    lengths = range(first, last + 1)
    with Pool(PROCESSES) as pool:
        layouts = pool.map(rows_layout, lengths, chunksize=1)
        jobs, fields = [], []
        for length, (firsts, ends) in zip(lengths, layouts):
            for field in (3, 4):
                # the field before ends at ends[field - 1]
                before = ends[field - 1]
                fields.append((length, field, before["pad"], before["pad_beats"]))
                jobs += [(length, firsts[field] + k) for k in (1, 2, 3)]
        found = pool.map(rows_job, jobs, chunksize=1)
    out, misses = [], 0
    for index, (length, field, padding, beats) in enumerate(fields):
        got = found[3 * index:3 * index + 3]
        shortest = [r["T"] for r in got]
        want = expected_rows(padding, beats)
        late = [r["first_pad"] - r["T"] if r["T"] else None for r in got]
        ok = shortest == want and late == [20, 20, 20]
        misses += not ok
        out.append({"length": length, "field": field, "padding": padding, "P": beats,
                    "T": shortest, "expected": want, "first_pad_minus_T": late, "ok": ok})
        print(f"{length} field {field}: field before padded {padding} bytes in {beats} beats;"
              f" T {shortest} (rule {want}); first padding beat T + {late}"
              f"{'' if ok else '  MISS'}", flush=True)
    return out, misses


# --- refresh ---------------------------------------------------------------

def refresh_job(arguments):
    length, shift, packet = arguments
    shortest, at = threshold(f"refresh_{length}_{shift}_{packet}", length, packet, shift=shift)
    return {"packet": packet, "T": shortest, **at}


def refresh(length, shift):
    """refresh LENGTH SHIFT: T, first padding beat and run after every packet of a stream"""
    layout = places(run_case(stream_case(f"refresh_{length}_{shift}", length, count(length),
                                         shift=shift).name), length)
    packets = range(30, count(length) - 1)
    with Pool(PROCESSES) as pool:
        found = pool.map(refresh_job, [(length, shift, p) for p in packets], chunksize=1)
    closed = [r for r in found if r["T"] is not None]
    if not closed:
        raise ProbeError("no pause of at most 120 cycles closed a field")
    late = sorted({r["first_pad"] - r["T"] for r in closed})
    ceiling = max(r["N"] - 22 for r in closed)
    longest = max(closed, key=lambda r: r["low"])
    for r in found:
        r.update(layout[r["packet"] - 1])
    latest = max(closed, key=lambda r: r["T"])
    kinds = {1: "a whole packet", 2: "a whole packet", 3: "a start fragment", 5: "an end fragment"}
    # specification 9.2: the longest run, a 17-byte end fragment opening the field
    bound = (length + 3) // 4 - 4 - 22
    misses = sum(1 for r in closed if r["T"] < 25) + (late != [20]) + (longest["low"] > bound)
    print(f"{length} bytes, REFRESH_SHIFT {shift}: {len(closed)} of {len(found)} places closed by a"
          f" pause of at most 120 cycles; T {min(r['T'] for r in closed)} to"
          f" {max(r['T'] for r in closed)}; first padding beat T + {late}; longest run"
          f" {longest['low']} cycles after packet {longest['packet'] - 1} (N {longest['N']}),"
          f" largest N - 22 {ceiling}, bound {bound}; longest T after packet {latest['packet'] - 1},"
          f" GSE packet {latest['place']} of a field opened by {kinds.get(latest['opened'], latest['opened'])}")
    return found, misses


# --- burst -----------------------------------------------------------------

def burst_job(arguments):
    length, repeat, shift, first, place, d = arguments
    packet = first + place
    # the burst's first IR is packet + d - 1, d packets after the pause
    shortest, at = threshold(f"burst_{length}_{repeat}_{place}_{d}", length, packet, shift=shift,
                             repeat=repeat, sn=refresh_sn(packet + d - 1, shift))
    return {"place": place, "d": d, "T": shortest, **at,
            "E": at["low"] - (at["N"] - 77) if shortest else None}


E_TABLE = {1: 55, 2: 50, 3: 41, 4: 27, 5: 18, 6: 13, 7: 4, 8: 0}


def burst(length, repeat):
    """burst LENGTH REPEAT: run after a closing pause with a refresh burst d packets later"""
    # one refresh only: the one placed after the pause (REFRESH_SHIFT 12)
    shift = 12
    result = run_case(stream_case(f"burst_{length}_{repeat}", length, count(length),
                                  repeat=repeat).name)
    first = field_starts(result, length)[3]
    jobs = [(length, repeat, shift, first, place, d) for place in (1, 2) for d in range(0, 9)]
    with Pool(PROCESSES) as pool:
        found = pool.map(burst_job, jobs, chunksize=1)
    misses = 0
    for r in found:
        want = E_TABLE.get(r["d"])
        ok = want is None or r["E"] == want
        misses += not ok
        print(f"{length} bytes, REPEAT {repeat}: pause after packet {r['place']} of a field, first IR"
              f" {r['d']} packets after it: T {r['T']}, N {r['N']}, fall after {r['accepted']}"
              f" beats, run {r['low']} cycles, E {r['E']} (table {want}){'' if ok else '  MISS'}")
    return found, misses


# --- split -----------------------------------------------------------------

def split_job(arguments):
    length, burst_start, packet = arguments
    shortest, at = threshold(f"split_{length}_{burst_start}", length, packet, shift=10,
                             sn=refresh_sn(burst_start, 10))
    return {"burst_start": burst_start, "T": shortest, **at}


def split(length):
    """split LENGTH: a field opened by the 17-byte end fragment of a split IR"""
    # The 14-byte packets of the field leave 53 bytes for the IR after them,
    # which splits it into 40 PDU bytes and a 17-byte end fragment
    if (length - 73) % 14:
        raise ProbeError(f"{length} - 73 is not a multiple of 14")
    result = run_case(stream_case(f"split_{length}", length, count(length)).name)
    ir = field_starts(result, length)[3] + (length - 73) // 14 + 1
    jobs = [(length, ir - k, ir + 1) for k in range(4)]
    with Pool(PROCESSES) as pool:
        found = pool.map(split_job, jobs, chunksize=1)
    misses = 0
    for k, r in enumerate(found):
        print(f"{length} bytes: split IR is IR {k + 1} of its burst; T {r['T']}, N {r['N']},"
              f" fall after {r['accepted']} beats, run {r['low']} cycles, N - 22 = {r['N'] - 22}")
        misses += r["low"] > r["N"] - 22
    return found, misses


# --- egress ----------------------------------------------------------------

def egress_expected(size, offset):
    """Specification 8.2: 32 where the first padding beat holds all of the
    packet's last 1 to 4 bytes, 31 otherwise"""
    last_bytes = (size - 1) % 4 + 1
    shared = (offset + size) % 4
    return 32 if shared and last_bytes <= shared else 31


def egress_case(seed):
    rng = random.Random(seed)
    case = g.Case(f"egress_{seed}", 9000 + seed, flags=2)
    plain = g.PlainFlow(2, case.rng)
    voice = g.RtpFlow(1, case.rng, payload=rng.choice([0, 1, 2, 4, 8]), sn=1000)
    case.configure([plain, voice], ctrl=0x4C31)
    lengths = [rng.choice([rng.randint(20, 120), rng.randint(120, 700)]) for _ in range(60)]
    for _ in range(40):
        for _ in range(rng.randint(1, 4)):
            if rng.random() < 0.5:
                case.packet(plain.emit(rng.randint(40, 300)), plain.flow, 0)
            else:
                case.packet(voice.emit(), voice.flow, 0)
        case.packet(voice.emit(), voice.flow, rng.randint(60, 400))
    for length in lengths:
        case.field(length)
    case.read_counters()
    save_case(case)
    return case.name, lengths


def egress_job(seed):
    name, lengths = egress_case(seed)
    result = run_case(name)
    events = sorted([(cycle, 0, None) for cycle in result["accepts"]]
                    + [(cycle, 1, (kind, left)) for cycle, kind, left in result["decisions"]])
    holds = {cycle: hold for cycle, _, hold in result["pad_decisions"] if 0 < hold < 1000}
    out, accepted, length, packet = [], 0, None, None
    for cycle, event, decision in events:
        if event == 0:
            length = lengths[min(accepted, len(lengths) - 1)]
            accepted += 1
            packet = None
            continue
        kind, left = decision
        if kind != 0:
            packet = (kind, left)
            continue
        if cycle not in holds or packet is None:
            continue
        beat = next(i for i, b in enumerate(result["egress"]) if b[0] > cycle and b[1] > 0)
        start = cycle - holds[cycle]
        out.append({"seed": seed, "kind": packet[0], "size": packet[1] - left,
                    "offset": length - packet[1],
                    "gap": result["egress"][beat][0] - result["egress"][beat - 1][0] - 1,
                    "after_start": result["egress"][beat][0] - start,
                    "wait": max(c for c in result["chunks"] if c < cycle + 2) - (start + 1)})
    return out


def egress(first, last):
    """egress FIRST LAST: egress pause before every held padding, random traffic of seeds FIRST to LAST - 1"""
    with Pool(PROCESSES) as pool:
        found = [row for rows in pool.map(egress_job, range(first, last), chunksize=1)
                 for row in rows]
    if not found:
        raise ProbeError("no padding after a hold in any run")
    misses, waited = 0, 0
    for row in found:
        if row["wait"] < 0:
            raise ProbeError(f"packet assembled before its hold: {row}")
        want = egress_expected(row["size"], row["offset"]) - row["wait"]
        row["expected"] = want
        waited += row["wait"] > 0
        if row["gap"] != want or row["after_start"] != 36:
            misses += 1
            print("MISS", row)
    shortest = min(found, key=lambda r: r["gap"])
    print(f"egress: {len(found)} held paddings in seeds {first} to {last - 1}, {waited} of them after"
          f" a packet whose last bytes came later than the second cycle of the hold;"
          f" {misses} differ from the rule or leave other than 36 cycles after the hold starts;"
          f" shortest hold at the egress {shortest['gap']} cycles"
          f" ({shortest})")
    return found, misses


COMMANDS = {"rows": rows, "refresh": refresh, "burst": burst, "split": split, "egress": egress}


def main(arguments):
    if not arguments or arguments[0] not in COMMANDS:
        print("usage: measure.py COMMAND ARGUMENTS; results in build/padding/results")
        for command in COMMANDS.values():
            print("  " + command.__doc__)
        return 2
    command = COMMANDS[arguments[0]]
    found, misses = command(*(int(value) for value in arguments[1:]))
    results = WORK / "results"
    results.mkdir(parents=True, exist_ok=True)
    path = results / f"{'_'.join(arguments)}.json"
    path.write_text(json.dumps(found, indent=1))
    print(f"{'MEASURE FAIL' if misses else 'MEASURE PASS'}: {misses} row(s) differ from the rule;"
          f" rows in {path.relative_to(WORK.parents[1])}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

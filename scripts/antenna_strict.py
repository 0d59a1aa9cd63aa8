#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_strict.py : stricter antenna check of a GDS
# ---------------------------------------------------------------------------
# The kit's antenna deck credits a gate with the protection of any driver on
# its net, even one that only a higher metal joins, so a long lower-metal wire
# into an SRAM or out of one passes while it is etched unprotected. This
# script writes a copy of the kit's deck, at run time and into the work
# folder, in which only a diode of more than 0.16 um2 on the net protects a
# gate, runs it on the GDS with KLayout and reads its report.
#
#   antenna_strict.py GDS --work DIR [--top rohc_gse] [--threads 2]
#   antenna_strict.py --report LYRDB          (read an existing report)
#
# Status 0: no gate breaks a ratio. 1: gates break a ratio; each gate is
# listed once with its worst cumulative ratio. 2: the check could not run (no
# deck, a substitution that no longer matches the deck, KLayout failed, no
# report, or a report line that is not understood).
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (pattern, replacement, matches expected): the deck's own diode flag is set
# to 0, and each ratio is set to 0 only where the net has a diode of the
# rule's minimum size.
EDITS = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1),
    (re.escape("{ var =>"), '{ "d" => diode, var =>', 1),
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
VALUE = re.compile(r"^\[#(\w+)\] float: ([-+0-9.eE]+)$")


class CannotRun(Exception):
    pass


def write_deck(work):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    source = os.path.join(root, DECK)
    if not os.path.isfile(source):
        raise CannotRun(f"kit deck {source} not found")
    text = open(source).read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != expected:
            raise CannotRun(f"deck edit '{pattern}' matched {count} times, {expected} expected")
    # The deck finds its include files next to itself.
    text, count = re.subn(r"^\s*script_dir = .*$", f"script_dir = '{os.path.dirname(source)}'", text,
                          flags=re.MULTILINE)
    if count != 1:
        raise CannotRun(f"deck's script_dir line matched {count} times, 1 expected")
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as file:
        file.write(text)
    return deck


def run_deck(deck, gds, top, report, threads, log):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=4 * 3600)
    except FileNotFoundError:
        raise CannotRun("klayout not found")
    except subprocess.TimeoutExpired:
        raise CannotRun("klayout did not finish in 4 hours")
    if result.returncode != 0:
        raise CannotRun(f"klayout exited with {result.returncode}, see {log}")


def read_report(path):
    """Gates that break a rule: {polygon: (worst ratio or None, [rules])}."""
    if not os.path.isfile(path):
        raise CannotRun(f"report {path} not found")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise CannotRun(f"report {path} cannot be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise CannotRun(f"report {path} has no categories or items section")
    gates = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            raise CannotRun("report item without a rule")
        polygon = None
        ratios = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text
                continue
            match = VALUE.match(text)
            if not match:
                raise CannotRun(f"report value not understood: {text[:80]}")
            name, number = match.groups()
            if name.startswith("sum_") or name.endswith("_ratio"):
                ratios.append(float(number))
        if polygon is None:
            raise CannotRun(f"item of rule {rule} has no shape")
        worst, rules = gates.get(polygon, (None, []))
        if ratios:
            worst = max(ratios) if worst is None else max(worst, max(ratios))
        gates[polygon] = (worst, rules + [rule])
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--report", help="read this report instead of running the deck")
    parser.add_argument("--work", help="folder for the deck, the log and the report")
    parser.add_argument("--top", default="rohc_gse")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    try:
        if arguments.report:
            report = arguments.report
        else:
            if not arguments.gds or not arguments.work:
                raise CannotRun("a GDS and a work folder are needed, or --report")
            if not os.path.isfile(arguments.gds):
                raise CannotRun(f"GDS {arguments.gds} not found")
            # KLayout reads a relative report path against the GDS's folder.
            work = os.path.abspath(arguments.work)
            os.makedirs(work, exist_ok=True)
            deck = write_deck(work)
            report = os.path.join(work, "antenna_strict.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            run_deck(deck, os.path.abspath(arguments.gds), arguments.top, report, arguments.threads,
                     os.path.join(work, "antenna_strict.log"))
        gates = read_report(report)
    except CannotRun as error:
        print(f"antenna_strict: cannot run: {error}")
        return 2
    for polygon, (worst, rules) in sorted(gates.items()):
        ratio = "no ratio" if worst is None else f"cumulative ratio {worst:.1f}"
        print(f"FAIL  gate {polygon}: {ratio}, rules {', '.join(sorted(set(rules)))}")
    if gates:
        worst = max((ratio for ratio, _ in gates.values() if ratio is not None), default=None)
        figure = "" if worst is None else f", worst cumulative ratio {worst:.1f}"
        print(f"antenna_strict: FAIL, {len(gates)} gates break an antenna rule{figure}")
        return 1
    print("antenna_strict: pass, no gate breaks an antenna rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())

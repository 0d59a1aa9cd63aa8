#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py : utilization, clock skew and SRAM clock arrival
# ---------------------------------------------------------------------------
"""Utilization by region, register clock skew and insertion delay, and SRAM clock arrival."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

UTILIZATION_LIMIT_PCT = 56.0
SKEW_LIMIT_NS = 0.150
SRAM_EARLY_NS = (0.5, 0.8)
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C.lib"),
}
SESSION_SECONDS = 1800
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Timing sessions, one corner each
# ---------------------------------------------------------------------------
def kit_paths():
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            raise CannotRun(f"{name} is not set")
    return (os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2"),
            os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))


def session_preamble(database, corner, sdc, spef, propagated=True):
    """Tcl that loads the database at one corner with its parasitics and, unless told, propagated clocks."""
    platform, sram_lib = kit_paths()
    cell_lib, sram_suffix = CORNERS[corner]
    lines = [
        f"read_db {{{os.path.abspath(database)}}}",
        f"read_liberty {{{platform}/lib/{cell_lib}}}",
        "foreach lib [[ord::get_db] getLibs] {",
        "  foreach master [$lib getMasters] {",
        "    if {[$master isBlock]} {",
        f"      read_liberty \"{sram_lib}/[$master getName]_{sram_suffix}\"",
        "    }",
        "  }",
        "}",
        f"read_sdc {{{os.path.abspath(sdc)}}}",
    ]
    if propagated:
        lines.append("set_propagated_clock [all_clocks]")
    if spef:
        lines.append(f"read_spef {{{os.path.abspath(spef)}}}")
    else:
        lines += [f"source {{{platform}/setRC.tcl}}", "estimate_parasitics -placement"]
    return "\n".join(lines) + "\n"


def run_session(name, script, folder, seconds=SESSION_SECONDS, tool="openroad"):
    """Runs one openroad (or sta) session; its script must end by printing SESSION DONE."""
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script + 'puts "SESSION DONE"\n')
    log = os.path.join(folder, f"{name}.log")
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", "-threads", "1", path],
                                cwd=folder, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"session {name} timed out after {seconds} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\[ERROR|Error:", line)]
    if result.returncode != 0 or errors or "SESSION DONE" not in result.stdout:
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise CannotRun(f"session {name} failed ({detail}), see {log}")
    return result.stdout


def run_corners(make_script, folder, spefs):
    """The slow and the fast session side by side, one thread each."""
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {corner: pool.submit(run_session, corner, make_script(corner, spefs.get(corner)), folder)
                   for corner in CORNERS}
        return {corner: future.result() for corner, future in futures.items()}


def parse_spefs(entries):
    spefs = {}
    for entry in entries or []:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise CannotRun(f"--spef {entry}: CORNER=FILE expected, with a corner of {sorted(CORNERS)}")
        if not os.path.isfile(path):
            raise CannotRun(f"no SPEF {path}")
        spefs[corner] = path
    if spefs and set(spefs) != set(CORNERS):
        raise CannotRun("give a SPEF for every corner or for none")
    return spefs


def check_inputs(arguments):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not installed")
    for path in (arguments.database, arguments.sdc):
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")


# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
ARRIVALS = """
set out [open arrivals_{corner}.txt w]
foreach clock [all_clocks] {{
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {{
    set kind [expr {{[string match RM_IHPSG13* [get_property [$pin instance] ref_name]] ? "sram" : "register"}}]
    puts $out "$name $kind [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }}
}}
close $out

# Clock network cells between each clock port and its sinks
foreach clock [all_clocks] {{
  set buffers 0
  set gates 0
  set nets {{}}
  foreach source [get_property $clock sources] {{
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {{$bterm ne "NULL" && [$bterm getNet] ne "NULL"}} {{ lappend nets [$bterm getNet] }}
  }}
  while {{[llength $nets]}} {{
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {{
      if {{![$iterm isInputSignal]}} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {{[regexp {{^sg13g2_(buf|inv|dlygate)}} $master]}} {{
        incr buffers
      }} elseif {{[regexp {{^sg13g2_s?lgcp}} $master]}} {{
        if {{[[$iterm getMTerm] getName] ne "CLK"}} continue
        incr gates
      }} else {{
        continue
      }}
      foreach output [[$iterm getInst] getITerms] {{
        if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{ lappend nets [$output getNet] }}
      }}
    }}
  }}
  puts "NETWORK [get_name $clock] $buffers $gates"
}}
"""


def read_arrivals(path):
    """{clock: {"register": {pin: ns}, "sram": {pin: ns}}}"""
    found = {}
    unreached = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"arrivals: {error}")
    for line in lines:
        match = re.fullmatch(r"(\S+) (register|sram) (\S+) (.+)", line.strip())
        if not match:
            raise CannotRun(f"{path}: line not understood: {line}")
        clock, kind, value, pin = match.groups()
        try:
            arrival = float(value)
        except ValueError:
            unreached.append(pin)
            continue
        if abs(arrival) > 1e6:
            unreached.append(pin)
            continue
        found.setdefault(clock, {"register": {}, "sram": {}})[kind][pin] = arrival
    return found, unreached


def short_pin(name):
    match = re.search(r"(u_(?:static|dynamic|fragment)_\d+)[./]u_macro/(\w+)$", name)
    return f"{match.group(1)}/{match.group(2)}" if match else name


# ---------------------------------------------------------------------------
# Utilization, in an openroad Python session
# ---------------------------------------------------------------------------
def floorplan_checker(database, settings):
    """In openroad -python: the floorplan check's view of a database."""
    import odb
    import check_floorplan

    check_floorplan.odb = odb
    loaded = odb.read_db(odb.dbDatabase.create(), database)
    if loaded is None or loaded.getChip() is None:
        raise CannotRun("the database holds no design")
    return check_floorplan.Checker(loaded.getChip().getBlock(), check_floorplan.read_settings(settings))


def utilization(database, settings):
    """Runs in openroad -python; prints overall and regional utilization."""
    checker = floorplan_checker(database, settings)
    failures_before = len(checker.failures)

    # Regions and cell areas as the floorplan check defines them
    regions = checker.regions()
    cells, _ = checker.cell_areas(regions)
    if len(checker.failures) > failures_before:
        raise CannotRun(checker.failures[failures_before])
    rows = [("overall", sum(cells.values()), checker.free_area(checker.core))]
    rows += [(name, cells[name], checker.free_area(outline)) for name, outline in regions.items()]
    failures = failures_before
    for name, area, free in rows:
        percent = 100.0 * area / free if free > 0 else 100.0
        verdict = "FAIL" if percent > UTILIZATION_LIMIT_PCT else "pass"
        failures += verdict == "FAIL"
        print(f"{verdict:<5} {name:<24} {percent:5.1f}% {area / 1e6:7.3f} of {free / 1e6:6.3f} mm2")
    return 1 if failures else 0


def run_utilization(database, settings, folder):
    command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__),
               "--utilization-only", "--settings", settings, database]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CannotRun("the utilization session timed out")
    with open(os.path.join(folder, "utilization.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(pass |FAIL )", line)]
    if result.returncode not in (0, 1) or not any(re.match(r"\S+\s+overall ", line) for line in lines):
        raise CannotRun(f"the utilization session failed (exit {result.returncode}): "
                        f"{(result.stderr.strip().splitlines() or ['no output'])[-1]}")
    return lines, result.returncode


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main(arguments):
    check_inputs(arguments)
    spefs = parse_spefs(arguments.spef)
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    failures = []

    parasitics = "SPEF per corner" if spefs else "parasitics estimated from placement"
    print(f"clock_report: {arguments.database}, {arguments.sdc}, {parasitics}")

    # Utilization
    print(f"Utilization, cells over the core less the SRAMs, limit {UTILIZATION_LIMIT_PCT:.0f}%")
    lines, status = run_utilization(arguments.database, arguments.settings, folder)
    for line in lines:
        print(line)
    if status:
        failures.append("utilization")

    # Clock arrivals at each corner
    outputs = run_corners(lambda corner, spef: session_preamble(arguments.database, corner, arguments.sdc, spef)
                          + ARRIVALS.format(corner=corner), folder, spefs)
    arrivals = {}
    for corner, output in outputs.items():
        arrivals[corner], unreached = read_arrivals(os.path.join(folder, f"arrivals_{corner}.txt"))
        if unreached:
            failures.append(f"{len(unreached)} clock pins unreached at {corner}")
            print(f"FAIL  {len(unreached)} clock pins get no clock at {corner}, e.g. {unreached[0]}")
        networks = re.findall(r"^NETWORK (\S+) (\d+) (\d+)$", output, re.M)
        if corner == "slow":
            print("Clock network")
            for clock, buffers, gates in networks:
                print(f"      {clock:<9} {int(buffers):5d} buffers and inverters, {int(gates):4d} clock gates")
            if networks and all(int(buffers) == 0 for _, buffers, _ in networks):
                print("      no clock tree is built, so the arrivals are those of unbuffered clock nets")

    clocks = sorted(set().union(*(arrivals[corner].keys() for corner in CORNERS)))
    if "core_clk" not in clocks:
        raise CannotRun("no register is clocked by core_clk")

    # Registers
    print(f"Register clock pins, late rising arrival (ns), skew limit {SKEW_LIMIT_NS * 1000:.0f} ps")
    print(f"      {'clock':<9} {'corner':<6} {'flops':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    means = {}
    for clock in clocks:
        for corner in CORNERS:
            registers = arrivals[corner].get(clock, {}).get("register", {})
            if not registers:
                failures.append(f"{clock} reaches no register at {corner}")
                print(f"FAIL  {clock:<9} {corner:<6} no registers")
                continue
            values = list(registers.values())
            mean = sum(values) / len(values)
            means[(clock, corner)] = mean
            skew = max(values) - min(values)
            verdict = "FAIL" if skew > SKEW_LIMIT_NS else "pass"
            if skew > SKEW_LIMIT_NS:
                failures.append(f"{clock} skew at {corner}")
            print(f"{verdict:<5} {clock:<9} {corner:<6} {len(values):6d} {min(values):7.3f} {mean:7.3f} "
                  f"{max(values):7.3f} {skew:7.3f}")

    # SRAM clock pins
    low, high = SRAM_EARLY_NS
    print(f"SRAM clock pins, ahead of their clock's register mean (ns), {low} to {high} early at slow")
    print(f"      {'pin':<22} {'slow':>7} {'early':>7} {'fast':>7} {'early':>7}")
    pins = sorted(set().union(*(
        {(clock, pin) for clock, kinds in arrivals[corner].items() for pin in kinds["sram"]} for corner in CORNERS)))
    if not pins:
        print("      no SRAM clock pins")
    for clock, pin in pins:
        row = []
        for corner in CORNERS:
            arrival = arrivals[corner].get(clock, {}).get("sram", {}).get(pin)
            mean = means.get((clock, corner))
            if arrival is None or mean is None:
                row.append(None)
            else:
                row.append((arrival, mean - arrival))
        if row[0] is None or row[1] is None:
            failures.append(f"{pin} not timed")
            print(f"FAIL  {short_pin(pin):<22} not timed at every corner")
            continue
        early = row[0][1]
        verdict = "pass" if low <= early <= high else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{pin} clocked {early:.3f} ns early at slow")
        print(f"{verdict:<5} {short_pin(pin):<22} {row[0][0]:7.3f} {row[0][1]:7.3f} {row[1][0]:7.3f} {row[1][1]:7.3f}")

    if failures:
        print(f"clock_report: {len(failures)} failures")
        return 1
    print("clock_report: every target holds")
    return 0


def arguments_parser():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="placed, clock-tree or routed database (.odb)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", action="append", metavar="CORNER=FILE", help="slow=FILE and fast=FILE")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", default="build/checks/clock_report")
    parser.add_argument("--utilization-only", action="store_true", help=argparse.SUPPRESS)
    return parser


def entry(name, function):
    """Common exit handling: 1 for a failed target, 2 when the check cannot run."""
    try:
        status = function()
    except CannotRun as error:
        print(f"{name}: cannot run: {error}", file=sys.stderr)
        status = 2
    except Exception as error:
        print(f"{name}: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's Python turns every sys.exit into status 1, so leave directly.
    os._exit(status)


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    options = arguments_parser().parse_args()
    if options.utilization_only:
        entry("clock_report", lambda: utilization(options.database, options.settings))
    else:
        entry("clock_report", lambda: main(options))

# ---------------------------------------------------------------------------
# test_checks.py : the own checks reject bad inputs
# ---------------------------------------------------------------------------
import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCAN_NETLIST = os.path.join(CASES, "scan_shift", "rohc_gse.v")


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *arguments],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
def test_scan_shift_passes_nine_short_chains(tmp_path):
    status, output = run_check("scan_shift.py", SCAN_NETLIST, "--work", str(tmp_path))
    assert status == 0, output
    assert "every chain shifts, 27 flops in 9 chains" in output


# Each edit breaks one chain: a scan input tied low, the scan enable of one
# flop tied low (found only by the simulation), and a flop of the apb_clk
# chain moved to core_clk.
@pytest.mark.parametrize("original, broken, message", [
    (".SCD(chain3_q0)", ".SCD(tie_low)", "3      core_clk       1       never  FAIL, chain breaks"),
    ("u_chain4_flop1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain4_q0), .SCE(scan_en)",
     "u_chain4_flop1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain4_q0), .SCE(tie_low)",
     "4      core_clk       3       never  FAIL, pattern not seen"),
    ("u_chain8_flop1 (.CLK(apb_clk)", "u_chain8_flop1 (.CLK(core_clk)",
     "8      apb_clk        3       never  FAIL, pattern not seen"),
])
def test_scan_shift_fails_broken_chain(tmp_path, original, broken, message):
    text = open(SCAN_NETLIST).read()
    assert text.count(original) == 1
    netlist = tmp_path / "rohc_gse.v"
    netlist.write_text(text.replace(original, broken))
    status, output = run_check("scan_shift.py", str(netlist), "--work", str(tmp_path / "work"))
    assert status == 1, output
    assert message in output


# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------
def test_reset_xcheck_fails_output_without_reset(tmp_path):
    status, output = run_check("reset_xcheck.py", "--design", os.path.join(CASES, "reset_xcheck", "design.json"),
                               "--work", str(tmp_path))
    assert status == 1, output
    assert "FAIL  rtl: m_axis_tvalid is unknown" in output
    assert "pass  rtl: s_axis_tready known throughout" in output


# ---------------------------------------------------------------------------
# Static SRAM inputs through a core reset
# ---------------------------------------------------------------------------
RESET_SAFE = os.path.join(CASES, "reset_safe_pins")


def final_design(folder):
    """The final revision's design: a copy of rtl/ with the RTL patch applied."""
    subprocess.run(["cp", "-r", os.path.join(ROOT, "rtl"), str(folder)], check=True)
    with open(os.path.join(ROOT, "eco", "10_ip_udp_rtl.patch")) as patch:
        subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--quiet", "-d", str(folder)], stdin=patch, check=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    design["files"] = [str(folder / name) for name in design["files"]]
    path = folder / "design.json"
    path.write_text(json.dumps(design))
    return str(path)


@pytest.mark.parametrize("revision", ["base", "final"])
def test_reset_safe_pins_passes_present_rtl(tmp_path, revision):
    design = final_design(tmp_path) if revision == "final" else "design.json"
    status, output = run_check("reset_safe_pins.py", "--design", design, "--work", str(tmp_path / "work"))
    assert status == 0, output
    assert "every input of the 3 protected SRAMs comes from flops without asynchronous reset" in output


# The SRAM outside the table sits behind asynchronously cleared registers and
# must not be judged.
def test_reset_safe_pins_passes_synchronous_clear(tmp_path):
    status, output = run_check("reset_safe_pins.py", "--design", os.path.join(RESET_SAFE, "clean_design.json"),
                               "--sampled", "--work", str(tmp_path))
    assert status == 0, output
    assert "pass  u_static_0.u_macro/A_ADDR" in output
    assert "u_scratch_0" not in output
    assert "every input of the 1 protected SRAM comes from flops without asynchronous reset" in output


def test_reset_safe_pins_fails_reset_paths(tmp_path):
    status, output = run_check("reset_safe_pins.py", "--design", os.path.join(RESET_SAFE, "async_design.json"),
                               "--work", str(tmp_path))
    assert status == 1, output
    for line in ["FAIL  u_static_0.u_macro/A_ADDR: flops with asynchronous clear or set: address_q",
                 "FAIL  u_static_0.u_macro/A_MEN: reset synchronizer output: reset_n",
                 "FAIL  u_static_0.u_macro/A_WEN: reset port: rst_n",
                 "4 input groups of the 1 protected SRAM can move"]:
        assert line in output
    assert "pass  u_static_0.u_macro/A_DIN" in output


# The command registers clear synchronously but sample a request register that
# the reset clears asynchronously, which only --sampled judges.
def test_reset_safe_pins_sampled_request(tmp_path):
    design = os.path.join(RESET_SAFE, "retimed_design.json")
    status, output = run_check("reset_safe_pins.py", "--design", design, "--work", str(tmp_path))
    assert status == 0, output
    assert "note  u_static_0.u_macro: 1 of 74 driving flop bits sample logic that the reset changes, " \
           "from request_q" in output
    status, output = run_check("reset_safe_pins.py", "--design", design, "--sampled", "--work", str(tmp_path))
    assert status == 1, output
    assert "FAIL  u_static_0.u_macro: 1 of 74 driving flop bits sample logic that the reset changes" in output


def test_reset_safe_pins_takes_named_sram(tmp_path):
    status, output = run_check("reset_safe_pins.py", "--design", os.path.join(RESET_SAFE, "clean_design.json"),
                               "--macro", r"u_scratch_0\.u_macro$", "--work", str(tmp_path))
    assert status == 1, output
    assert "FAIL  u_scratch_0.u_macro/A_ADDR: flops with asynchronous clear or set: scratch_address" in output
    assert "u_static_0" not in output


def test_reset_safe_pins_cannot_read_broken_rtl(tmp_path):
    design = json.load(open(os.path.join(RESET_SAFE, "clean_design.json")))
    broken = tmp_path / "clean_store.sv"
    broken.write_text(open(os.path.join(RESET_SAFE, "clean_store.sv")).read().replace("endmodule", ""))
    design["files"][-1] = str(broken)
    (tmp_path / "design.json").write_text(json.dumps(design))
    status, output = run_check("reset_safe_pins.py", "--design", str(tmp_path / "design.json"),
                               "--work", str(tmp_path / "work"))
    assert status == 2, output
    assert "cannot run: yosys failed" in output


def test_reset_safe_pins_cannot_run_without_sram(tmp_path):
    status, output = run_check("reset_safe_pins.py", "--design", os.path.join(RESET_SAFE, "clean_design.json"),
                               "--macro", "u_no_such_sram", "--work", str(tmp_path))
    assert status == 2, output
    assert "cannot run: no SRAM instance matches u_no_such_sram" in output


# ---------------------------------------------------------------------------
# Clock report and SRAM pins, on a small placed database
# ---------------------------------------------------------------------------
@pytest.fixture(scope="module")
def late_clock_database(tmp_path_factory):
    database = tmp_path_factory.mktemp("clock_checks") / "clock_checks.odb"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             os.path.join(CASES, "clock_checks", "build.tcl")],
                            cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, CLOCK_CHECKS_DB=str(database)))
    assert result.returncode == 0 and database.is_file(), result.stdout + result.stderr
    return str(database)


def test_clock_report_fails_late_register_and_sram_clock(tmp_path, late_clock_database):
    status, output = run_check("clock_report.py", late_clock_database,
                               "--sdc", os.path.join(CASES, "clock_checks", "clock.sdc"), "--work", str(tmp_path))
    assert status == 1, output
    assert "FAIL  core_clk  slow" in output
    assert "FAIL  u_dynamic_1/A_CLK" in output
    assert "pass  overall" in output


def test_sram_pins_fails_hold_behind_late_clock(tmp_path, late_clock_database):
    status, output = run_check("sram_pins.py", late_clock_database,
                               "--sdc", os.path.join(CASES, "clock_checks", "clock.sdc"), "--work", str(tmp_path))
    assert status == 1, output
    assert "FAIL  u_dynamic_1.u_macro/A_ADDR[1] hold" in output


# ---------------------------------------------------------------------------
# Padding-hold checks of the testbench
# ---------------------------------------------------------------------------
def run_bench(tmp_path, name, hold=None):
    """One bench run, with the packer's 32-cycle hold changed to `hold`"""
    environment = dict(os.environ, BENCH_BUILD=str(tmp_path / "bench"))
    if hold is not None:
        source = os.path.join(ROOT, "rtl", "frame_packer.sv")
        text = open(source).read()
        original = "localparam int FILL_HOLD_CYCLES = 32;"
        assert text.count(original) == 1
        packer = tmp_path / "frame_packer.sv"
        packer.write_text(text.replace(original, f"localparam int FILL_HOLD_CYCLES = {hold};"))
        design = json.load(open(os.path.join(ROOT, "design.json")))
        design["files"] = [str(packer) if file == "rtl/frame_packer.sv" else file for file in design["files"]]
        (tmp_path / "design.json").write_text(json.dumps(design))
        environment["DESIGN_JSON"] = str(tmp_path / "design.json")
    result = subprocess.run(["bash", os.path.join(ROOT, "scripts", "run_bench.sh"), name],
                            cwd=ROOT, capture_output=True, text=True, timeout=900, env=environment)
    log = tmp_path / "bench" / f"run.test={name}.log"
    return result.returncode, result.stdout + result.stderr + (log.read_text() if log.exists() else "")


# A packer hold of 40 cycles instead of 32 moves the padding after each pause,
# so the ready-low run after the 64-cycle pause no longer has its stated length.
def test_bench_long_field_rejects_longer_hold(tmp_path):
    status, output = run_bench(tmp_path, "long_field_gap", 40)
    assert status == 1, output
    assert "first bench: s_axis_tready low for" in output


# padding_hold judges the early side of the hold after each of its ten
# 8-byte end fragments that open a field and after its whole packets with
# PDUs of more than 8 bytes, and leaves it unjudged after short PDUs and
# late bytes.
def test_bench_padding_hold_judges_every_round(tmp_path):
    status, output = run_bench(tmp_path, "padding_hold")
    assert status == 0, output
    found = re.findall(r"early side of the hold judged after (\d+) whole packets .* and (\d+) 8-byte end "
                       r"fragments opening a field .*; (\d+) paddings in used fields not judged", output)
    assert len(found) == 1, output
    whole, ends, unjudged = (int(count) for count in found[0])
    assert ends == 10 and whole >= 8 and unjudged >= 10, found


# A hold of 28 cycles gives pauses of 27 and 28 after whole packets, and one
# of 27 cycles a pause of 21 after the first round's 8-byte end fragment.
@pytest.mark.parametrize("hold, message", [
    (28, "padding after an egress pause of 27 cycles, before the hold of 32 cycles"),
    (27, "field 3 byte 8: padding after an egress pause of 21 cycles, before the hold of 26 cycles"),
])
def test_bench_padding_hold_rejects_shorter_hold(tmp_path, hold, message):
    status, output = run_bench(tmp_path, "padding_hold", hold)
    assert status == 1, output
    assert message in output


# The base RTL has no profile bits, so the final revision's runs must fail on
# it: at the identifier read and at the first IP/UDP packet.
# run_bench.sh takes BENCH_BUILD relative to the root.
def test_bench_final_runs_reject_base_rtl():
    result = subprocess.run(["bash", os.path.join(ROOT, "scripts", "run_bench.sh"), "ipudp_alone", "profile_write"],
                            cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env=dict(os.environ, BENCH_BUILD="build/bench_final_on_base"))
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "read 0x000: 0x52470001, expected 0x52470002" in output
    assert "2 of 2 failed" in output

# ---------------------------------------------------------------------------
# Hand-off views, abstract against GDS on a small block
# ---------------------------------------------------------------------------
SMALL_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rohc_gse
  FOREIGN rohc_gse 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN dfl_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.28 12.1 40 12.3 ;
    END
  END dfl_ready
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  20.1 29.28 20.3 30 ;
    END
  END apb_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  5 0 7.2 30 ;
    END
  END VDD
END rohc_gse

END LIBRARY
"""

# name, GDS layer, box in nm
SMALL_PINS = [
    ("dfl_ready", 30, (39280, 12100, 40000, 12300)),
    ("apb_clk", 50, (20100, 29280, 20300, 30000)),
    ("VDD", 126, (5000, 0, 7200, 30000)),
]


def small_views(folder, pins):
    import klayout.db as db
    folder.mkdir()
    (folder / "rohc_gse.lef").write_text(SMALL_LEF)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("rohc_gse")
    cell.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 40000, 30000))
    for name, layer, (left, bottom, right, top) in pins:
        cell.shapes(layout.layer(layer, 2)).insert(db.Box(left, bottom, right, top))
        cell.shapes(layout.layer(layer, 25)).insert(db.Text(name, db.Trans((left + right) // 2, (bottom + top) // 2)))
    layout.write(str(folder / "rohc_gse.gds"))
    return str(folder)


def test_handoff_check_passes_matching_pins(tmp_path):
    views = small_views(tmp_path / "views", SMALL_PINS)
    status, output = run_check("handoff_check.py", "--views", views, "--only", "pins", "--work", str(tmp_path / "work"))
    assert status == 0, output
    assert "3 GDS labels, each on a shape of the abstract pin of its name" in output


# The GDS pin of apb_clk lies 1 um east of its abstract shape, with its label.
def test_handoff_check_fails_moved_pin(tmp_path):
    moved = [(name, layer, (box[0] + 1000, box[1], box[2] + 1000, box[3]) if name == "apb_clk" else box)
             for name, layer, box in SMALL_PINS]
    views = small_views(tmp_path / "views", moved)
    status, output = run_check("handoff_check.py", "--views", views, "--only", "pins", "--work", str(tmp_path / "work"))
    assert status == 1, output
    assert "FAIL  pins     Metal4: pin shapes differ" in output
    assert "abstract pins without a GDS label on their shape: apb_clk" in output


# ---------------------------------------------------------------------------
# A missing input is never a pass
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("script, arguments", [
    ("scan_shift.py", ["no_such_netlist.v"]),
    ("reset_xcheck.py", ["--design", "no_such_design.json"]),
    ("reset_safe_pins.py", ["--design", "no_such_design.json"]),
    ("clock_report.py", ["no_such_database.odb"]),
    ("sram_pins.py", ["no_such_database.odb"]),
    ("handoff_check.py", ["--views", "no_such_folder"]),
])
def test_missing_input_cannot_run(tmp_path, script, arguments):
    status, output = run_check(script, *arguments, "--work", str(tmp_path))
    assert status == 2, output
    assert "cannot run" in output


# ---------------------------------------------------------------------------
# Clock structure counts, on the clock-check layout with the flow's names
# ---------------------------------------------------------------------------
@pytest.fixture(scope="module")
def clock_structure_databases(tmp_path_factory, late_clock_database):
    folder = tmp_path_factory.mktemp("clock_structure")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             os.path.join(CASES, "clock_structure", "build.tcl")],
                            cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, CLOCK_CHECKS_DB=late_clock_database, CLOCK_STRUCTURE_DIR=str(folder)))
    assert result.returncode == 0 and (folder / "untied.odb").is_file(), result.stdout + result.stderr
    return folder


def test_clock_structure_counts_classes_and_regions(clock_structure_databases):
    status, output = run_check("clock_structure.py", str(clock_structure_databases / "named.odb"))
    assert status == 0, output
    for line in ["CLASS core_clk  stage gates           1         31               0              31               0  1 slgcp_1",
                 "CLASS core_clk  stage ties            1          7               0               7               0  1 tiehi",
                 "CLASS core_clk  region roots          1          7               7               0               0  1 buf_1",
                 "CLASS core_clk  SRAM taps             1          7               7               0               0  1 buf_1",
                 "TOTAL core_clk  all classes           8         82              44              38               0"]:
        assert line in output


@pytest.mark.parametrize("database, message", [
    ("untied.odb", "clock_stage_1 is held open by no tie cell"),
    ("late", "1 clock cells fit no class, e.g. u_late_buffer_1"),
])
def test_clock_structure_cannot_count(clock_structure_databases, late_clock_database, database, message):
    path = late_clock_database if database == "late" else str(clock_structure_databases / database)
    status, output = run_check("clock_structure.py", path)
    assert status == 2, output
    assert message in output


# ---------------------------------------------------------------------------
# Revision identity, on a small layout and edited copies of it
# ---------------------------------------------------------------------------
@pytest.fixture(scope="module")
def identity_databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("revision_identity")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             os.path.join(CASES, "revision_identity", "build.tcl")],
                            cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, REVISION_IDENTITY_DIR=str(folder)))
    assert result.returncode == 0 and (folder / "grid_cut.odb").is_file(), result.stdout + result.stderr
    return folder


def test_revision_identity_passes_unchanged_copy(identity_databases):
    status, output = run_check("revision_identity.py", str(identity_databases / "reference.odb"),
                               str(identity_databases / "unchanged.odb"))
    assert status == 0, output
    assert "pins, SRAM places and power grid are identical" in output


@pytest.mark.parametrize("edited, message", [
    ("pin_moved.odb", "FAIL  pins  core_clk: 1 shapes only in the first, 1 only in the second"),
    ("sram_flipped.odb", "FAIL  SRAM  u_dynamic_1.u_macro: RM_IHPSG13_2P_256x32_c2_bm_bist R0 at (59.200, 200.000) "
                         "against RM_IHPSG13_2P_256x32_c2_bm_bist MX at (59.200, 200.000)"),
    ("grid_cut.odb", "FAIL  grid  VDD: 1 shapes only in the first, 0 only in the second"),
])
def test_revision_identity_fails_edited_copy(identity_databases, edited, message):
    status, output = run_check("revision_identity.py", str(identity_databases / "reference.odb"),
                               str(identity_databases / edited))
    assert status == 1, output
    assert message in output
    assert "1 entry differs" in output


@pytest.mark.parametrize("second, message", [
    ("no_grid.odb", "holds no power grid shapes"),
    ("no_such_database.odb", "no database"),
])
def test_revision_identity_cannot_compare(identity_databases, second, message):
    status, output = run_check("revision_identity.py", str(identity_databases / "reference.odb"),
                               str(identity_databases / second))
    assert status == 2, output
    assert "cannot run" in output and message in output


# ---------------------------------------------------------------------------
# Stricter antenna check
# ---------------------------------------------------------------------------
ANTENNA_CASES = os.path.join(CASES, "antenna_strict")


def test_antenna_strict_passes_clean_report():
    status, output = run_check("antenna_strict.py", "--report", os.path.join(ANTENNA_CASES, "clean.lyrdb"))
    assert status == 0, output
    assert "no gate breaks an antenna rule" in output


def test_antenna_strict_fails_gate_over_ratio():
    status, output = run_check("antenna_strict.py", "--report", os.path.join(ANTENNA_CASES, "one_gate.lyrdb"))
    assert status == 1, output
    assert "FAIL, 1 gates break an antenna rule, worst cumulative ratio 202.7" in output


@pytest.mark.parametrize("edit, message", [
    (("float: 11.3064276993", "float: eleven"), "report value not understood"),
    (("<items>", "<things>"), "no categories or items section"),
])
def test_antenna_strict_cannot_read_report(tmp_path, edit, message):
    text = open(os.path.join(ANTENNA_CASES, "one_gate.lyrdb")).read()
    assert edit[0] in text
    text = text.replace(*edit).replace("</items>", "</things>" if edit[1] == "<things>" else "</items>")
    report = tmp_path / "broken.lyrdb"
    report.write_text(text)
    status, output = run_check("antenna_strict.py", "--report", str(report))
    assert status == 2, output
    assert message in output


def test_antenna_strict_cannot_run_without_report(tmp_path):
    status, output = run_check("antenna_strict.py", "--report", str(tmp_path / "missing.lyrdb"))
    assert status == 2, output
    assert "not found" in output


# ---------------------------------------------------------------------------
# Settings reader of the floorplan check
# ---------------------------------------------------------------------------
def test_settings_revision_block_applies_to_its_revision(tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_floorplan
    path = tmp_path / "settings.tcl"
    path.write_text('set route_adjustment {Metal2 0.65}\n'
                    'if {[info exists ::env(FLOW_DIR)] && [file tail $::env(FLOW_DIR)] eq "final"} {\n'
                    '  set route_adjustment {Metal2 0.45}\n'
                    '}\n')
    assert check_floorplan.read_settings(str(path))["route_adjustment"] == ["Metal2", 0.65]
    assert check_floorplan.read_settings(str(path), "final")["route_adjustment"] == ["Metal2", 0.45]
    path.write_text(path.read_text()[:-len("}\n")])
    with pytest.raises(check_floorplan.CannotRun, match="block for revision final is not closed"):
        check_floorplan.read_settings(str(path), "final")


# ---------------------------------------------------------------------------
# Congestion hot spots
# ---------------------------------------------------------------------------
CONGESTION = os.path.join(CASES, "congestion", "probe.rpt")


def test_congestion_hotspots_counts_report():
    status, output = run_check("congestion_hotspots.py", CONGESTION, "--window", "mouth:740,580,760,620")
    assert status == 0, output
    assert "whole die                     4 gcells      5 overflow      3 without capacity" in output
    assert "mouth                         2 gcells      3 overflow      1 without capacity" in output
    assert "nets seen most: net25746 (1), clknet_6_8_0_core_clk_regs (1), net25747 (1)" in output


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("capacity:26", "capacity:many"), "unparsed line"),
    (lambda text: text + "trailing words\n", "unparsed line"),
    (lambda text: "", "lists no congested gcell"),
])
def test_congestion_hotspots_cannot_read(tmp_path, edit, message):
    report = tmp_path / "probe.rpt"
    report.write_text(edit(open(CONGESTION).read()))
    status, output = run_check("congestion_hotspots.py", str(report))
    assert status == 2, output
    assert message in output


def test_congestion_hotspots_missing_report(tmp_path):
    status, output = run_check("congestion_hotspots.py", str(tmp_path / "none.rpt"))
    assert status == 2, output
    assert "cannot read" in output


# ---------------------------------------------------------------------------
# Nets round a block of SRAMs, on the identity check's small layout
# ---------------------------------------------------------------------------
def test_crossing_nets_counts_nets_round_sram(identity_databases):
    status, output = run_check("crossing_nets.py", str(identity_databases / "reference.odb"),
                               "--srams", "u_fragment_0.u_macro")
    assert status == 0, output
    assert "0 nets have pins both south and north" in output
    status, output = run_check("crossing_nets.py", str(identity_databases / "crossing.odb"),
                               "--srams", "u_fragment_0.u_macro")
    assert status == 0, output
    assert "2 nets have pins both south and north" in output


@pytest.mark.parametrize("database, srams, message", [
    ("reference.odb", "u_no_such_sram", "no SRAM instance ending in u_no_such_sram"),
    ("no_such_database.odb", "u_fragment_0.u_macro", "no database"),
])
def test_crossing_nets_cannot_run(identity_databases, database, srams, message):
    status, output = run_check("crossing_nets.py", str(identity_databases / database), "--srams", srams)
    assert status == 2, output
    assert message in output

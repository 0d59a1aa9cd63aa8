# ---------------------------------------------------------------------------
# rohc_gse_final.toml : sign-off configuration of the final revision
# ---------------------------------------------------------------------------
include = "signoff/rohc_gse.limits.toml"
name = "rohc_gse_final"
design = "build/final/src/design.json"
patience = 4

[files]
synth = "build/final/synth/rohc_gse.v"
odb   = "build/final/final/6_final.odb"
gds   = "build/final/final/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# The SRAM places and the power grid have no key here, and
# scripts/revision_identity.py compares them with the base instead.
[frozen]
start  = "build/base/final/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision ships in the base revision's outline with the same pins, so the chip takes either without change"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
[[extra_bench]]
top      = "reset_sweep_tb"
files    = ["build/final/src/tb/bench_pkg.sv", "build/final/src/tb/sweep_pkg.sv", "build/final/src/tb/port_monitor.sv", "build/final/src/tb/field_checker.sv", "build/final/src/tb/reset_sweep_tb.sv"]
plusargs = [
    "+sweep=apb",
    "+sweep=core",
    "+sweep=field",
    "+sweep=both +verilator+rand+reset+2 +verilator+seed+1 +verilator+error+limit+1000",
]

# The sign-off bench takes twelve runs, and the final revision's list holds
# its eight IP/UDP runs, so four base runs move here.
[[extra_bench]]
top      = "rohc_gse_tb"
files    = ["build/final/src/tb/bench_pkg.sv", "build/final/src/tb/apb_master.sv", "build/final/src/tb/gse_receiver.sv", "build/final/src/tb/modulator_model.sv", "build/final/src/tb/port_monitor.sv", "build/final/src/tb/rohc_gse_tb.sv", "build/final/src/tb/stream_source.sv"]
plusargs = [
    "+test=frag_short",
    "+test=bulk_order",
    "+test=malformed",
    "+test=stride_write",
]

# Refresh bursts that meet field ends, at the throughput of specification 9.1
[[extra_bench]]
top      = "rohc_gse_tb"
files    = ["build/final/src/tb/bench_pkg.sv", "build/final/src/tb/apb_master.sv", "build/final/src/tb/gse_receiver.sv", "build/final/src/tb/modulator_model.sv", "build/final/src/tb/port_monitor.sv", "build/final/src/tb/rohc_gse_tb.sv", "build/final/src/tb/stream_source.sv"]
plusargs = [
    "+test=refresh_4_374",
    "+test=refresh_4_1000",
    "+test=refresh_4_7264",
    "+test=refresh_10_374",
    "+test=refresh_10_1000",
    "+test=refresh_10_7264",
]

# Paddings after a hold whose egress pause late bytes or an 8-byte end
# fragment opening a field shorten, each followed by a PDU that would have
# fitted in the padding (specification 8.2)
[[extra_bench]]
top      = "rohc_gse_tb"
files    = ["build/final/src/tb/bench_pkg.sv", "build/final/src/tb/apb_master.sv", "build/final/src/tb/gse_receiver.sv", "build/final/src/tb/modulator_model.sv", "build/final/src/tb/port_monitor.sv", "build/final/src/tb/rohc_gse_tb.sv", "build/final/src/tb/stream_source.sv"]
plusargs = ["+test=padding_hold"]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the interface specification ignores apb_paddr[1:0]"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_last"]
modes  = ["func"]
reason = "core_rst_n asserts asynchronously and is released through the two-stage reset_sync of core_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.stage_first", "u_apb_reset_sync.stage_last"]
modes  = ["func"]
reason = "apb_rst_n asserts asynchronously and is released through the two-stage reset_sync of apb_clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.request_toggle", "u_apb_bridge.answer_toggle"]
to       = ["u_apb_bridge.u_request_sync.stage_first", "u_apb_bridge.u_answer_sync.stage_first"]
stages   = 4
gated_by = ["u_apb_bridge.u_apb_running_sync.stage_rest", "u_apb_bridge.u_core_running_sync.stage_rest"]
reason   = "request and answer toggles cross in four-stage sync_cells, cleared synchronously while the other domain is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage_last", "u_apb_reset_sync.stage_last"]
to     = ["u_apb_bridge.u_core_running_sync.stage_first", "u_apb_bridge.u_apb_running_sync.stage_first"]
stages = 2
reason = "each domain's synchronized reset reaches the other domain as a level through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_address", "u_apb_bridge.hold_write_data"]
to     = ["u_apb_bridge.reg_write", "u_apb_bridge.reg_address", "u_apb_bridge.reg_write_data"]
reason = "the access is held in apb_clk until the request toggle has crossed, and is captured by a clock gate enabled from u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.answer_data", "u_apb_bridge.answer_error"]
to     = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "the answer is held in core_clk until the answer toggle has crossed, and is loaded in apb_clk once u_answer_sync shows it"

# ---------------------------------------------------------------------------
# rohc_gse.toml : sign-off configuration of both revisions
# ---------------------------------------------------------------------------
include = "signoff/rohc_gse.limits.toml"
name = "rohc_gse-$revision"
design = "design.json"
patience = 4

[vars]
revision = "base"

[files]
synth = "build/$revision/synth/rohc_gse.v"
odb   = "build/$revision/final/6_final.odb"
gds   = "build/$revision/final/6_final.gds"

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
files    = ["tb/bench_pkg.sv", "tb/sweep_pkg.sv", "tb/port_monitor.sv", "tb/field_checker.sv", "tb/reset_sweep_tb.sv"]
plusargs = [
    "+sweep=apb",
    "+sweep=core",
    "+sweep=field",
    "+sweep=both +verilator+rand+reset+2 +verilator+seed+1 +verilator+error+limit+1000",
]

# Refresh bursts that meet field ends, at the throughput of specification 9.1
[[extra_bench]]
top      = "rohc_gse_tb"
files    = ["tb/bench_pkg.sv", "tb/apb_master.sv", "tb/gse_receiver.sv", "tb/modulator_model.sv", "tb/port_monitor.sv", "tb/rohc_gse_tb.sv", "tb/stream_source.sv"]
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
files    = ["tb/bench_pkg.sv", "tb/apb_master.sv", "tb/gse_receiver.sv", "tb/modulator_model.sv", "tb/port_monitor.sv", "tb/rohc_gse_tb.sv", "tb/stream_source.sv"]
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

{
  "top": "rohc_gse",
  "files": [
    "rtl/rohc_gse_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/byte_rotator.sv",
    "rtl/clock_gate.sv",
    "rtl/context_store.sv",
    "rtl/control_registers.sv",
    "rtl/crc32_gse.sv",
    "rtl/fragment_store.sv",
    "rtl/frame_packer.sv",
    "rtl/gse_encapsulator.sv",
    "rtl/header_parser.sv",
    "rtl/ingress_buffer.sv",
    "rtl/pdu_builder.sv",
    "rtl/register_rows.sv",
    "rtl/reset_sync.sv",
    "rtl/rohc_compressor.sv",
    "rtl/rohc_crc.sv",
    "rtl/rohc_gse.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/stream_fifo.sv",
    "rtl/sync_cell.sv",
    "rtl/ts_divider.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rohc_gse_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/apb_master.sv",
      "tb/gse_receiver.sv",
      "tb/modulator_model.sv",
      "tb/port_monitor.sv",
      "tb/rohc_gse_tb.sv",
      "tb/stream_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=voice_pt",
      "+test=frag_short",
      "+test=bulk_order",
      "+test=malformed",
      "+test=static_rewrite",
      "+test=stride_write",
      "+test=apb_traffic",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rohc_gse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rtp48_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 3095",
      "ETSI TS 102 606-1"
    ]
  }
}

// ---------------------------------------------------------------------------
// rohc_gse.sv : ROHC compressor and GSE-Lite encapsulator top level
// ---------------------------------------------------------------------------
module rohc_gse
    import rohc_gse_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        apb_clk,
    input  logic        apb_rst_n,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [31:0] s_axis_tdata,
    input  logic [3:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic [7:0]  s_axis_tuser,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic [3:0]  m_axis_tkeep,
    output logic        m_axis_tlast,

    input  logic        dfl_valid,
    output logic        dfl_ready,
    input  logic [12:0] dfl_bytes,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // ========================================================================
    // Resets and scan
    // ========================================================================

    logic core_reset_n;
    logic apb_reset_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_apb_reset_sync (
        .clk       (apb_clk),
        .rst_n_in  (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (apb_reset_n)
    );

    // Static SRAM path reset
    // A copy of core_reset_n that asserts on a core_clk edge, two edges later.
    // It clears the flops behind the static SRAM pins, so that no pin changes
    // between edges when core_rst_n falls.
    logic sram_reset_n;

    sync_cell #(
        .STAGES (2)
    ) u_sram_reset_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .clear (1'b0),
        .d     (core_reset_n),
        .q     (sram_reset_n)
    );

    // Chains are stitched after synthesis, which rewires scan_in and scan_out.
    assign scan_out = '0;

    // ========================================================================
    // Register interface
    // ========================================================================

    logic        reg_request;
    logic        reg_write;
    logic [9:0]  reg_address;
    logic [31:0] reg_write_data;
    logic        reg_done;
    logic        reg_error;
    logic [31:0] reg_read_data;

    logic        ctrl_enable;
    logic [1:0]  ctrl_repeat;
    logic [3:0]  ctrl_refresh_shift;
    logic [3:0]  ctrl_rest_age;
    logic [15:0] ts_stride0;
    logic [15:0] ts_stride1;
    logic [15:0] ts_stride2;
    logic [15:0] ts_stride3;
    logic        stride_write;

    logic        ctx_request;
    logic        ctx_write;
    logic [7:0]  ctx_flow;
    logic [1:0]  ctx_word;
    logic [63:0] ctx_write_data;
    logic        ctx_done;
    logic [63:0] ctx_read_data;

    logic        ev_pkt_in;
    logic        ev_hdr_drop;
    logic        ev_early_last;
    logic        ev_null_byte;
    logic        ev_overlong;
    logic        ev_static_miss;
    logic        ev_uncomp;
    logic        ev_ir;
    logic        ev_ir_dyn;
    logic        ev_uo0;
    logic        ev_uo1;
    logic        ev_uor2;
    logic        ev_field;
    logic        ev_fragment;
    logic [2:0]  ev_pad_bytes;
    logic        status_rest_open;
    logic [3:0]  status_open_ids;

    apb_bridge u_apb_bridge (
        .apb_clk        (apb_clk),
        .apb_rst_n      (apb_reset_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .test_enable    (scan_en),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_done       (reg_done),
        .reg_error      (reg_error),
        .reg_read_data  (reg_read_data)
    );

    control_registers u_control_registers (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .sram_rst_n         (sram_reset_n),
        .test_enable        (scan_en),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_done           (reg_done),
        .reg_error          (reg_error),
        .reg_read_data      (reg_read_data),
        .ctrl_enable        (ctrl_enable),
        .ctrl_repeat        (ctrl_repeat),
        .ctrl_refresh_shift (ctrl_refresh_shift),
        .ctrl_rest_age      (ctrl_rest_age),
        .ts_stride0         (ts_stride0),
        .ts_stride1         (ts_stride1),
        .ts_stride2         (ts_stride2),
        .ts_stride3         (ts_stride3),
        .stride_write       (stride_write),
        .ctx_request        (ctx_request),
        .ctx_write          (ctx_write),
        .ctx_flow           (ctx_flow),
        .ctx_word           (ctx_word),
        .ctx_write_data     (ctx_write_data),
        .ctx_done           (ctx_done),
        .ctx_read_data      (ctx_read_data),
        .ev_pkt_in          (ev_pkt_in),
        .ev_hdr_drop        (ev_hdr_drop),
        .ev_early_last      (ev_early_last),
        .ev_null_byte       (ev_null_byte),
        .ev_overlong        (ev_overlong),
        .ev_static_miss     (ev_static_miss),
        .ev_uncomp          (ev_uncomp),
        .ev_ir              (ev_ir),
        .ev_ir_dyn          (ev_ir_dyn),
        .ev_uo0             (ev_uo0),
        .ev_uo1             (ev_uo1),
        .ev_uor2            (ev_uor2),
        .ev_field           (ev_field),
        .ev_fragment        (ev_fragment),
        .ev_pad_bytes       (ev_pad_bytes),
        .status_rest_open   (status_rest_open),
        .status_open_ids    (status_open_ids)
    );

    // ========================================================================
    // Front end
    // ========================================================================

    logic        beat_valid;
    logic        beat_ready;
    logic [31:0] beat_data;
    logic        beat_first;
    logic        beat_last;
    logic [7:0]  beat_flow;
    logic        header_drop;

    ingress_buffer u_ingress_buffer (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .test_enable    (scan_en),
        .ingress_enable (ctrl_enable),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tkeep   (s_axis_tkeep),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_flow      (beat_flow),
        .ev_pkt_in      (ev_pkt_in),
        .ev_early_last  (ev_early_last),
        .ev_null_byte   (ev_null_byte),
        .ev_overlong    (ev_overlong),
        .header_drop    (header_drop)
    );

    // Parsed beats
    logic        parse_valid;
    logic        parse_ready;
    logic [31:0] parse_data;
    logic [3:0]  parse_index;
    logic        parse_header_end;
    logic [7:0]  parse_flow;
    logic [11:0] parse_total_length;
    logic [7:0]  parse_tos;
    logic [15:0] parse_ip_id;
    logic        parse_df;
    logic [7:0]  parse_ttl;
    logic [31:0] parse_source;
    logic [31:0] parse_destination;
    logic [15:0] parse_udp_checksum;
    logic        parse_marker;
    logic [6:0]  parse_payload_type;
    logic [15:0] parse_sequence;
    logic [31:0] parse_timestamp;
    logic        parse_maybe_candidate;
    logic        parse_candidate;
    logic        parse_checksum_ok;

    header_parser u_header_parser (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .test_enable           (scan_en),
        .beat_valid            (beat_valid),
        .beat_ready            (beat_ready),
        .beat_data             (beat_data),
        .beat_first            (beat_first),
        .beat_last             (beat_last),
        .beat_flow             (beat_flow),
        .header_drop           (header_drop),
        .parse_valid           (parse_valid),
        .parse_ready           (parse_ready),
        .parse_data            (parse_data),
        .parse_index           (parse_index),
        .parse_header_end      (parse_header_end),
        .parse_flow            (parse_flow),
        .parse_total_length    (parse_total_length),
        .parse_tos             (parse_tos),
        .parse_ip_id           (parse_ip_id),
        .parse_df              (parse_df),
        .parse_ttl             (parse_ttl),
        .parse_source          (parse_source),
        .parse_destination     (parse_destination),
        .parse_udp_checksum    (parse_udp_checksum),
        .parse_marker          (parse_marker),
        .parse_payload_type    (parse_payload_type),
        .parse_sequence        (parse_sequence),
        .parse_timestamp       (parse_timestamp),
        .parse_maybe_candidate (parse_maybe_candidate),
        .parse_candidate       (parse_candidate),
        .parse_checksum_ok     (parse_checksum_ok),
        .ev_hdr_drop           (ev_hdr_drop)
    );

    // Context loop
    logic        lookup_request;
    logic [7:0]  lookup_flow;
    logic        lookup_ready;
    logic        lookup_data_valid;
    logic [63:0] static_word0;
    logic [63:0] static_word1;
    logic [63:0] static_word2;
    logic [31:0] dynamic_word0;
    logic [31:0] dynamic_word1;
    logic [31:0] dynamic_word2;
    logic        lookup_context_valid;
    logic        lookup_stride_hit;
    logic        writeback_valid;
    logic        writeback_set_valid;
    logic [31:0] writeback_word0;
    logic [31:0] writeback_word1;
    logic [31:0] writeback_word2;
    logic        release_valid;

    context_store u_context_store (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .sram_rst_n           (sram_reset_n),
        .test_enable          (scan_en),
        .lookup_request       (lookup_request),
        .lookup_flow          (lookup_flow),
        .lookup_ready         (lookup_ready),
        .lookup_data_valid    (lookup_data_valid),
        .static_word0         (static_word0),
        .static_word1         (static_word1),
        .static_word2         (static_word2),
        .dynamic_word0        (dynamic_word0),
        .dynamic_word1        (dynamic_word1),
        .dynamic_word2        (dynamic_word2),
        .lookup_context_valid (lookup_context_valid),
        .lookup_stride_hit    (lookup_stride_hit),
        .writeback_valid      (writeback_valid),
        .writeback_set_valid  (writeback_set_valid),
        .writeback_word0      (writeback_word0),
        .writeback_word1      (writeback_word1),
        .writeback_word2      (writeback_word2),
        .release_valid        (release_valid),
        .stride_write         (stride_write),
        .ctx_request          (ctx_request),
        .ctx_write            (ctx_write),
        .ctx_flow             (ctx_flow),
        .ctx_word             (ctx_word),
        .ctx_write_data       (ctx_write_data),
        .ctx_done             (ctx_done),
        .ctx_read_data        (ctx_read_data)
    );

    // PDU channels
    logic        pdu_desc_valid;
    logic        pdu_desc_ready;
    logic [7:0]  pdu_desc_flow;
    logic [11:0] pdu_desc_length;
    logic [47:0] pdu_desc_label;
    logic [15:0] pdu_desc_protocol;
    logic        pdu_data_valid;
    logic        pdu_data_ready;
    logic [31:0] pdu_data;
    logic        pdu_data_last;

    rohc_compressor u_rohc_compressor (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .test_enable           (scan_en),
        .ctrl_repeat           (ctrl_repeat),
        .ctrl_refresh_shift    (ctrl_refresh_shift),
        .ts_stride0            (ts_stride0),
        .ts_stride1            (ts_stride1),
        .ts_stride2            (ts_stride2),
        .ts_stride3            (ts_stride3),
        .parse_valid           (parse_valid),
        .parse_ready           (parse_ready),
        .parse_data            (parse_data),
        .parse_index           (parse_index),
        .parse_header_end      (parse_header_end),
        .parse_flow            (parse_flow),
        .parse_total_length    (parse_total_length),
        .parse_tos             (parse_tos),
        .parse_ip_id           (parse_ip_id),
        .parse_df              (parse_df),
        .parse_ttl             (parse_ttl),
        .parse_source          (parse_source),
        .parse_destination     (parse_destination),
        .parse_udp_checksum    (parse_udp_checksum),
        .parse_marker          (parse_marker),
        .parse_payload_type    (parse_payload_type),
        .parse_sequence        (parse_sequence),
        .parse_timestamp       (parse_timestamp),
        .parse_maybe_candidate (parse_maybe_candidate),
        .parse_candidate       (parse_candidate),
        .parse_checksum_ok     (parse_checksum_ok),
        .lookup_request        (lookup_request),
        .lookup_flow           (lookup_flow),
        .lookup_ready          (lookup_ready),
        .lookup_data_valid     (lookup_data_valid),
        .static_word0          (static_word0),
        .static_word1          (static_word1),
        .static_word2          (static_word2),
        .dynamic_word0         (dynamic_word0),
        .dynamic_word1         (dynamic_word1),
        .dynamic_word2         (dynamic_word2),
        .lookup_context_valid  (lookup_context_valid),
        .lookup_stride_hit     (lookup_stride_hit),
        .writeback_valid       (writeback_valid),
        .writeback_set_valid   (writeback_set_valid),
        .writeback_word0       (writeback_word0),
        .writeback_word1       (writeback_word1),
        .writeback_word2       (writeback_word2),
        .release_valid         (release_valid),
        .pdu_desc_valid        (pdu_desc_valid),
        .pdu_desc_ready        (pdu_desc_ready),
        .pdu_desc_flow         (pdu_desc_flow),
        .pdu_desc_length       (pdu_desc_length),
        .pdu_desc_label        (pdu_desc_label),
        .pdu_desc_protocol     (pdu_desc_protocol),
        .pdu_data_valid        (pdu_data_valid),
        .pdu_data_ready        (pdu_data_ready),
        .pdu_data              (pdu_data),
        .pdu_data_last         (pdu_data_last),
        .ev_static_miss        (ev_static_miss),
        .ev_uncomp             (ev_uncomp),
        .ev_ir                 (ev_ir),
        .ev_ir_dyn             (ev_ir_dyn),
        .ev_uo0                (ev_uo0),
        .ev_uo1                (ev_uo1),
        .ev_uor2               (ev_uor2)
    );

    // ========================================================================
    // Back end
    // ========================================================================

    // Packer decisions and policy view
    logic                      field_start;
    logic                      decide_valid;
    logic [2:0]                decide_kind;
    logic [1:0]                decide_id;
    logic [11:0]               decide_bytes;
    logic                      head_valid;
    logic                      head_loaded;
    logic [11:0]               head_length;
    logic [12:0]               head_whole_size;
    logic [12:0]               head_reuse_size;
    logic [12:0]               head_split_min;
    logic                      head_reuse;
    logic                      head_flow_match;
    logic [1:0]                head_flow_id;
    logic                      rest_due;
    logic [1:0]                rest_due_id;
    logic                      rest_open;
    logic [1:0]                rest_oldest_id;
    logic                      middle_due;
    logic [1:0]                middle_due_id;
    logic                      middle_open;
    logic [1:0]                middle_oldest_id;
    logic                      middle_flow_match;
    logic                      id_free;
    logic [1:0]                id_free_id;
    logic [FRAG_IDS-1:0][11:0] rest_bytes;
    logic [FRAG_IDS-1:0][11:0] rest_end_size;
    logic [103:0]              header_bytes;

    // CRC-32 of split PDUs
    logic                      crc_word_valid;
    logic [31:0]               crc_word_data;
    logic [1:0]                crc_word_count;
    logic                      crc_word_last;
    logic                      crc_ready;
    logic                      crc_done;
    logic [31:0]               crc_value;
    logic                      crc_taken;

    // Fragment buffers
    logic                      split_valid;
    logic [1:0]                split_id;
    logic                      read_command_valid;
    logic [1:0]                read_command_id;
    logic [11:0]               read_command_bytes;
    logic [FRAG_IDS-1:0][1:0]  rest_lane;
    logic                      read_valid;
    logic                      read_ready;
    logic [31:0]               read_data;
    logic                      rest_begin;
    logic [1:0]                rest_begin_id;
    logic                      rest_word_valid;
    logic [31:0]               rest_word_data;
    logic [1:0]                rest_word_low;
    logic [1:0]                rest_word_high;
    logic                      rest_word_last;

    gse_encapsulator u_gse_encapsulator (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .test_enable       (scan_en),
        .pdu_desc_valid    (pdu_desc_valid),
        .pdu_desc_ready    (pdu_desc_ready),
        .pdu_desc_flow     (pdu_desc_flow),
        .pdu_desc_length   (pdu_desc_length),
        .pdu_desc_label    (pdu_desc_label),
        .pdu_desc_protocol (pdu_desc_protocol),
        .ctrl_rest_age     (ctrl_rest_age),
        .field_start       (field_start),
        .decide_valid      (decide_valid),
        .decide_kind       (decide_kind),
        .decide_id         (decide_id),
        .decide_bytes      (decide_bytes),
        .head_valid        (head_valid),
        .head_loaded       (head_loaded),
        .head_length       (head_length),
        .head_whole_size   (head_whole_size),
        .head_reuse_size   (head_reuse_size),
        .head_split_min    (head_split_min),
        .head_reuse        (head_reuse),
        .head_flow_match   (head_flow_match),
        .head_flow_id      (head_flow_id),
        .rest_due          (rest_due),
        .rest_due_id       (rest_due_id),
        .rest_open         (rest_open),
        .rest_oldest_id    (rest_oldest_id),
        .middle_due        (middle_due),
        .middle_due_id     (middle_due_id),
        .middle_open       (middle_open),
        .middle_oldest_id  (middle_oldest_id),
        .middle_flow_match (middle_flow_match),
        .id_free           (id_free),
        .id_free_id        (id_free_id),
        .rest_bytes        (rest_bytes),
        .rest_end_size     (rest_end_size),
        .header_bytes      (header_bytes),
        .crc_word_valid    (crc_word_valid),
        .crc_word_data     (crc_word_data),
        .crc_word_count    (crc_word_count),
        .crc_word_last     (crc_word_last),
        .crc_ready         (crc_ready),
        .crc_done          (crc_done),
        .crc_value         (crc_value),
        .crc_taken         (crc_taken),
        .ev_fragment       (ev_fragment),
        .status_rest_open  (status_rest_open),
        .status_open_ids   (status_open_ids)
    );

    frame_packer u_frame_packer (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .pdu_data_valid     (pdu_data_valid),
        .pdu_data_ready     (pdu_data_ready),
        .pdu_data           (pdu_data),
        .pdu_data_last      (pdu_data_last),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tkeep       (m_axis_tkeep),
        .m_axis_tlast       (m_axis_tlast),
        .dfl_valid          (dfl_valid),
        .dfl_ready          (dfl_ready),
        .dfl_bytes          (dfl_bytes),
        .field_start        (field_start),
        .decide_valid       (decide_valid),
        .decide_kind        (decide_kind),
        .decide_id          (decide_id),
        .decide_bytes       (decide_bytes),
        .head_valid         (head_valid),
        .head_loaded        (head_loaded),
        .head_length        (head_length),
        .head_whole_size    (head_whole_size),
        .head_reuse_size    (head_reuse_size),
        .head_split_min     (head_split_min),
        .head_reuse         (head_reuse),
        .head_flow_match    (head_flow_match),
        .head_flow_id       (head_flow_id),
        .rest_due           (rest_due),
        .rest_due_id        (rest_due_id),
        .rest_open          (rest_open),
        .rest_oldest_id     (rest_oldest_id),
        .middle_due         (middle_due),
        .middle_due_id      (middle_due_id),
        .middle_open        (middle_open),
        .middle_oldest_id   (middle_oldest_id),
        .middle_flow_match  (middle_flow_match),
        .id_free            (id_free),
        .id_free_id         (id_free_id),
        .rest_bytes         (rest_bytes),
        .rest_end_size      (rest_end_size),
        .header_bytes       (header_bytes),
        .crc_word_valid     (crc_word_valid),
        .crc_word_data      (crc_word_data),
        .crc_word_count     (crc_word_count),
        .crc_word_last      (crc_word_last),
        .crc_ready          (crc_ready),
        .split_valid        (split_valid),
        .split_id           (split_id),
        .read_command_valid (read_command_valid),
        .read_command_id    (read_command_id),
        .read_command_bytes (read_command_bytes),
        .rest_lane          (rest_lane),
        .read_valid         (read_valid),
        .read_ready         (read_ready),
        .read_data          (read_data),
        .rest_begin         (rest_begin),
        .rest_begin_id      (rest_begin_id),
        .rest_word_valid    (rest_word_valid),
        .rest_word_data     (rest_word_data),
        .rest_word_low      (rest_word_low),
        .rest_word_high     (rest_word_high),
        .rest_word_last     (rest_word_last),
        .ev_field           (ev_field),
        .ev_pad_bytes       (ev_pad_bytes)
    );

    fragment_store u_fragment_store (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .split_valid        (split_valid),
        .split_id           (split_id),
        .read_command_valid (read_command_valid),
        .read_command_id    (read_command_id),
        .read_command_bytes (read_command_bytes),
        .rest_lane          (rest_lane),
        .read_valid         (read_valid),
        .read_ready         (read_ready),
        .read_data          (read_data),
        .rest_begin         (rest_begin),
        .rest_begin_id      (rest_begin_id),
        .rest_word_valid    (rest_word_valid),
        .rest_word_data     (rest_word_data),
        .rest_word_low      (rest_word_low),
        .rest_word_high     (rest_word_high),
        .rest_word_last     (rest_word_last),
        .crc_done           (crc_done),
        .crc_value          (crc_value),
        .crc_taken          (crc_taken)
    );

`ifndef SYNTHESIS
    // ========================================================================
    // Assertions
    // ========================================================================

    // Checked from the first core reset on, since the state before it is random
    logic core_reset_seen;

    initial begin
        core_reset_seen = 1'b0;
    end

    always @(posedge core_clk) begin
        if (!core_reset_n)
            core_reset_seen <= 1'b1;
    end

    // No port accepts or offers a transfer while the core is in reset
    always @(posedge core_clk) begin
        if (core_reset_seen && !core_reset_n) begin
            assert (!s_axis_tready && !m_axis_tvalid && !dfl_ready)
            else $error("stream port active while the core is in reset");
        end
    end
`endif

endmodule

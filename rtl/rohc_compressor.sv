// ---------------------------------------------------------------------------
// rohc_compressor.sv : ROHC RTP compressor, context loop and PDU output
// ---------------------------------------------------------------------------
module rohc_compressor #(
    parameter int HOLD_DEPTH       = 32,
    parameter int PDU_DEPTH        = 16,
    parameter int DESCRIPTOR_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // configuration
    input  logic [1:0]  ctrl_repeat,
    input  logic [3:0]  ctrl_refresh_shift,
    input  logic [15:0] ts_stride0,
    input  logic [15:0] ts_stride1,
    input  logic [15:0] ts_stride2,
    input  logic [15:0] ts_stride3,

    // parsed beats and fields
    input  logic        parse_valid,
    output logic        parse_ready,
    input  logic [31:0] parse_data,
    input  logic [3:0]  parse_index,
    input  logic        parse_header_end,
    input  logic [7:0]  parse_flow,
    input  logic [11:0] parse_total_length,
    input  logic [7:0]  parse_tos,
    input  logic [15:0] parse_ip_id,
    input  logic        parse_df,
    input  logic [7:0]  parse_ttl,
    input  logic [31:0] parse_source,
    input  logic [31:0] parse_destination,
    input  logic [15:0] parse_udp_checksum,
    input  logic        parse_marker,
    input  logic [6:0]  parse_payload_type,
    input  logic [15:0] parse_sequence,
    input  logic [31:0] parse_timestamp,
    input  logic        parse_maybe_candidate,
    input  logic        parse_candidate,
    input  logic        parse_checksum_ok,

    // context store
    output logic        lookup_request,
    output logic [7:0]  lookup_flow,
    input  logic        lookup_ready,
    input  logic        lookup_data_valid,
    input  logic [63:0] static_word0,
    input  logic [63:0] static_word1,
    input  logic [63:0] static_word2,
    input  logic [31:0] dynamic_word0,
    input  logic [31:0] dynamic_word1,
    input  logic [31:0] dynamic_word2,
    input  logic        lookup_context_valid,
    input  logic        lookup_stride_hit,
    output logic        writeback_valid,
    output logic        writeback_set_valid,
    output logic [31:0] writeback_word0,
    output logic [31:0] writeback_word1,
    output logic [31:0] writeback_word2,
    output logic        release_valid,

    // PDU descriptor and data channels
    output logic        pdu_desc_valid,
    input  logic        pdu_desc_ready,
    output logic [7:0]  pdu_desc_flow,
    output logic [11:0] pdu_desc_length,
    output logic [47:0] pdu_desc_label,
    output logic [15:0] pdu_desc_protocol,
    output logic        pdu_data_valid,
    input  logic        pdu_data_ready,
    output logic [31:0] pdu_data,
    output logic        pdu_data_last,

    // events
    output logic        ev_static_miss,
    output logic        ev_uncomp,
    output logic        ev_ir,
    output logic        ev_ir_dyn,
    output logic        ev_uo0,
    output logic        ev_uo1,
    output logic        ev_uor2
);

    localparam logic [2:0] KIND_DROP = 3'd0;
    localparam logic [2:0] KIND_PASS = 3'd1;
    localparam logic [2:0] KIND_IR   = 3'd2;
    localparam logic [2:0] KIND_DYN  = 3'd3;
    localparam logic [2:0] KIND_UO0  = 3'd4;
    localparam logic [2:0] KIND_UO1  = 3'd5;
    localparam logic [2:0] KIND_UOR2 = 3'd6;

    localparam logic [1:0] STATE_IR = 2'd0;
    localparam logic [1:0] STATE_FO = 2'd1;
    localparam logic [1:0] STATE_SE = 2'd2;
    localparam logic [1:0] STATE_SO = 2'd3;

    localparam int DESCRIPTOR_BITS = $clog2(DESCRIPTOR_DEPTH) + 1;

    function automatic logic [31:0] network_value(input logic [31:0] lanes);
        return {lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]};
    endfunction

    // ========================================================================
    // Beat acceptance
    // ========================================================================

    logic hold_space;
    logic record_space;
    logic descriptor_space;
    logic accept;
    logic accept_end;
    logic accept_5;
    logic accept_7;
    logic accept_8;
    logic accept_9;

    // The context read goes out after beat 1, so beat 1 waits for the scoreboard.
    assign parse_ready = hold_space
                      && (parse_index != 4'd1 || lookup_ready)
                      && (!parse_header_end || (record_space && descriptor_space));

    assign accept     = parse_valid && parse_ready;
    assign accept_end = accept && parse_header_end;
    assign accept_5   = accept && parse_index == 4'd5;
    assign accept_7   = accept && parse_index == 4'd7;
    assign accept_8   = accept && parse_index == 4'd8;
    assign accept_9   = accept && parse_index == 4'd9;

    assign lookup_request = accept && parse_index == 4'd1;
    assign lookup_flow    = parse_flow;

    // ========================================================================
    // Strides as they act
    // ========================================================================

    logic [15:0] stride [4];

    assign stride[0] = ts_stride0 == 16'd0 ? 16'd1 : ts_stride0;
    assign stride[1] = ts_stride1 == 16'd0 ? 16'd1 : ts_stride1;
    assign stride[2] = ts_stride2 == 16'd0 ? 16'd1 : ts_stride2;
    assign stride[3] = ts_stride3 == 16'd0 ? 16'd1 : ts_stride3;

    // ========================================================================
    // Context capture, two edges after the read
    // ========================================================================

    logic        capture_clock;
    logic [63:0] context_static0;
    logic [63:0] context_static1;
    logic [63:0] context_static2;
    logic [15:0] context_sequence;
    logic [15:0] context_ip_id_offset;
    logic [31:0] context_timestamp;
    logic [7:0]  context_tos;
    logic [7:0]  context_ttl;
    logic [6:0]  context_payload_type;
    logic        context_df;
    logic        context_checksum_present;
    logic [1:0]  context_stride_index;
    logic [1:0]  context_state;
    logic [1:0]  context_repetitions;
    logic        context_valid;
    logic [15:0] context_divisor;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (lookup_data_valid),
        .test_enable (test_enable),
        .gated_clk   (capture_clock)
    );

    // Only the stride select sits behind the SRAM capture flops here.
    always_ff @(posedge capture_clock) begin
        context_static0          <= static_word0;
        context_static1          <= static_word1;
        context_static2          <= static_word2;
        context_sequence         <= dynamic_word0[31:16];
        context_ip_id_offset     <= dynamic_word0[15:0];
        context_timestamp        <= dynamic_word1;
        context_tos              <= dynamic_word2[31:24];
        context_ttl              <= dynamic_word2[23:16];
        context_payload_type     <= dynamic_word2[15:9];
        context_df               <= dynamic_word2[8];
        context_checksum_present <= dynamic_word2[7];
        context_stride_index     <= dynamic_word2[6:5];
        context_state            <= dynamic_word2[4:3];
        context_repetitions      <= dynamic_word2[2:1];
        context_valid            <= lookup_context_valid;
        context_divisor          <= stride[dynamic_word2[6:5]];
    end

    // Expected values of the next packet
    logic        context_ready;
    logic        expect_clock;
    logic [15:0] expect_sequence;
    logic [32:0] expect_timestamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_ready <= 1'b0;
        end else begin
            context_ready <= lookup_data_valid;
        end
    end

    clock_gate u_expect_gate (
        .clk         (clk),
        .enable      (context_ready),
        .test_enable (test_enable),
        .gated_clk   (expect_clock)
    );

    always_ff @(posedge expect_clock) begin
        expect_sequence  <= context_sequence + 16'd1;
        expect_timestamp <= {1'b0, context_timestamp} + {17'd0, context_divisor};
    end

    // ========================================================================
    // Comparisons, registered as the beats pass
    // ========================================================================

    logic        front_match;
    logic        fields_changed;
    logic        sequence_step_ok;
    logic [15:0] ip_id_offset;
    logic        refresh_hit;
    logic        ip_id_ok;
    logic        timestamp_step_ok;
    logic [3:0]  stride_match;
    logic [3:0]  refresh_shift;
    logic [15:0] refresh_mask;
    logic [31:0] timestamp_delta;

    always_comb begin
        if (ctrl_refresh_shift < 4'd4) begin
            refresh_shift = 4'd4;
        end else if (ctrl_refresh_shift > 4'd12) begin
            refresh_shift = 4'd12;
        end else begin
            refresh_shift = ctrl_refresh_shift;
        end
    end

    assign refresh_mask    = (16'd1 << refresh_shift) - 16'd1;
    assign timestamp_delta = parse_timestamp - context_timestamp;

    always_ff @(posedge clk) begin
        if (accept_5) begin
            front_match <= parse_source == context_static0[63:32]
                        && parse_destination == context_static0[31:0]
                        && network_value(parse_data) == context_static1[63:32];
        end
        if (accept_7) begin
            fields_changed   <= parse_tos != context_tos
                             || parse_ttl != context_ttl
                             || parse_payload_type != context_payload_type
                             || parse_df != context_df
                             || (parse_udp_checksum != 16'd0) != context_checksum_present;
            sequence_step_ok <= parse_sequence == expect_sequence;
            ip_id_offset     <= parse_ip_id - parse_sequence;
            refresh_hit      <= (parse_sequence & refresh_mask) == 16'd0;
        end
        if (accept_8) begin
            ip_id_ok          <= ip_id_offset == context_ip_id_offset;
            timestamp_step_ok <= parse_timestamp == expect_timestamp[31:0];
            for (int index = 0; index < 4; index++) begin
                stride_match[index] <= timestamp_delta == {16'd0, stride[index]};
            end
        end
    end

    // ========================================================================
    // Packet type choice, at beat 9
    // ========================================================================

    logic        static_match;
    logic        compressible;
    logic        valid_effective;
    logic        ir_trigger;
    logic        dyn_trigger;
    logic [1:0]  repeat_count;
    logic [2:0]  type_sent;
    logic [1:0]  state_next;
    logic [1:0]  repetitions_next;
    logic [1:0]  stride_index_next;
    logic [2:0]  crc3;
    logic [6:0]  crc7;

    assign static_match = front_match && network_value(parse_data) == context_static1[31:0];
    assign compressible = parse_candidate && parse_checksum_ok && static_match;

    // A stride write during the loop makes the packet one that read after it.
    assign valid_effective = context_valid && !lookup_stride_hit;
    assign ir_trigger      = !valid_effective || refresh_hit;
    assign dyn_trigger     = fields_changed || !sequence_step_ok || !ip_id_ok || !timestamp_step_ok;
    assign repeat_count    = ctrl_repeat == 2'd0 ? 2'd1 : ctrl_repeat;

    always_comb begin
        if (ir_trigger) begin
            type_sent        = KIND_IR;
            state_next       = STATE_IR;
            repetitions_next = repeat_count;
        end else if (dyn_trigger) begin
            type_sent        = KIND_DYN;
            state_next       = STATE_FO;
            repetitions_next = repeat_count;
        end else if (context_state == STATE_IR && context_repetitions != 2'd0) begin
            type_sent        = KIND_IR;
            state_next       = STATE_IR;
            repetitions_next = context_repetitions - 2'd1;
        end else if (context_state == STATE_FO && context_repetitions != 2'd0) begin
            type_sent        = KIND_DYN;
            state_next       = STATE_FO;
            repetitions_next = context_repetitions - 2'd1;
        end else if (context_state == STATE_IR || context_state == STATE_FO) begin
            type_sent        = KIND_UOR2;
            state_next       = STATE_SE;
            repetitions_next = repeat_count - 2'd1;
        end else if (context_state == STATE_SE && context_repetitions != 2'd0) begin
            type_sent        = KIND_UOR2;
            state_next       = STATE_SE;
            repetitions_next = context_repetitions - 2'd1;
        end else if (!parse_marker) begin
            type_sent        = KIND_UO0;
            state_next       = STATE_SO;
            repetitions_next = 2'd0;
        end else begin
            type_sent        = KIND_UO1;
            state_next       = STATE_SO;
            repetitions_next = 2'd0;
        end
    end

    always_comb begin
        stride_index_next = context_stride_index;
        if (type_sent == KIND_IR || type_sent == KIND_DYN) begin
            if (!valid_effective) begin
                stride_index_next = 2'd0;
            end else if (stride_match[0]) begin
                stride_index_next = 2'd0;
            end else if (stride_match[1]) begin
                stride_index_next = 2'd1;
            end else if (stride_match[2]) begin
                stride_index_next = 2'd2;
            end else if (stride_match[3]) begin
                stride_index_next = 2'd3;
            end
        end
    end

    // ========================================================================
    // Write-back, one cycle after beat 9
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
        end else begin
            writeback_valid <= accept_9 && compressible;
        end
    end

    // The parser holds every field but TOS through the write-back cycle,
    // because only beat 0 of the next packet can have arrived by then.
    logic [7:0] writeback_tos;
    logic [1:0] writeback_stride_index;
    logic [1:0] writeback_state;
    logic [1:0] writeback_repetitions;

    always_ff @(posedge clk) begin
        if (accept_9) begin
            writeback_set_valid    <= type_sent == KIND_IR;
            writeback_tos          <= parse_tos;
            writeback_stride_index <= stride_index_next;
            writeback_state        <= state_next;
            writeback_repetitions  <= repetitions_next;
        end
    end

    assign writeback_word0 = {parse_sequence, ip_id_offset};
    assign writeback_word1 = parse_timestamp;
    assign writeback_word2 = {writeback_tos, parse_ttl, parse_payload_type, parse_df, parse_udp_checksum != 16'd0,
                              writeback_stride_index, writeback_state, writeback_repetitions, 1'b0};

    // ========================================================================
    // Verdict, one cycle after the header end
    // ========================================================================

    logic        verdict;
    logic [7:0]  verdict_flow;
    logic [11:0] verdict_length;
    logic        verdict_compressible;
    logic        verdict_static_miss;
    logic [2:0]  verdict_type;
    logic [15:0] verdict_stride;
    logic        verdict_checksum_present;
    logic        verdict_wrap;
    logic [2:0]  verdict_kind;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict <= 1'b0;
        end else begin
            verdict <= accept_end;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_end) begin
            verdict_flow             <= parse_flow;
            verdict_length           <= parse_total_length;
            verdict_compressible     <= accept_9 && compressible;
            verdict_static_miss      <= accept_9 && parse_candidate && parse_checksum_ok && !static_match;
            verdict_type             <= type_sent;
            verdict_stride           <= stride[stride_index_next];
            verdict_checksum_present <= parse_udp_checksum != 16'd0;
            verdict_wrap             <= expect_timestamp[32];
        end
    end

    // The checksum of a long IPv4 header completes only with the header end.
    always_comb begin
        if (!parse_checksum_ok) begin
            verdict_kind = KIND_DROP;
        end else if (verdict_compressible) begin
            verdict_kind = verdict_type;
        end else begin
            verdict_kind = KIND_PASS;
        end
    end

    assign release_valid = verdict && !writeback_valid;

    // PDU length
    logic [1:0]  stride_bytes;
    logic [5:0]  header_bytes;
    logic [11:0] pdu_length;

    always_comb begin
        if (verdict_stride < 16'd128) begin
            stride_bytes = 2'd1;
        end else if (verdict_stride < 16'd16384) begin
            stride_bytes = 2'd2;
        end else begin
            stride_bytes = 2'd3;
        end
        case (verdict_type)
            KIND_IR:  header_bytes = 6'd40 + 6'(stride_bytes);
            KIND_DYN: header_bytes = 6'd22 + 6'(stride_bytes);
            KIND_UO0: header_bytes = verdict_checksum_present ? 6'd4 : 6'd2;
            KIND_UO1: header_bytes = verdict_checksum_present ? 6'd5 : 6'd3;
            default:  header_bytes = verdict_checksum_present ? 6'd6 : 6'd4;
        endcase
        header_bytes = header_bytes + 6'(verdict_flow[7]);
        if (verdict_kind >= KIND_IR) begin
            pdu_length = verdict_length + 12'(header_bytes) - 12'd40;
        end else begin
            pdu_length = verdict_length;
        end
    end

    // ========================================================================
    // Descriptor queue
    // ========================================================================

    logic                       descriptor_push;
    logic [83:0]                descriptor_entry;
    logic [DESCRIPTOR_BITS-1:0] descriptor_count;
    logic [15:0]                protocol;

    assign descriptor_push  = verdict && verdict_kind != KIND_DROP;
    assign descriptor_space = descriptor_count < DESCRIPTOR_BITS'(DESCRIPTOR_DEPTH);
    assign protocol         = verdict_kind >= KIND_IR ? context_static2[15:0] : 16'h0800;

    stream_fifo #(
        .WIDTH (84),
        .DEPTH (DESCRIPTOR_DEPTH)
    ) u_descriptor_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (descriptor_push),
        .push_data   ({verdict_flow, pdu_length, context_static2[63:16], protocol}),
        .pop_valid   (pdu_desc_valid),
        .pop_ready   (pdu_desc_ready),
        .pop_data    (descriptor_entry),
        .count       (descriptor_count)
    );

    assign {pdu_desc_flow, pdu_desc_length, pdu_desc_label, pdu_desc_protocol} = descriptor_entry;

    // ========================================================================
    // Header CRCs
    // ========================================================================

    logic       crc8_done;
    logic [7:0] crc8;

    rohc_crc u_crc (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_accept   (accept),
        .beat_index    (parse_index),
        .beat_data     (parse_data),
        .field_tos     (parse_tos),
        .field_ttl     (parse_ttl),
        .field_ip_id   (parse_ip_id),
        .field_df      (parse_df),
        .static_load   (context_ready),
        .static_word0  (context_static0),
        .static_word1  (context_static1),
        .crc3          (crc3),
        .crc7          (crc7),
        .header_start  (verdict && (verdict_kind == KIND_IR || verdict_kind == KIND_DYN)),
        .header_ir     (verdict_type == KIND_IR),
        .header_flow   (verdict_flow),
        .header_stride (verdict_stride),
        .crc8_done     (crc8_done),
        .crc8          (crc8)
    );

    // ========================================================================
    // Scaled timestamp
    // ========================================================================
    // A UO packet has TS = TS reference + stride, so TS_SCALED is
    // floor(TS reference / stride) + 1, or 0 where that sum wraps. The
    // division therefore starts from the context, before TS arrives.

    logic       divider_busy;
    logic       divider_done;
    logic [5:0] quotient_low;
    logic       scaled_waiting;
    logic [1:0] scaled_slot;
    logic       scaled_wrap;
    logic [1:0] record_newest;
    logic       scaled_now;
    logic       scaled_write;
    logic [1:0] scaled_write_slot;
    logic       scaled_write_wrap;

    ts_divider u_divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (context_ready && parse_maybe_candidate),
        .dividend     (context_timestamp),
        .divisor      (context_divisor),
        .busy         (divider_busy),
        .done         (divider_done),
        .quotient_low (quotient_low)
    );

    assign scaled_now        = verdict && (verdict_kind == KIND_UO1 || verdict_kind == KIND_UOR2);
    assign scaled_write      = (scaled_now && !divider_busy) || (scaled_waiting && divider_done);
    assign scaled_write_slot = scaled_waiting ? scaled_slot : record_newest;
    assign scaled_write_wrap = scaled_waiting ? scaled_wrap : verdict_wrap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_waiting <= 1'b0;
            scaled_slot    <= 2'd0;
            scaled_wrap    <= 1'b0;
        end else if (scaled_now && divider_busy) begin
            scaled_waiting <= 1'b1;
            scaled_slot    <= record_newest;
            scaled_wrap    <= verdict_wrap;
        end else if (divider_done) begin
            scaled_waiting <= 1'b0;
        end
    end

    // ========================================================================
    // Header build and payload splice
    // ========================================================================

    pdu_builder #(
        .HOLD_DEPTH (HOLD_DEPTH),
        .PDU_DEPTH  (PDU_DEPTH)
    ) u_builder (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .beat_write          (accept),
        .beat_data           (parse_data),
        .hold_space          (hold_space),
        .record_push         (accept_end),
        .record_space        (record_space),
        .record_newest       (record_newest),
        .record_flow         (parse_flow),
        .record_length       (parse_total_length),
        .record_tos          (parse_tos),
        .record_ttl          (parse_ttl),
        .record_ip_id        (parse_ip_id),
        .record_df           (parse_df),
        .record_udp_checksum (parse_udp_checksum),
        .record_marker       (parse_marker),
        .record_payload_type (parse_payload_type),
        .record_sequence     (parse_sequence),
        .record_timestamp    (parse_timestamp),
        .record_stride       (stride[stride_index_next]),
        .record_crc          (verdict_type == KIND_UOR2 ? {1'b0, crc7} : {5'd0, crc3}),
        .record_kind_write   (verdict),
        .record_kind         (verdict_kind),
        .record_crc_write    (crc8_done),
        .record_crc8         (crc8),
        .record_scaled_write (scaled_write),
        .record_scaled_slot  (scaled_write_slot),
        .record_scaled       (scaled_write_wrap ? 6'd0 : quotient_low + 6'd1),
        .pdu_data_valid      (pdu_data_valid),
        .pdu_data_ready      (pdu_data_ready),
        .pdu_data            (pdu_data),
        .pdu_data_last       (pdu_data_last)
    );

    // ========================================================================
    // Events
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_static_miss <= 1'b0;
            ev_uncomp      <= 1'b0;
            ev_ir          <= 1'b0;
            ev_ir_dyn      <= 1'b0;
            ev_uo0         <= 1'b0;
            ev_uo1         <= 1'b0;
            ev_uor2        <= 1'b0;
        end else begin
            ev_static_miss <= verdict && verdict_static_miss;
            ev_uncomp      <= verdict && verdict_kind == KIND_PASS;
            ev_ir          <= verdict && verdict_kind == KIND_IR;
            ev_ir_dyn      <= verdict && verdict_kind == KIND_DYN;
            ev_uo0         <= verdict && verdict_kind == KIND_UO0;
            ev_uo1         <= verdict && verdict_kind == KIND_UO1;
            ev_uor2        <= verdict && verdict_kind == KIND_UOR2;
        end
    end

endmodule

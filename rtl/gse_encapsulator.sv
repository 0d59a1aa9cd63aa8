// ---------------------------------------------------------------------------
// gse_encapsulator.sv : GSE header fields, fragment IDs and CRC-32
// ---------------------------------------------------------------------------
module gse_encapsulator
    import rohc_gse_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_enable,

    // PDU descriptors from the compressor
    input  logic                      pdu_desc_valid,
    output logic                      pdu_desc_ready,
    input  logic [7:0]                pdu_desc_flow,
    input  logic [11:0]               pdu_desc_length,
    input  logic [47:0]               pdu_desc_label,
    input  logic [15:0]               pdu_desc_protocol,

    input  logic [3:0]                ctrl_rest_age,

    // Field start and packet decisions from the packer
    input  logic                      field_start,
    input  logic                      decide_valid,
    input  logic [2:0]                decide_kind,
    input  logic [1:0]                decide_id,
    input  logic [11:0]               decide_bytes,

    // Policy view of the waiting PDU and the open rests
    output logic                      head_valid,
    output logic                      head_loaded,
    output logic [11:0]               head_length,
    output logic [12:0]               head_whole_size,
    output logic [12:0]               head_reuse_size,
    output logic [12:0]               head_split_min,
    output logic                      head_reuse,
    output logic                      head_flow_match,
    output logic [1:0]                head_flow_id,
    output logic                      rest_due,
    output logic [1:0]                rest_due_id,
    output logic                      rest_open,
    output logic [1:0]                rest_oldest_id,
    output logic                      middle_due,
    output logic [1:0]                middle_due_id,
    output logic                      middle_open,
    output logic [1:0]                middle_oldest_id,
    output logic                      middle_flow_match,
    output logic                      id_free,
    output logic [1:0]                id_free_id,
    output logic [FRAG_IDS-1:0][11:0] rest_bytes,
    output logic [FRAG_IDS-1:0][11:0] rest_end_size,

    // Header of the decided packet, byte 0 in bits 7:0
    output logic [103:0]              header_bytes,

    // CRC-32 of the PDU being split
    input  logic                      crc_word_valid,
    input  logic [31:0]               crc_word_data,
    input  logic [1:0]                crc_word_count,
    input  logic                      crc_word_last,
    output logic                      crc_ready,
    output logic                      crc_done,
    output logic [31:0]               crc_value,
    input  logic                      crc_taken,

    output logic                      ev_fragment,
    output logic                      status_rest_open,
    output logic [3:0]                status_open_ids
);

    localparam logic [2:0] KIND_PAD    = 3'd0;
    localparam logic [2:0] KIND_WHOLE  = 3'd1;
    localparam logic [2:0] KIND_REUSE  = 3'd2;
    localparam logic [2:0] KIND_START  = 3'd3;
    localparam logic [2:0] KIND_MIDDLE = 3'd4;
    localparam logic [2:0] KIND_END    = 3'd5;

    // -----------------------------------------------------------------------
    // Descriptor queue
    // -----------------------------------------------------------------------
    logic        next_valid;
    logic [7:0]  next_flow;
    logic [11:0] next_length;
    logic [47:0] next_label;
    logic [15:0] next_protocol;

    logic [7:0]  head_flow;
    logic [47:0] head_label;
    logic [15:0] head_protocol;
    logic [11:0] head_total;

    logic        desc_accept;
    logic        head_pop;
    logic        head_free;
    logic        head_load;
    logic        next_load;
    logic [7:0]  source_flow;
    logic [11:0] source_length;
    logic [47:0] source_label;
    logic [15:0] source_protocol;
    logic        next_clk;
    logic        head_clk;

    assign pdu_desc_ready = ~next_valid;
    assign desc_accept    = pdu_desc_valid & ~next_valid;
    assign head_pop       = decide_valid & ((decide_kind == KIND_WHOLE) | (decide_kind == KIND_REUSE) | (decide_kind == KIND_START));
    assign head_free      = ~head_valid | head_pop;
    assign head_load      = head_free & (next_valid | desc_accept);
    assign next_load      = desc_accept & ~head_free;

    assign source_flow     = next_valid ? next_flow     : pdu_desc_flow;
    assign source_length   = next_valid ? next_length   : pdu_desc_length;
    assign source_label    = next_valid ? next_label    : pdu_desc_label;
    assign source_protocol = next_valid ? next_protocol : pdu_desc_protocol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid  <= 1'b0;
            head_valid  <= 1'b0;
            head_loaded <= 1'b0;
        end else begin
            if (next_load) begin
                next_valid <= 1'b1;
            end else if (head_load) begin
                next_valid <= 1'b0;
            end
            if (head_load) begin
                head_valid <= 1'b1;
            end else if (head_pop) begin
                head_valid <= 1'b0;
            end
            head_loaded <= head_load;
        end
    end

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load),
        .test_enable (test_enable),
        .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
        next_label    <= pdu_desc_label;
        next_protocol <= pdu_desc_protocol;
    end

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_flow   <= '0;
            next_length <= '0;
        end else begin
            next_flow   <= pdu_desc_flow;
            next_length <= pdu_desc_length;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_label    <= source_label;
        head_protocol <= source_protocol;
    end

    // Sizes of the waiting PDU, ready one cycle ahead of the decision
    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_flow       <= '0;
            head_length     <= '0;
            head_total      <= '0;
            head_whole_size <= '0;
            head_reuse_size <= '0;
            head_split_min  <= '0;
        end else begin
            head_flow       <= source_flow;
            head_length     <= source_length;
            head_total      <= source_length + 12'd8;
            head_whole_size <= {1'b0, source_length} + 13'd10;
            head_reuse_size <= {1'b0, source_length} + 13'd4;
            // A split needs a field of 14 bytes and a rest of at most 2,048 bytes
            if (source_length >= 12'd2045) begin
                head_split_min <= {1'b0, source_length} - 13'd2031;
            end else begin
                head_split_min <= 13'd14;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Label reuse candidate
    // -----------------------------------------------------------------------
    logic        candidate_valid;
    logic [47:0] candidate_label;
    logic        candidate_load;
    logic        candidate_clk;

    assign candidate_load = head_pop;
    assign head_reuse     = candidate_valid & (candidate_label == head_label);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else if (candidate_load) begin
            candidate_valid <= 1'b1;
        end else if (field_start) begin
            candidate_valid <= 1'b0;
        end
    end

    clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (candidate_load),
        .test_enable (test_enable),
        .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
        candidate_label <= head_label;
    end

    // -----------------------------------------------------------------------
    // Fragment ID state
    // -----------------------------------------------------------------------
    logic [2:0]  packet_kind;
    logic [1:0]  packet_id;
    logic [11:0] packet_bytes;
    logic [11:0] packet_total;
    logic        packet_fresh;

    logic [FRAG_IDS-1:0]               id_open;
    logic [FRAG_IDS-1:0][7:0]          id_flow;
    logic [FRAG_IDS-1:0][3:0]          id_age;
    logic [FRAG_IDS*FRAG_IDS-1:0]      id_older;
    logic [FRAG_IDS-1:0]               due_mask;
    logic [FRAG_IDS-1:0]               match_mask;
    logic [FRAG_IDS-1:0]               middle_mask;
    logic [3:0]                        rest_age_limit;
    logic                              decide_start;
    logic                              decide_end;
    logic                              rest_update;
    logic [11:0]                       rest_next;

    assign rest_age_limit = (ctrl_rest_age == 4'd0) ? 4'd1 : ctrl_rest_age;
    assign decide_start   = decide_valid & (decide_kind == KIND_START);
    assign decide_end     = decide_valid & (decide_kind == KIND_END);

    // Rest lengths follow one cycle after a start or middle decision, from the
    // registered packet fields. A start fragment fills its field, and the
    // packer waits one more cycle after a middle fragment, so no decision
    // reads a rest length before its update.
    assign rest_update = packet_fresh & ((packet_kind == KIND_START) | (packet_kind == KIND_MIDDLE));
    assign rest_next   = (packet_kind == KIND_START)
                       ? packet_total - 12'd4 - packet_bytes
                       : rest_bytes[packet_id] - packet_bytes;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            id_open       <= '0;
            id_flow       <= '0;
            id_age        <= '0;
            id_older      <= '0;
            rest_bytes    <= '0;
            rest_end_size <= '0;
        end else begin
            for (int id = 0; id < FRAG_IDS; id++) begin
                if (field_start && (id_age[id] != 4'd15)) begin
                    id_age[id] <= id_age[id] + 4'd1;
                end
                if (decide_start && (decide_id == id[1:0])) begin
                    id_open[id]       <= 1'b1;
                    id_flow[id]       <= head_flow;
                    id_age[id]        <= 4'd0;
                    for (int other = 0; other < FRAG_IDS; other++) begin
                        id_older[FRAG_IDS*id + other] <= 1'b0;
                        if (other != id) begin
                            id_older[FRAG_IDS*other + id] <= 1'b1;
                        end
                    end
                end
                if (rest_update && (packet_id == id[1:0])) begin
                    rest_bytes[id]    <= rest_next;
                    rest_end_size[id] <= rest_next + 12'd3;
                end
                if (decide_end && (decide_id == id[1:0])) begin
                    id_open[id] <= 1'b0;
                end
            end
        end
    end

    // Oldest open rest within a mask, bit FRAG_IDS*i + j set when i is older than j
    function automatic logic [1:0] oldest_of(input logic [FRAG_IDS-1:0] mask,
                                             input logic [FRAG_IDS*FRAG_IDS-1:0] older);
        logic [1:0] result;
        logic       is_oldest;
        result = 2'd0;
        for (int id = FRAG_IDS - 1; id >= 0; id--) begin
            is_oldest = mask[id];
            for (int other = 0; other < FRAG_IDS; other++) begin
                if ((other != id) && mask[other] && !older[FRAG_IDS*id + other]) begin
                    is_oldest = 1'b0;
                end
            end
            if (is_oldest) begin
                result = id[1:0];
            end
        end
        return result;
    endfunction

    // A rest with one PDU byte left has no middle fragment, because the end
    // fragment keeps at least one PDU byte with the CRC-32
    always_comb begin
        for (int id = 0; id < FRAG_IDS; id++) begin
            due_mask[id]    = id_open[id] & (id_age[id] >= rest_age_limit);
            match_mask[id]  = id_open[id] & (id_flow[id] == head_flow);
            middle_mask[id] = id_open[id] & (rest_bytes[id] >= 12'd6);
        end
    end

    always_comb begin
        head_flow_id = 2'd0;
        id_free_id   = 2'd0;
        for (int id = FRAG_IDS - 1; id >= 0; id--) begin
            if (match_mask[id]) begin
                head_flow_id = id[1:0];
            end
            if (!id_open[id]) begin
                id_free_id = id[1:0];
            end
        end
    end

    assign head_flow_match = |match_mask;
    assign rest_due        = |due_mask;
    assign rest_due_id     = oldest_of(due_mask, id_older);
    assign rest_open       = |id_open;
    assign rest_oldest_id  = oldest_of(id_open, id_older);
    assign id_free         = ~&id_open;

    // Rests that can send a middle fragment
    assign middle_due        = |(due_mask & middle_mask);
    assign middle_due_id     = oldest_of(due_mask & middle_mask, id_older);
    assign middle_open       = |middle_mask;
    assign middle_oldest_id  = oldest_of(middle_mask, id_older);
    assign middle_flow_match = |(match_mask & middle_mask);

    // -----------------------------------------------------------------------
    // Header of the decided packet
    // -----------------------------------------------------------------------
    logic [15:0] packet_protocol;
    logic [47:0] packet_label;
    logic [11:0] gse_length;
    logic [7:0]  fixed_high;
    logic        packet_clk;

    clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (decide_valid),
        .test_enable (test_enable),
        .gated_clk   (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
        packet_protocol <= head_protocol;
        packet_label    <= head_label;
    end

    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_kind  <= KIND_PAD;
            packet_id    <= '0;
            packet_bytes <= '0;
            packet_total <= '0;
        end else begin
            packet_kind  <= decide_kind;
            packet_id    <= decide_id;
            packet_bytes <= decide_bytes;
            packet_total <= head_total;
        end
    end

    always_comb begin
        gse_length   = packet_bytes + 12'd1;
        fixed_high   = 8'b0011_0000;
        header_bytes = '0;
        case (packet_kind)
            KIND_WHOLE: begin
                gse_length = packet_bytes + 12'd8;
                fixed_high = 8'b1100_0000;
            end
            KIND_REUSE: begin
                gse_length = packet_bytes + 12'd2;
                fixed_high = 8'b1111_0000;
            end
            KIND_START: begin
                gse_length = packet_bytes + 12'd11;
                fixed_high = 8'b1000_0000;
            end
            KIND_END: begin
                fixed_high = 8'b0111_0000;
            end
            default: begin
            end
        endcase

        header_bytes[7:0]  = fixed_high | {4'd0, gse_length[11:8]};
        header_bytes[15:8] = gse_length[7:0];
        case (packet_kind)
            KIND_WHOLE, KIND_REUSE: begin
                header_bytes[23:16] = packet_protocol[15:8];
                header_bytes[31:24] = packet_protocol[7:0];
                for (int index = 0; index < 6; index++) begin
                    header_bytes[32 + 8*index +: 8] = packet_label[40 - 8*index +: 8];
                end
            end
            KIND_START: begin
                header_bytes[23:16] = {6'd0, packet_id};
                header_bytes[31:24] = {4'd0, packet_total[11:8]};
                header_bytes[39:32] = packet_total[7:0];
                header_bytes[47:40] = packet_protocol[15:8];
                header_bytes[55:48] = packet_protocol[7:0];
                for (int index = 0; index < 6; index++) begin
                    header_bytes[56 + 8*index +: 8] = packet_label[40 - 8*index +: 8];
                end
            end
            default: begin
                header_bytes[23:16] = {6'd0, packet_id};
            end
        endcase
    end

    // -----------------------------------------------------------------------
    // CRC-32 over total length, protocol type, label and PDU
    // -----------------------------------------------------------------------
    logic        split_pending;
    logic [79:0] split_prefix;
    logic        crc_idle;
    logic        crc_start;
    logic        prefix_clk;

    assign crc_start = split_pending & crc_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_pending <= 1'b0;
            ev_fragment   <= 1'b0;
            packet_fresh  <= 1'b0;
        end else begin
            packet_fresh <= decide_valid;
            if (decide_start) begin
                split_pending <= 1'b1;
            end else if (crc_start) begin
                split_pending <= 1'b0;
            end
            ev_fragment <= decide_start;
        end
    end

    // Held until the next split, which comes after this prefix is done
    clock_gate u_prefix_gate (
        .clk         (clk),
        .enable      (decide_start),
        .test_enable (test_enable),
        .gated_clk   (prefix_clk)
    );

    always_ff @(posedge prefix_clk) begin
        split_prefix <= {4'd0, head_total, head_protocol, head_label};
    end

    crc32_gse u_crc32 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (crc_start),
        .prefix      (split_prefix),
        .idle        (crc_idle),
        .ready       (crc_ready),
        .word_valid  (crc_word_valid),
        .word_data   (crc_word_data),
        .word_count  (crc_word_count),
        .word_last   (crc_word_last),
        .done        (crc_done),
        .value       (crc_value),
        .taken       (crc_taken)
    );

`ifndef SYNTHESIS
    // Checked from the first reset on, since the state before it is random
    logic reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_seen && rest_update) begin
            assert (!decide_valid && !field_start)
                else $error("decision in the cycle after a start or middle fragment");
        end
    end
`endif

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------
    assign status_rest_open = |id_open;

    always_comb begin
        status_open_ids = '0;
        status_open_ids[FRAG_IDS-1:0] = id_open;
    end

endmodule

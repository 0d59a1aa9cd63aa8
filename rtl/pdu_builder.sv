// ---------------------------------------------------------------------------
// pdu_builder.sv : ROHC header build, payload splice and PDU queue
// ---------------------------------------------------------------------------
module pdu_builder #(
    parameter int HOLD_DEPTH = 32,
    parameter int PDU_DEPTH  = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // normalized beats, every packet in order
    input  logic        beat_write,
    input  logic [31:0] beat_data,
    output logic        hold_space,

    // packet records, fields taken at the header end, CRC-3 or CRC-7 with the kind
    input  logic        record_push,
    output logic        record_space,
    output logic [1:0]  record_newest,
    input  logic [7:0]  record_flow,
    input  logic [11:0] record_length,
    input  logic [7:0]  record_tos,
    input  logic [7:0]  record_ttl,
    input  logic [15:0] record_ip_id,
    input  logic        record_df,
    input  logic [15:0] record_udp_checksum,
    input  logic        record_marker,
    input  logic [6:0]  record_payload_type,
    input  logic [15:0] record_sequence,
    input  logic [31:0] record_timestamp,
    input  logic [15:0] record_stride,
    input  logic [7:0]  record_crc,

    // later parts of the newest record, or of the one named by the slot
    input  logic        record_kind_write,
    input  logic [2:0]  record_kind,
    input  logic        record_crc_write,
    input  logic [7:0]  record_crc8,
    input  logic        record_scaled_write,
    input  logic [1:0]  record_scaled_slot,
    input  logic [5:0]  record_scaled,

    // PDU data channel
    output logic        pdu_data_valid,
    input  logic        pdu_data_ready,
    output logic [31:0] pdu_data,
    output logic        pdu_data_last
);

    localparam logic [2:0] KIND_DROP = 3'd0;
    localparam logic [2:0] KIND_IR   = 3'd2;
    localparam logic [2:0] KIND_DYN  = 3'd3;
    localparam logic [2:0] KIND_UO0  = 3'd4;
    localparam logic [2:0] KIND_UO1  = 3'd5;
    localparam logic [2:0] KIND_UOR2 = 3'd6;

    localparam logic [1:0] PHASE_IDLE    = 2'd0;
    localparam logic [1:0] PHASE_HEADER  = 2'd1;
    localparam logic [1:0] PHASE_PAYLOAD = 2'd2;
    localparam logic [1:0] PHASE_FLUSH   = 2'd3;

    localparam int HOLD_BITS = $clog2(HOLD_DEPTH);
    localparam int PDU_BITS  = $clog2(PDU_DEPTH) + 1;
    localparam int FIELD_BITS = 141;

    // A record is held from its header end until its last header word is
    // built. In a stream of 48-byte packets, three held records and the next
    // packet up to its header end need 36 words of the hold buffer, so with
    // three entries the hold buffer fills first.
    localparam int RECORD_DEPTH = 3;

    // ========================================================================
    // Record queue
    // ========================================================================

    logic [1:0]              write_slot;
    logic [1:0]              head_slot;
    logic [1:0]              record_count;
    logic [RECORD_DEPTH-1:0] kind_valid;
    logic [RECORD_DEPTH-1:0] crc_done;
    logic [RECORD_DEPTH-1:0] scaled_done;
    logic [2:0]              kind_store [RECORD_DEPTH];
    logic [7:0]              crc_store [RECORD_DEPTH];
    logic [5:0]              scaled_store [RECORD_DEPTH];
    logic [FIELD_BITS-1:0]   head_fields;
    logic                    pop;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return slot == 2'(RECORD_DEPTH - 1) ? 2'd0 : slot + 2'd1;
    endfunction

    assign record_space  = record_count != 2'(RECORD_DEPTH);
    assign record_newest = write_slot == 2'd0 ? 2'(RECORD_DEPTH - 1) : write_slot - 2'd1;

    register_rows #(
        .WIDTH (FIELD_BITS),
        .DEPTH (RECORD_DEPTH)
    ) u_records (
        .clk           (clk),
        .test_enable   (test_enable),
        .write_enable  (record_push),
        .write_address (write_slot),
        .write_data    ({record_flow, record_length, record_tos, record_ttl, record_ip_id, record_df,
                         record_udp_checksum, record_marker, record_payload_type, record_sequence,
                         record_timestamp, record_stride}),
        .read_address  (head_slot),
        .read_data     (head_fields)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot   <= 2'd0;
            head_slot    <= 2'd0;
            record_count <= 2'd0;
        end else begin
            if (record_push) begin
                write_slot <= next_slot(write_slot);
            end
            if (pop) begin
                head_slot <= next_slot(head_slot);
            end
            record_count <= record_count + 2'(record_push) - 2'(pop);
        end
    end

    // Kind, CRC and scaled timestamp arrive after the push
    for (genvar slot = 0; slot < RECORD_DEPTH; slot++) begin : g_slot
        logic kind_here;
        logic scaled_here;
        logic needs_crc;
        logic needs_scaled;

        assign kind_here    = record_kind_write && record_newest == 2'(slot);
        assign scaled_here  = record_scaled_write && record_scaled_slot == 2'(slot);
        assign needs_crc    = record_kind == KIND_IR || record_kind == KIND_DYN;
        assign needs_scaled = record_kind == KIND_UO1 || record_kind == KIND_UOR2;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                kind_valid[slot]  <= 1'b0;
                crc_done[slot]    <= 1'b0;
                scaled_done[slot] <= 1'b0;
            end else if (record_push && write_slot == 2'(slot)) begin
                kind_valid[slot]  <= 1'b0;
                crc_done[slot]    <= 1'b0;
                scaled_done[slot] <= 1'b0;
            end else begin
                if (kind_here) begin
                    kind_valid[slot] <= 1'b1;
                end
                if (kind_here) begin
                    crc_done[slot] <= !needs_crc;
                end else if (record_crc_write && record_newest == 2'(slot)) begin
                    crc_done[slot] <= 1'b1;
                end
                if (kind_here) begin
                    scaled_done[slot] <= !needs_scaled || scaled_here;
                end else if (scaled_here) begin
                    scaled_done[slot] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (kind_here) begin
                kind_store[slot] <= record_kind;
            end
            if (kind_here) begin
                crc_store[slot] <= record_crc;
            end else if (record_crc_write && record_newest == 2'(slot)) begin
                crc_store[slot] <= record_crc8;
            end
            if (scaled_here) begin
                scaled_store[slot] <= record_scaled;
            end
        end
    end

    // Head record fields
    logic [7:0]  head_flow;
    logic [11:0] head_length;
    logic [7:0]  head_tos;
    logic [7:0]  head_ttl;
    logic [15:0] head_ip_id;
    logic        head_df;
    logic [15:0] head_udp_checksum;
    logic        head_marker;
    logic [6:0]  head_payload_type;
    logic [15:0] head_sequence;
    logic [31:0] head_timestamp;
    logic [15:0] head_stride;
    logic [2:0]  head_kind;
    logic [7:0]  head_crc;
    logic [5:0]  head_scaled;
    logic        head_ready;

    assign {head_flow, head_length, head_tos, head_ttl, head_ip_id, head_df, head_udp_checksum, head_marker,
            head_payload_type, head_sequence, head_timestamp, head_stride} = head_fields;

    assign head_kind   = kind_store[head_slot];
    assign head_crc    = crc_store[head_slot];
    assign head_scaled = scaled_store[head_slot];
    assign head_ready  = record_count != 2'd0 && kind_valid[head_slot] && crc_done[head_slot]
                      && scaled_done[head_slot];

    // ========================================================================
    // Next packet, prepared from the head record
    // ========================================================================

    logic        head_compressed;
    logic [1:0]  stride_bytes;
    logic [5:0]  header_bytes;
    logic [9:0]  total_beats;
    logic        prep_ready;
    logic [2:0]  prep_kind;
    logic        prep_two_cid;
    logic [3:0]  prep_header_words;
    logic [2:0]  prep_header_last;
    logic [9:0]  prep_payload_beats;
    logic [2:0]  prep_payload_last;

    assign head_compressed = head_kind >= KIND_IR;
    assign total_beats     = 10'((head_length + 12'd3) >> 2);

    always_comb begin
        if (head_stride < 16'd128) begin
            stride_bytes = 2'd1;
        end else if (head_stride < 16'd16384) begin
            stride_bytes = 2'd2;
        end else begin
            stride_bytes = 2'd3;
        end
        case (head_kind)
            KIND_IR:   header_bytes = 6'd40 + 6'(stride_bytes);
            KIND_DYN:  header_bytes = 6'd22 + 6'(stride_bytes);
            KIND_UO0:  header_bytes = head_udp_checksum != 16'd0 ? 6'd4 : 6'd2;
            KIND_UO1:  header_bytes = head_udp_checksum != 16'd0 ? 6'd5 : 6'd3;
            default:   header_bytes = head_udp_checksum != 16'd0 ? 6'd6 : 6'd4;
        endcase
        header_bytes = header_bytes + 6'(head_flow[7]);
    end

    always_ff @(posedge clk) begin
        prep_kind          <= head_kind;
        prep_two_cid       <= head_flow[7];
        prep_header_words  <= head_compressed ? 4'((header_bytes + 6'd3) >> 2) : 4'd0;
        prep_header_last   <= header_bytes[1:0] == 2'd0 ? 3'd4 : {1'b0, header_bytes[1:0]};
        prep_payload_beats <= head_compressed ? total_beats - 10'd10 : total_beats;
        prep_payload_last  <= head_length[1:0] == 2'd0 ? 3'd4 : {1'b0, head_length[1:0]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_ready <= 1'b0;
        end else begin
            prep_ready <= head_ready && !pop;
        end
    end

    // ========================================================================
    // Hold buffer
    // ========================================================================

    logic [HOLD_BITS-1:0] hold_write_pointer;
    logic [HOLD_BITS-1:0] hold_read_pointer;
    logic [HOLD_BITS:0]   hold_count;
    logic [HOLD_BITS-1:0] read_address;
    logic                 read_ahead;
    logic [31:0]          hold_data;

    assign hold_space = hold_count != (HOLD_BITS + 1)'(HOLD_DEPTH);

    register_rows #(
        .WIDTH (32),
        .DEPTH (HOLD_DEPTH)
    ) u_hold (
        .clk           (clk),
        .test_enable   (test_enable),
        .write_enable  (beat_write),
        .write_address (hold_write_pointer),
        .write_data    (beat_data),
        .read_address  (read_address),
        .read_data     (hold_data)
    );

    // ========================================================================
    // Build state
    // ========================================================================

    logic [1:0]  phase;
    logic [2:0]  kind;
    logic        two_cid;
    logic [3:0]  header_words;
    logic [2:0]  header_last;
    logic [3:0]  word_index;
    logic [9:0]  payload_beats;
    logic [2:0]  payload_last;
    logic        record_held;
    logic [15:0] previous_upper;
    logic [7:0]  previous_top;
    logic [23:0] residue;
    logic [1:0]  residue_bytes;
    logic [PDU_BITS-1:0] pdu_count;
    logic        pdu_space;
    logic        last_word;
    logic        last_beat;
    logic        start_ok;

    // One place is kept for the word in the output register
    assign pdu_space = pdu_count < PDU_BITS'(PDU_DEPTH - 1);
    assign last_word = word_index == header_words - 4'd1;
    assign last_beat = payload_beats == 10'd1;
    assign start_ok  = prep_ready && !record_held;

    // ========================================================================
    // Header words
    // ========================================================================

    logic [7:0]  df_byte;
    logic [7:0]  marker_type;
    logic [7:0]  checksum_high;
    logic [7:0]  checksum_low;
    logic [7:0]  stride_first;
    logic [7:0]  stride_second;
    logic [7:0]  stride_third;
    logic [7:0]  uo0_first;
    logic [7:0]  uo1_first;
    logic [7:0]  uo1_second;
    logic [7:0]  uor2_first;
    logic [7:0]  uor2_second;
    logic [7:0]  uor2_third;
    logic [31:0] short_word;
    logic [31:0] header_word;

    assign df_byte       = {head_df, 7'h20};
    assign marker_type   = {head_marker, head_payload_type};
    assign checksum_high = head_udp_checksum[15:8];
    assign checksum_low  = head_udp_checksum[7:0];
    assign uo0_first     = {1'b0, head_sequence[3:0], head_crc[2:0]};
    assign uo1_first     = {2'b10, head_scaled};
    assign uo1_second    = {head_marker, head_sequence[3:0], head_crc[2:0]};
    assign uor2_first    = {3'b110, head_scaled[5:1]};
    assign uor2_second   = {head_scaled[0], head_marker, head_sequence[5:0]};
    assign uor2_third    = {1'b0, head_crc[6:0]};

    // TS stride as a self-describing variable-length value
    always_comb begin
        if (head_stride < 16'd128) begin
            stride_first  = head_stride[7:0];
            stride_second = 8'h00;
        end else if (head_stride < 16'd16384) begin
            stride_first  = {2'b10, head_stride[13:8]};
            stride_second = head_stride[7:0];
        end else begin
            stride_first  = 8'hC0;
            stride_second = head_stride[15:8];
        end
        stride_third = head_stride[7:0];
    end

    // Words with one CID byte, lane 0 in bits 7:0
    always_comb begin
        short_word = 32'd0;
        case (kind)
            KIND_IR: begin
                case (word_index)
                    4'd0:    short_word = {head_crc, 8'h01, head_flow, 8'hFD};
                    4'd1:    short_word = {hold_data[15:0], 8'h11, 8'h40};
                    4'd2:    short_word = {hold_data[15:0], previous_upper};
                    4'd3:    short_word = {hold_data[15:0], previous_upper};
                    4'd4:    short_word = {hold_data[15:0], previous_upper};
                    4'd5:    short_word = {head_ttl, head_tos, previous_upper};
                    4'd6:    short_word = {8'h00, df_byte, head_ip_id[7:0], head_ip_id[15:8]};
                    4'd7:    short_word = {marker_type, 8'h90, checksum_low, checksum_high};
                    4'd8:    short_word = {head_timestamp[23:16], head_timestamp[31:24], head_sequence[7:0],
                                           head_sequence[15:8]};
                    4'd9:    short_word = {8'h05, 8'h00, head_timestamp[7:0], head_timestamp[15:8]};
                    default: short_word = {8'h00, stride_third, stride_second, stride_first};
                endcase
            end
            KIND_DYN: begin
                case (word_index)
                    4'd0:    short_word = {head_crc, 8'h01, head_flow, 8'hF8};
                    4'd1:    short_word = {head_ip_id[7:0], head_ip_id[15:8], head_ttl, head_tos};
                    4'd2:    short_word = {checksum_low, checksum_high, 8'h00, df_byte};
                    4'd3:    short_word = {head_sequence[7:0], head_sequence[15:8], marker_type, 8'h90};
                    4'd4:    short_word = {head_timestamp[7:0], head_timestamp[15:8], head_timestamp[23:16],
                                           head_timestamp[31:24]};
                    4'd5:    short_word = {stride_second, stride_first, 8'h05, 8'h00};
                    default: short_word = {24'd0, stride_third};
                endcase
            end
            KIND_UO0: begin
                short_word = {checksum_low, checksum_high, head_flow, uo0_first};
            end
            KIND_UO1: begin
                if (word_index == 4'd0) begin
                    short_word = {checksum_high, uo1_second, head_flow, uo1_first};
                end else begin
                    short_word = {24'd0, checksum_low};
                end
            end
            default: begin
                if (word_index == 4'd0) begin
                    short_word = {uor2_third, uor2_second, head_flow, uor2_first};
                end else begin
                    short_word = {16'd0, checksum_low, checksum_high};
                end
            end
        endcase
    end

    // A second CID byte of 0x80 after the first byte moves the rest up one lane
    always_comb begin
        if (!two_cid) begin
            header_word = short_word;
        end else if (word_index == 4'd0) begin
            header_word = {short_word[23:8], 8'h80, short_word[7:0]};
        end else begin
            header_word = {short_word[23:0], previous_top};
        end
    end

    // ========================================================================
    // Chunk selection and byte packer
    // ========================================================================
    // A partial last header word goes in with the first payload beat, so a
    // compressed PDU takes no more cycles than its words.

    logic        step;
    logic        merge;
    logic        beat_available;
    logic        chunk_valid;
    logic [31:0] chunk_data;
    logic [2:0]  chunk_bytes;
    logic        chunk_final;
    logic [31:0] chunk_mask;
    logic [23:0] carry_data;
    logic [1:0]  carry_bytes;
    logic [23:0] carry_mask;
    logic [55:0] combined;
    logic [2:0]  total_bytes;
    logic        overflow;
    logic        out_valid;
    logic [31:0] out_word;
    logic        out_last;
    logic        finishing;
    logic        consume_beat;
    logic        header_free;

    assign beat_available = read_ahead ? hold_count > (HOLD_BITS + 1)'(10) : hold_count != '0;
    assign merge          = phase == PHASE_HEADER && last_word && payload_beats != 10'd0 && header_last != 3'd4
                         && beat_available;

    always_comb begin
        step         = 1'b0;
        chunk_valid  = 1'b0;
        chunk_data   = hold_data;
        chunk_bytes  = 3'd4;
        chunk_final  = 1'b0;
        consume_beat = 1'b0;
        case (phase)
            PHASE_HEADER: begin
                step         = pdu_space;
                chunk_valid  = pdu_space;
                consume_beat = pdu_space && merge;
                if (merge) begin
                    chunk_bytes = last_beat ? payload_last : 3'd4;
                    chunk_final = last_beat;
                end else begin
                    chunk_data  = header_word;
                    chunk_bytes = last_word ? header_last : 3'd4;
                    chunk_final = last_word && payload_beats == 10'd0;
                end
            end
            PHASE_PAYLOAD: begin
                step         = hold_count != '0 && (pdu_space || kind == KIND_DROP);
                chunk_valid  = step && kind != KIND_DROP;
                chunk_bytes  = last_beat ? payload_last : 3'd4;
                chunk_final  = last_beat;
                consume_beat = step;
            end
            PHASE_FLUSH: begin
                step = pdu_space;
            end
            default: begin
                step = 1'b0;
            end
        endcase
    end

    always_comb begin
        case (chunk_bytes)
            3'd1:    chunk_mask = 32'h0000_00FF;
            3'd2:    chunk_mask = 32'h0000_FFFF;
            3'd3:    chunk_mask = 32'h00FF_FFFF;
            default: chunk_mask = 32'hFFFF_FFFF;
        endcase
        case (header_last)
            3'd1:    carry_mask = 24'h00_00FF;
            3'd2:    carry_mask = 24'h00_FFFF;
            default: carry_mask = 24'hFF_FFFF;
        endcase
    end

    // The merged header bytes take the place of the residue, which is empty there
    assign carry_data  = merge ? header_word[23:0] & carry_mask : residue;
    assign carry_bytes = merge ? header_last[1:0] : residue_bytes;
    assign combined    = {32'd0, carry_data} | ({24'd0, chunk_data & chunk_mask} << {carry_bytes, 3'b000});
    assign total_bytes = {1'b0, carry_bytes} + chunk_bytes;
    assign overflow    = chunk_final && total_bytes > 3'd4;

    always_comb begin
        if (phase == PHASE_FLUSH) begin
            out_valid = step;
            out_word  = {8'd0, residue};
            out_last  = 1'b1;
        end else begin
            out_valid = chunk_valid && (total_bytes >= 3'd4 || chunk_final);
            out_word  = combined[31:0];
            out_last  = chunk_final && !overflow;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residue       <= 24'd0;
            residue_bytes <= 2'd0;
        end else if (phase == PHASE_FLUSH && step) begin
            residue       <= 24'd0;
            residue_bytes <= 2'd0;
        end else if (chunk_valid) begin
            if (chunk_final && !overflow) begin
                residue       <= 24'd0;
                residue_bytes <= 2'd0;
            end else if (total_bytes >= 3'd4) begin
                residue       <= combined[55:32];
                residue_bytes <= 2'(total_bytes - 3'd4);
            end else begin
                residue       <= combined[23:0];
                residue_bytes <= total_bytes[1:0];
            end
        end
    end

    // ========================================================================
    // Sequencing
    // ========================================================================
    // Beats 0 to 9 are released once the header no longer reads them: at
    // the first header word, or after beat 9 for an IR.

    logic header_done;

    assign header_done = phase == PHASE_HEADER && step && last_word;
    assign header_free = phase == PHASE_HEADER && step
                      && (kind == KIND_IR ? word_index == 4'd4 : word_index == 4'd0);
    assign pop         = header_done || (start_ok && finishing && prep_kind < KIND_IR)
                      || (start_ok && phase == PHASE_IDLE && prep_kind < KIND_IR);

    always_comb begin
        case (phase)
            PHASE_HEADER:  finishing = step && last_word && (merge ? last_beat : payload_beats == 10'd0) && !overflow;
            PHASE_PAYLOAD: finishing = step && last_beat && !overflow;
            PHASE_FLUSH:   finishing = step;
            default:       finishing = 1'b0;
        endcase
    end

    logic [1:0]           phase_next;
    logic [2:0]           kind_next;
    logic [3:0]           word_index_next;
    logic [9:0]           payload_beats_next;
    logic [HOLD_BITS-1:0] read_pointer_next;
    logic [3:0]           read_offset_next;
    logic [HOLD_BITS:0]   beats_released;

    assign beats_released    = (HOLD_BITS + 1)'(header_free ? 10 : 0) + (HOLD_BITS + 1)'(consume_beat);
    assign read_pointer_next = hold_read_pointer + beats_released[HOLD_BITS-1:0];

    always_comb begin
        phase_next         = phase;
        kind_next          = kind;
        word_index_next    = word_index;
        payload_beats_next = payload_beats;
        if (finishing) begin
            phase_next = PHASE_IDLE;
        end else if (header_done) begin
            phase_next = (merge ? !last_beat : payload_beats != 10'd0) ? PHASE_PAYLOAD : PHASE_FLUSH;
        end else if (phase == PHASE_PAYLOAD && step && last_beat) begin
            phase_next = PHASE_FLUSH;
        end
        if (phase == PHASE_HEADER && step) begin
            word_index_next = word_index + 4'd1;
        end
        if (consume_beat) begin
            payload_beats_next = payload_beats - 10'd1;
        end
        if ((phase == PHASE_IDLE || finishing) && start_ok) begin
            phase_next         = prep_header_words != 4'd0 ? PHASE_HEADER : PHASE_PAYLOAD;
            kind_next          = prep_kind;
            word_index_next    = 4'd0;
            payload_beats_next = prep_payload_beats;
        end
    end

    // Hold buffer address for the next cycle, so that the read mux starts
    // from a register. An IR reads its static chain from beats 3, 4, 5 and
    // 9, and a single header word merged with beat 10 reads ahead.
    always_comb begin
        read_offset_next = 4'd0;
        if (phase_next == PHASE_HEADER && kind_next == KIND_IR) begin
            case (word_index_next)
                4'd1:    read_offset_next = 4'd3;
                4'd2:    read_offset_next = 4'd4;
                4'd3:    read_offset_next = 4'd5;
                4'd4:    read_offset_next = 4'd9;
                default: read_offset_next = 4'd0;
            endcase
        end else if (phase_next == PHASE_HEADER && word_index_next == 4'd0) begin
            read_offset_next = 4'd10;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase              <= PHASE_IDLE;
            kind               <= KIND_DROP;
            two_cid            <= 1'b0;
            header_words       <= 4'd0;
            header_last        <= 3'd4;
            word_index         <= 4'd0;
            payload_beats      <= 10'd0;
            payload_last       <= 3'd4;
            record_held        <= 1'b0;
            hold_write_pointer <= '0;
            hold_read_pointer  <= '0;
            hold_count         <= '0;
            read_address       <= '0;
            read_ahead         <= 1'b0;
        end else begin
            phase              <= phase_next;
            kind               <= kind_next;
            word_index         <= word_index_next;
            payload_beats      <= payload_beats_next;
            hold_read_pointer  <= read_pointer_next;
            hold_count         <= hold_count + (HOLD_BITS + 1)'(beat_write) - beats_released;
            read_address       <= read_pointer_next + HOLD_BITS'(read_offset_next);
            read_ahead         <= read_offset_next == 4'd10;
            if (beat_write) begin
                hold_write_pointer <= hold_write_pointer + 1'b1;
            end
            if (header_done) begin
                record_held <= 1'b0;
            end

            // Next packet, taken in the cycle that ends the current one
            if ((phase == PHASE_IDLE || finishing) && start_ok) begin
                two_cid      <= prep_two_cid;
                header_words <= prep_header_words;
                header_last  <= prep_header_last;
                payload_last <= prep_payload_last;
                record_held  <= prep_kind >= KIND_IR;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase == PHASE_HEADER && step) begin
            previous_upper <= hold_data[31:16];
            previous_top   <= short_word[31:24];
        end
    end

    // ========================================================================
    // PDU queue
    // ========================================================================

    logic [32:0] pdu_entry;
    logic        push_valid;
    logic [32:0] push_entry;

    // Output register in front of the queue rows, which load from a wide fanout
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= out_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (out_valid) begin
            push_entry <= {out_last, out_word};
        end
    end

    stream_fifo #(
        .WIDTH (33),
        .DEPTH (PDU_DEPTH)
    ) u_pdu_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (push_valid),
        .push_data   (push_entry),
        .pop_valid   (pdu_data_valid),
        .pop_ready   (pdu_data_ready),
        .pop_data    (pdu_entry),
        .count       (pdu_count)
    );

    assign pdu_data      = pdu_entry[31:0];
    assign pdu_data_last = pdu_entry[32];

endmodule

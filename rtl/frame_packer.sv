// ---------------------------------------------------------------------------
// frame_packer.sv : BBFRAME data-field packer
// ---------------------------------------------------------------------------
module frame_packer
    import rohc_gse_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_enable,

    // PDU bytes from the compressor
    input  logic                      pdu_data_valid,
    output logic                      pdu_data_ready,
    input  logic [31:0]               pdu_data,
    input  logic                      pdu_data_last,

    // Egress and data-field requests
    output logic                      m_axis_tvalid,
    input  logic                      m_axis_tready,
    output logic [31:0]               m_axis_tdata,
    output logic [3:0]                m_axis_tkeep,
    output logic                      m_axis_tlast,
    input  logic                      dfl_valid,
    output logic                      dfl_ready,
    input  logic [12:0]               dfl_bytes,

    // Encapsulator
    output logic                      field_start,
    output logic                      decide_valid,
    output logic [2:0]                decide_kind,
    output logic [1:0]                decide_id,
    output logic [11:0]               decide_bytes,
    input  logic                      head_valid,
    input  logic                      head_loaded,
    input  logic [11:0]               head_length,
    input  logic [12:0]               head_whole_size,
    input  logic [12:0]               head_reuse_size,
    input  logic [12:0]               head_split_min,
    input  logic                      head_reuse,
    input  logic                      head_flow_match,
    input  logic [1:0]                head_flow_id,
    input  logic                      rest_due,
    input  logic [1:0]                rest_due_id,
    input  logic                      rest_open,
    input  logic [1:0]                rest_oldest_id,
    input  logic                      middle_due,
    input  logic [1:0]                middle_due_id,
    input  logic                      middle_open,
    input  logic [1:0]                middle_oldest_id,
    input  logic                      middle_flow_match,
    input  logic                      id_free,
    input  logic [1:0]                id_free_id,
    input  logic [FRAG_IDS-1:0][11:0] rest_bytes,
    input  logic [FRAG_IDS-1:0][11:0] rest_end_size,
    input  logic [103:0]              header_bytes,
    output logic                      crc_word_valid,
    output logic [31:0]               crc_word_data,
    output logic [1:0]                crc_word_count,
    output logic                      crc_word_last,
    input  logic                      crc_ready,

    // Fragment store
    output logic                      split_valid,
    output logic [1:0]                split_id,
    output logic                      read_command_valid,
    output logic [1:0]                read_command_id,
    output logic [11:0]               read_command_bytes,
    input  logic [FRAG_IDS-1:0][1:0]  rest_lane,
    input  logic                      read_valid,
    output logic                      read_ready,
    input  logic [31:0]               read_data,
    output logic                      rest_begin,
    output logic [1:0]                rest_begin_id,
    output logic                      rest_word_valid,
    output logic [31:0]               rest_word_data,
    output logic [1:0]                rest_word_low,
    output logic [1:0]                rest_word_high,
    output logic                      rest_word_last,

    output logic                      ev_field,
    output logic [2:0]                ev_pad_bytes
);

    localparam logic [2:0] KIND_PAD    = 3'd0;
    localparam logic [2:0] KIND_WHOLE  = 3'd1;
    localparam logic [2:0] KIND_REUSE  = 3'd2;
    localparam logic [2:0] KIND_START  = 3'd3;
    localparam logic [2:0] KIND_MIDDLE = 3'd4;
    localparam logic [2:0] KIND_END    = 3'd5;

    // -----------------------------------------------------------------------
    // Data-field requests
    // -----------------------------------------------------------------------
    logic        field_open;
    logic        field_accept;
    logic        port_fire;
    logic        port_last;
    logic [12:0] field_left;
    logic        deciding;
    logic        decide_commit;
    logic [12:0] field_left_next;

    assign field_accept = dfl_valid & dfl_ready & (dfl_bytes != 13'd0);
    assign port_fire    = m_axis_tvalid & m_axis_tready;
    assign port_last    = port_fire & m_axis_tlast;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_open  <= 1'b0;
            dfl_ready   <= 1'b0;
            field_start <= 1'b0;
            field_left  <= '0;
            deciding    <= 1'b0;
        end else begin
            if (field_accept) begin
                field_open <= 1'b1;
            end else if (port_last) begin
                field_open <= 1'b0;
            end
            dfl_ready   <= ~field_accept & ~(field_open & ~port_last);
            field_start <= field_accept;
            if (field_accept) begin
                field_left <= dfl_bytes;
                deciding   <= 1'b1;
            end else if (decide_commit) begin
                field_left <= field_left_next;
                deciding   <= (field_left_next != 13'd0);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Policy inputs, registered one cycle ahead of the decision
    // -----------------------------------------------------------------------
    logic                      settle_stale;
    logic                      state_changed;
    logic                      middle_fresh;
    logic                      space_short;
    logic                      settled_lt4;
    logic                      settled_fit_whole;
    logic                      settled_fit_reuse;
    logic                      settled_exact_whole;
    logic                      settled_exact_reuse;
    logic                      settled_split_ok;
    logic [12:0]               settled_left_whole;
    logic [12:0]               settled_left_reuse;
    logic [12:0]               settled_start_bytes;
    logic [FRAG_IDS-1:0]       settled_end_fit;
    logic [FRAG_IDS-1:0]       settled_end_exact;
    logic [FRAG_IDS-1:0][12:0] settled_left_end;
    logic [FRAG_IDS-1:0][11:0] settled_middle_bytes;
    logic [FRAG_IDS-1:0][2:0]  settled_left_middle;
    logic [FRAG_IDS-1:0][11:0] settled_rest_bytes;
    logic                      settled_head_valid;
    logic [11:0]               settled_head_length;
    logic                      settled_reuse;
    logic                      settled_flow_match;
    logic                      settled_flow_ready;
    logic [1:0]                settled_flow_id;
    logic                      settled_due;
    logic [1:0]                settled_due_id;
    logic                      settled_open;
    logic                      settled_ready;
    logic [1:0]                settled_oldest_id;
    logic                      settled_free;
    logic [1:0]                settled_free_id;

    // A middle fragment's rest length is updated one cycle after the
    // decision, so the inputs are sampled once more before the next one
    assign state_changed = decide_commit | field_accept | field_start | middle_fresh;

    // Below 8 bytes no end fragment fits, and a rest needs two PDU bytes
    // for a middle fragment
    assign space_short = (field_left < 13'd8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_stale         <= 1'b1;
            settled_lt4          <= 1'b0;
            settled_fit_whole    <= 1'b0;
            settled_fit_reuse    <= 1'b0;
            settled_exact_whole  <= 1'b0;
            settled_exact_reuse  <= 1'b0;
            settled_split_ok     <= 1'b0;
            settled_left_whole   <= '0;
            settled_left_reuse   <= '0;
            settled_start_bytes  <= '0;
            settled_end_fit      <= '0;
            settled_end_exact    <= '0;
            settled_left_end     <= '0;
            settled_middle_bytes <= '0;
            settled_left_middle  <= '0;
            settled_rest_bytes   <= '0;
            settled_head_valid   <= 1'b0;
            settled_head_length  <= '0;
            settled_reuse        <= 1'b0;
            settled_flow_match   <= 1'b0;
            settled_flow_ready   <= 1'b0;
            settled_flow_id      <= '0;
            settled_due          <= 1'b0;
            settled_due_id       <= '0;
            settled_open         <= 1'b0;
            settled_ready        <= 1'b0;
            settled_oldest_id    <= '0;
            settled_free         <= 1'b0;
            settled_free_id      <= '0;
        end else begin
            settle_stale         <= state_changed;
            settled_lt4          <= (field_left < 13'd4);
            settled_fit_whole    <= (head_whole_size <= field_left);
            settled_fit_reuse    <= (head_reuse_size <= field_left);
            settled_exact_whole  <= (head_whole_size == field_left);
            settled_exact_reuse  <= (head_reuse_size == field_left);
            settled_split_ok     <= (head_split_min <= field_left);
            settled_left_whole   <= field_left - head_whole_size;
            settled_left_reuse   <= field_left - head_reuse_size;
            settled_start_bytes  <= field_left - 13'd13;
            for (int id = 0; id < FRAG_IDS; id++) begin
                settled_end_fit[id]   <= ({1'b0, rest_end_size[id]} <= field_left);
                settled_end_exact[id] <= ({1'b0, rest_end_size[id]} == field_left);
                settled_left_end[id]  <= field_left - {1'b0, rest_end_size[id]};

                // Middle fragment, at most every PDU byte but one
                if (14'(rest_bytes[id]) <= 14'(field_left) + 14'd2) begin
                    settled_middle_bytes[id] <= rest_bytes[id] - 12'd5;
                    settled_left_middle[id]  <= 3'(field_left + 13'd2 - {1'b0, rest_bytes[id]});
                end else begin
                    settled_middle_bytes[id] <= 12'(field_left - 13'd3);
                    settled_left_middle[id]  <= 3'd0;
                end
            end
            settled_rest_bytes   <= rest_bytes;
            settled_head_valid   <= head_valid;
            settled_head_length  <= head_length;
            settled_reuse        <= head_reuse;
            settled_flow_match   <= head_flow_match;
            settled_flow_ready   <= ~space_short | middle_flow_match;
            settled_flow_id      <= head_flow_id;
            settled_due          <= space_short ? middle_due : rest_due;
            settled_due_id       <= space_short ? middle_due_id : rest_due_id;
            settled_open         <= rest_open;
            settled_ready        <= space_short ? middle_open : rest_open;
            settled_oldest_id    <= space_short ? middle_oldest_id : rest_oldest_id;
            settled_free         <= id_free;
            settled_free_id      <= id_free_id;
        end
    end

    // -----------------------------------------------------------------------
    // Decision
    // -----------------------------------------------------------------------
    logic        pending_valid;
    logic [2:0]  pending_kind;
    logic [1:0]  pending_id;
    logic [12:0] pending_bytes;
    logic [1:0]  pending_lane;
    logic        pending_last;
    logic [11:0] pending_length;

    logic        job_active;
    logic        job_near_end;
    logic        assembler_quiet;
    logic        decide_ready;
    logic        resume;
    logic [1:0]  resume_id;
    logic [2:0]  choice_kind;
    logic [1:0]  choice_id;
    logic [12:0] choice_bytes;
    logic        choice_last;

    always_comb begin
        resume      = 1'b0;
        resume_id   = settled_oldest_id;
        choice_kind = KIND_PAD;
        choice_id   = settled_free_id;
        if (settled_lt4) begin
            choice_kind = KIND_PAD;
        end else if (settled_due) begin
            resume    = 1'b1;
            resume_id = settled_due_id;
        end else if (settled_head_valid) begin
            if (settled_flow_match && settled_flow_ready) begin
                resume    = 1'b1;
                resume_id = settled_flow_id;
            end else if (settled_flow_match) begin
                resume = settled_ready;
            end else if (settled_reuse && settled_fit_reuse) begin
                choice_kind = KIND_REUSE;
            end else if (!settled_reuse && settled_fit_whole) begin
                choice_kind = KIND_WHOLE;
            end else if (settled_free && settled_split_ok) begin
                choice_kind = KIND_START;
            end else if (settled_ready) begin
                resume = 1'b1;
            end
        end else if (settled_ready) begin
            resume = 1'b1;
        end

        if (resume) begin
            choice_id = resume_id;
            if (settled_end_fit[resume_id]) begin
                choice_kind = KIND_END;
            end else begin
                choice_kind = KIND_MIDDLE;
            end
        end
    end

    always_comb begin
        choice_bytes    = field_left;
        field_left_next = '0;
        choice_last     = 1'b1;
        case (choice_kind)
            KIND_WHOLE: begin
                choice_bytes    = {1'b0, settled_head_length};
                field_left_next = settled_left_whole;
                choice_last     = settled_exact_whole;
            end
            KIND_REUSE: begin
                choice_bytes    = {1'b0, settled_head_length};
                field_left_next = settled_left_reuse;
                choice_last     = settled_exact_reuse;
            end
            KIND_START: begin
                choice_bytes = settled_start_bytes;
            end
            KIND_MIDDLE: begin
                choice_bytes    = {1'b0, settled_middle_bytes[choice_id]};
                field_left_next = {10'd0, settled_left_middle[choice_id]};
                choice_last     = (settled_left_middle[choice_id] == 3'd0);
            end
            KIND_END: begin
                choice_bytes    = {1'b0, settled_rest_bytes[choice_id]};
                field_left_next = settled_left_end[choice_id];
                choice_last     = settled_end_exact[choice_id];
            end
            default: begin
            end
        endcase
    end

    // With nothing waiting, padding is held off before it is decided, because
    // a padded field blocks every PDU that arrives during it and the
    // compressor buffers far less than one field of ingress. A field that
    // carries packets is closed after the short hold, an empty one waits longer.
    localparam int FILL_HOLD_CYCLES = 32;
    localparam int IDLE_HOLD_CYCLES = 1024;

    logic        field_used;
    logic        nothing_waiting;
    logic        hold_counting;
    logic        hold_done;
    logic [10:0] hold_count;

    assign assembler_quiet = ~job_active | job_near_end;
    assign decide_ready    = deciding & ~settle_stale & ~head_loaded & ~pending_valid;
    assign nothing_waiting = ~settled_lt4 & ~settled_head_valid & ~settled_open;
    assign hold_counting   = decide_ready & (choice_kind == KIND_PAD) & nothing_waiting & assembler_quiet;
    assign hold_done       = field_used ? (hold_count >= 11'(FILL_HOLD_CYCLES - 1))
                                        : (hold_count >= 11'(IDLE_HOLD_CYCLES - 1));
    assign decide_commit   = decide_ready & ((choice_kind != KIND_PAD)
                                             | (assembler_quiet & (~nothing_waiting | hold_done)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_fresh <= 1'b0;
        end else begin
            middle_fresh <= decide_commit & (choice_kind == KIND_MIDDLE);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= '0;
            field_used <= 1'b0;
        end else begin
            if (hold_counting && !decide_commit) begin
                hold_count <= hold_count + 11'd1;
            end else begin
                hold_count <= '0;
            end
            if (field_accept) begin
                field_used <= 1'b0;
            end else if (decide_commit && (choice_kind != KIND_PAD)) begin
                field_used <= 1'b1;
            end
        end
    end

    assign decide_valid       = decide_commit;
    assign decide_kind        = choice_kind;
    assign decide_id          = choice_id;
    assign decide_bytes       = choice_bytes[11:0];
    assign split_valid        = decide_commit & (choice_kind == KIND_START);
    assign split_id           = choice_id;
    assign read_command_valid = decide_commit & ((choice_kind == KIND_MIDDLE) | (choice_kind == KIND_END));
    assign read_command_id    = choice_id;
    assign read_command_bytes = choice_bytes[11:0];

    logic job_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid  <= 1'b0;
            pending_kind   <= KIND_PAD;
            pending_id     <= '0;
            pending_bytes  <= '0;
            pending_lane   <= '0;
            pending_last   <= 1'b0;
            pending_length <= '0;
        end else begin
            if (decide_commit) begin
                pending_valid  <= 1'b1;
                pending_kind   <= choice_kind;
                pending_id     <= choice_id;
                pending_bytes  <= choice_bytes;
                pending_last   <= choice_last;
                pending_length <= settled_head_length;
                if ((choice_kind == KIND_MIDDLE) || (choice_kind == KIND_END)) begin
                    pending_lane <= rest_lane[choice_id];
                end else begin
                    pending_lane <= 2'd0;
                end
            end else if (job_load) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // PDU word queue
    // -----------------------------------------------------------------------
    wire  [31:0] channel_data [2];
    wire  [1:0]  channel_last;
    logic        channel_write;
    logic        channel_read;
    logic [1:0]  channel_count;
    logic        channel_valid;
    logic [31:0] channel_head;
    logic        channel_push;
    logic        channel_pop;
    logic [1:0]  channel_count_next;

    assign channel_push       = pdu_data_valid & pdu_data_ready;
    assign channel_valid      = (channel_count != 2'd0);
    assign channel_head       = channel_data[channel_read];
    assign channel_count_next = channel_count + {1'b0, channel_push} - {1'b0, channel_pop};

    for (genvar slot = 0; slot < 2; slot++) begin : g_channel
        logic        entry_clk;
        logic [31:0] entry_data;
        logic        entry_last;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (channel_push & (channel_write == 1'(slot))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= pdu_data;
            entry_last <= pdu_data_last;
        end

        assign channel_data[slot] = entry_data;
        assign channel_last[slot] = entry_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_write  <= 1'b0;
            channel_read   <= 1'b0;
            channel_count  <= '0;
            pdu_data_ready <= 1'b0;
        end else begin
            if (channel_push) begin
                channel_write <= ~channel_write;
            end
            if (channel_pop) begin
                channel_read <= ~channel_read;
            end
            channel_count  <= channel_count_next;
            pdu_data_ready <= (channel_count_next != 2'd2);
        end
    end

    // -----------------------------------------------------------------------
    // Rest word queue
    // -----------------------------------------------------------------------
    // The fragment store is placed in the east bands, so its valid and this
    // ready are both registers and the assembler sees only local flops.
    wire  [31:0] resumed_data [2];
    logic        resumed_write;
    logic        resumed_read;
    logic [1:0]  resumed_count;
    logic        resumed_valid;
    logic [31:0] resumed_head;
    logic        resumed_push;
    logic        resumed_pop;
    logic [1:0]  resumed_count_next;

    assign resumed_push       = read_valid & read_ready;
    assign resumed_valid      = (resumed_count != 2'd0);
    assign resumed_head       = resumed_data[resumed_read];
    assign resumed_count_next = resumed_count + {1'b0, resumed_push} - {1'b0, resumed_pop};

    for (genvar slot = 0; slot < 2; slot++) begin : g_resumed
        logic        entry_clk;
        logic [31:0] entry_data;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (resumed_push & (resumed_write == 1'(slot))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= read_data;
        end

        assign resumed_data[slot] = entry_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resumed_write <= 1'b0;
            resumed_read  <= 1'b0;
            resumed_count <= '0;
            read_ready    <= 1'b0;
        end else begin
            if (resumed_push) begin
                resumed_write <= ~resumed_write;
            end
            if (resumed_pop) begin
                resumed_read <= ~resumed_read;
            end
            resumed_count <= resumed_count_next;
            read_ready    <= (resumed_count_next != 2'd2);
        end
    end

    // -----------------------------------------------------------------------
    // Packet assembler
    // -----------------------------------------------------------------------
    // Header bytes first, then body words rotated by a per-packet amount, so
    // that each chunk holds four packet bytes until the packet ends.
    logic              job_from_channel;
    logic              job_from_read;
    logic              job_start;
    logic              job_pad;
    logic              job_field_last;
    logic [12:0]       job_left;
    logic [3:0]        job_header_left;
    logic [1:0]        job_lead;
    logic [9:0]        job_words;
    logic              job_keep_last;
    logic [3:0][2:0]   job_select;
    logic [1:0]        job_split_id;
    logic [11:0]       job_pdu_length;
    logic [11:0]       job_start_bytes;
    logic [103:0]      header_shift;
    logic [31:0]       word_hold;

    logic [3:0]        load_header_length;
    logic [12:0]       load_total;
    logic signed [5:0] load_offset;
    logic [1:0]        load_lead;
    logic [2:0]        load_rotate;
    logic [9:0]        load_words;

    logic              chunk_accept;
    logic              chunk_fire;
    logic              job_finish;
    logic              need_word;
    logic              word_available;
    logic [31:0]       word_data;
    logic              word_pop;
    logic              word_peek;
    logic [31:0]       chunk_build;
    logic [2:0]        chunk_build_count;

    logic        drain_active;
    logic        drain_first;
    logic [1:0]  drain_low;
    logic [1:0]  drain_high;
    logic [9:0]  drain_words;
    logic        drain_pop;
    logic        drain_last;
    logic        start_finish;
    logic [9:0]  start_pdu_words;
    logic        crc_open;

    always_comb begin
        case (pending_kind)
            KIND_WHOLE:  load_header_length = 4'd10;
            KIND_REUSE:  load_header_length = 4'd4;
            KIND_START:  load_header_length = 4'd13;
            KIND_MIDDLE: load_header_length = 4'd3;
            KIND_END:    load_header_length = 4'd3;
            default:     load_header_length = 4'd0;
        endcase
    end

    assign load_total  = pending_bytes + {9'd0, load_header_length};
    assign load_offset = $signed({4'd0, pending_lane}) + 6'sd3 - $signed({2'd0, load_header_length});
    assign load_lead   = (load_offset < 0) ? 2'((-load_offset + 6'sd3) >>> 2) : 2'd0;
    assign load_rotate = {1'b0, 2'(pending_lane - load_header_length[1:0] - 2'd1)} + 3'd1;
    assign load_words  = 10'(({11'd0, pending_lane} + pending_bytes + 13'd3) >> 2);

    assign job_near_end = (job_left <= 13'd8);
    assign job_finish   = chunk_fire & (job_left <= 13'd4);
    assign job_load     = pending_valid & (~job_active | job_finish);

    // Source word for this chunk
    assign need_word      = job_active & ~job_pad & (job_lead == 2'd0) & (job_words != 10'd0);
    assign word_data      = job_from_channel ? channel_head : resumed_head;
    assign word_available = job_from_channel
                          ? (channel_valid & ~drain_active & (~job_start | crc_open))
                          : resumed_valid;
    assign chunk_fire     = job_active & chunk_accept & (~need_word | word_available);
    assign word_peek      = job_keep_last & (job_words == 10'd1);
    assign word_pop       = chunk_fire & need_word & ~word_peek;

    logic [2:0] lane_select;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_select = job_select[lane];
            if (job_pad) begin
                chunk_build[8*lane +: 8] = 8'd0;
            end else if (4'(lane) < job_header_left) begin
                chunk_build[8*lane +: 8] = header_shift[8*lane +: 8];
            end else if (lane_select[2]) begin
                chunk_build[8*lane +: 8] = word_data[8*lane_select[1:0] +: 8];
            end else begin
                chunk_build[8*lane +: 8] = word_hold[8*lane_select[1:0] +: 8];
            end
        end
        if (job_left >= 13'd4) begin
            chunk_build_count = 3'd4;
        end else begin
            chunk_build_count = job_left[2:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active       <= 1'b0;
            job_from_channel <= 1'b0;
            job_from_read    <= 1'b0;
            job_start        <= 1'b0;
            job_pad          <= 1'b0;
            job_field_last   <= 1'b0;
            job_left         <= '0;
            job_header_left  <= '0;
            job_lead         <= '0;
            job_words        <= '0;
            job_keep_last    <= 1'b0;
            job_select       <= '0;
            job_split_id     <= '0;
            job_pdu_length   <= '0;
            job_start_bytes  <= '0;
        end else begin
            if (job_load) begin
                job_active       <= 1'b1;
                job_from_channel <= (pending_kind == KIND_WHOLE) | (pending_kind == KIND_REUSE) | (pending_kind == KIND_START);
                job_from_read    <= (pending_kind == KIND_MIDDLE) | (pending_kind == KIND_END);
                job_start        <= (pending_kind == KIND_START);
                job_pad          <= (pending_kind == KIND_PAD);
                job_field_last   <= pending_last;
                job_left         <= load_total;
                job_header_left  <= load_header_length;
                job_lead         <= load_lead;
                job_words        <= (pending_kind == KIND_PAD) ? 10'd0 : load_words;
                job_keep_last    <= (pending_kind == KIND_START) & (pending_bytes[1:0] != 2'd0);
                for (int lane = 0; lane < 4; lane++) begin
                    job_select[lane] <= load_rotate + 3'(lane);
                end
                job_split_id     <= pending_id;
                job_pdu_length   <= pending_length;
                job_start_bytes  <= pending_bytes[11:0];
            end else if (chunk_fire) begin
                if (job_finish) begin
                    job_active <= 1'b0;
                end
                job_left <= job_left - 13'd4;
                if (job_header_left > 4'd4) begin
                    job_header_left <= job_header_left - 4'd4;
                end else begin
                    job_header_left <= 4'd0;
                end
                if (job_lead != 2'd0) begin
                    job_lead <= job_lead - 2'd1;
                end else if (job_words != 10'd0) begin
                    job_words <= job_words - 10'd1;
                end
            end
        end
    end

    // Header and previous-word registers
    logic header_clk;
    logic hold_clk;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (job_load | chunk_fire),
        .test_enable (test_enable),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        if (job_load) begin
            header_shift <= header_bytes;
        end else begin
            header_shift <= {32'd0, header_shift[103:32]};
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (chunk_fire & need_word),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        word_hold <= word_data;
    end

    // Chunk queue towards the staging register
    // The queue ready is registered, so egress back-pressure never reaches the
    // assembler, the PDU queue or the read queue in the same cycle.
    logic [31:0] chunk_data;
    logic [2:0]  chunk_count;
    logic        chunk_last;
    logic        chunk_pad;
    logic        chunk_valid;
    logic        chunk_pop;
    logic        gear_accept;
    logic [1:0]  chunk_fill;
    logic [1:0]  chunk_fill_next;
    logic        chunk_write;
    logic        chunk_read;
    wire  [36:0] chunk_entry [2];
    logic [36:0] chunk_push_entry;

    assign chunk_push_entry = {job_pad, job_field_last & (job_left <= 13'd4), chunk_build_count, chunk_build};
    assign chunk_valid      = (chunk_fill != 2'd0);
    assign chunk_pop        = gear_accept;
    assign chunk_fill_next  = chunk_fill + {1'b0, chunk_fire} - {1'b0, chunk_pop};
    assign {chunk_pad, chunk_last, chunk_count, chunk_data} = chunk_entry[chunk_read];

    for (genvar slot = 0; slot < 2; slot++) begin : g_chunk
        logic        entry_clk;
        logic [36:0] entry_value;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (chunk_fire & (chunk_write == 1'(slot))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_value <= chunk_push_entry;
        end

        assign chunk_entry[slot] = entry_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_fill   <= '0;
            chunk_write  <= 1'b0;
            chunk_read   <= 1'b0;
            chunk_accept <= 1'b0;
        end else begin
            chunk_fill   <= chunk_fill_next;
            chunk_accept <= (chunk_fill_next != 2'd2);
            if (chunk_fire) begin
                chunk_write <= ~chunk_write;
            end
            if (chunk_pop) begin
                chunk_read <= ~chunk_read;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Rest drain and CRC feed
    // -----------------------------------------------------------------------
    assign start_finish    = job_finish & job_start;
    assign start_pdu_words = 10'((job_pdu_length + 12'd3) >> 2) - 10'(job_start_bytes >> 2);
    assign drain_pop       = drain_active & channel_valid;
    assign drain_last      = (drain_words == 10'd1);
    assign channel_pop     = (word_pop & job_from_channel) | drain_pop;
    assign resumed_pop     = word_pop & job_from_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_first  <= 1'b0;
            drain_low    <= '0;
            drain_high   <= '0;
            drain_words  <= '0;
        end else begin
            if (start_finish) begin
                drain_active <= 1'b1;
                drain_first  <= 1'b1;
                drain_low    <= job_start_bytes[1:0];
                drain_high   <= 2'(job_pdu_length - 12'd1);
                drain_words  <= start_pdu_words;
            end else if (drain_pop) begin
                drain_first <= 1'b0;
                drain_words <= drain_words - 10'd1;
                if (drain_last) begin
                    drain_active <= 1'b0;
                end
            end
        end
    end

    assign rest_begin      = start_finish;
    assign rest_begin_id   = job_split_id;
    assign rest_word_valid = drain_pop;
    assign rest_word_data  = channel_head;
    assign rest_word_low   = drain_first ? drain_low : 2'd0;
    assign rest_word_high  = drain_last ? drain_high : 2'd3;
    assign rest_word_last  = drain_last;

    // The CRC sees each word of a split PDU once, the shared word from the drain
    assign crc_word_valid = drain_pop | (word_pop & job_start);
    assign crc_word_data  = channel_head;
    assign crc_word_count = (drain_pop & drain_last) ? drain_high : 2'd3;
    assign crc_word_last  = drain_pop & drain_last;

    // The CRC-32 is placed with the encapsulator, so its ready is registered
    // here. The CRC takes words from its last prefix cycle on, which makes
    // this register rise with the data phase. It falls with the last word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_open <= 1'b0;
        end else begin
            crc_open <= crc_ready & ~crc_word_last;
        end
    end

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

    // The PDU length and the word marked last must agree
    always @(posedge clk) begin
        if (reset_seen && channel_pop) begin
            assert (channel_last[channel_read] == (drain_pop ? drain_last : (~job_start & (job_words == 10'd1))))
                else $error("PDU word count differs from the descriptor length");
        end
    end

    // The drain does not wait for the CRC-32. Its start fragment took a word in
    // the CRC's data phase, and only the drain's own last word ends that phase.
    always @(posedge clk) begin
        if (reset_seen && crc_word_valid) begin
            assert (crc_ready)
                else $error("word sent while the CRC-32 takes none");
        end
    end
`endif

    // -----------------------------------------------------------------------
    // Staging register
    // -----------------------------------------------------------------------
    // Offset loop: every byte lane keeps its own registered distance to the
    // write pointer, so the rotator select does not fan out from one flop.
    logic [7:0][7:0] stage;
    logic [7:0]      stage_pad;
    logic [2:0]      write_pointer;
    logic            read_half;
    logic [1:0]      half_full;
    logic [1:0]      half_last;
    logic [1:0][3:0] half_keep;
    logic [7:0][2:0] lane_distance;
    logic [2:0]      write_end;
    logic [2:0]      last_position;
    logic [2:0]      write_pointer_next;
    logic [3:0]      last_keep;
    logic            slice_ready;
    logic            out_fire;
    logic [7:0]      byte_write;
    logic [7:0][7:0] byte_data;
    logic            stage_clk;

    assign out_fire      = half_full[read_half] & slice_ready;
    assign gear_accept   = chunk_valid & ((write_pointer[2] == read_half) | out_fire);
    assign write_end     = write_pointer + chunk_count;
    assign last_position = write_end - 3'd1;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            last_keep[lane] = (2'(lane) <= last_position[1:0]);
        end
    end

    always_comb begin
        if (chunk_last && (write_end[1:0] != 2'd0)) begin
            write_pointer_next = {~write_end[2], 2'b00};
        end else begin
            write_pointer_next = write_end;
        end
    end

    byte_rotator u_rotator (
        .word_data     (chunk_data),
        .word_count    (chunk_count),
        .lane_distance (lane_distance),
        .byte_write    (byte_write),
        .byte_data     (byte_data)
    );

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (gear_accept),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        for (int position = 0; position < 8; position++) begin
            if (byte_write[position]) begin
                stage[position]     <= byte_data[position];
                stage_pad[position] <= chunk_pad;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_half     <= 1'b0;
            half_full     <= '0;
            half_last     <= '0;
            half_keep     <= '0;
            for (int position = 0; position < 8; position++) begin
                lane_distance[position] <= 3'(position);
            end
        end else begin
            if (out_fire) begin
                half_full[read_half] <= 1'b0;
                read_half            <= ~read_half;
            end
            if (gear_accept) begin
                write_pointer <= write_pointer_next;
                for (int position = 0; position < 8; position++) begin
                    lane_distance[position] <= 3'(position) - write_pointer_next;
                end
                if ({1'b0, write_pointer[1:0]} + chunk_count >= 3'd4) begin
                    half_full[write_pointer[2]] <= 1'b1;
                    half_last[write_pointer[2]] <= 1'b0;
                    half_keep[write_pointer[2]] <= 4'b1111;
                end
                if (chunk_last) begin
                    half_full[last_position[2]] <= 1'b1;
                    half_last[last_position[2]] <= 1'b1;
                    half_keep[last_position[2]] <= last_keep;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Egress register slice
    // -----------------------------------------------------------------------
    logic        skid_valid;
    logic [31:0] skid_data;
    logic [3:0]  skid_keep;
    logic        skid_last;
    logic [3:0]  skid_pad;
    logic [3:0]  out_pad;
    logic [31:0] half_data;
    logic [3:0]  half_pad;
    logic        port_take;
    logic        out_load;
    logic        skid_load;
    logic        out_clk;
    logic        skid_clk;
    logic [3:0]  pad_sent;
    logic [2:0]  pad_count;

    assign half_data   = read_half ? stage[7:4] : stage[3:0];
    assign half_pad    = read_half ? stage_pad[7:4] : stage_pad[3:0];
    assign slice_ready = ~skid_valid;
    assign port_take   = ~m_axis_tvalid | m_axis_tready;
    assign out_load    = port_take & (skid_valid | out_fire);
    assign skid_load   = ~port_take & out_fire;

    assign pad_sent  = out_pad & m_axis_tkeep;
    assign pad_count = {2'd0, pad_sent[0]} + {2'd0, pad_sent[1]} + {2'd0, pad_sent[2]} + {2'd0, pad_sent[3]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid    <= 1'b0;
            ev_field      <= 1'b0;
            ev_pad_bytes  <= '0;
        end else begin
            if (port_take) begin
                m_axis_tvalid <= skid_valid | out_fire;
                skid_valid    <= 1'b0;
            end else if (out_fire) begin
                skid_valid <= 1'b1;
            end
            ev_field     <= port_last;
            ev_pad_bytes <= port_fire ? pad_count : 3'd0;
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= '0;
            m_axis_tkeep <= '0;
            m_axis_tlast <= 1'b0;
            out_pad      <= '0;
        end else if (skid_valid) begin
            m_axis_tdata <= skid_data;
            m_axis_tkeep <= skid_keep;
            m_axis_tlast <= skid_last;
            out_pad      <= skid_pad;
        end else begin
            m_axis_tdata <= half_data;
            m_axis_tkeep <= half_keep[read_half];
            m_axis_tlast <= half_last[read_half];
            out_pad      <= half_pad;
        end
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= half_data;
        skid_keep <= half_keep[read_half];
        skid_last <= half_last[read_half];
        skid_pad  <= half_pad;
    end

endmodule

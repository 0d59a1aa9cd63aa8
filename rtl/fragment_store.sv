// ---------------------------------------------------------------------------
// fragment_store.sv : fragment buffers with rest writer and reader
// ---------------------------------------------------------------------------
module fragment_store
    import rohc_gse_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,

    // Commands from the packer decision
    input  logic                     split_valid,
    input  logic [1:0]               split_id,
    input  logic                     read_command_valid,
    input  logic [1:0]               read_command_id,
    input  logic [11:0]              read_command_bytes,
    output logic [FRAG_IDS-1:0][1:0] rest_lane,

    // Words of resumed rests, in command order
    output logic                     read_valid,
    input  logic                     read_ready,
    output logic [31:0]              read_data,

    // Rest bytes from the packer
    input  logic                     rest_begin,
    input  logic [1:0]               rest_begin_id,
    input  logic                     rest_word_valid,
    input  logic [31:0]              rest_word_data,
    input  logic [1:0]               rest_word_low,
    input  logic [1:0]               rest_word_high,
    input  logic                     rest_word_last,

    // CRC-32 appended to every rest
    input  logic                     crc_done,
    input  logic [31:0]              crc_value,
    output logic                     crc_taken
);

    localparam int READ_DEPTH = 4;

    // -----------------------------------------------------------------------
    // Commands
    // -----------------------------------------------------------------------
    logic                     split_pending;
    logic [1:0]               split_pending_id;
    logic                     command_pending;
    logic [1:0]               command_id;
    logic [11:0]              command_bytes;

    logic [FRAG_IDS-1:0]      rest_generation;
    logic [FRAG_IDS-1:0][11:0] read_pointer;
    logic [11:0]              command_start;
    logic [11:0]              command_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_pending    <= 1'b0;
            split_pending_id <= '0;
            command_pending  <= 1'b0;
            command_id       <= '0;
            command_bytes    <= '0;
        end else begin
            split_pending    <= split_valid;
            split_pending_id <= split_id;
            command_pending  <= read_command_valid;
            command_id       <= read_command_id;
            command_bytes    <= read_command_bytes;
        end
    end

    assign command_start = read_pointer[command_id];
    assign command_end   = command_start + command_bytes - 12'd1;

    // Each split starts a new generation of its buffer, so that a stale read
    // of the previous rest can never pass the permission check.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest_generation <= '0;
            read_pointer    <= '0;
        end else begin
            for (int id = 0; id < FRAG_IDS; id++) begin
                if (split_pending && (split_pending_id == id[1:0])) begin
                    rest_generation[id] <= ~rest_generation[id];
                    read_pointer[id]    <= '0;
                end
                if (command_pending && (command_id == id[1:0])) begin
                    read_pointer[id] <= command_end + 12'd1;
                end
            end
        end
    end

    for (genvar id = 0; id < FRAG_IDS; id++) begin : g_lane
        assign rest_lane[id] = read_pointer[id][1:0];
    end

    // -----------------------------------------------------------------------
    // Read jobs
    // -----------------------------------------------------------------------
    logic [1:0]  job_valid;
    logic [1:0]  job_id [2];
    logic [1:0]  job_generation;
    logic [8:0]  job_address [2];
    logic [8:0]  job_last [2];
    logic        job_head;
    logic        job_push;
    logic        job_pop;

    logic        writer_active;
    logic [1:0]  writer_id;
    logic        writer_generation;
    logic [9:0]  writer_count;
    logic [FRAG_IDS-1:0] written_generation;

    logic        issue_permit;
    logic        issue;
    logic [2:0]  reserved;
    logic        read_pop;
    logic [1:0]  head_id;
    logic        head_generation;
    logic [8:0]  head_address;

    assign job_push        = command_pending;
    assign head_id         = job_id[job_head];
    assign head_generation = job_generation[job_head];
    assign head_address    = job_address[job_head];

    // A rest being written is read only below the words already written
    assign issue_permit = (written_generation[head_id] == head_generation)
                        | (writer_active & (writer_id == head_id) & (writer_generation == head_generation)
                           & ({1'b0, head_address} < writer_count));
    // A word that leaves the queue frees its place for a read in the same
    // cycle, so that a resumed rest is read at one word per cycle.
    assign issue        = job_valid[job_head] & issue_permit & ((reserved < 3'(READ_DEPTH)) | read_pop);
    assign job_pop      = issue & (head_address == job_last[job_head]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid      <= '0;
            job_head       <= 1'b0;
            job_id[0]      <= '0;
            job_id[1]      <= '0;
            job_generation <= '0;
            job_address[0] <= '0;
            job_address[1] <= '0;
            job_last[0]    <= '0;
            job_last[1]    <= '0;
        end else begin
            if (job_push) begin
                job_valid[job_head ^ job_valid[job_head]] <= 1'b1;
                job_id[job_head ^ job_valid[job_head]]          <= command_id;
                job_generation[job_head ^ job_valid[job_head]]  <= rest_generation[command_id];
                job_address[job_head ^ job_valid[job_head]]     <= command_start[10:2];
                job_last[job_head ^ job_valid[job_head]]        <= command_end[10:2];
            end
            if (issue) begin
                job_address[job_head] <= head_address + 9'd1;
            end
            if (job_pop) begin
                job_valid[job_head] <= 1'b0;
                job_head            <= ~job_head;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Buffers
    // -----------------------------------------------------------------------
    logic [FRAG_IDS-1:0]      read_enable;
    logic [FRAG_IDS-1:0][8:0] read_address;
    logic [FRAG_IDS-1:0][31:0] buffer_data;
    logic [FRAG_IDS-1:0]      write_enable;
    logic [8:0]               write_address;
    logic [31:0]              write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable  <= '0;
            read_address <= '0;
        end else begin
            for (int id = 0; id < FRAG_IDS; id++) begin
                read_enable[id] <= issue & (head_id == id[1:0]);
                if (issue && (head_id == id[1:0])) begin
                    read_address[id] <= head_address;
                end
            end
        end
    end

    sram_tp_512x32 u_fragment_0 (
        .clk           (clk),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[0]),
        .read_data     (buffer_data[0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address),
        .write_data    (write_data)
    );

    sram_tp_512x32 u_fragment_1 (
        .clk           (clk),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[1]),
        .read_data     (buffer_data[1]),
        .write_enable  (write_enable[1]),
        .write_address (write_address),
        .write_data    (write_data)
    );

    if (FRAG_IDS > 2) begin : g_fragment_2
        sram_tp_512x32 u_fragment_2 (
            .clk           (clk),
            .read_enable   (read_enable[2]),
            .read_address  (read_address[2]),
            .read_data     (buffer_data[2]),
            .write_enable  (write_enable[2]),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end

    if (FRAG_IDS > 3) begin : g_fragment_3
        sram_tp_512x32 u_fragment_3 (
            .clk           (clk),
            .read_enable   (read_enable[3]),
            .read_address  (read_address[3]),
            .read_data     (buffer_data[3]),
            .write_enable  (write_enable[3]),
            .write_address (write_address),
            .write_data    (write_data)
        );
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

    // The macro has no collision logic, so a read must trail the write
    always @(posedge clk) begin
        for (int id = 0; id < FRAG_IDS; id++) begin
            if (reset_seen && read_enable[id] && write_enable[id]) begin
                assert (read_address[id] < write_address)
                    else $error("fragment buffer %0d read at word %0d does not trail write at word %0d",
                                id, read_address[id], write_address);
            end
        end
    end
`endif

    // -----------------------------------------------------------------------
    // Read return and output queue
    // -----------------------------------------------------------------------
    logic [2:0]  return_valid;
    logic [1:0]  return_id [3];
    logic [31:0] return_data;

    wire  [31:0] queue_data [READ_DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        queue_push;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= '0;
            return_id[0] <= '0;
            return_id[1] <= '0;
            return_id[2] <= '0;
        end else begin
            return_valid <= {return_valid[1:0], issue};
            return_id[0] <= head_id;
            return_id[1] <= return_id[0];
            return_id[2] <= return_id[1];
        end
    end

    // Read mux behind the capture registers of the wrappers
    assign return_data      = buffer_data[return_id[2]];
    assign queue_push       = return_valid[2];
    assign read_data        = queue_data[queue_read];
    assign read_pop         = read_valid & read_ready;
    assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, read_pop};

    for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : g_queue
        logic        entry_clk;
        logic [31:0] entry_data;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (queue_push & (queue_write == 2'(entry))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= return_data;
        end

        assign queue_data[entry] = entry_data;
    end

    // Valid leaves a register and ready arrives from one, because the packer
    // loop is placed in the central column, far from this bank.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
            read_valid  <= 1'b0;
            reserved    <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (read_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count_next;
            read_valid  <= (queue_count_next != 3'd0);
            reserved    <= reserved + {2'd0, issue} - {2'd0, read_pop};
        end
    end

    // -----------------------------------------------------------------------
    // Rest writer
    // -----------------------------------------------------------------------
    typedef enum logic [1:0] {
        WRITER_DATA,
        WRITER_CRC,
        WRITER_FLUSH,
        WRITER_CLOSE
    } writer_state_t;

    writer_state_t writer_state;
    logic [7:0][7:0] gather;
    logic [7:0][7:0] gather_next;
    logic [2:0]  gather_pointer;
    logic [2:0]  gather_pointer_next;
    logic        chunk_valid;
    logic [31:0] chunk_data;
    logic [1:0]  chunk_low;
    logic [2:0]  chunk_count;
    logic        half_complete;
    logic        write_load;
    logic [31:0] write_load_data;
    logic        gather_clk;
    logic        write_clk;
    logic [2:0]  distance;
    logic [1:0]  source_lane;

    assign crc_taken   = writer_active & (writer_state == WRITER_CRC) & crc_done;
    assign chunk_valid = writer_active & (((writer_state == WRITER_DATA) & rest_word_valid) | crc_taken);
    assign chunk_data  = crc_taken ? {crc_value[7:0], crc_value[15:8], crc_value[23:16], crc_value[31:24]} : rest_word_data;
    assign chunk_low   = crc_taken ? 2'd0 : rest_word_low;
    assign chunk_count = crc_taken ? 3'd4 : ({1'b0, rest_word_high} - {1'b0, rest_word_low} + 3'd1);

    // Append the chunk at the gather pointer
    always_comb begin
        gather_next = gather;
        for (int position = 0; position < 8; position++) begin
            distance = 3'(position) - gather_pointer;
            source_lane = distance[1:0] + chunk_low;
            if (distance < chunk_count) begin
                gather_next[position] = chunk_data[8*source_lane +: 8];
            end
        end
    end

    assign gather_pointer_next = gather_pointer + chunk_count;
    assign half_complete       = chunk_valid & ({1'b0, gather_pointer[1:0]} + chunk_count >= 3'd4);
    assign write_load          = half_complete | (writer_active & (writer_state == WRITER_FLUSH));
    assign write_load_data     = (writer_state == WRITER_FLUSH)
                               ? (gather_pointer[2] ? gather[7:4] : gather[3:0])
                               : (gather_pointer[2] ? gather_next[7:4] : gather_next[3:0]);

    clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (chunk_valid),
        .test_enable (test_enable),
        .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
        gather <= gather_next;
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data <= write_load_data;
    end

`ifndef SYNTHESIS
    // One rest is written at a time, since the PDU words arrive in order
    always @(posedge clk) begin
        if (reset_seen && rest_begin) begin
            assert (!writer_active)
                else $error("rest %0d begins while rest %0d is still written", rest_begin_id, writer_id);
        end
    end
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_active      <= 1'b0;
            writer_state       <= WRITER_DATA;
            writer_id          <= '0;
            writer_generation  <= 1'b0;
            writer_count       <= '0;
            written_generation <= '0;
            gather_pointer     <= '0;
            write_enable       <= '0;
            write_address      <= '0;
        end else begin
            for (int id = 0; id < FRAG_IDS; id++) begin
                write_enable[id] <= write_load & (writer_id == id[1:0]);
            end
            if (write_load) begin
                write_address <= writer_count[8:0] + 9'(|write_enable);
            end
            if (|write_enable) begin
                writer_count <= writer_count + 10'd1;
            end

            if (rest_begin) begin
                writer_active     <= 1'b1;
                writer_state      <= WRITER_DATA;
                writer_id         <= rest_begin_id;
                writer_generation <= rest_generation[rest_begin_id];
                writer_count      <= '0;
                gather_pointer    <= '0;
            end else if (writer_active) begin
                if (chunk_valid) begin
                    gather_pointer <= gather_pointer_next;
                end
                case (writer_state)
                    WRITER_DATA: begin
                        if (rest_word_valid && rest_word_last) begin
                            writer_state <= WRITER_CRC;
                        end
                    end
                    WRITER_CRC: begin
                        if (crc_done) begin
                            if (gather_pointer_next[1:0] != 2'd0) begin
                                writer_state <= WRITER_FLUSH;
                            end else begin
                                writer_state <= WRITER_CLOSE;
                            end
                        end
                    end
                    WRITER_FLUSH: begin
                        writer_state <= WRITER_CLOSE;
                    end
                    // The last word is presented in this cycle
                    WRITER_CLOSE: begin
                        writer_active                  <= 1'b0;
                        written_generation[writer_id]  <= writer_generation;
                    end
                    default: begin
                        writer_state <= WRITER_DATA;
                    end
                endcase
            end
        end
    end

endmodule

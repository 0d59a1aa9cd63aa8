// ---------------------------------------------------------------------------
// context_store.sv : flow context SRAMs, valid bits and scoreboard
// ---------------------------------------------------------------------------
module context_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sram_rst_n,
    input  logic        test_enable,

    // pipeline read of all six words
    input  logic        lookup_request,
    input  logic [7:0]  lookup_flow,
    output logic        lookup_ready,
    output logic        lookup_data_valid,
    output logic [63:0] static_word0,
    output logic [63:0] static_word1,
    output logic [63:0] static_word2,
    output logic [31:0] dynamic_word0,
    output logic [31:0] dynamic_word1,
    output logic [31:0] dynamic_word2,
    output logic        lookup_context_valid,
    output logic        lookup_stride_hit,

    // end of the packet in the loop
    input  logic        writeback_valid,
    input  logic        writeback_set_valid,
    input  logic [31:0] writeback_word0,
    input  logic [31:0] writeback_word1,
    input  logic [31:0] writeback_word2,
    input  logic        release_valid,

    // firmware
    input  logic        stride_write,
    input  logic        ctx_request,
    input  logic        ctx_write,
    input  logic [7:0]  ctx_flow,
    input  logic [1:0]  ctx_word,
    input  logic [63:0] ctx_write_data,
    output logic        ctx_done,
    output logic [63:0] ctx_read_data
);

    // ========================================================================
    // SRAM access scheduling
    // ========================================================================
    // The pipeline reads the static words once a packet. A firmware access
    // waits for the next cycle without a pipeline read.

    logic       firmware_pending;
    logic       firmware_issue;
    logic       static_firmware;
    logic       static_lookup;
    logic [7:0] static_lookup_address;
    logic [2:0] static_enable;
    logic       static_write;
    logic [7:0] static_address;
    logic       dynamic_read_enable;
    logic [7:0] dynamic_read_address;
    logic       firmware_served;
    logic       firmware_served_write;
    logic       firmware_returning;
    logic       lookup_returning;

    assign firmware_issue = firmware_pending && !lookup_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            firmware_pending      <= 1'b0;
            dynamic_read_enable   <= 1'b0;
            dynamic_read_address  <= 8'd0;
            firmware_served       <= 1'b0;
            firmware_served_write <= 1'b0;
            firmware_returning    <= 1'b0;
            ctx_done              <= 1'b0;
            lookup_returning      <= 1'b0;
            lookup_data_valid     <= 1'b0;
        end else begin
            if (ctx_request) begin
                firmware_pending <= 1'b1;
            end else if (firmware_issue) begin
                firmware_pending <= 1'b0;
            end
            firmware_served       <= firmware_issue;
            firmware_served_write <= firmware_issue && ctx_write;
            dynamic_read_enable   <= lookup_request;
            if (lookup_request) begin
                dynamic_read_address <= lookup_flow;
            end
            firmware_returning <= firmware_served;
            ctx_done           <= firmware_returning;
            lookup_returning   <= dynamic_read_enable;
            lookup_data_valid  <= lookup_returning;
        end
    end

    // Static SRAM pins
    // A core reset must leave the static words unchanged, and it asserts at
    // any time. The flops behind these pins are cleared only at an edge, by
    // sram_rst_n, and the single flop static_firmware picks the firmware
    // access or the pipeline read, so an edge disturbed by the reset gives
    // either the whole firmware access or a read.
    always_ff @(posedge clk) begin
        if (!sram_rst_n) begin
            static_firmware       <= 1'b0;
            static_lookup         <= 1'b0;
            static_lookup_address <= 8'd0;
        end else begin
            static_firmware <= firmware_issue;
            static_lookup   <= lookup_request;
            if (lookup_request) begin
                static_lookup_address <= lookup_flow;
            end
        end
    end

    for (genvar word = 0; word < 3; word++) begin : g_static_enable
        assign static_enable[word] = static_firmware ? ctx_word == 2'(word) : static_lookup;
    end

    assign static_write   = static_firmware && ctx_write;
    assign static_address = static_firmware ? ctx_flow : static_lookup_address;

    // ========================================================================
    // Scoreboard
    // ========================================================================
    // One entry is enough: a packet leaves the loop one cycle after its
    // header end, before the next packet's beat 1. A read waits while the
    // entry is busy.
    //
    // The entry is taken unmarked. A write that clears valid bits at the edge
    // that takes it is seen by valid_sample one edge later, so the packet
    // already reads it as clear. Only the clears from the next edge on, which
    // valid_sample misses, mark the entry.

    logic       entry_valid;
    logic [7:0] entry_flow;
    logic       entry_marked;
    logic       entry_stride_hit;
    logic       entry_static_hit;

    assign lookup_ready      = !entry_valid;
    assign lookup_stride_hit = entry_stride_hit;
    assign entry_static_hit  = firmware_served_write && static_address == entry_flow;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid      <= 1'b0;
            entry_flow       <= 8'd0;
            entry_marked     <= 1'b0;
            entry_stride_hit <= 1'b0;
        end else if (lookup_request) begin
            entry_valid      <= 1'b1;
            entry_flow       <= lookup_flow;
            entry_marked     <= 1'b0;
            entry_stride_hit <= 1'b0;
        end else if (writeback_valid || release_valid) begin
            entry_valid <= 1'b0;
        end else if (entry_valid) begin
            entry_marked     <= entry_marked || stride_write || entry_static_hit;
            entry_stride_hit <= entry_stride_hit || stride_write;
        end
    end

    // ========================================================================
    // Context-valid bits
    // ========================================================================

    logic [255:0] context_valid;
    logic         valid_set;
    logic         valid_sample;

    // A clear in the cycle of an IR write-back wins, so the packet leaves its flow invalid.
    assign valid_set = writeback_valid && writeback_set_valid && !entry_marked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_valid <= '0;
        end else begin
            for (int flow = 0; flow < 256; flow++) begin
                if (stride_write || (firmware_served_write && static_address == 8'(flow))) begin
                    context_valid[flow] <= 1'b0;
                end else if (valid_set && entry_flow == 8'(flow)) begin
                    context_valid[flow] <= 1'b1;
                end
            end
        end
    end

    // Sampled in the read cycle, aligned with the SRAM data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_sample         <= 1'b0;
            lookup_context_valid <= 1'b0;
        end else begin
            valid_sample         <= context_valid[dynamic_read_address];
            lookup_context_valid <= valid_sample;
        end
    end

    // ========================================================================
    // Static words
    // ========================================================================

    sram_sp_256x64 u_static_0 (
        .clk        (clk),
        .enable     (static_enable[0]),
        .write      (static_write),
        .address    (static_address),
        .write_data (ctx_write_data),
        .read_data  (static_word0)
    );

    sram_sp_256x64 u_static_1 (
        .clk        (clk),
        .enable     (static_enable[1]),
        .write      (static_write),
        .address    (static_address),
        .write_data (ctx_write_data),
        .read_data  (static_word1)
    );

    sram_sp_256x64 u_static_2 (
        .clk        (clk),
        .enable     (static_enable[2]),
        .write      (static_write),
        .address    (static_address),
        .write_data (ctx_write_data),
        .read_data  (static_word2)
    );

    always_comb begin
        case (ctx_word)
            2'd0:    ctx_read_data = static_word0;
            2'd1:    ctx_read_data = static_word1;
            2'd2:    ctx_read_data = static_word2;
            default: ctx_read_data = 64'd0;
        endcase
    end

    // ========================================================================
    // Dynamic words, port A reads and port B writes back
    // ========================================================================

    sram_tp_256x32 u_dynamic_0 (
        .clk           (clk),
        .read_enable   (dynamic_read_enable),
        .read_address  (dynamic_read_address),
        .read_data     (dynamic_word0),
        .write_enable  (writeback_valid),
        .write_address (entry_flow),
        .write_data    (writeback_word0)
    );

    sram_tp_256x32 u_dynamic_1 (
        .clk           (clk),
        .read_enable   (dynamic_read_enable),
        .read_address  (dynamic_read_address),
        .read_data     (dynamic_word1),
        .write_enable  (writeback_valid),
        .write_address (entry_flow),
        .write_data    (writeback_word1)
    );

    sram_tp_256x32 u_dynamic_2 (
        .clk           (clk),
        .read_enable   (dynamic_read_enable),
        .read_address  (dynamic_read_address),
        .read_data     (dynamic_word2),
        .write_enable  (writeback_valid),
        .write_address (entry_flow),
        .write_data    (writeback_word2)
    );

endmodule

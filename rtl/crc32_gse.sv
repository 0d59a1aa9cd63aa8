// ---------------------------------------------------------------------------
// crc32_gse.sv : CRC-32 of a fragmented PDU
// ---------------------------------------------------------------------------
module crc32_gse (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        start,
    input  logic [79:0] prefix,
    output logic        idle,
    output logic        ready,

    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic [1:0]  word_count,
    input  logic        word_last,

    output logic        done,
    output logic [31:0] value,
    input  logic        taken
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_PREFIX_0,
        STATE_PREFIX_1,
        STATE_PREFIX_2,
        STATE_PREFIX_3,
        STATE_DATA,
        STATE_TAIL,
        STATE_DONE
    } state_t;

    state_t      state;
    logic [31:0] crc;
    logic [23:0] tail_bytes;
    logic [1:0]  tail_left;
    logic        tail_load;
    logic        tail_clk;
    logic        hold_valid;
    logic [31:0] hold_data;
    logic [1:0]  hold_count;
    logic        hold_last;
    logic        hold_clk;

    // Bytewise update, most significant bit of each byte first
    function automatic logic [31:0] crc_byte(input logic [31:0] state_in, input logic [7:0] data);
        logic [31:0] next;
        logic        feedback;
        next = state_in;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            feedback = next[31] ^ data[bit_index];
            next     = {next[30:0], 1'b0};
            if (feedback) begin
                next = next ^ POLYNOMIAL;
            end
        end
        return next;
    endfunction

    // Lane 0 is the first byte of a word
    function automatic logic [31:0] crc_word(input logic [31:0] state_in, input logic [31:0] data);
        logic [31:0] next;
        next = state_in;
        for (int lane = 0; lane < 4; lane++) begin
            next = crc_byte(next, data[8*lane +: 8]);
        end
        return next;
    endfunction

    // Words pass a register before the XOR network, so a word is taken in the
    // last prefix cycle as well. A last word in that register already closes
    // the data phase, so that no word of the next PDU is taken in its place.
    assign idle  = (state == STATE_IDLE);
    assign ready = ((state == STATE_PREFIX_3) | (state == STATE_DATA)) & ~(hold_valid & hold_last);
    assign done  = (state == STATE_DONE);
    assign value = crc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= word_valid;
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data  <= word_data;
        hold_count <= word_count;
        hold_last  <= word_last;
    end

    // Tail of the last word, one byte a cycle
    assign tail_load = (state == STATE_DATA) & hold_valid & hold_last & (hold_count != 2'd3);

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load | (state == STATE_TAIL)),
        .test_enable (test_enable),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        if (tail_load) begin
            tail_bytes <= hold_data[31:8];
        end else begin
            tail_bytes <= {8'd0, tail_bytes[23:8]};
        end
    end

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= STATE_IDLE;
            crc       <= '1;
            tail_left <= '0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_PREFIX_0;
                        crc   <= '1;
                    end
                end
                // The caller holds the prefix until the data phase
                STATE_PREFIX_0: begin
                    crc   <= crc_word(crc, {prefix[55:48], prefix[63:56], prefix[71:64], prefix[79:72]});
                    state <= STATE_PREFIX_1;
                end
                STATE_PREFIX_1: begin
                    crc   <= crc_word(crc, {prefix[23:16], prefix[31:24], prefix[39:32], prefix[47:40]});
                    state <= STATE_PREFIX_2;
                end
                STATE_PREFIX_2: begin
                    crc   <= crc_byte(crc, prefix[15:8]);
                    state <= STATE_PREFIX_3;
                end
                STATE_PREFIX_3: begin
                    crc   <= crc_byte(crc, prefix[7:0]);
                    state <= STATE_DATA;
                end
                STATE_DATA: begin
                    if (hold_valid) begin
                        if (hold_count == 2'd3) begin
                            crc <= crc_word(crc, hold_data);
                            if (hold_last) begin
                                state <= STATE_DONE;
                            end
                        end else begin
                            crc       <= crc_byte(crc, hold_data[7:0]);
                            tail_left <= hold_count;
                            if (hold_last) begin
                                if (hold_count == 2'd0) begin
                                    state <= STATE_DONE;
                                end else begin
                                    state <= STATE_TAIL;
                                end
                            end
                        end
                    end
                end
                STATE_TAIL: begin
                    crc       <= crc_byte(crc, tail_bytes[7:0]);
                    tail_left <= tail_left - 2'd1;
                    if (tail_left == 2'd1) begin
                        state <= STATE_DONE;
                    end
                end
                STATE_DONE: begin
                    if (taken) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule

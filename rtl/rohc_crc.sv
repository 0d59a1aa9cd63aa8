// ---------------------------------------------------------------------------
// rohc_crc.sv : ROHC header CRC-3, CRC-7 and CRC-8
// ---------------------------------------------------------------------------
module rohc_crc (
    input  logic        clk,
    input  logic        rst_n,

    // original header beats
    input  logic        beat_accept,
    input  logic [3:0]  beat_index,
    input  logic [31:0] beat_data,
    input  logic [7:0]  field_tos,
    input  logic [7:0]  field_ttl,
    input  logic [15:0] field_ip_id,
    input  logic        field_df,

    // static words of the flow, loaded the cycle before static_load
    input  logic        static_load,
    input  logic [63:0] static_word0,
    input  logic [63:0] static_word1,

    // CRC-3 and CRC-7 over beats 0 to 9, valid from the cycle after beat 9
    output logic [2:0]  crc3,
    output logic [6:0]  crc7,

    // CRC-8 of an IR or IR-DYN header, the cycle after header_start
    input  logic        header_start,
    input  logic        header_ir,
    input  logic [7:0]  header_flow,
    input  logic [15:0] header_stride,
    output logic        crc8_done,
    output logic [7:0]  crc8
);

    // ========================================================================
    // CRC steps, least significant bit first
    // ========================================================================

    function automatic logic [7:0] crc8_byte(input logic [7:0] state, input logic [7:0] data);
        logic [7:0] crc;
        crc = state ^ data;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            crc = crc[0] ? ((crc >> 1) ^ 8'hE0) : (crc >> 1);
        end
        return crc;
    endfunction

    function automatic logic [6:0] crc7_byte(input logic [6:0] state, input logic [7:0] data);
        logic [6:0] crc;
        logic       feedback;
        crc = state;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            feedback = crc[0] ^ data[bit_index];
            crc      = crc >> 1;
            crc      = feedback ? (crc ^ 7'h79) : crc;
        end
        return crc;
    endfunction

    function automatic logic [2:0] crc3_byte(input logic [2:0] state, input logic [7:0] data);
        logic [2:0] crc;
        logic       feedback;
        crc = state;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            feedback = crc[0] ^ data[bit_index];
            crc      = crc >> 1;
            crc      = feedback ? (crc ^ 3'h6) : crc;
        end
        return crc;
    endfunction

    // Four bytes in lane order, lane 0 first
    function automatic logic [7:0] crc8_lanes(input logic [7:0] state, input logic [31:0] data);
        logic [7:0] crc;
        crc = state;
        for (int lane = 0; lane < 4; lane++) begin
            crc = crc8_byte(crc, data[8*lane +: 8]);
        end
        return crc;
    endfunction

    function automatic logic [6:0] crc7_lanes(input logic [6:0] state, input logic [31:0] data);
        logic [6:0] crc;
        crc = state;
        for (int lane = 0; lane < 4; lane++) begin
            crc = crc7_byte(crc, data[8*lane +: 8]);
        end
        return crc;
    endfunction

    function automatic logic [2:0] crc3_lanes(input logic [2:0] state, input logic [31:0] data);
        logic [2:0] crc;
        crc = state;
        for (int lane = 0; lane < 4; lane++) begin
            crc = crc3_byte(crc, data[8*lane +: 8]);
        end
        return crc;
    endfunction

    // A value in network order as lanes
    function automatic logic [31:0] lanes_of(input logic [31:0] value);
        return {value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    // ========================================================================
    // Linear maps of the CRC-8 register over runs of zero bytes
    // ========================================================================
    // The IR header carries its CRC before most of the bytes it covers, so each
    // part is computed from a zero start as it arrives. The join moves each part
    // past the bytes that follow it by the linear map of that many zero bytes.

    function automatic logic [63:0] zero_run_map(input int count);
        logic [63:0] map;
        logic [7:0]  column;
        for (int column_index = 0; column_index < 8; column_index++) begin
            column = 8'(1 << column_index);
            for (int step = 0; step < count; step++) begin
                column = crc8_byte(column, 8'h00);
            end
            map[8*column_index +: 8] = column;
        end
        return map;
    endfunction

    function automatic logic [7:0] apply_map(input logic [63:0] map, input logic [7:0] state);
        logic [7:0] result;
        result = 8'h00;
        for (int column_index = 0; column_index < 8; column_index++) begin
            result = state[column_index] ? (result ^ map[8*column_index +: 8]) : result;
        end
        return result;
    endfunction

    function automatic logic [7:0] constant_tail(input logic with_static);
        logic [7:0] tail;
        logic [7:0] head;
        head = crc8_byte(crc8_byte(8'h00, 8'h40), 8'h11);
        tail = crc8_byte(crc8_byte(8'h00, 8'h00), 8'h05);
        return with_static ? (apply_map(zero_run_map(34), head) ^ tail) : tail;
    endfunction

    localparam logic [63:0] ZEROS_2  = zero_run_map(2);
    localparam logic [63:0] ZEROS_18 = zero_run_map(18);
    localparam logic [63:0] ZEROS_36 = zero_run_map(36);
    localparam logic [7:0]  TAIL_IR  = constant_tail(1'b1);
    localparam logic [7:0]  TAIL_DYN = constant_tail(1'b0);

    // ========================================================================
    // CRC-3 and CRC-7 over the original header
    // ========================================================================

    logic [2:0] crc3_from;
    logic [6:0] crc7_from;

    assign crc3_from = beat_index == 4'd0 ? 3'h7 : crc3;
    assign crc7_from = beat_index == 4'd0 ? 7'h7F : crc7;

    always_ff @(posedge clk) begin
        if (beat_accept && beat_index <= 4'd9) begin
            crc3 <= crc3_lanes(crc3_from, beat_data);
            crc7 <= crc7_lanes(crc7_from, beat_data);
        end
    end

    // ========================================================================
    // Static chain, from the flow's static words 0 and 1
    // ========================================================================

    logic [2:0]  static_step;
    logic [7:0]  static_crc;
    logic [31:0] static_part;

    always_comb begin
        case (static_step)
            3'd1:    static_part = lanes_of(static_word0[31:0]);
            3'd2:    static_part = lanes_of(static_word1[63:32]);
            3'd3:    static_part = lanes_of(static_word1[31:0]);
            default: static_part = lanes_of(static_word0[63:32]);
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            static_step <= 3'd4;
        end else if (static_load) begin
            static_step <= 3'd1;
        end else if (static_step != 3'd4) begin
            static_step <= static_step + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (static_load) begin
            static_crc <= crc8_lanes(8'h00, static_part);
        end else if (static_step != 3'd4) begin
            static_crc <= crc8_lanes(static_crc, static_part);
        end
    end

    // ========================================================================
    // Dynamic chain, from the fields and beats 6 to 8
    // ========================================================================

    logic [7:0]  dynamic_crc;
    logic [31:0] dynamic_part;
    logic        dynamic_step;

    always_comb begin
        dynamic_step = beat_accept;
        case (beat_index)
            4'd2:    dynamic_part = {field_ip_id[7:0], field_ip_id[15:8], field_ttl, field_tos};
            4'd6:    dynamic_part = {beat_data[31:16], 8'h00, field_df, 7'h20};
            4'd7:    dynamic_part = {beat_data[31:8], 8'h90};
            4'd8:    dynamic_part = beat_data;
            default: begin
                dynamic_part = beat_data;
                dynamic_step = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (beat_accept && beat_index == 4'd0) begin
            dynamic_crc <= 8'h00;
        end else if (dynamic_step) begin
            dynamic_crc <= crc8_lanes(dynamic_crc, dynamic_part);
        end
    end

    // ========================================================================
    // CRC-8 join
    // ========================================================================

    logic [7:0]  prefix_crc;
    logic [7:0]  joined;
    logic [7:0]  joined_crc;
    logic [15:0] joined_stride;
    logic        joined_valid;
    logic [7:0]  stride_first;
    logic [7:0]  stride_one;
    logic [7:0]  stride_two;
    logic [7:0]  stride_three;

    // Packet type, CID bytes, profile and the CRC byte taken as zero
    always_comb begin
        prefix_crc = crc8_byte(8'hFF, header_ir ? 8'hFD : 8'hF8);
        if (header_flow[7]) begin
            prefix_crc = crc8_byte(prefix_crc, 8'h80);
        end
        prefix_crc = crc8_byte(prefix_crc, header_flow);
        prefix_crc = crc8_byte(prefix_crc, 8'h01);
        prefix_crc = crc8_byte(prefix_crc, 8'h00);
    end

    always_comb begin
        if (header_ir) begin
            joined = apply_map(ZEROS_36, prefix_crc) ^ apply_map(ZEROS_18, static_crc)
                   ^ apply_map(ZEROS_2, dynamic_crc) ^ TAIL_IR;
        end else begin
            joined = apply_map(ZEROS_18, prefix_crc) ^ apply_map(ZEROS_2, dynamic_crc) ^ TAIL_DYN;
        end
    end

    always_ff @(posedge clk) begin
        if (header_start) begin
            joined_crc    <= joined;
            joined_stride <= header_stride;
        end
    end

    // TS stride as a self-describing variable-length value
    always_comb begin
        if (joined_stride < 16'd128) begin
            stride_first = joined_stride[7:0];
        end else if (joined_stride < 16'd16384) begin
            stride_first = {2'b10, joined_stride[13:8]};
        end else begin
            stride_first = 8'hC0;
        end
        stride_one   = crc8_byte(joined_crc, stride_first);
        stride_two   = crc8_byte(stride_one, joined_stride < 16'd16384 ? joined_stride[7:0] : joined_stride[15:8]);
        stride_three = crc8_byte(stride_two, joined_stride[7:0]);
    end

    always_comb begin
        if (joined_stride < 16'd128) begin
            crc8 = stride_one;
        end else if (joined_stride < 16'd16384) begin
            crc8 = stride_two;
        end else begin
            crc8 = stride_three;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            joined_valid <= 1'b0;
        end else begin
            joined_valid <= header_start;
        end
    end

    assign crc8_done = joined_valid;

endmodule

// ---------------------------------------------------------------------------
// control_registers.sv : register file, counters and static word access
// ---------------------------------------------------------------------------
module control_registers
    import rohc_gse_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sram_rst_n,
    input  logic        test_enable,

    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [9:0]  reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic        reg_error,
    output logic [31:0] reg_read_data,

    output logic        ctrl_enable,
    output logic [1:0]  ctrl_repeat,
    output logic [3:0]  ctrl_refresh_shift,
    output logic [3:0]  ctrl_rest_age,
    output logic [15:0] ts_stride0,
    output logic [15:0] ts_stride1,
    output logic [15:0] ts_stride2,
    output logic [15:0] ts_stride3,
    output logic        stride_write,

    output logic        ctx_request,
    output logic        ctx_write,
    output logic [7:0]  ctx_flow,
    output logic [1:0]  ctx_word,
    output logic [63:0] ctx_write_data,
    input  logic        ctx_done,
    input  logic [63:0] ctx_read_data,

    input  logic        ev_pkt_in,
    input  logic        ev_hdr_drop,
    input  logic        ev_early_last,
    input  logic        ev_null_byte,
    input  logic        ev_overlong,
    input  logic        ev_static_miss,
    input  logic        ev_uncomp,
    input  logic        ev_ir,
    input  logic        ev_ir_dyn,
    input  logic        ev_uo0,
    input  logic        ev_uo1,
    input  logic        ev_uor2,
    input  logic        ev_field,
    input  logic        ev_fragment,
    input  logic [2:0]  ev_pad_bytes,
    input  logic        status_rest_open,
    input  logic [3:0]  status_open_ids
);

    // ========================================================================
    // Address decode
    // ========================================================================

    logic select_id;
    logic select_ctrl;
    logic select_status;
    logic select_stride;
    logic select_snapshot;
    logic select_ctx_select;
    logic select_ctx_low;
    logic select_ctx_high;
    logic select_ctx_command;
    logic select_counter;
    logic select_profile;
    logic read_only;
    logic mapped;

    assign select_id          = reg_address == ADDR_ID[11:2];
    assign select_ctrl        = reg_address == ADDR_CTRL[11:2];
    assign select_status      = reg_address == ADDR_STATUS[11:2];
    assign select_stride      = reg_address[9:2] == ADDR_TS_STRIDE[11:4];
    assign select_snapshot    = reg_address == ADDR_SNAPSHOT[11:2];
    assign select_ctx_select  = reg_address == ADDR_CTX_SEL[11:2];
    assign select_ctx_low     = reg_address == ADDR_CTX_DATA_LO[11:2];
    assign select_ctx_high    = reg_address == ADDR_CTX_DATA_HI[11:2];
    assign select_ctx_command = reg_address == ADDR_CTX_CMD[11:2];
    assign select_counter     = reg_address[9:4] == ADDR_COUNTER[11:6] && reg_address[3:0] != 4'hF;
    assign select_profile     = reg_address[9:3] == ADDR_PROFILE[11:5];

    assign read_only = select_id || select_status || select_counter;

    assign mapped = select_id || select_ctrl || select_status || select_stride || select_snapshot
                 || select_ctx_select || select_ctx_low || select_ctx_high || select_ctx_command
                 || select_counter || select_profile;

    assign reg_error = !mapped || (reg_write && read_only);

    // Write strobes
    logic write_ctrl;
    logic write_snapshot;
    logic write_ctx_select;
    logic write_ctx_low;
    logic write_ctx_high;
    logic write_ctx_command;
    logic [3:0] write_stride;

    assign write_ctrl        = reg_request && reg_write && select_ctrl;
    assign write_snapshot    = reg_request && reg_write && select_snapshot;
    assign write_ctx_select  = reg_request && reg_write && select_ctx_select;
    assign write_ctx_low     = reg_request && reg_write && select_ctx_low;
    assign write_ctx_high    = reg_request && reg_write && select_ctx_high;
    assign write_ctx_command = reg_request && reg_write && select_ctx_command;

    for (genvar index = 0; index < 4; index++) begin : g_stride_write
        assign write_stride[index] = reg_request && reg_write && select_stride && reg_address[1:0] == 2'(index);
    end

    // ========================================================================
    // Configuration
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable        <= CTRL_RESET[0];
            ctrl_repeat        <= CTRL_RESET[5:4];
            ctrl_refresh_shift <= CTRL_RESET[11:8];
            ctrl_rest_age      <= CTRL_RESET[15:12];
        end else if (write_ctrl) begin
            ctrl_enable        <= reg_write_data[0];
            ctrl_repeat        <= reg_write_data[5:4];
            ctrl_refresh_shift <= reg_write_data[11:8];
            ctrl_rest_age      <= reg_write_data[15:12];
        end
    end

    // TS strides
    // A write is held for one cycle and stored at the edge at which
    // stride_write clears the valid bits and marks the scoreboard entry. The
    // compressor then never encodes with the new stride a packet that is not
    // yet marked.
    logic [15:0] stride [4];
    logic [1:0]  stride_write_index;
    logic [15:0] stride_write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stride_write       <= 1'b0;
            stride_write_index <= 2'd0;
            stride_write_data  <= 16'd0;
        end else begin
            stride_write <= |write_stride;
            if (|write_stride) begin
                stride_write_index <= reg_address[1:0];
                stride_write_data  <= reg_write_data[15:0];
            end
        end
    end

    // The strides are not clock gated. Their reset values are not zero, and a
    // gated bank held closed would keep its power-up value in a simulation
    // whose synchronized reset never falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stride[0] <= TS_STRIDE0_RESET;
            stride[1] <= TS_STRIDE1_RESET;
            stride[2] <= TS_STRIDE2_RESET;
            stride[3] <= TS_STRIDE3_RESET;
        end else if (stride_write) begin
            stride[stride_write_index] <= stride_write_data;
        end
    end

    assign ts_stride0 = stride[0];
    assign ts_stride1 = stride[1];
    assign ts_stride2 = stride[2];
    assign ts_stride3 = stride[3];

    // ========================================================================
    // Static word access
    // ========================================================================

    logic [9:0]  ctx_select;
    logic [31:0] ctx_data_low;
    logic [31:0] ctx_data_high;
    logic        ctx_start;
    logic        ctx_wait;
    logic        ctx_answer;
    logic        ctx_low_clk;
    logic        ctx_high_clk;
    logic        ctx_low_load;
    logic        ctx_high_load;

    // The access registers feed the static SRAM pins. Like those pins they
    // are cleared on a clock edge by sram_rst_n, so that a core reset cannot
    // change the address or word of a write between edges.
    always_ff @(posedge clk) begin
        if (!sram_rst_n) begin
            ctx_select <= '0;
        end else if (write_ctx_select) begin
            ctx_select <= reg_write_data[9:0];
        end
    end

    assign ctx_flow       = ctx_select[7:0];
    assign ctx_word       = ctx_select[9:8];
    assign ctx_write_data = {ctx_data_high, ctx_data_low};

    // Word 3 names no static word, so its command completes without an access.
    assign ctx_start  = write_ctx_command && ctx_word != 2'd3;
    assign ctx_answer = ctx_wait && ctx_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_wait    <= 1'b0;
            ctx_request <= 1'b0;
        end else begin
            ctx_request <= ctx_start;
            if (ctx_start) begin
                ctx_wait <= 1'b1;
            end else if (ctx_done) begin
                ctx_wait <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!sram_rst_n) begin
            ctx_write <= 1'b0;
        end else if (ctx_start) begin
            ctx_write <= reg_write_data[0];
        end
    end

    // Data words, loaded by APB or by a static word read
    assign ctx_low_load  = write_ctx_low || (ctx_answer && !ctx_write);
    assign ctx_high_load = write_ctx_high || (ctx_answer && !ctx_write);

    // The gates open during sram_rst_n for the clear
    clock_gate u_ctx_low_gate (
        .clk         (clk),
        .enable      (ctx_low_load || !sram_rst_n),
        .test_enable (test_enable),
        .gated_clk   (ctx_low_clk)
    );

    clock_gate u_ctx_high_gate (
        .clk         (clk),
        .enable      (ctx_high_load || !sram_rst_n),
        .test_enable (test_enable),
        .gated_clk   (ctx_high_clk)
    );

    always_ff @(posedge ctx_low_clk) begin
        if (!sram_rst_n) begin
            ctx_data_low <= '0;
        end else if (ctx_answer) begin
            ctx_data_low <= ctx_read_data[31:0];
        end else begin
            ctx_data_low <= reg_write_data;
        end
    end

    always_ff @(posedge ctx_high_clk) begin
        if (!sram_rst_n) begin
            ctx_data_high <= '0;
        end else if (ctx_answer) begin
            ctx_data_high <= ctx_read_data[63:32];
        end else begin
            ctx_data_high <= reg_write_data;
        end
    end

    assign reg_done = (reg_request && !ctx_start) || ctx_answer;

    // ========================================================================
    // Counters
    // ========================================================================

    logic [COUNTERS-1:0] event_in;
    logic [COUNTERS-1:0] event_count;
    logic [2:0]          pad_bytes;
    logic [31:0]         counter [COUNTERS];
    logic [31:0]         snapshot [COUNTERS];
    logic                snapshot_clk;

    assign event_in[COUNT_PKT_IN]      = ev_pkt_in;
    assign event_in[COUNT_HDR_DROP]    = ev_hdr_drop;
    assign event_in[COUNT_EARLY_LAST]  = ev_early_last;
    assign event_in[COUNT_NULL_BYTE]   = ev_null_byte;
    assign event_in[COUNT_OVERLONG]    = ev_overlong;
    assign event_in[COUNT_STATIC_MISS] = ev_static_miss;
    assign event_in[COUNT_UNCOMP]      = ev_uncomp;
    assign event_in[COUNT_IR]          = ev_ir;
    assign event_in[COUNT_IR_DYN]      = ev_ir_dyn;
    assign event_in[COUNT_UO0]         = ev_uo0;
    assign event_in[COUNT_UO1]         = ev_uo1;
    assign event_in[COUNT_UOR2]        = ev_uor2;
    assign event_in[COUNT_FIELDS]      = ev_field;
    assign event_in[COUNT_FRAGMENTS]   = ev_fragment;
    assign event_in[COUNT_PAD_BYTES]   = ev_pad_bytes != 3'd0;

    // Event inputs come from all over the die, so they are registered first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_count <= '0;
            pad_bytes   <= '0;
        end else begin
            event_count <= event_in;
            pad_bytes   <= ev_pad_bytes;
        end
    end

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic        counter_clk;
        logic [31:0] step;
        logic [31:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (event_count[index]),
            .test_enable (test_enable),
            .gated_clk   (counter_clk)
        );

        if (index == COUNT_PAD_BYTES) begin : g_bytes
            assign step = {29'd0, pad_bytes};
        end else begin : g_events
            assign step = 32'd1;
        end

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= value + step;
            end
        end

        assign counter[index] = value;
    end

    // Snapshot copies
    // A count in the cycle of the copy lands after it, so it is read at the next snapshot.
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (write_snapshot),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < COUNTERS; index++) begin
                snapshot[index] <= '0;
            end
        end else begin
            for (int index = 0; index < COUNTERS; index++) begin
                snapshot[index] <= counter[index];
            end
        end
    end

    // ========================================================================
    // Status
    // ========================================================================

    logic       rest_open;
    logic [3:0] open_ids;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest_open <= 1'b0;
            open_ids  <= '0;
        end else begin
            rest_open <= status_rest_open;
            open_ids  <= status_open_ids;
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    logic [31:0] ctrl_value;
    logic [31:0] status_value;
    logic [31:0] stride_value;
    logic [31:0] ctx_select_value;
    logic [31:0] counter_value;

    assign ctrl_value       = {16'd0, ctrl_rest_age, ctrl_refresh_shift, 2'd0, ctrl_repeat, 3'd0, ctrl_enable};
    assign status_value     = {20'd0, open_ids, 7'd0, rest_open};
    assign stride_value     = {16'd0, stride[reg_address[1:0]]};
    assign ctx_select_value = {22'd0, ctx_select};

    logic [31:0] snapshot_read [16];

    for (genvar index = 0; index < 16; index++) begin : g_snapshot_read
        if (index < COUNTERS) begin : g_counter
            assign snapshot_read[index] = snapshot[index];
        end else begin : g_spare
            assign snapshot_read[index] = '0;
        end
    end

    assign counter_value = snapshot_read[reg_address[3:0]];

    // Reserved profile range, write-only registers and errors read 0
    assign reg_read_data = ({32{select_id}}         & BLOCK_ID)
                         | ({32{select_ctrl}}       & ctrl_value)
                         | ({32{select_status}}     & status_value)
                         | ({32{select_stride}}     & stride_value)
                         | ({32{select_ctx_select}} & ctx_select_value)
                         | ({32{select_ctx_low}}    & ctx_data_low)
                         | ({32{select_ctx_high}}   & ctx_data_high)
                         | ({32{select_counter}}    & counter_value);

`ifndef SYNTHESIS
    // ========================================================================
    // Assertions
    // ========================================================================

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
        if (reset_seen && reg_request) begin
            assert (!ctx_wait)
            else $error("register request during a static word access");
        end
        if (reset_seen && ctx_done) begin
            assert (ctx_wait)
            else $error("ctx_done without a static word request");
        end
        if (reset_seen && ctx_request) begin
            assert (ctx_wait && ctx_word != 2'd3)
            else $error("ctx_request outside a static word access");
        end
    end
`endif

endmodule

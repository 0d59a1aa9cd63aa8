// ---------------------------------------------------------------------------
// apb_bridge.sv : APB3 slave with toggle handshake into core_clk
// ---------------------------------------------------------------------------
module apb_bridge (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_enable,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        reg_request,
    output logic        reg_write,
    output logic [9:0]  reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_done,
    input  logic        reg_error,
    input  logic [31:0] reg_read_data
);

    // ========================================================================
    // apb_clk half
    // ========================================================================

    logic        core_running;
    logic [1:0]  settle;
    logic        apb_clear;
    logic        request_toggle;
    logic        answer_toggle;
    logic        answer_level;
    logic        answer_seen;
    logic        waiting;
    logic        refused;
    logic        launch;
    logic        start;
    logic        refusal;
    logic        refuse;
    logic        finish;
    logic        abort;
    logic        respond;
    logic        hold_clk;
    logic        hold_write;
    logic [9:0]  hold_address;
    logic [31:0] hold_write_data;
    logic        read_clk;
    logic        answer_error;
    logic [31:0] answer_data;

    // Core reset state
    // The reset value reads as "core in reset", so the first two cycles after
    // an APB reset are masked by settle to avoid refusing a legal access.
    sync_cell #(
        .STAGES (2)
    ) u_core_running_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .clear (1'b0),
        .d     (core_rst_n),
        .q     (core_running)
    );

    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign apb_clear = !core_running;

    // Access control
    // The core request leaves in the setup phase, but a refusal is held until
    // apb_penable is seen, so apb_pready never rises in a setup phase. An
    // answer or an abort comes at least one edge after the launch, when the
    // access phase has begun.
    assign launch  = apb_psel && !waiting && !refused && !apb_pready && settle[1];
    assign start   = launch && core_running;
    assign refusal = refused || (launch && !core_running);
    assign refuse  = refusal && apb_penable;
    assign finish  = waiting && core_running && (answer_level != answer_seen);
    assign abort   = waiting && !core_running;
    assign respond = refuse || finish || abort;

    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            waiting <= 1'b0;
        end else if (start) begin
            waiting <= 1'b1;
        end else if (finish || abort) begin
            waiting <= 1'b0;
        end
    end

    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            refused <= 1'b0;
        end else begin
            refused <= refusal && !apb_penable;
        end
    end

    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready  <= respond;
            apb_pslverr <= refuse || abort || (finish && answer_error);
        end
    end

    // Request toggle and held access
    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            request_toggle <= 1'b0;
        end else if (apb_clear) begin
            request_toggle <= 1'b0;
        end else if (start) begin
            request_toggle <= !request_toggle;
        end
    end

    clock_gate u_hold_gate (
        .clk         (apb_clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    // The held access has no reset: a request that reached the core just
    // before an APB reset must still be performed with its own address and data.
    always_ff @(posedge hold_clk) begin
        hold_write      <= apb_pwrite;
        hold_address    <= apb_paddr[11:2];
        hold_write_data <= apb_pwdata;
    end

    // Answer from the core
    sync_cell #(
        .STAGES (4)
    ) u_answer_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .clear (apb_clear),
        .d     (answer_toggle),
        .q     (answer_level)
    );

    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            answer_seen <= 1'b0;
        end else if (apb_clear) begin
            answer_seen <= 1'b0;
        end else begin
            answer_seen <= answer_level;
        end
    end

    // Read data, 0 on a refusal or an abort
    clock_gate u_read_gate (
        .clk         (apb_clk),
        .enable      (respond),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_prdata <= '0;
        end else if (finish) begin
            apb_prdata <= answer_data;
        end else begin
            apb_prdata <= '0;
        end
    end

    // ========================================================================
    // core_clk half
    // ========================================================================

    logic        apb_running;
    logic        core_clear;
    logic        request_level;
    logic        request_seen;
    logic        issue;
    logic        serving;
    logic        answer_due;
    logic        answer;
    logic        capture_clk;
    logic        answer_clk;

    // APB reset state
    sync_cell #(
        .STAGES (2)
    ) u_apb_running_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (apb_rst_n),
        .q     (apb_running)
    );

    assign core_clear = !apb_running;

    // Request detection
    // The toggles cross in four stages and the reset states in two, so the
    // clear always reaches this half before a toggle that an APB reset changed.
    sync_cell #(
        .STAGES (4)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (core_clear),
        .d     (request_toggle),
        .q     (request_level)
    );

    assign issue  = (request_level != request_seen) && !serving && !core_clear;
    assign answer = reg_done && answer_due;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
        end else if (core_clear) begin
            request_seen <= 1'b0;
        end else if (issue) begin
            request_seen <= request_level;
        end
    end

    // Register access in progress
    // serving follows the register file, so an APB reset does not clear it and
    // no new access is issued before a running static word access is done.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            serving <= 1'b0;
        end else if (issue) begin
            serving <= 1'b1;
        end else if (reg_done) begin
            serving <= 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_request <= 1'b0;
        end else begin
            reg_request <= issue;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            answer_due <= 1'b0;
        end else if (core_clear) begin
            answer_due <= 1'b0;
        end else if (issue) begin
            answer_due <= 1'b1;
        end else if (reg_done) begin
            answer_due <= 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            answer_toggle <= 1'b0;
        end else if (core_clear) begin
            answer_toggle <= 1'b0;
        end else if (answer) begin
            answer_toggle <= !answer_toggle;
        end
    end

    // Captured access
    clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (issue),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_write      <= 1'b0;
            reg_address    <= '0;
            reg_write_data <= '0;
        end else begin
            reg_write      <= hold_write;
            reg_address    <= hold_address;
            reg_write_data <= hold_write_data;
        end
    end

    // Answer data
    clock_gate u_answer_gate (
        .clk         (core_clk),
        .enable      (answer),
        .test_enable (test_enable),
        .gated_clk   (answer_clk)
    );

    // No reset here either: an answer already on its way to the APB side
    // stays intact through a core reset.
    always_ff @(posedge answer_clk) begin
        answer_error <= reg_error;
        answer_data  <= reg_read_data;
    end

`ifndef SYNTHESIS
    // ========================================================================
    // Assertions
    // ========================================================================

    // Each domain is checked from its first reset on, since the state before
    // it is random.
    logic apb_reset_seen;
    logic core_reset_seen;

    initial begin
        apb_reset_seen  = 1'b0;
        core_reset_seen = 1'b0;
    end

    always @(posedge apb_clk) begin
        if (!apb_rst_n)
            apb_reset_seen <= 1'b1;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n)
            core_reset_seen <= 1'b1;
    end

    // APB access held by the master
    always @(posedge apb_clk) begin
        if (apb_reset_seen && waiting && apb_psel) begin
            assert (apb_paddr[11:2] == hold_address && apb_pwrite == hold_write)
            else $error("APB address or direction changed during an access");
        end
        if (apb_reset_seen && waiting && apb_psel && hold_write) begin
            assert (apb_pwdata == hold_write_data)
            else $error("APB write data changed during an access");
        end
        if (apb_reset_seen && apb_pready) begin
            assert (apb_psel && apb_penable)
            else $error("apb_pready outside an access phase");
        end
    end

    // One register access at a time
    always @(posedge core_clk) begin
        if (core_reset_seen && reg_done) begin
            assert (serving)
            else $error("register access done without a request");
        end
        if (core_reset_seen && reg_request) begin
            assert (serving)
            else $error("register request outside an access");
        end
    end
`endif

endmodule

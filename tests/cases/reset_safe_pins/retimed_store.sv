// ---------------------------------------------------------------------------
// retimed_store.sv : synchronous clear behind an asynchronously cleared request
// ---------------------------------------------------------------------------
module retimed_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,
    input  logic        write,
    input  logic [7:0]  flow,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Reset synchronizer
    logic stage_first;
    logic reset_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_first <= 1'b0;
            reset_n     <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            reset_n     <= stage_first;
        end
    end

    // Copy that asserts at a clock edge
    logic reset_copy_n;

    always_ff @(posedge clk) begin
        reset_copy_n <= reset_n;
    end

    // Request register, cleared by the asynchronous reset
    logic request_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= request;
        end
    end

    // Static SRAM command
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
        if (!reset_copy_n) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            enable_q <= request_q;
            write_q  <= write;
        end
        address_q <= flow;
        data_q    <= write_data;
    end

    static_sram u_static_0 (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (data_q),
        .read_data  (read_data)
    );

endmodule

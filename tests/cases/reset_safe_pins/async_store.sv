// ---------------------------------------------------------------------------
// async_store.sv : static SRAM inputs that move during a reset
// ---------------------------------------------------------------------------
module async_store (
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

    // Static SRAM command
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
        enable_q <= request;
        write_q  <= write;
        data_q   <= write_data;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            address_q <= 8'd0;
        end else begin
            address_q <= flow;
        end
    end

    // Enable gated by the synchronized reset, write by the reset port
    static_sram u_static_0 (
        .clk        (clk),
        .enable     (enable_q & reset_n),
        .write      (write_q & rst_n),
        .address    (address_q),
        .write_data (data_q),
        .read_data  (read_data)
    );

endmodule

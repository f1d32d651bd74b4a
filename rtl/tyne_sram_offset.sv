// Offset SRAM (256 x 16) with its request and capture registers
//
// A request in cycle c is registered at edge c+1, the macro reads or writes
// at edge c+2, and read data is in read_data from edge c+3. The address and
// data registers have no reset, and the strobes are reset only through the
// synchronous domain reset, so a reset never cuts a write short.
module tyne_sram_offset (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [15:0] write_data,
    output logic [15:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic        read_pending_q;
    logic [7:0]  address_q;
    logic [15:0] write_data_q;
    logic [15:0] macro_dout;
    logic        request_clk;
    logic        capture_clk;

    // Strobes
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enable_q       <= 1'b0;
            write_q        <= 1'b0;
            read_pending_q <= 1'b0;
        end else begin
            enable_q       <= request;
            write_q        <= request & write;
            read_pending_q <= enable_q & ~write_q;
        end
    end

    // Address and data, no reset
    tyne_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        address_q    <= address;
        write_data_q <= write_data;
    end

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (enable_q & ~write_q),
        .A_ADDR      (address_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    // Capture at the macro pins
    tyne_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= macro_dout;
    end

endmodule

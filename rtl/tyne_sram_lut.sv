// Lane LUT SRAM (256 x 64) with its request and capture registers
//
// Timing is as in tyne_sram_offset. Writes come from the register port in
// 32-bit halves: the data is copied to both halves and the bit mask selects
// one of them.
module tyne_sram_lut (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        write,
    input  logic        write_half,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [63:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic        read_pending_q;
    logic [7:0]  address_q;
    logic [31:0] write_data_q;
    logic [1:0]  half_mask_q;
    logic [63:0] macro_dout;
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

    // Address, data and mask, no reset
    tyne_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        address_q    <= address;
        write_data_q <= write_data;
        half_mask_q  <= {write_half, ~write_half};
    end

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (enable_q & ~write_q),
        .A_ADDR      (address_q),
        .A_DIN       ({write_data_q, write_data_q}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({{32{half_mask_q[1]}}, {32{half_mask_q[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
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

// Centroid fraction of a cluster, as a pipelined restoring division
//
// The first stage forms |q+ - q-|, its sign and the charge sum. Four stages
// of 3, 2, 2 and 2 quotient bits then divide 256 * |d| by the sum, so the
// magnitude m (0 to 256) and the sign are ready five edges after the input
// register. Bit 8 of m is set only when |d| equals a nonzero sum, which the
// first stage sees from the zero charges, so every later step works on
// |d| < sum and makes two bits at once.
module tyne_centroid (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       scan_en,
    input  logic       in_valid,
    input  logic [9:0] qminus,
    input  logic [9:0] qzero,
    input  logic [9:0] qplus,
    output logic       out_valid,
    output logic       out_negative,
    output logic [8:0] out_magnitude,
    output logic       busy
);

    // Two restoring steps at once: quotient digit in bits 13:12, new
    // remainder below. The three trial differences are formed in parallel
    // and the digit selects one, so a stage costs one subtraction in depth.
    // Each difference is kept to 13 bits, which is exact with bit 12 as its
    // sign wherever it is used, because there it lies within +-divisor.
    function automatic logic [13:0] divide_pair(input logic [11:0] remainder, input logic [11:0] divisor);
        logic [12:0] quadrupled;
        logic [12:0] over_one;
        logic [12:0] over_two_half;
        logic [12:0] over_three;
        quadrupled    = {remainder[10:0], 2'b00};
        over_one      = quadrupled - {1'b0, divisor};
        over_two_half = {remainder, 1'b0} - {1'b0, divisor};
        over_three    = quadrupled - {1'b0, divisor} - {divisor, 1'b0};
        if (over_two_half[12])
            return over_one[12] ? {2'd0, quadrupled[11:0]} : {2'd1, over_one[11:0]};
        else
            return over_three[12] ? {2'd2, 12'({over_two_half, 1'b0})} : {2'd3, over_three[11:0]};
    endfunction

    logic [4:0]  valid_q;
    logic [4:0]  stage_clk;

    logic        difference_negative;
    logic [9:0]  difference_magnitude;
    logic [11:0] charge_sum;
    logic        charges_zero;
    logic        full_scale;

    logic [9:0]  dividend_q;
    logic [11:0] divisor1_q;
    logic        full_scale_q;
    logic        negative1_q;

    logic [13:0] pair1;
    logic [11:0] remainder2_q;
    logic [11:0] divisor2_q;
    logic [2:0]  quotient2_q;
    logic        negative2_q;

    logic [13:0] pair2;
    logic [11:0] remainder3_q;
    logic [11:0] divisor3_q;
    logic [4:0]  quotient3_q;
    logic        negative3_q;

    logic [13:0] pair3;
    logic [11:0] remainder4_q;
    logic [11:0] divisor4_q;
    logic [6:0]  quotient4_q;
    logic        negative4_q;

    logic [1:0]  digit4;

    // Stage valids
    always_ff @(posedge clk) begin
        if (!reset_n)
            valid_q <= '0;
        else
            valid_q <= {valid_q[3:0], in_valid};
    end

    tyne_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[0])
    );

    tyne_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid_q[0]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[1])
    );

    tyne_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (valid_q[1]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[2])
    );

    tyne_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (valid_q[2]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[3])
    );

    tyne_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (valid_q[3]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[4])
    );

    // Difference, sign and sum
    assign difference_negative  = qminus > qplus;
    assign difference_magnitude = difference_negative ? qminus - qplus : qplus - qminus;
    assign charge_sum           = {2'b00, qminus} + {2'b00, qzero} + {2'b00, qplus};
    assign charges_zero         = (qminus == '0) && (qzero == '0) && (qplus == '0);
    assign full_scale           = (qzero == '0) && ((qminus == '0) != (qplus == '0));

    // A full-scale cluster divides 0 instead of |d|, and a zero sum divides
    // by 1, so that every row below sees a remainder below the divisor.
    always_ff @(posedge stage_clk[0]) begin
        dividend_q   <= full_scale ? '0 : difference_magnitude;
        divisor1_q   <= {charge_sum[11:1], charge_sum[0] | charges_zero};
        full_scale_q <= full_scale;
        negative1_q  <= difference_negative;
    end

    // Quotient bits 8 to 6
    assign pair1 = divide_pair({2'b00, dividend_q}, divisor1_q);

    always_ff @(posedge stage_clk[1]) begin
        remainder2_q <= pair1[11:0];
        divisor2_q   <= divisor1_q;
        quotient2_q  <= {full_scale_q, pair1[13:12]};
        negative2_q  <= negative1_q;
    end

    // Quotient bits 5 and 4
    assign pair2 = divide_pair(remainder2_q, divisor2_q);

    always_ff @(posedge stage_clk[2]) begin
        remainder3_q <= pair2[11:0];
        divisor3_q   <= divisor2_q;
        quotient3_q  <= {quotient2_q, pair2[13:12]};
        negative3_q  <= negative2_q;
    end

    // Quotient bits 3 and 2
    assign pair3 = divide_pair(remainder3_q, divisor3_q);

    always_ff @(posedge stage_clk[3]) begin
        remainder4_q <= pair3[11:0];
        divisor4_q   <= divisor3_q;
        quotient4_q  <= {quotient3_q, pair3[13:12]};
        negative4_q  <= negative3_q;
    end

    // Quotient bits 1 and 0
    assign digit4 = 2'(divide_pair(remainder4_q, divisor4_q) >> 12);

    always_ff @(posedge stage_clk[4]) begin
        out_magnitude <= {quotient4_q, digit4};
        out_negative  <= negative4_q;
    end

    assign out_valid = valid_q[4];
    assign busy      = |valid_q;

endmodule

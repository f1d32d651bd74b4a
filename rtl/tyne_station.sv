// One chamber station: input register, centroid, offset lookup and space point
//
// A cluster taken at the pins is registered at edge 1 and its offset is
// requested from the SRAM in the same cycle. The centroid divides in edges 2
// to 6 while the offset, read at edge 3, is added to 256 * strip and carried
// beside it. Edge 7 applies the signed fraction and saturates the space point
// to 16 bits.
module tyne_station #(
    parameter int STATION = 1
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        in_valid,
    input  logic        in_ring,
    input  logic [6:0]  in_strip,
    input  logic [9:0]  in_qminus,
    input  logic [9:0]  in_qzero,
    input  logic [9:0]  in_qplus,
    input  logic [3:0]  in_crossing,
    output logic        early_valid,
    output logic        early_ring,
    output logic [6:0]  early_strip,
    output logic [3:0]  early_crossing,
    output logic        point_valid,
    output logic [15:0] point_x,
    input  logic        sram_request,
    input  logic        sram_write,
    input  logic [7:0]  sram_address,
    input  logic [15:0] sram_write_data,
    output logic [15:0] sram_read_data,
    output logic        busy
);

    logic               take;
    logic               input_clk;
    logic [9:0]         qminus_q;
    logic [9:0]         qzero_q;
    logic [9:0]         qplus_q;

    logic               offset_request;
    logic [7:0]         offset_address;

    logic               centroid_valid;
    logic               centroid_negative;
    logic [8:0]         centroid_magnitude;
    logic               centroid_busy;

    logic [4:0]         valid_q;
    logic [4:0]         stage_clk;
    logic [6:0]         strip2_q;
    logic [6:0]         strip3_q;
    logic signed [17:0] base;
    logic signed [17:0] base4_q;
    logic signed [17:0] base5_q;
    logic signed [17:0] base6_q;

    logic signed [9:0]  fraction;
    logic signed [17:0] position;
    logic               point_clk;

    // Input register
    assign take = in_valid & run;

    always_ff @(posedge clk) begin
        if (!reset_n)
            early_valid <= 1'b0;
        else
            early_valid <= take;
    end

    tyne_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        early_ring     <= in_ring;
        early_strip    <= in_strip;
        early_crossing <= in_crossing;
        qminus_q       <= in_qminus;
        qzero_q        <= in_qzero;
        qplus_q        <= in_qplus;
    end

    // Offset lookup, shared with the register port while stopped
    assign offset_request = (take & reset_n) | sram_request;
    assign offset_address = sram_request ? sram_address : {in_ring, in_strip};

    tyne_sram_offset u_offset (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .request    (offset_request),
        .write      (sram_request & sram_write),
        .address    (offset_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    tyne_centroid u_centroid (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .in_valid      (early_valid),
        .qminus        (qminus_q),
        .qzero         (qzero_q),
        .qplus         (qplus_q),
        .out_valid     (centroid_valid),
        .out_negative  (centroid_negative),
        .out_magnitude (centroid_magnitude),
        .busy          (centroid_busy)
    );

    // Strip and offset beside the centroid
    always_ff @(posedge clk) begin
        if (!reset_n)
            valid_q <= '0;
        else
            valid_q <= {valid_q[3:0], early_valid};
    end

    tyne_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (early_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[0])
    );

    tyne_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (valid_q[0]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[1])
    );

    tyne_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (valid_q[1]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[2])
    );

    tyne_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (valid_q[2]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[3])
    );

    tyne_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (valid_q[3]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[4])
    );

    always_ff @(posedge stage_clk[0]) begin
        strip2_q <= early_strip;
    end

    always_ff @(posedge stage_clk[1]) begin
        strip3_q <= strip2_q;
    end

    // The offset is in the capture register from edge 3 only until the next
    // cluster's read, so it is folded into the base at once.
    assign base = $signed({3'b000, strip3_q, 8'h00}) + 18'(signed'(sram_read_data));

    always_ff @(posedge stage_clk[2]) begin
        base4_q <= base;
    end

    always_ff @(posedge stage_clk[3]) begin
        base5_q <= base4_q;
    end

    always_ff @(posedge stage_clk[4]) begin
        base6_q <= base5_q;
    end

    // Space point
    always_comb begin
        if (centroid_negative)
            fraction = -$signed({1'b0, centroid_magnitude});
        else if (centroid_magnitude[8])
            fraction = 10'sd255;
        else
            fraction = $signed({1'b0, centroid_magnitude});
    end

    assign position = base6_q + 18'(fraction);

    always_ff @(posedge clk) begin
        if (!reset_n)
            point_valid <= 1'b0;
        else
            point_valid <= centroid_valid;
    end

    tyne_clock_gate u_point_gate (
        .clk         (clk),
        .enable      (centroid_valid),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        if (position > 18'sd32767)
            point_x <= 16'h7fff;
        else if (position < -18'sd32768)
            point_x <= 16'h8000;
        else
            point_x <= position[15:0];
    end

    assign busy = early_valid | centroid_busy | (|valid_q) | point_valid;

endmodule

// Sagitta lane: chord products, sagitta bin, pT lookup and candidate
//
// The chord through the station-1 and station-3 points is interpolated at
// station 2 as w1 * x1 + w3 * x3, rounded to a strip fraction and taken from
// x2. Both x are recoded into radix-4 Booth digits whose products are
// registered without a carry chain, and a carry-save tree reduces them to two
// rows for the final add in front of the LUT SRAM. The SRAM word holds one
// entry per eta region, and the entry of the seed's region becomes the
// candidate unless ghost cancellation removes it.

// LANE only tells the instances apart, so its lint warning is waived
// verilator lint_off UNUSEDPARAM
module tyne_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        operand_valid,
    input  logic [15:0] x1,
    input  logic [15:0] x2,
    input  logic [15:0] x3,
    input  logic [15:0] w1,
    input  logic [15:0] w3,
    input  logic [1:0]  region,
    input  logic [3:0]  crossing,
    input  logic        ring,
    input  logic [6:0]  strip,
    input  logic [1:0]  index1,
    input  logic [1:0]  index3,
    input  logic        cancel,
    output logic        cand_valid,
    output logic [31:0] cand_data,
    input  logic        sram_request,
    input  logic        sram_write,
    input  logic        sram_half,
    input  logic [7:0]  sram_address,
    input  logic [31:0] sram_write_data,
    output logic [63:0] sram_read_data,
    output logic        busy
);
    // verilator lint_on UNUSEDPARAM

    // Digit products and carry-save tree size
    localparam int DIGITS        = 8;
    localparam int SUM_WIDTH     = 33;
    localparam int SAGITTA_WIDTH = SUM_WIDTH - 15;
    localparam int ROWS          = 2 * DIGITS + 3;

    function automatic int rows_after(int rows, int levels);
        for (int level = 0; level < levels; level++) begin
            rows = 2 * (rows / 3) + rows % 3;
        end
        return rows;
    endfunction

    function automatic int tree_levels(int rows);
        int levels = 0;
        while (rows_after(rows, levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = tree_levels(ROWS);

    typedef struct packed {
        logic [SUM_WIDTH-1:0] sum;
        logic [SUM_WIDTH-1:0] carry;
    } rows_t;

    function automatic rows_t compress(logic [SUM_WIDTH-1:0] a, logic [SUM_WIDTH-1:0] b,
                                       logic [SUM_WIDTH-1:0] c);
        rows_t result;
        result.sum   = a ^ b ^ c;
        result.carry = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Seed fields carried to the candidate
    typedef struct packed {
        logic [1:0] region;
        logic [3:0] crossing;
        logic       ring;
        logic [6:0] strip;
        logic [1:0] index1;
        logic [1:0] index3;
    } seed_t;

    // Stage valids and clock gates
    logic [16:12] valid_q;
    logic [16:12] stage_clk;
    logic [15:11] stage_valid;

    assign stage_valid = {valid_q[15:12], operand_valid};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= stage_valid;
        end
    end

    for (genvar n = 12; n <= 16; n++) begin : g_stage_gate
        tyne_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[n-1]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[n])
        );
    end

    // Booth digit products, edge s+12
    //
    // Digit k of x is -2 x[2k+1] + x[2k] + x[2k-1], with x[-1] = 0. Its
    // product with w is kept as the selected multiple, inverted for a
    // negative digit, plus the digit's sign bit, so that the one is added in
    // the tree and no carry chain is left in this stage.
    logic [15:0]       weight [2];
    logic [15:0]       point [2];
    logic [16:0]       product_q [2][DIGITS];
    logic [DIGITS-1:0] negative_q [2];
    logic [15:0]       x2_q;

    assign weight = '{w1, w3};
    assign point  = '{x1, x3};

    for (genvar term = 0; term < 2; term++) begin : g_term
        logic [16:0] extended;

        assign extended = {point[term], 1'b0};

        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            logic [2:0]  bits;
            logic        single;
            logic        double;
            logic [16:0] multiple;

            assign bits     = extended[2*digit+2 -: 3];
            assign single   = bits[1] ^ bits[0];
            assign double   = (bits == 3'b100) | (bits == 3'b011);
            assign multiple = single ? {weight[term][15], weight[term]} :
                              double ? {weight[term], 1'b0} : '0;

            always_ff @(posedge stage_clk[12]) begin
                product_q[term][digit]  <= multiple ^ {17{bits[2]}};
                negative_q[term][digit] <= bits[2];
            end
        end
    end

    always_ff @(posedge stage_clk[12]) begin
        x2_q <= x2;
    end

    // Carry-save tree, edge s+13
    //
    // The sum is x2 * 2^15 - acc + 2^14 - 1, whose floor over 2^15 equals
    // x2 - floor((acc + 2^14) / 2^15). A digit product p + n enters negated
    // as ~p + ~n, with ~n in its own row. The sum spans 33 bits and the tree
    // works modulo 2^33, so sign-extended rows give the exact result.
    logic [SUM_WIDTH-1:0] partial [ROWS];
    rows_t                reduced;
    rows_t                rows_q;

    for (genvar term = 0; term < 2; term++) begin : g_row
        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            assign partial[DIGITS*term+digit] =
                (~SUM_WIDTH'($signed(product_q[term][digit]))) << (2 * digit);
        end

        for (genvar bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin : g_correction
            if (bit_index % 2 == 0 && bit_index < 2 * DIGITS) begin : g_digit
                assign partial[2*DIGITS+term][bit_index] = ~negative_q[term][bit_index/2];
            end else begin : g_empty
                assign partial[2*DIGITS+term][bit_index] = 1'b0;
            end
        end
    end

    assign partial[ROWS-1] = {{(SUM_WIDTH - 31){x2_q[15]}}, x2_q, 15'd16383};

    always_comb begin
        logic [SUM_WIDTH-1:0] current [ROWS];
        logic [SUM_WIDTH-1:0] next [ROWS];
        rows_t                triple;
        int                   count;

        current = partial;
        count   = ROWS;

        for (int level = 0; level < LEVELS; level++) begin
            next = current;

            // Compress groups of three
            for (int group = 0; group < count / 3; group++) begin
                triple            = compress(current[3*group], current[3*group+1], current[3*group+2]);
                next[2*group]     = triple.sum;
                next[2*group+1]   = triple.carry;
            end

            // Pass the rest down
            for (int row = 3 * (count / 3); row < count; row++) begin
                next[row-count/3] = current[row];
            end

            current = next;
            count   = rows_after(count, 1);
        end

        reduced = '{sum: current[0], carry: current[1]};
    end

    always_ff @(posedge stage_clk[13]) begin
        rows_q <= reduced;
    end

    // Sagitta bin, request in cycle s+13
    //
    // The upper bits are added and saturated for both carries out of the
    // low 15 bits, and that carry picks one, which halves the carry chain in
    // front of the SRAM request.
    function automatic logic [7:0] saturate(logic signed [SAGITTA_WIDTH-1:0] value);
        if (value > 127) begin
            return 8'd255;
        end else if (value < -128) begin
            return 8'd0;
        end else begin
            return {~value[7], value[6:0]};
        end
    endfunction

    logic                     low_carry;
    logic [SAGITTA_WIDTH-1:0] sagitta;
    logic [7:0]               bin_address;

    assign low_carry   = 1'((16'(rows_q.sum[14:0]) + 16'(rows_q.carry[14:0])) >> 15);
    assign sagitta     = rows_q.sum[SUM_WIDTH-1:15] + rows_q.carry[SUM_WIDTH-1:15];
    assign bin_address = low_carry ? saturate(sagitta + 1'b1) : saturate(sagitta);

    // LUT SRAM, shared with the register port while stopped
    logic        lut_request;
    logic [7:0]  lut_address;

    assign lut_request = valid_q[13] | sram_request;
    assign lut_address = sram_request ? sram_address : bin_address;

    tyne_sram_lut u_lut (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .request    (lut_request),
        .write      (sram_request & sram_write),
        .write_half (sram_half),
        .address    (lut_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Seed fields, edges s+12 to s+16
    seed_t seed_in [12:16];
    seed_t seed_q  [12:16];

    assign seed_in[12] = '{region: region, crossing: crossing, ring: ring, strip: strip,
                           index1: index1, index3: index3};

    for (genvar n = 12; n <= 16; n++) begin : g_seed_stage
        seed_t stage_q;

        if (n > 12) begin : g_forward
            assign seed_in[n] = seed_q[n-1];
        end

        always_ff @(posedge stage_clk[n]) begin
            stage_q <= seed_in[n];
        end

        assign seed_q[n] = stage_q;
    end

    // Candidate, edge s+17
    //
    // The data register is cleared along with the valid, so the pins read 0
    // in every cycle without a candidate, reset included.
    logic        cand_valid_q;
    logic [31:0] cand_data_q;
    logic [15:0] entry;
    logic        keep;
    logic        output_clk;

    assign entry = sram_read_data[16*seed_q[16].region +: 16];
    assign keep  = valid_q[16] & ~cancel;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cand_valid_q <= 1'b0;
        end else begin
            cand_valid_q <= keep;
        end
    end

    tyne_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (~reset_n | keep | cand_valid_q),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (!reset_n || !keep) begin
            cand_data_q <= '0;
        end else begin
            cand_data_q <= {entry, seed_q[16].crossing, seed_q[16].ring, seed_q[16].strip,
                            seed_q[16].index1, seed_q[16].index3};
        end
    end

    assign cand_valid = cand_valid_q;
    assign cand_data  = cand_data_q;
    assign busy       = (|valid_q) | cand_valid_q;

endmodule

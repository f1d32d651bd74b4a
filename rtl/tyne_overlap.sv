// Overlap record exchange and ghost cancellation
//
// Each seed with a candidate sends its record to the other sector's instance
// and waits six cycles in a pending pipeline, where it is compared with nine
// consecutive records from the other instance (the other's seeds of four
// cycles before to four cycles after). In the instance whose sector bit is 1,
// a seed with a matching record is cancelled as it leaves the pipeline.
//
// The seed takes CTRL.sector and OVERLAP with its record at edge s+11 and
// carries them through the pending pipeline, so that every comparison of one
// seed uses one value of each register, and a seed that finishes through a
// reset keeps the values of before it.
//
// Two resets: record_reset_n clears the record stage with the triplet
// former, so no record leaves once the former is cleared; reset_n clears the
// rest six edges later, after the seeds whose record has been sent have taken
// their cancel decision (tyne_mpa, Reset distribution).
module tyne_overlap (
    input  logic        clk,
    input  logic        record_reset_n,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        sector,
    input  logic [15:0] tolerance,
    input  logic [1:0]  min_lanes,
    input  logic        record_valid,
    input  logic [3:0]  record_crossing,
    input  logic        record_ring,
    input  logic [15:0] record_x2,
    input  logic [1:0]  record_lanes_minus_one,
    output logic        ovl_out_valid,
    output logic [22:0] ovl_out_data,
    input  logic        ovl_in_valid,
    input  logic [22:0] ovl_in_data,
    output logic        cancel,
    output logic        cancel_event,
    output logic        busy
);

    localparam int HISTORY = 3;

    typedef struct packed {
        logic [3:0]  crossing;
        logic        ring;
        logic [15:0] x2;
        logic [1:0]  lanes_minus_one;
    } record_t;

    // Register values that a seed takes with its record
    typedef struct packed {
        logic        sector;
        logic [15:0] tolerance;
        logic [1:0]  min_lanes;
    } setting_t;

    typedef struct packed {
        logic [3:0]  crossing;
        logic        ring;
        logic [15:0] x2;
        setting_t    setting;
        logic        matched;
    } pending_t;

    // Match of an own seed with a record of the other instance
    //
    // |remote - own| <= limit is taken as two signs, remote - own - limit - 1
    // and own - remote - limit - 1 both negative, which avoids an absolute
    // value behind the subtraction.
    function automatic logic is_match(input logic remote_valid, input record_t remote,
                                      input logic [3:0] crossing, input logic ring,
                                      input logic [15:0] x2, input logic [15:0] limit,
                                      input logic [1:0] lanes_needed);
        logic signed [17:0] ahead;
        logic signed [17:0] behind;
        logic        [2:0]  lanes;
        ahead  = 18'($signed(remote.x2)) - 18'($signed(x2)) - {2'b00, limit} - 18'd1;
        behind = 18'($signed(x2)) - 18'($signed(remote.x2)) - {2'b00, limit} - 18'd1;
        lanes  = {1'b0, remote.lanes_minus_one} + 3'd1;
        return remote_valid && remote.crossing == crossing && remote.ring == ring
               && ahead < 18'sd0 && behind < 18'sd0 && lanes >= {1'b0, lanes_needed};
    endfunction

    // Outgoing record, edge s+11, which is also the first pending stage
    //
    // The data register is cleared along with the valid, so the pins read 0
    // in every cycle without a record.
    logic     out_valid_q;
    record_t  out_q;
    logic     out_clk;
    setting_t setting_q;
    logic     setting_clk;

    always_ff @(posedge clk) begin
        if (!record_reset_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= record_valid;
        end
    end

    tyne_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (~record_reset_n | record_valid | out_valid_q),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (!record_reset_n || !record_valid) begin
            out_q <= '0;
        end else begin
            out_q <= '{crossing: record_crossing, ring: record_ring, x2: record_x2,
                       lanes_minus_one: record_lanes_minus_one};
        end
    end

    // The seed's register values, taken at the same edge as its record
    tyne_clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (record_valid),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
        setting_q <= '{sector: sector, tolerance: tolerance, min_lanes: min_lanes};
    end

    assign ovl_out_valid = out_valid_q;
    assign ovl_out_data  = out_q;

    // Incoming records and the three before them
    logic          in_valid_q;
    record_t       in_q;
    logic          in_clk;
    logic [HISTORY:1] history_valid_q;
    logic [HISTORY:1] history_clk;
    logic [HISTORY:0] shift_valid;
    record_t       shift_data [0:HISTORY];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_valid_q      <= 1'b0;
            history_valid_q <= '0;
        end else begin
            in_valid_q      <= ovl_in_valid;
            history_valid_q <= shift_valid[HISTORY-1:0];
        end
    end

    tyne_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (ovl_in_valid),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_q <= ovl_in_data;
    end

    assign shift_valid[0] = in_valid_q;
    assign shift_data[0]  = in_q;

    for (genvar n = 1; n <= HISTORY; n++) begin : g_history
        record_t stage_q;

        tyne_clock_gate u_gate (
            .clk         (clk),
            .enable      (shift_valid[n-1]),
            .test_enable (scan_en),
            .gated_clk   (history_clk[n])
        );

        always_ff @(posedge history_clk[n]) begin
            stage_q <= shift_data[n-1];
        end

        assign shift_valid[n] = history_valid_q[n];
        assign shift_data[n]  = stage_q;
    end

    // Pending own records, edges s+12 to s+16
    logic [16:12]  pending_valid_q;
    pending_t      pending_q [12:16];
    logic [16:12]  pending_clk;
    logic [15:11]  stage_valid;
    pending_t      stage_record [11:15];
    logic [15:11]  stage_match;

    assign stage_valid[11]  = out_valid_q;
    assign stage_record[11] = '{crossing: out_q.crossing, ring: out_q.ring, x2: out_q.x2,
                                setting: setting_q, matched: 1'b0};

    for (genvar n = 12; n <= 15; n++) begin : g_stage_view
        assign stage_valid[n]  = pending_valid_q[n];
        assign stage_record[n] = pending_q[n];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending_valid_q <= '0;
        end else begin
            pending_valid_q <= stage_valid;
        end
    end

    // Comparators see the other instance's records only while an own record waits
    always_comb begin
        stage_match[11] = 1'b0;
        for (int n = 0; n <= HISTORY; n++) begin
            stage_match[11] = stage_match[11]
                              | is_match(shift_valid[n] & stage_valid[11],
                                        shift_data[n] & {23{stage_valid[11]}},
                                        stage_record[11].crossing, stage_record[11].ring,
                                        stage_record[11].x2, stage_record[11].setting.tolerance,
                                        stage_record[11].setting.min_lanes);
        end
        for (int n = 12; n <= 15; n++) begin
            stage_match[n] = stage_record[n].matched
                             | is_match(in_valid_q & stage_valid[n], in_q & {23{stage_valid[n]}},
                                       stage_record[n].crossing, stage_record[n].ring,
                                       stage_record[n].x2, stage_record[n].setting.tolerance,
                                       stage_record[n].setting.min_lanes);
        end
    end

    for (genvar n = 12; n <= 16; n++) begin : g_pending
        pending_t stage_q;

        tyne_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[n-1]),
            .test_enable (scan_en),
            .gated_clk   (pending_clk[n])
        );

        always_ff @(posedge pending_clk[n]) begin
            stage_q         <= stage_record[n-1];
            stage_q.matched <= stage_match[n-1];
        end

        assign pending_q[n] = stage_q;
    end

    // Last comparison, bounds prepared at edge s+16
    //
    // cancel fans out to every candidate register of the three lanes, so the
    // window bounds, the seed's sector bit and the earlier matches are
    // registered a cycle ahead and only two magnitude comparisons remain in
    // cycle s+16.
    logic signed [17:0] bound_low_q;
    logic signed [17:0] bound_high_q;
    logic               armed_q;
    logic               decided_q;
    logic               bound_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            armed_q   <= 1'b0;
            decided_q <= 1'b0;
        end else begin
            armed_q   <= stage_record[15].setting.sector & stage_valid[15];
            decided_q <= stage_record[15].setting.sector & stage_valid[15] & stage_match[15];
        end
    end

    tyne_clock_gate u_bound_gate (
        .clk         (clk),
        .enable      (stage_valid[15]),
        .test_enable (scan_en),
        .gated_clk   (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
        bound_low_q  <= 18'($signed(stage_record[15].x2)) - $signed({2'b00, stage_record[15].setting.tolerance});
        bound_high_q <= 18'($signed(stage_record[15].x2)) + $signed({2'b00, stage_record[15].setting.tolerance});
    end

    // Cancel decision in cycle s+16
    record_t            last_remote;
    logic signed [17:0] last_x2;
    logic        [2:0]  last_lanes;
    logic               last_match;

    assign last_remote = in_q & {23{armed_q}};
    assign last_x2     = 18'($signed(last_remote.x2));
    assign last_lanes  = {1'b0, last_remote.lanes_minus_one} + 3'd1;
    assign last_match  = in_valid_q && last_remote.crossing == pending_q[16].crossing
                         && last_remote.ring == pending_q[16].ring
                         && last_x2 >= bound_low_q && last_x2 <= bound_high_q
                         && last_lanes >= {1'b0, pending_q[16].setting.min_lanes};
    assign cancel      = decided_q | (armed_q & last_match);

    logic cancel_event_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cancel_event_q <= 1'b0;
        end else begin
            cancel_event_q <= cancel;
        end
    end

    assign cancel_event = cancel_event_q;
    assign busy         = out_valid_q | (|pending_valid_q);

endmodule

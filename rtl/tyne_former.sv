// Triplet former: crossing slots, pairing selection and lane dispatch
//
// Station-1 and station-3 clusters are booked into four crossing slots per
// station from the input registers, six cycles ahead of their space points,
// and each point's x is written into the entry that was booked for it. A seed
// is matched against the slots of its crossing as they stand three cycles
// after it, its sixteen pairings are costed and ranked by (cost, i, j), and
// lane k takes the pairing of rank k together with the x values of its points.
module tyne_former #(
    parameter int LANES = 3
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,
    input  logic                  early1_valid,
    input  logic [6:0]            early1_strip,
    input  logic [3:0]            early1_crossing,
    input  logic                  early2_valid,
    input  logic                  early2_ring,
    input  logic [6:0]            early2_strip,
    input  logic [3:0]            early2_crossing,
    input  logic                  early3_valid,
    input  logic [6:0]            early3_strip,
    input  logic [3:0]            early3_crossing,
    input  logic                  point1_valid,
    input  logic [15:0]           point1_x,
    input  logic                  point2_valid,
    input  logic [15:0]           point2_x,
    input  logic                  point3_valid,
    input  logic [15:0]           point3_x,
    input  logic [31:0]           road,
    input  logic [63:0]           weight1_table,
    input  logic [63:0]           weight3_table,
    output logic [LANES-1:0]      operand_valid,
    output logic [LANES*16-1:0]   operand_x1,
    output logic [LANES*16-1:0]   operand_x3,
    output logic [LANES*2-1:0]    operand_index1,
    output logic [LANES*2-1:0]    operand_index3,
    output logic [15:0]           operand_x2,
    output logic [15:0]           operand_w1,
    output logic [15:0]           operand_w3,
    output logic [1:0]            operand_region,
    output logic [3:0]            operand_crossing,
    output logic                  operand_ring,
    output logic [6:0]            operand_strip,
    output logic                  record_valid,
    output logic [3:0]            record_crossing,
    output logic                  record_ring,
    output logic [15:0]           record_x2,
    output logic [1:0]            record_lanes_minus_one,
    output logic                  drop1_event,
    output logic                  drop3_event,
    output logic                  evict1_event,
    output logic                  evict3_event,
    output logic                  busy
);

    localparam int SLOTS = 4;
    localparam int POINTS = 4;
    localparam int PAIRINGS = SLOTS * POINTS;
    localparam int COMPARES = PAIRINGS * (PAIRINGS - 1) / 2;
    localparam int LINE = 6;

    // Ages count cycles since opening and stop at FREE_AGE
    localparam logic [3:0] LAST_LIVE_AGE = 4'd12;
    localparam logic [3:0] FREE_AGE = 4'd13;

    // Position of the comparison of pairings a < b in the packed vector
    function automatic int compare_index(input int a, input int b);
        return a * PAIRINGS - a * (a + 1) / 2 + (b - a - 1);
    endfunction

    // Adds two counts and stops at LANES, which stands for every rank that no lane takes
    function automatic logic [2:0] add_limited(input logic [2:0] left, input logic [2:0] right);
        logic [3:0] sum;
        sum = {1'b0, left} + {1'b0, right};
        return (sum > 4'(LANES)) ? 3'(LANES) : sum[2:0];
    endfunction

    // Number of set bits, as a balanced tree, stopped at LANES
    function automatic logic [2:0] limited_count(input logic [PAIRINGS-1:0] bits);
        logic [2:0] level1 [8];
        logic [2:0] level2 [4];
        logic [2:0] level3 [2];
        for (int n = 0; n < 8; n++) begin
            level1[n] = add_limited({2'b00, bits[2*n]}, {2'b00, bits[2*n+1]});
        end
        for (int n = 0; n < 4; n++) begin
            level2[n] = add_limited(level1[2*n], level1[2*n+1]);
        end
        for (int n = 0; n < 2; n++) begin
            level3[n] = add_limited(level2[2*n], level2[2*n+1]);
        end
        return add_limited(level3[0], level3[1]);
    endfunction

    // Outer stations, index 0 for station 1 and 1 for station 3
    logic [1:0]       early_valid;
    logic [1:0][6:0]  early_strip;
    logic [1:0][3:0]  early_crossing;
    logic [1:0]       point_valid;
    logic [1:0][15:0] point_x;

    assign early_valid    = {early3_valid, early1_valid};
    assign early_strip    = {early3_strip, early1_strip};
    assign early_crossing = {early3_crossing, early1_crossing};
    assign point_valid    = {point3_valid, point1_valid};
    assign point_x        = {point3_x, point1_x};

    // Seed pipeline, indexed by the edge that registers it
    typedef struct packed {
        logic [3:0] crossing;
        logic       ring;
        logic [6:0] strip;
    } seed_t;

    logic [10:2]  seed_valid_q;
    seed_t        seed_q [2:10];
    logic [10:2]  seed_clk;
    logic [9:1]   seed_stage_valid;
    seed_t        seed_stage_in [2:10];

    assign seed_stage_valid = {seed_valid_q[9:2], early2_valid};
    assign seed_stage_in[2] = '{crossing: early2_crossing, ring: early2_ring, strip: early2_strip};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            seed_valid_q <= '0;
        end else begin
            seed_valid_q <= seed_stage_valid;
        end
    end

    for (genvar n = 2; n <= 10; n++) begin : g_seed_stage
        if (n > 2) begin : g_forward
            assign seed_stage_in[n] = seed_q[n-1];
        end

        tyne_clock_gate u_gate (
            .clk         (clk),
            .enable      (seed_stage_valid[n-1]),
            .test_enable (scan_en),
            .gated_clk   (seed_clk[n])
        );

        seed_t stage_q;

        always_ff @(posedge seed_clk[n]) begin
            stage_q <= seed_stage_in[n];
        end

        assign seed_q[n] = stage_q;
    end

    // Slot state and point storage of both outer stations
    logic [1:0][SLOTS-1:0][3:0]              slot_tag;
    logic [1:0][SLOTS-1:0][POINTS-1:0][6:0]  slot_strip;
    logic [1:0][SLOTS-1:0][POINTS-1:0][15:0] slot_x;

    logic [1:0]       line_busy;
    logic [1:0]       line_write;
    logic [1:0][1:0]  line_slot;
    logic [1:0][1:0]  line_entry;
    logic [1:0]       drop_event_q;
    logic [1:0]       evict_event_q;

    // Seed view of the slots, registered at edge s+6
    logic [1:0][POINTS-1:0]      point_ok_q;
    logic [1:0][POINTS-1:0][6:0] distance_q;
    logic [1:0][1:0]             seen_slot_q;

    for (genvar st = 0; st < 2; st++) begin : g_outer
        logic [SLOTS-1:0][3:0] age_q;
        logic [SLOTS-1:0][2:0] count_q;
        logic [SLOTS-1:0][3:0] age_now;
        logic [SLOTS-1:0]      live;
        logic [SLOTS-1:0]      hit;
        logic [SLOTS-1:0]      oldest;
        logic [1:0]            hit_slot;
        logic [2:0]            hit_count;
        logic                  any_hit;
        logic                  any_free;
        logic [1:0]            free_slot;
        logic [1:0]            oldest_slot;
        logic                  full;
        logic                  opening;
        logic                  appending;
        logic [1:0]            write_slot;
        logic [1:0]            write_entry;
        logic                  aging;
        logic                  slot_clk;

        // Ages and liveness in the cycle of the cluster
        always_comb begin
            for (int k = 0; k < SLOTS; k++) begin
                age_now[k] = (age_q[k] == FREE_AGE) ? FREE_AGE : age_q[k] + 4'd1;
                live[k]    = age_now[k] <= LAST_LIVE_AGE;
                hit[k]     = live[k] && (slot_tag[st][k] == early_crossing[st]);
            end
        end

        // Ages of live slots differ, because a station opens at most one slot a cycle
        always_comb begin
            for (int k = 0; k < SLOTS; k++) begin
                oldest[k] = 1'b1;
                for (int m = 0; m < SLOTS; m++) begin
                    if (m < k && age_q[m] >= age_q[k]) begin
                        oldest[k] = 1'b0;
                    end
                    if (m > k && age_q[m] > age_q[k]) begin
                        oldest[k] = 1'b0;
                    end
                end
            end
        end

        // Slot choice
        always_comb begin
            hit_slot    = '0;
            hit_count   = '0;
            free_slot   = '0;
            oldest_slot = '0;
            for (int k = 0; k < SLOTS; k++) begin
                if (hit[k]) begin
                    hit_slot  = hit_slot | 2'(k);
                    hit_count = hit_count | count_q[k];
                end
                if (oldest[k]) begin
                    oldest_slot = 2'(k);
                end
            end
            for (int k = SLOTS - 1; k >= 0; k--) begin
                if (!live[k]) begin
                    free_slot = 2'(k);
                end
            end
        end

        assign any_hit     = |hit;
        assign any_free    = ~&live;
        assign full        = hit_count == 3'(POINTS);
        assign opening     = early_valid[st] & ~any_hit;
        assign appending   = early_valid[st] & any_hit & ~full;
        assign write_slot  = any_hit ? hit_slot : (any_free ? free_slot : oldest_slot);
        assign write_entry = any_hit ? hit_count[1:0] : 2'd0;

        // Ages and point counts
        always_comb begin
            aging = 1'b0;
            for (int k = 0; k < SLOTS; k++) begin
                aging = aging | (age_q[k] != FREE_AGE);
            end
        end

        tyne_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (~reset_n | early_valid[st] | aging),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (!reset_n) begin
                for (int k = 0; k < SLOTS; k++) begin
                    age_q[k]   <= FREE_AGE;
                    count_q[k] <= '0;
                end
            end else begin
                for (int k = 0; k < SLOTS; k++) begin
                    if (opening && write_slot == 2'(k)) begin
                        age_q[k]   <= '0;
                        count_q[k] <= 3'd1;
                    end else begin
                        age_q[k] <= age_now[k];
                        if (appending && write_slot == 2'(k)) begin
                            count_q[k] <= count_q[k] + 3'd1;
                        end
                    end
                end
            end
        end

        // Tags and strips
        for (genvar k = 0; k < SLOTS; k++) begin : g_slot
            logic [3:0] tag_q;
            logic       tag_clk;

            tyne_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (opening && write_slot == 2'(k)),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always_ff @(posedge tag_clk) begin
                tag_q <= early_crossing[st];
            end

            assign slot_tag[st][k] = tag_q;

            for (genvar n = 0; n < POINTS; n++) begin : g_point
                logic [6:0]  strip_q;
                logic [15:0] x_q;
                logic        strip_clk;
                logic        x_clk;

                tyne_clock_gate u_strip_gate (
                    .clk         (clk),
                    .enable      ((opening | appending) && write_slot == 2'(k) && write_entry == 2'(n)),
                    .test_enable (scan_en),
                    .gated_clk   (strip_clk)
                );

                always_ff @(posedge strip_clk) begin
                    strip_q <= early_strip[st];
                end

                tyne_clock_gate u_x_gate (
                    .clk         (clk),
                    .enable      (line_write[st] && line_slot[st] == 2'(k) && line_entry[st] == 2'(n)),
                    .test_enable (scan_en),
                    .gated_clk   (x_clk)
                );

                always_ff @(posedge x_clk) begin
                    x_q <= point_x[st];
                end

                assign slot_strip[st][k][n] = strip_q;
                assign slot_x[st][k][n]     = x_q;
            end
        end

        // Drop and eviction pulses
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                drop_event_q[st]  <= 1'b0;
                evict_event_q[st] <= 1'b0;
            end else begin
                drop_event_q[st]  <= early_valid[st] & any_hit & full;
                evict_event_q[st] <= opening & ~any_free;
            end
        end

        // Booked entries wait here for their space points
        logic [LINE-1:0]      line_write_q;
        logic [LINE-1:0][1:0] line_slot_q;
        logic [LINE-1:0][1:0] line_entry_q;
        logic                 line_clk;

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                line_write_q <= '0;
            end else begin
                line_write_q <= {line_write_q[LINE-2:0], opening | appending};
            end
        end

        tyne_clock_gate u_line_gate (
            .clk         (clk),
            .enable      (opening | appending | (|line_write_q[LINE-2:0])),
            .test_enable (scan_en),
            .gated_clk   (line_clk)
        );

        always_ff @(posedge line_clk) begin
            line_slot_q  <= {line_slot_q[LINE-2:0], write_slot};
            line_entry_q <= {line_entry_q[LINE-2:0], write_entry};
        end

        assign line_busy[st]  = |line_write_q;
        assign line_write[st] = line_write_q[LINE-1];
        assign line_slot[st]  = line_slot_q[LINE-1];
        assign line_entry[st] = line_entry_q[LINE-1];

        // Seed view: only a seed opens the strips to the cost logic
        logic [SLOTS-1:0]      seen_hit;
        logic [1:0]            seen_slot;
        logic [2:0]            seen_count;
        logic [POINTS-1:0][6:0] seen_strip;
        logic [POINTS-1:0][6:0] distance;
        logic [POINTS-1:0]     point_ok;

        always_comb begin
            seen_slot  = '0;
            seen_count = '0;
            seen_strip = '0;
            for (int k = 0; k < SLOTS; k++) begin
                seen_hit[k] = seed_valid_q[5] && age_q[k] <= LAST_LIVE_AGE
                              && slot_tag[st][k] == seed_q[5].crossing;
                if (seen_hit[k]) begin
                    seen_slot  = seen_slot | 2'(k);
                    seen_count = seen_count | count_q[k];
                end
                for (int n = 0; n < POINTS; n++) begin
                    seen_strip[n] = seen_strip[n] | (slot_strip[st][k][n] & {7{seen_hit[k]}});
                end
            end
            for (int n = 0; n < POINTS; n++) begin
                point_ok[n] = seen_count > 3'(n);
                distance[n] = (seen_strip[n] > seed_q[5].strip) ? seen_strip[n] - seed_q[5].strip
                                                                : seed_q[5].strip - seen_strip[n];
            end
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                point_ok_q[st] <= '0;
            end else begin
                point_ok_q[st] <= point_ok;
            end
        end

        always_ff @(posedge seed_clk[6]) begin
            distance_q[st]  <= distance;
            seen_slot_q[st] <= seen_slot;
        end
    end

    assign drop1_event  = drop_event_q[0];
    assign drop3_event  = drop_event_q[1];
    assign evict1_event = evict_event_q[0];
    assign evict3_event = evict_event_q[1];

    // Costs and road, edge s+7
    logic [1:0]               region6;
    logic [7:0]               road_width;
    logic [PAIRINGS-1:0]      pair_valid_q7;
    logic [PAIRINGS-1:0][7:0] cost_q;
    logic [PAIRINGS-1:0][7:0] cost;
    logic [PAIRINGS-1:0]      pair_ok;
    logic [1:0][1:0]          slot_q7;

    assign region6    = {seed_q[6].ring, seed_q[6].strip[6]};
    assign road_width = road[8*region6 +: 8];

    always_comb begin
        for (int a = 0; a < PAIRINGS; a++) begin
            cost[a]    = {1'b0, distance_q[0][a/POINTS]} + {1'b0, distance_q[1][a%POINTS]};
            pair_ok[a] = point_ok_q[0][a/POINTS] && point_ok_q[1][a%POINTS] && cost[a] <= road_width;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pair_valid_q7 <= '0;
        end else begin
            pair_valid_q7 <= pair_ok;
        end
    end

    always_ff @(posedge seed_clk[7]) begin
        cost_q  <= cost;
        slot_q7 <= seen_slot_q;
    end

    // Pairwise comparisons, edge s+8
    logic [PAIRINGS-1:0] pair_valid_q8;
    logic [COMPARES-1:0] cheaper_q;
    logic [COMPARES-1:0] cheaper;
    logic [1:0][1:0]     slot_q8;

    always_comb begin
        for (int a = 0; a < PAIRINGS; a++) begin
            for (int b = a + 1; b < PAIRINGS; b++) begin
                cheaper[compare_index(a, b)] = cost_q[b] < cost_q[a];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pair_valid_q8 <= '0;
        end else begin
            pair_valid_q8 <= pair_valid_q7;
        end
    end

    always_ff @(posedge seed_clk[8]) begin
        cheaper_q <= cheaper;
        slot_q8   <= slot_q7;
    end

    // Ranks, edge s+9
    logic [PAIRINGS-1:0]      pair_valid_q9;
    logic [PAIRINGS-1:0][2:0] rank_q;
    logic [PAIRINGS-1:0][2:0] rank;
    logic [1:0][1:0]          slot_q9;

    // Pairing b beats a on a lower cost, or on an equal cost from a lower index
    always_comb begin
        for (int a = 0; a < PAIRINGS; a++) begin
            logic [PAIRINGS-1:0] beaten_by;
            for (int b = 0; b < PAIRINGS; b++) begin
                if (b < a) begin
                    beaten_by[b] = pair_valid_q8[b] & ~cheaper_q[compare_index(b, a)];
                end else if (b > a) begin
                    beaten_by[b] = pair_valid_q8[b] & cheaper_q[compare_index(a, b)];
                end else begin
                    beaten_by[b] = 1'b0;
                end
            end
            rank[a] = limited_count(beaten_by);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pair_valid_q9 <= '0;
        end else begin
            pair_valid_q9 <= pair_valid_q8;
        end
    end

    always_ff @(posedge seed_clk[9]) begin
        rank_q  <= rank;
        slot_q9 <= slot_q8;
    end

    // Lane selection, edge s+10
    logic [LANES-1:0]      lane_valid_q;
    logic [LANES-1:0][3:0] lane_pairing_q;
    logic [LANES-1:0]      lane_valid;
    logic [LANES-1:0][3:0] lane_pairing;
    logic [1:0][1:0]       slot_q10;
    logic [15:0]           x2_q8;
    logic [15:0]           x2_q9;
    logic [15:0]           x2_q10;

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            lane_valid[k]   = 1'b0;
            lane_pairing[k] = '0;
            for (int a = 0; a < PAIRINGS; a++) begin
                if (pair_valid_q9[a] && rank_q[a] == 3'(k)) begin
                    lane_valid[k]   = 1'b1;
                    lane_pairing[k] = lane_pairing[k] | 4'(a);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lane_valid_q <= '0;
        end else begin
            lane_valid_q <= lane_valid;
        end
    end

    always_ff @(posedge seed_clk[10]) begin
        lane_pairing_q <= lane_pairing;
        slot_q10       <= slot_q9;
    end

    // Seed x, from the station at edge s+7
    always_ff @(posedge seed_clk[8]) begin
        x2_q8 <= point2_x;
    end

    always_ff @(posedge seed_clk[9]) begin
        x2_q9 <= x2_q8;
    end

    always_ff @(posedge seed_clk[10]) begin
        x2_q10 <= x2_q9;
    end

    // Overlap record
    always_comb begin
        record_lanes_minus_one = '0;
        for (int k = 1; k < LANES; k++) begin
            if (lane_valid_q[k]) begin
                record_lanes_minus_one = 2'(k);
            end
        end
    end

    assign record_valid    = lane_valid_q[0];
    assign record_crossing = seed_q[10].crossing;
    assign record_ring     = seed_q[10].ring;
    assign record_x2       = x2_q10;

    // Point x of each lane, edge s+11
    //
    // The last points that the ranking saw (pins in cycle s+3) are at the
    // station outputs now and reach the storage only at this edge, so they
    // are taken from the station directly.
    logic [1:0][POINTS-1:0][15:0] seen_x;
    logic [LANES-1:0][1:0][15:0]  lane_x;

    always_comb begin
        for (int st = 0; st < 2; st++) begin
            seen_x[st] = slot_x[st][slot_q10[st]];
        end
        for (int k = 0; k < LANES; k++) begin
            for (int st = 0; st < 2; st++) begin
                logic [1:0] index;
                index = (st == 0) ? lane_pairing_q[k][3:2] : lane_pairing_q[k][1:0];
                if (line_write[st] && line_slot[st] == slot_q10[st] && line_entry[st] == index) begin
                    lane_x[k][st] = point_x[st];
                end else begin
                    lane_x[k][st] = seen_x[st][index];
                end
            end
        end
    end

    logic [LANES-1:0] operand_valid_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            operand_valid_q <= '0;
        end else begin
            operand_valid_q <= lane_valid_q;
        end
    end

    assign operand_valid = operand_valid_q;

    for (genvar k = 0; k < LANES; k++) begin : g_lane_operand
        logic [15:0] x1_q;
        logic [15:0] x3_q;
        logic [1:0]  index1_q;
        logic [1:0]  index3_q;
        logic        lane_clk;

        tyne_clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_valid_q[k]),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            x1_q     <= lane_x[k][0];
            x3_q     <= lane_x[k][1];
            index1_q <= lane_pairing_q[k][3:2];
            index3_q <= lane_pairing_q[k][1:0];
        end

        assign operand_x1[16*k +: 16]   = x1_q;
        assign operand_x3[16*k +: 16]   = x3_q;
        assign operand_index1[2*k +: 2] = index1_q;
        assign operand_index3[2*k +: 2] = index3_q;
    end

    // Seed operands shared by the lanes
    logic [1:0] region10;
    logic       shared_clk;

    assign region10 = {seed_q[10].ring, seed_q[10].strip[6]};

    tyne_clock_gate u_shared_gate (
        .clk         (clk),
        .enable      (lane_valid_q[0]),
        .test_enable (scan_en),
        .gated_clk   (shared_clk)
    );

    always_ff @(posedge shared_clk) begin
        operand_x2       <= x2_q10;
        operand_w1       <= weight1_table[16*region10 +: 16];
        operand_w3       <= weight3_table[16*region10 +: 16];
        operand_region   <= region10;
        operand_crossing <= seed_q[10].crossing;
        operand_ring     <= seed_q[10].ring;
        operand_strip    <= seed_q[10].strip;
    end

    // Activity
    assign busy = (|seed_valid_q) | (|line_busy) | (|point_ok_q) | (|pair_valid_q7)
                  | (|pair_valid_q8) | (|pair_valid_q9) | (|lane_valid_q) | (|operand_valid_q);

endmodule

// Tyne-MPA sagitta momentum assignment, one endcap trigger sector
//
// Three stations turn clusters into space points, the former pairs each
// station-2 seed with station-1 and station-3 points, and three lanes look up
// the pT code of one triplet a cycle each. The overlap unit exchanges seed
// records with the other sector's instance and cancels ghosts. The register
// port runs on cfg_clk and reaches the core through a four-phase handshake.
module tyne_mpa #(
    parameter int LANES = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  st1_valid,
    input  logic                  st1_ring,
    input  logic [6:0]            st1_strip,
    input  logic [9:0]            st1_qminus,
    input  logic [9:0]            st1_qzero,
    input  logic [9:0]            st1_qplus,
    input  logic [3:0]            st1_crossing,

    input  logic                  st2_valid,
    input  logic                  st2_ring,
    input  logic [6:0]            st2_strip,
    input  logic [9:0]            st2_qminus,
    input  logic [9:0]            st2_qzero,
    input  logic [9:0]            st2_qplus,
    input  logic [3:0]            st2_crossing,

    input  logic                  st3_valid,
    input  logic                  st3_ring,
    input  logic [6:0]            st3_strip,
    input  logic [9:0]            st3_qminus,
    input  logic [9:0]            st3_qzero,
    input  logic [9:0]            st3_qplus,
    input  logic [3:0]            st3_crossing,

    output logic [LANES-1:0]      cand_valid,
    output logic [32*LANES-1:0]   cand_data,

    input  logic                  ovl_in_valid,
    input  logic [22:0]           ovl_in_data,
    output logic                  ovl_out_valid,
    output logic [22:0]           ovl_out_data,

    input  logic                  cfg_clk,
    input  logic                  cfg_rst_n,
    input  logic                  cfg_req,
    input  logic                  cfg_write,
    input  logic [15:0]           cfg_addr,
    input  logic [31:0]           cfg_wdata,
    output logic                  cfg_ack,
    output logic [31:0]           cfg_rdata,

    input  logic                  scan_en,
    input  logic                  test_mode,
    input  logic [8:0]            scan_in,
    output logic [8:0]            scan_out
);

    logic                 reset_n;
    logic                 cfg_reset_n;
    logic                 core_reset_seen;
    logic                 front_reset_n;
    logic                 station1_reset_n;
    logic                 station2_reset_n;
    logic                 station3_reset_n;
    logic                 former_reset_n;
    logic                 lane0_reset_n;
    logic                 lane1_reset_n;
    logic                 lane2_reset_n;
    logic                 overlap_record_reset_n;
    logic                 overlap_reset_n;
    logic [15:0]          reset_history_q;
    logic                 tail_drain;
    logic                 tail_reset_n;
    logic                 regs_reset_n;

    logic                 run;
    logic                 sector;
    logic [63:0]          weight1_table;
    logic [63:0]          weight3_table;
    logic [31:0]          road;
    logic [15:0]          tolerance;
    logic [1:0]           min_lanes;
    logic                 idle;

    logic                 early1_valid;
    logic [6:0]           early1_strip;
    logic [3:0]           early1_crossing;
    logic                 early2_valid;
    logic                 early2_ring;
    logic [6:0]           early2_strip;
    logic [3:0]           early2_crossing;
    logic                 early3_valid;
    logic [6:0]           early3_strip;
    logic [3:0]           early3_crossing;
    logic                 point1_valid;
    logic [15:0]          point1_x;
    logic                 point2_valid;
    logic [15:0]          point2_x;
    logic                 point3_valid;
    logic [15:0]          point3_x;
    logic [2:0]           station_busy;

    logic [LANES-1:0]     operand_valid;
    logic [LANES*16-1:0]  operand_x1;
    logic [LANES*16-1:0]  operand_x3;
    logic [LANES*2-1:0]   operand_index1;
    logic [LANES*2-1:0]   operand_index3;
    logic [15:0]          operand_x2;
    logic [15:0]          operand_w1;
    logic [15:0]          operand_w3;
    logic [1:0]           operand_region;
    logic [3:0]           operand_crossing;
    logic                 operand_ring;
    logic [6:0]           operand_strip;
    logic                 record_valid;
    logic [3:0]           record_crossing;
    logic                 record_ring;
    logic [15:0]          record_x2;
    logic [1:0]           record_lanes_minus_one;
    logic                 drop1_event;
    logic                 drop3_event;
    logic                 evict1_event;
    logic                 evict3_event;
    logic                 former_busy;

    logic                 cancel;
    logic                 cancel_event;
    logic                 overlap_busy;
    logic [LANES-1:0]     lane_busy;

    logic [2:0]           offset_request;
    logic [2:0]           offset_write;
    logic [7:0]           offset_address;
    logic [15:0]          offset_write_data;
    logic [47:0]          offset_read_data;
    logic [LANES-1:0]     lut_request;
    logic [LANES-1:0]     lut_write;
    logic                 lut_half;
    logic [7:0]           lut_address;
    logic [31:0]          lut_write_data;
    logic [LANES*64-1:0]  lut_read_data;

    logic                 port_request;
    logic                 hold_write;
    logic [15:0]          hold_address;
    logic [31:0]          hold_write_data;
    logic                 core_ack;
    logic [31:0]          read_data_hold;

    // Resets
    tyne_reset_sync u_core_reset (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .test_mode   (test_mode),
        .reset_n     (reset_n)
    );

    tyne_reset_sync u_cfg_reset (
        .clk         (cfg_clk),
        .reset_pin_n (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_n     (cfg_reset_n)
    );

    tyne_sync u_core_reset_seen (
        .clk      (cfg_clk),
        .async_in (reset_n),
        .sync_out (core_reset_seen)
    );

    assign front_reset_n = cfg_reset_n & core_reset_seen;

    // Reset distribution
    //
    // Each unit takes the synchronized reset through a register of its own,
    // so that no reset net has to cross the die within one cycle. The keep
    // attribute stops synthesis from merging these equal registers.
    //
    // The lanes and the overlap pipeline behind its record stage take a tail
    // reset that asserts six edges after the others and releases with them.
    // The stations, the former and the record stage stop new seeds at once,
    // while a seed whose record has left (edge s+11 before the reset) goes on
    // to its candidates at edge s+17, at most five edges after the others
    // clear, and takes its cancel decision; the other instance has matched
    // its record, so dropping it could lose the muon. The tail is idle when
    // it clears.
    //
    // A seed's record leaves at least eleven cycles after the core leaves
    // reset, so the tail is held out of reset only in the six cycles after a
    // fall of reset_n that follows at least eleven cycles out of reset, as the
    // history of reset_n shows. A reset from power-up clears the tail with the
    // other units unless the history flops start as such a pattern, so the
    // state that the pipeline starts in does not reach the candidate outputs.
    localparam int DRAIN_CYCLES = 6;
    localparam int UP_CYCLES    = 11;

    // Bit j holds reset_n of j + 1 cycles before
    always_ff @(posedge clk) reset_history_q <= {reset_history_q[14:0], reset_n};

    always_comb begin
        tail_drain = 1'b0;
        for (int k = 0; k < DRAIN_CYCLES; k++) begin
            logic fallen;
            logic was_up;
            fallen = 1'b1;
            was_up = 1'b1;
            for (int j = 0; j < k; j++) begin
                fallen = fallen & ~reset_history_q[j];
            end
            for (int j = k; j < k + UP_CYCLES; j++) begin
                was_up = was_up & reset_history_q[j];
            end
            tail_drain = tail_drain | (fallen & was_up);
        end
    end

    assign tail_reset_n = reset_n | tail_drain;

    (* keep *)
    always_ff @(posedge clk) station1_reset_n <= reset_n;
    (* keep *)
    always_ff @(posedge clk) station2_reset_n <= reset_n;
    (* keep *)
    always_ff @(posedge clk) station3_reset_n <= reset_n;
    (* keep *)
    always_ff @(posedge clk) former_reset_n <= reset_n;
    (* keep *)
    always_ff @(posedge clk) lane0_reset_n <= tail_reset_n;
    (* keep *)
    always_ff @(posedge clk) lane1_reset_n <= tail_reset_n;
    (* keep *)
    always_ff @(posedge clk) lane2_reset_n <= tail_reset_n;
    (* keep *)
    always_ff @(posedge clk) overlap_record_reset_n <= reset_n;
    (* keep *)
    always_ff @(posedge clk) overlap_reset_n <= tail_reset_n;
    (* keep *)
    always_ff @(posedge clk) regs_reset_n <= reset_n;

    // Stations
    tyne_station #(.STATION(1)) u_station1 (
        .clk             (clk),
        .reset_n         (station1_reset_n),
        .scan_en         (scan_en),
        .run             (run),
        .in_valid        (st1_valid),
        .in_ring         (st1_ring),
        .in_strip        (st1_strip),
        .in_qminus       (st1_qminus),
        .in_qzero        (st1_qzero),
        .in_qplus        (st1_qplus),
        .in_crossing     (st1_crossing),
        .early_valid     (early1_valid),
        .early_ring      (),
        .early_strip     (early1_strip),
        .early_crossing  (early1_crossing),
        .point_valid     (point1_valid),
        .point_x         (point1_x),
        .sram_request    (offset_request[0]),
        .sram_write      (offset_write[0]),
        .sram_address    (offset_address),
        .sram_write_data (offset_write_data),
        .sram_read_data  (offset_read_data[15:0]),
        .busy            (station_busy[0])
    );

    tyne_station #(.STATION(2)) u_station2 (
        .clk             (clk),
        .reset_n         (station2_reset_n),
        .scan_en         (scan_en),
        .run             (run),
        .in_valid        (st2_valid),
        .in_ring         (st2_ring),
        .in_strip        (st2_strip),
        .in_qminus       (st2_qminus),
        .in_qzero        (st2_qzero),
        .in_qplus        (st2_qplus),
        .in_crossing     (st2_crossing),
        .early_valid     (early2_valid),
        .early_ring      (early2_ring),
        .early_strip     (early2_strip),
        .early_crossing  (early2_crossing),
        .point_valid     (point2_valid),
        .point_x         (point2_x),
        .sram_request    (offset_request[1]),
        .sram_write      (offset_write[1]),
        .sram_address    (offset_address),
        .sram_write_data (offset_write_data),
        .sram_read_data  (offset_read_data[31:16]),
        .busy            (station_busy[1])
    );

    tyne_station #(.STATION(3)) u_station3 (
        .clk             (clk),
        .reset_n         (station3_reset_n),
        .scan_en         (scan_en),
        .run             (run),
        .in_valid        (st3_valid),
        .in_ring         (st3_ring),
        .in_strip        (st3_strip),
        .in_qminus       (st3_qminus),
        .in_qzero        (st3_qzero),
        .in_qplus        (st3_qplus),
        .in_crossing     (st3_crossing),
        .early_valid     (early3_valid),
        .early_ring      (),
        .early_strip     (early3_strip),
        .early_crossing  (early3_crossing),
        .point_valid     (point3_valid),
        .point_x         (point3_x),
        .sram_request    (offset_request[2]),
        .sram_write      (offset_write[2]),
        .sram_address    (offset_address),
        .sram_write_data (offset_write_data),
        .sram_read_data  (offset_read_data[47:32]),
        .busy            (station_busy[2])
    );

    // Triplet former
    tyne_former #(.LANES(LANES)) u_former (
        .clk                    (clk),
        .reset_n                (former_reset_n),
        .scan_en                (scan_en),
        .early1_valid           (early1_valid),
        .early1_strip           (early1_strip),
        .early1_crossing        (early1_crossing),
        .early2_valid           (early2_valid),
        .early2_ring            (early2_ring),
        .early2_strip           (early2_strip),
        .early2_crossing        (early2_crossing),
        .early3_valid           (early3_valid),
        .early3_strip           (early3_strip),
        .early3_crossing        (early3_crossing),
        .point1_valid           (point1_valid),
        .point1_x               (point1_x),
        .point2_valid           (point2_valid),
        .point2_x               (point2_x),
        .point3_valid           (point3_valid),
        .point3_x               (point3_x),
        .road                   (road),
        .weight1_table          (weight1_table),
        .weight3_table          (weight3_table),
        .operand_valid          (operand_valid),
        .operand_x1             (operand_x1),
        .operand_x3             (operand_x3),
        .operand_index1         (operand_index1),
        .operand_index3         (operand_index3),
        .operand_x2             (operand_x2),
        .operand_w1             (operand_w1),
        .operand_w3             (operand_w3),
        .operand_region         (operand_region),
        .operand_crossing       (operand_crossing),
        .operand_ring           (operand_ring),
        .operand_strip          (operand_strip),
        .record_valid           (record_valid),
        .record_crossing        (record_crossing),
        .record_ring            (record_ring),
        .record_x2              (record_x2),
        .record_lanes_minus_one (record_lanes_minus_one),
        .drop1_event            (drop1_event),
        .drop3_event            (drop3_event),
        .evict1_event           (evict1_event),
        .evict3_event           (evict3_event),
        .busy                   (former_busy)
    );

    // Sagitta lanes
    tyne_lane #(.LANE(0)) u_lane0 (
        .clk             (clk),
        .reset_n         (lane0_reset_n),
        .scan_en         (scan_en),
        .operand_valid   (operand_valid[0]),
        .x1              (operand_x1[15:0]),
        .x2              (operand_x2),
        .x3              (operand_x3[15:0]),
        .w1              (operand_w1),
        .w3              (operand_w3),
        .region          (operand_region),
        .crossing        (operand_crossing),
        .ring            (operand_ring),
        .strip           (operand_strip),
        .index1          (operand_index1[1:0]),
        .index3          (operand_index3[1:0]),
        .cancel          (cancel),
        .cand_valid      (cand_valid[0]),
        .cand_data       (cand_data[31:0]),
        .sram_request    (lut_request[0]),
        .sram_write      (lut_write[0]),
        .sram_half       (lut_half),
        .sram_address    (lut_address),
        .sram_write_data (lut_write_data),
        .sram_read_data  (lut_read_data[63:0]),
        .busy            (lane_busy[0])
    );

    tyne_lane #(.LANE(1)) u_lane1 (
        .clk             (clk),
        .reset_n         (lane1_reset_n),
        .scan_en         (scan_en),
        .operand_valid   (operand_valid[1]),
        .x1              (operand_x1[31:16]),
        .x2              (operand_x2),
        .x3              (operand_x3[31:16]),
        .w1              (operand_w1),
        .w3              (operand_w3),
        .region          (operand_region),
        .crossing        (operand_crossing),
        .ring            (operand_ring),
        .strip           (operand_strip),
        .index1          (operand_index1[3:2]),
        .index3          (operand_index3[3:2]),
        .cancel          (cancel),
        .cand_valid      (cand_valid[1]),
        .cand_data       (cand_data[63:32]),
        .sram_request    (lut_request[1]),
        .sram_write      (lut_write[1]),
        .sram_half       (lut_half),
        .sram_address    (lut_address),
        .sram_write_data (lut_write_data),
        .sram_read_data  (lut_read_data[127:64]),
        .busy            (lane_busy[1])
    );

    tyne_lane #(.LANE(2)) u_lane2 (
        .clk             (clk),
        .reset_n         (lane2_reset_n),
        .scan_en         (scan_en),
        .operand_valid   (operand_valid[2]),
        .x1              (operand_x1[47:32]),
        .x2              (operand_x2),
        .x3              (operand_x3[47:32]),
        .w1              (operand_w1),
        .w3              (operand_w3),
        .region          (operand_region),
        .crossing        (operand_crossing),
        .ring            (operand_ring),
        .strip           (operand_strip),
        .index1          (operand_index1[5:4]),
        .index3          (operand_index3[5:4]),
        .cancel          (cancel),
        .cand_valid      (cand_valid[2]),
        .cand_data       (cand_data[95:64]),
        .sram_request    (lut_request[2]),
        .sram_write      (lut_write[2]),
        .sram_half       (lut_half),
        .sram_address    (lut_address),
        .sram_write_data (lut_write_data),
        .sram_read_data  (lut_read_data[191:128]),
        .busy            (lane_busy[2])
    );

    // Ghost cancellation
    tyne_overlap u_overlap (
        .clk                    (clk),
        .record_reset_n         (overlap_record_reset_n),
        .reset_n                (overlap_reset_n),
        .scan_en                (scan_en),
        .sector                 (sector),
        .tolerance              (tolerance),
        .min_lanes              (min_lanes),
        .record_valid           (record_valid),
        .record_crossing        (record_crossing),
        .record_ring            (record_ring),
        .record_x2              (record_x2),
        .record_lanes_minus_one (record_lanes_minus_one),
        .ovl_out_valid          (ovl_out_valid),
        .ovl_out_data           (ovl_out_data),
        .ovl_in_valid           (ovl_in_valid),
        .ovl_in_data            (ovl_in_data),
        .cancel                 (cancel),
        .cancel_event           (cancel_event),
        .busy                   (overlap_busy)
    );

    assign idle = ~(|station_busy | former_busy | (|lane_busy) | overlap_busy);

    // Registers and register port
    tyne_regs #(.LANES(LANES)) u_regs (
        .clk               (clk),
        .reset_n           (regs_reset_n),
        .scan_en           (scan_en),
        .request_async     (port_request),
        .hold_write        (hold_write),
        .hold_address      (hold_address),
        .hold_write_data   (hold_write_data),
        .ack               (core_ack),
        .read_data_hold    (read_data_hold),
        .run               (run),
        .sector            (sector),
        .weight1_table     (weight1_table),
        .weight3_table     (weight3_table),
        .road              (road),
        .tolerance         (tolerance),
        .min_lanes         (min_lanes),
        .drop1_event       (drop1_event),
        .drop3_event       (drop3_event),
        .evict1_event      (evict1_event),
        .evict3_event      (evict3_event),
        .cancel_event      (cancel_event),
        .idle              (idle),
        .offset_request    (offset_request),
        .offset_write      (offset_write),
        .offset_address    (offset_address),
        .offset_write_data (offset_write_data),
        .offset_read_data  (offset_read_data),
        .lut_request       (lut_request),
        .lut_write         (lut_write),
        .lut_half          (lut_half),
        .lut_address       (lut_address),
        .lut_write_data    (lut_write_data),
        .lut_read_data     (lut_read_data)
    );

    tyne_cfg_port u_cfg_port (
        .cfg_clk         (cfg_clk),
        .front_reset_n   (front_reset_n),
        .scan_en         (scan_en),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .request         (port_request),
        .hold_write      (hold_write),
        .hold_address    (hold_address),
        .hold_write_data (hold_write_data),
        .core_ack_async  (core_ack),
        .core_read_data  (read_data_hold)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule

// Core-domain registers, event counters and the SRAM access sequencer
//
// A transfer starts when the synchronized request is seen with the
// acknowledge low. The held address, direction and write data are copied
// into core registers, and the next cycle performs a register access, or
// runs the sequencer for an SRAM word while the datapath is stopped and idle.
// The read data is then held and the acknowledge raised until the request
// falls.
module tyne_regs #(
    parameter int LANES = 3
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,
    input  logic                  request_async,
    input  logic                  hold_write,
    input  logic [15:0]           hold_address,
    input  logic [31:0]           hold_write_data,
    output logic                  ack,
    output logic [31:0]           read_data_hold,
    output logic                  run,
    output logic                  sector,
    output logic [63:0]           weight1_table,
    output logic [63:0]           weight3_table,
    output logic [31:0]           road,
    output logic [15:0]           tolerance,
    output logic [1:0]            min_lanes,
    input  logic                  drop1_event,
    input  logic                  drop3_event,
    input  logic                  evict1_event,
    input  logic                  evict3_event,
    input  logic                  cancel_event,
    input  logic                  idle,
    output logic [2:0]            offset_request,
    output logic [2:0]            offset_write,
    output logic [7:0]            offset_address,
    output logic [15:0]           offset_write_data,
    input  logic [47:0]           offset_read_data,
    output logic [LANES-1:0]      lut_request,
    output logic [LANES-1:0]      lut_write,
    output logic                  lut_half,
    output logic [7:0]            lut_address,
    output logic [31:0]           lut_write_data,
    input  logic [LANES*64-1:0]   lut_read_data
);

    localparam int COUNTERS = 6;
    localparam int DROP1    = 0;
    localparam int DROP3    = 1;
    localparam int EVICT1   = 2;
    localparam int EVICT3   = 3;
    localparam int CANCELS  = 4;
    localparam int REFUSALS = 5;

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        SRAM,
        ACKNOWLEDGE
    } state_t;

    state_t        state_q;
    logic [1:0]    sram_step_q;
    logic          sram_issue;
    logic          sram_done;
    logic          request_seen;
    logic          start;

    logic          capture_clk;
    logic          write_q;
    logic [15:0]   address_q;
    logic [31:0]   write_data_q;

    logic          select_ctrl;
    logic          select_status;
    logic [5:0]    select_counter;
    logic [3:0]    select_weight;
    logic          select_road;
    logic          select_overlap;
    logic          select_offset;
    logic          select_lut;
    logic [1:0]    offset_station;
    logic [1:0]    lut_lane;
    logic          sram_target;
    logic          sram_allowed;
    logic          register_write;
    logic          refusal;

    logic [31:0]   register_read;
    logic [31:0]   sram_read;
    logic [15:0]   offset_word;
    logic [63:0]   lut_word;
    logic          read_load;
    logic [31:0]   read_next;
    logic          read_clk;

    logic          ctrl_clk;
    logic          status_clk;
    logic          refused_q;
    logic [31:0]   weight [4];
    logic          road_clk;
    logic          overlap_clk;

    logic [COUNTERS-1:0] counter_event;
    logic [COUNTERS-1:0] counter_clear;
    logic [15:0]         counter [COUNTERS];

    // Request from the front end
    tyne_sync u_request_sync (
        .clk      (clk),
        .async_in (request_async),
        .sync_out (request_seen)
    );

    assign start = (state_q == IDLE) & request_seen;

    // The held fields come from cfg_clk, so they are copied only once the
    // synchronized request shows that they are stable.
    tyne_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        write_q      <= hold_write;
        address_q    <= hold_address;
        write_data_q <= hold_write_data;
    end

    // Address decode
    assign select_ctrl    = address_q == 16'h0000;
    assign select_status  = address_q == 16'h0001;
    assign select_road    = address_q == 16'h0014;
    assign select_overlap = address_q == 16'h0015;

    always_comb begin
        for (int i = 0; i < COUNTERS; i++)
            select_counter[i] = address_q == 16'(16'h0004 + i);
        for (int e = 0; e < 4; e++)
            select_weight[e] = address_q == 16'(16'h0010 + e);
    end

    assign offset_station = address_q[9:8];
    assign lut_lane       = address_q[10:9];
    assign select_offset  = (address_q[15:10] == 6'b000100) && (offset_station != 2'd3);
    assign select_lut     = (address_q[15:11] == 5'b00100) && (32'(lut_lane) < LANES);
    assign sram_target    = select_offset | select_lut;
    assign sram_allowed   = ~run & idle;

    assign register_write = (state_q == ACCESS) & write_q & ~sram_target;
    assign refusal        = (state_q == ACCESS) & sram_target & ~sram_allowed;

    // Sequencer
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state_q     <= IDLE;
            sram_step_q <= '0;
            ack         <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start)
                        state_q <= ACCESS;
                end
                ACCESS: begin
                    if (sram_target & sram_allowed) begin
                        state_q <= SRAM;
                    end else begin
                        state_q <= ACKNOWLEDGE;
                        ack     <= 1'b1;
                    end
                end
                SRAM: begin
                    sram_step_q <= sram_step_q + 2'd1;
                    if (sram_done) begin
                        state_q <= ACKNOWLEDGE;
                        ack     <= 1'b1;
                    end
                end
                ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state_q <= IDLE;
                        ack     <= 1'b0;
                    end
                end
            endcase
        end
    end

    // SRAM ports; the word is in the wrapper's capture register three
    // cycles after the single request cycle
    assign sram_issue = (state_q == SRAM) & (sram_step_q == 2'd0);
    assign sram_done  = (state_q == SRAM) & (sram_step_q == 2'd3);

    always_comb begin
        for (int k = 0; k < 3; k++)
            offset_request[k] = sram_issue & select_offset & (offset_station == 2'(k));
        for (int k = 0; k < LANES; k++)
            lut_request[k] = sram_issue & select_lut & (lut_lane == 2'(k));
    end

    assign offset_write      = offset_request & {3{write_q}};
    assign offset_address    = address_q[7:0];
    assign offset_write_data = write_data_q[15:0];
    assign lut_write         = lut_request & {LANES{write_q}};
    assign lut_half          = address_q[0];
    assign lut_address       = address_q[8:1];
    assign lut_write_data    = write_data_q;

    // Read data
    always_comb begin
        offset_word = offset_read_data[15:0];
        for (int k = 1; k < 3; k++) begin
            if (offset_station == 2'(k))
                offset_word = offset_read_data[16*k +: 16];
        end
        lut_word = lut_read_data[63:0];
        for (int k = 1; k < LANES; k++) begin
            if (lut_lane == 2'(k))
                lut_word = lut_read_data[64*k +: 64];
        end
    end

    assign sram_read = select_offset ? {16'h0000, offset_word} : (lut_half ? lut_word[63:32] : lut_word[31:0]);

    always_comb begin
        register_read = '0;
        if (select_ctrl)
            register_read = {30'd0, sector, run};
        if (select_status)
            register_read = {30'd0, idle, refused_q};
        for (int i = 0; i < COUNTERS; i++) begin
            if (select_counter[i])
                register_read = {16'h0000, counter[i]};
        end
        for (int e = 0; e < 4; e++) begin
            if (select_weight[e])
                register_read = weight[e];
        end
        if (select_road)
            register_read = road;
        if (select_overlap)
            register_read = {14'd0, min_lanes, tolerance};
    end

    assign read_load = ~write_q & (((state_q == ACCESS) & ~(sram_target & sram_allowed)) | sram_done);
    assign read_next = sram_done ? sram_read : (sram_target ? 32'h0000_0000 : register_read);

    tyne_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_hold <= read_next;
    end

    // Configuration registers; every gate is opened in reset so that the
    // synchronous reset reaches the gated flops.
    tyne_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (~reset_n | (register_write & select_ctrl)),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
        if (!reset_n) begin
            run    <= 1'b0;
            sector <= 1'b0;
        end else begin
            run    <= write_data_q[0];
            sector <= write_data_q[1];
        end
    end

    tyne_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (~reset_n | refusal | (register_write & select_status)),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (!reset_n)
            refused_q <= 1'b0;
        else if (refusal)
            refused_q <= 1'b1;
        else if (write_data_q[0])
            refused_q <= 1'b0;
    end

    for (genvar e = 0; e < 4; e++) begin : g_weight
        logic        weight_clk;
        logic [31:0] weight_q;

        tyne_clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (~reset_n | (register_write & select_weight[e])),
            .test_enable (scan_en),
            .gated_clk   (weight_clk)
        );

        always_ff @(posedge weight_clk) begin
            if (!reset_n)
                weight_q <= '0;
            else
                weight_q <= write_data_q;
        end

        assign weight[e]                 = weight_q;
        assign weight1_table[16*e +: 16] = weight_q[15:0];
        assign weight3_table[16*e +: 16] = weight_q[31:16];
    end

    tyne_clock_gate u_road_gate (
        .clk         (clk),
        .enable      (~reset_n | (register_write & select_road)),
        .test_enable (scan_en),
        .gated_clk   (road_clk)
    );

    always_ff @(posedge road_clk) begin
        if (!reset_n)
            road <= '0;
        else
            road <= write_data_q;
    end

    tyne_clock_gate u_overlap_gate (
        .clk         (clk),
        .enable      (~reset_n | (register_write & select_overlap)),
        .test_enable (scan_en),
        .gated_clk   (overlap_clk)
    );

    always_ff @(posedge overlap_clk) begin
        if (!reset_n) begin
            tolerance <= '0;
            min_lanes <= '0;
        end else begin
            tolerance <= write_data_q[15:0];
            min_lanes <= write_data_q[17:16];
        end
    end

    // Event counters, saturating; a write clears and wins over an event
    assign counter_event[DROP1]    = drop1_event;
    assign counter_event[DROP3]    = drop3_event;
    assign counter_event[EVICT1]   = evict1_event;
    assign counter_event[EVICT3]   = evict3_event;
    assign counter_event[CANCELS]  = cancel_event;
    assign counter_event[REFUSALS] = refusal;

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic        counter_clk;
        logic [15:0] counter_q;

        assign counter_clear[i] = register_write & select_counter[i];

        tyne_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (~reset_n | counter_clear[i] | counter_event[i]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (!reset_n || counter_clear[i])
                counter_q <= '0;
            else if (counter_q != 16'hffff)
                counter_q <= counter_q + 16'd1;
        end

        assign counter[i] = counter_q;
    end

endmodule

// Core-domain registers, event counters and the SRAM access sequencer
//
// A transfer starts when the synchronized request is seen with the
// acknowledge low, and the held address, direction and write data are copied
// into core registers. The next cycle decodes the address into one-hot read
// selects, write enables and SRAM strobes, all registered, so the access
// cycle after it runs from flops only. An SRAM word passes through its own
// register before the read data is held and the acknowledge raised until the
// request falls.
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

    localparam int REGISTERS     = 14;
    localparam int CTRL          = 0;
    localparam int STATUS        = 1;
    localparam int FIRST_COUNTER = 2;
    localparam int FIRST_WEIGHT  = 8;
    localparam int ROAD          = 12;
    localparam int OVERLAP       = 13;

    localparam logic [15:0] REGISTER_ADDRESS [REGISTERS] = '{
        16'h0000, 16'h0001,
        16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0008, 16'h0009,
        16'h0010, 16'h0011, 16'h0012, 16'h0013,
        16'h0014, 16'h0015
    };

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        ACCESS,
        SRAM,
        RETURN,
        ACKNOWLEDGE
    } state_t;

    state_t        state_q;
    logic [1:0]    sram_step_q;
    logic          request_seen;
    logic          start;
    logic          decoding;
    logic          sram_capture;
    logic          idle_q;

    logic          capture_clk;
    logic          write_q;
    logic [15:0]   address_q;
    logic [31:0]   write_data_q;

    logic [REGISTERS-1:0] register_match;
    logic [2:0]           offset_match;
    logic [LANES-1:0]     lut_match;
    logic                 sram_match;
    logic                 sram_allowed;

    logic                 strobe_clk;
    logic [REGISTERS-1:0] write_enable_q;
    logic [REGISTERS-1:0] read_select_q;
    logic                 refusal_q;
    logic                 sram_go_q;

    logic                 sram_select_clk;
    logic [2:0]           offset_select_q;
    logic [2*LANES-1:0]   lut_select_q;

    logic [31:0]   register_value [REGISTERS];
    logic [31:0]   register_read;
    logic [31:0]   sram_read;
    logic          sram_word_clk;
    logic [31:0]   sram_word_q;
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
    logic [15:0]         counter [COUNTERS];

    // Request from the front end
    tyne_sync u_request_sync (
        .clk      (clk),
        .async_in (request_async),
        .sync_out (request_seen)
    );

    assign start        = (state_q == IDLE) & request_seen;
    assign decoding     = state_q == DECODE;
    assign sram_capture = (state_q == SRAM) & (sram_step_q == 2'd2);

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
                        state_q <= DECODE;
                end
                DECODE: begin
                    state_q <= ACCESS;
                end
                ACCESS: begin
                    if (sram_go_q) begin
                        state_q <= SRAM;
                    end else begin
                        state_q <= ACKNOWLEDGE;
                        ack     <= 1'b1;
                    end
                end
                SRAM: begin
                    if (sram_capture) begin
                        state_q     <= RETURN;
                        sram_step_q <= '0;
                    end else begin
                        sram_step_q <= sram_step_q + 2'd1;
                    end
                end
                RETURN: begin
                    state_q <= ACKNOWLEDGE;
                    ack     <= 1'b1;
                end
                ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state_q <= IDLE;
                        ack     <= 1'b0;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // The pipeline's idle is sampled a cycle early. With run at 0 no cluster
    // can be taken, and only a write here can set run, so a pipeline seen
    // idle is still idle when the SRAM strobe leaves a cycle later.
    always_ff @(posedge clk) begin
        if (!reset_n)
            idle_q <= 1'b0;
        else
            idle_q <= idle;
    end

    // Address decode
    always_comb begin
        for (int i = 0; i < REGISTERS; i++)
            register_match[i] = address_q == REGISTER_ADDRESS[i];
        for (int k = 0; k < 3; k++)
            offset_match[k] = (address_q[15:10] == 6'b000100) && (address_q[9:8] == 2'(k));
        for (int k = 0; k < LANES; k++)
            lut_match[k] = (address_q[15:11] == 5'b00100) && (address_q[10:9] == 2'(k));
    end

    assign sram_match   = (|offset_match) | (|lut_match);
    assign sram_allowed = ~run & idle_q;

    // Strobes for the access cycle, cleared after it; every gate is opened
    // in reset so that the synchronous reset reaches the gated flops.
    tyne_clock_gate u_strobe_gate (
        .clk         (clk),
        .enable      (~reset_n | decoding | (state_q == ACCESS)),
        .test_enable (scan_en),
        .gated_clk   (strobe_clk)
    );

    always_ff @(posedge strobe_clk) begin
        if (!reset_n || !decoding) begin
            write_enable_q <= '0;
            read_select_q  <= '0;
            refusal_q      <= 1'b0;
            sram_go_q      <= 1'b0;
            offset_request <= '0;
            offset_write   <= '0;
            lut_request    <= '0;
            lut_write      <= '0;
        end else begin
            write_enable_q <= register_match & {REGISTERS{write_q}};
            read_select_q  <= register_match & {REGISTERS{~write_q}};
            refusal_q      <= sram_match & ~sram_allowed;
            sram_go_q      <= sram_match & sram_allowed;
            offset_request <= offset_match & {3{sram_allowed}};
            offset_write   <= offset_match & {3{sram_allowed & write_q}};
            lut_request    <= lut_match & {LANES{sram_allowed}};
            lut_write      <= lut_match & {LANES{sram_allowed & write_q}};
        end
    end

    // SRAM read selects, held until the word is captured
    tyne_clock_gate u_sram_select_gate (
        .clk         (clk),
        .enable      (~reset_n | decoding | sram_capture),
        .test_enable (scan_en),
        .gated_clk   (sram_select_clk)
    );

    always_ff @(posedge sram_select_clk) begin
        if (!reset_n || !decoding) begin
            offset_select_q <= '0;
            lut_select_q    <= '0;
        end else begin
            offset_select_q <= offset_match & {3{sram_allowed & ~write_q}};
            for (int k = 0; k < LANES; k++) begin
                lut_select_q[2*k]     <= lut_match[k] & sram_allowed & ~write_q & ~address_q[0];
                lut_select_q[2*k + 1] <= lut_match[k] & sram_allowed & ~write_q & address_q[0];
            end
        end
    end

    // SRAM address and data straight from the copied request
    assign offset_address    = address_q[7:0];
    assign offset_write_data = write_data_q[15:0];
    assign lut_half          = address_q[0];
    assign lut_address       = address_q[8:1];
    assign lut_write_data    = write_data_q;

    // SRAM word, first read level
    always_comb begin
        sram_read = '0;
        for (int k = 0; k < 3; k++) begin
            if (offset_select_q[k])
                sram_read = sram_read | {16'h0000, offset_read_data[16*k +: 16]};
        end
        for (int k = 0; k < LANES; k++) begin
            for (int h = 0; h < 2; h++) begin
                if (lut_select_q[2*k + h])
                    sram_read = sram_read | lut_read_data[64*k + 32*h +: 32];
            end
        end
    end

    tyne_clock_gate u_sram_word_gate (
        .clk         (clk),
        .enable      (sram_capture),
        .test_enable (scan_en),
        .gated_clk   (sram_word_clk)
    );

    always_ff @(posedge sram_word_clk) begin
        sram_word_q <= sram_read;
    end

    // Register read
    always_comb begin
        register_value[CTRL]    = {30'd0, sector, run};
        register_value[STATUS]  = {30'd0, idle_q, refused_q};
        for (int i = 0; i < COUNTERS; i++)
            register_value[FIRST_COUNTER + i] = {16'h0000, counter[i]};
        for (int e = 0; e < 4; e++)
            register_value[FIRST_WEIGHT + e] = weight[e];
        register_value[ROAD]    = road;
        register_value[OVERLAP] = {14'd0, min_lanes, tolerance};
    end

    always_comb begin
        register_read = '0;
        for (int i = 0; i < REGISTERS; i++) begin
            if (read_select_q[i])
                register_read = register_read | register_value[i];
        end
    end

    // Read data, second level; a refused SRAM read or a hole has no select
    // set and so returns 0
    assign read_load = ~write_q & (((state_q == ACCESS) & ~sram_go_q) | (state_q == RETURN));
    assign read_next = (state_q == RETURN) ? sram_word_q : register_read;

    tyne_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_hold <= read_next;
    end

    // Configuration registers
    tyne_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (~reset_n | write_enable_q[CTRL]),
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
        .enable      (~reset_n | refusal_q | write_enable_q[STATUS]),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (!reset_n)
            refused_q <= 1'b0;
        else if (refusal_q)
            refused_q <= 1'b1;
        else if (write_data_q[0])
            refused_q <= 1'b0;
    end

    for (genvar e = 0; e < 4; e++) begin : g_weight
        logic        weight_clk;
        logic [31:0] weight_q;

        tyne_clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (~reset_n | write_enable_q[FIRST_WEIGHT + e]),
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
        .enable      (~reset_n | write_enable_q[ROAD]),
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
        .enable      (~reset_n | write_enable_q[OVERLAP]),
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
    assign counter_event[REFUSALS] = refusal_q;

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic        counter_clear;
        logic        counter_clk;
        logic [15:0] counter_q;

        assign counter_clear = write_enable_q[FIRST_COUNTER + i];

        tyne_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (~reset_n | counter_clear | counter_event[i]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (!reset_n || counter_clear)
                counter_q <= '0;
            else if (counter_q != 16'hffff)
                counter_q <= counter_q + 16'd1;
        end

        assign counter[i] = counter_q;
    end

endmodule

// Register port front end on cfg_clk, four-phase handshake to the core
//
// A request at the pins is taken only while the synchronized core
// acknowledge is low. Its address, direction and data are held and the
// request is raised to the core. The core's acknowledge returns the read
// data to the pins until the master drops its request, and the front end
// then waits for the acknowledge to fall before it takes the next one.
module tyne_cfg_port (
    input  logic        cfg_clk,
    input  logic        front_reset_n,
    input  logic        scan_en,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [15:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        request,
    output logic        hold_write,
    output logic [15:0] hold_address,
    output logic [31:0] hold_write_data,
    input  logic        core_ack_async,
    input  logic [31:0] core_read_data
);

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        ACKNOWLEDGE,
        RELEASE
    } state_t;

    state_t state_q;
    logic   ack_seen;
    logic   load;
    logic   hold_clk;
    logic   data_done;
    logic   data_clear;
    logic   data_clk;

    tyne_sync u_ack_sync (
        .clk      (cfg_clk),
        .async_in (core_ack_async),
        .sync_out (ack_seen)
    );

    // Handshake
    assign load       = (state_q == IDLE) & cfg_req & ~ack_seen;
    assign data_done  = (state_q == REQUEST) & ack_seen;
    assign data_clear = (state_q == ACKNOWLEDGE) & ~cfg_req;

    always_ff @(posedge cfg_clk) begin
        if (!front_reset_n) begin
            state_q <= IDLE;
            request <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (load) begin
                        state_q <= REQUEST;
                        request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (ack_seen) begin
                        state_q <= ACKNOWLEDGE;
                        cfg_ack <= 1'b1;
                    end
                end
                ACKNOWLEDGE: begin
                    if (!cfg_req) begin
                        state_q <= RELEASE;
                        request <= 1'b0;
                        cfg_ack <= 1'b0;
                    end
                end
                RELEASE: begin
                    if (!ack_seen)
                        state_q <= IDLE;
                end
            endcase
        end
    end

    // Held transfer, no reset
    tyne_clock_gate u_hold_gate (
        .clk         (cfg_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_write      <= cfg_write;
        hold_address    <= cfg_addr;
        hold_write_data <= cfg_wdata;
    end

    // Read data at the pins; the gate opens in reset so that it clears
    tyne_clock_gate u_data_gate (
        .clk         (cfg_clk),
        .enable      (~front_reset_n | data_done | data_clear),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (!front_reset_n || data_clear || hold_write)
            cfg_rdata <= '0;
        else
            cfg_rdata <= core_read_data;
    end

endmodule

// Reset synchronizer, both edges, with test bypass
//
// The pin is sampled by two plain flops, so the domain's reset both asserts
// and releases on clock edges and every register can use it as a
// synchronous reset. In test mode the pin drives the domain directly.
module tyne_reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    input  logic test_mode,
    output logic reset_n
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk) begin
        stage1_q <= reset_pin_n;
        stage2_q <= stage1_q;
    end

    assign reset_n = test_mode ? reset_pin_n : stage2_q;

endmodule

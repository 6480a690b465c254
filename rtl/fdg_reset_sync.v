// ============================================================================
// fdg_reset_sync.v
// Two-flop reset synchronizer, low active
// ============================================================================

// The kit's scan flops have no asynchronous reset, so the pin is
// synchronized on both edges and asserts two cycles late.
module fdg_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    output wire rst_n
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        stage_1 <= rst_pin_n;
        stage_2 <= stage_1;
    end

    assign rst_n = stage_2;

endmodule

// ============================================================================
// fdg_sync.v
// Two-flop bit synchronizer
// ============================================================================

module fdg_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_1 <= RESET_VALUE;
            stage_2 <= RESET_VALUE;
        end else begin
            stage_1 <= d;
            stage_2 <= stage_1;
        end
    end

    assign q = stage_2;

endmodule

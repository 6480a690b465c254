// ==============================================================================
// fdg_reset_rule.sv
// Reset pin held low for its minimum length
// ==============================================================================

module fdg_reset_rule #(
    parameter CYCLES = 4
) (
    input  wire clk,
    input  wire rst_n,
    output reg  met
);

    reg [7:0] low_count = 8'd0;

    initial met = 1'b0;

    // Low cycles of the current reset, and whether they reached the minimum
    always @(posedge clk) begin
        if (!rst_n) begin
            low_count <= (low_count == CYCLES) ? low_count : low_count + 8'd1;
            met       <= low_count + 8'd1 >= CYCLES;
        end else begin
            low_count <= 8'd0;
        end
    end

    // Every reset, the first one included, lasts at least CYCLES edges
    always @(*) begin
        if (rst_n) begin
            assume (met);
        end
    end

endmodule

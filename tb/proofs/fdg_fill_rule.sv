// ==============================================================================
// fdg_fill_rule.sv
// Lane beats only on a credit, seven cycles apart
// ==============================================================================

module fdg_fill_rule (
    input  wire clk,
    input  wire rst_n,
    input  wire push,
    input  wire credit
);

    reg [1:0] credits = 2'd2;
    reg [2:0] gap     = 3'd7;

    // A reset leaves the lane two credits and forgets the last beat
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 2'd2;
            gap     <= 3'd7;
        end else begin
            credits <= credits - {1'b0, push} + {1'b0, credit};
            gap     <= push ? 3'd1 : (gap == 3'd7) ? gap : gap + 3'd1;
        end
    end

    always @(*) begin
        if (push) begin
            assume (rst_n && credits != 2'd0 && gap == 3'd7);
        end
    end

endmodule

// ============================================================================
// fdg_recip.v
// Aperture scale by sequential division
// ============================================================================

module fdg_recip (
    input  wire        clk,
    input  wire        rst_n,

    // sample of the strobe just broadcast
    input  wire        start,
    input  wire [13:0] sample_count,
    input  wire [7:0]  fnum,
    input  wire [15:0] depth_step,

    // scale for the next sample
    output reg  [15:0] scale_next
);

    localparam [13:0] COUNT_LAST = 14'd16383;

    // Phases
    localparam [4:0] PHASE_IDLE    = 5'd0;
    localparam [4:0] PHASE_PRODUCT = 5'd1;
    localparam [4:0] PHASE_DIVISOR = 5'd2;
    localparam [4:0] PHASE_FIRST   = 5'd3;
    localparam [4:0] PHASE_RESULT  = 5'd20;

    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    reg [4:0]  phase;
    reg [13:0] count_operand;
    reg [7:0]  fnum_operand;
    reg [15:0] depth_operand;
    reg [22:0] product_low;
    reg [22:0] product_high;
    reg [29:0] divisor;
    reg [29:0] remainder;
    reg [16:0] quotient;

    // Phase sequence
    always @(posedge clk) begin
        if (!reset_n) begin
            phase <= PHASE_IDLE;
        end else if (start) begin
            phase <= PHASE_PRODUCT;
        end else if (phase == PHASE_RESULT) begin
            phase <= PHASE_IDLE;
        end else if (phase != PHASE_IDLE) begin
            phase <= phase + 5'd1;
        end
    end

    // Operands at the strobe
    always @(posedge clk) begin
        if (!reset_n) begin
            count_operand <= 14'd0;
            fnum_operand  <= 8'd0;
            depth_operand <= 16'd0;
        end else if (start) begin
            count_operand <= (sample_count == COUNT_LAST) ? COUNT_LAST : sample_count + 14'd1;
            fnum_operand  <= fnum;
            depth_operand <= depth_step;
        end
    end

    // Divisor, count times depth step in two halves
    always @(posedge clk) begin
        if (!reset_n) begin
            product_low  <= 23'd0;
            product_high <= 23'd0;
        end else if (phase == PHASE_PRODUCT) begin
            product_low  <= count_operand[6:0] * depth_operand;
            product_high <= count_operand[13:7] * depth_operand;
        end
    end

    // Long division of fnum x 2^29, one quotient bit a cycle
    // The dividend's low 17 bits are zero, so the remainder starts at
    // fnum x 2^12 and shifts in zeros. Quotient bit 16 set means a quotient
    // of 65536 or more, which saturates; a zero divisor sets it as well.
    wire [30:0] shifted = {remainder, 1'b0};
    wire        fits    = shifted >= {1'b0, divisor};
    wire [29:0] reduced = shifted[29:0] - divisor;

    always @(posedge clk) begin
        if (!reset_n) begin
            divisor   <= 30'd0;
            remainder <= 30'd0;
            quotient  <= 17'd0;
        end else if (phase == PHASE_DIVISOR) begin
            divisor   <= {7'd0, product_low} + {product_high, 7'd0};
            remainder <= {10'd0, fnum_operand, 12'd0};
            quotient  <= 17'd0;
        end else if (phase >= PHASE_FIRST && phase < PHASE_RESULT) begin
            remainder <= fits ? reduced : shifted[29:0];
            quotient  <= {quotient[15:0], fits};
        end
    end

    // Saturated result
    always @(posedge clk) begin
        if (!reset_n) begin
            scale_next <= 16'hFFFF;
        end else if (phase == PHASE_RESULT) begin
            scale_next <= quotient[16] ? 16'hFFFF : quotient[15:0];
        end
    end

endmodule

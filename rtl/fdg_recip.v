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

    localparam [13:0] COUNT_LAST    = 14'd16383;
    localparam [16:0] QUOTIENT_FULL = 17'h10000;

    // Phases
    localparam [4:0] PHASE_IDLE     = 5'd0;
    localparam [4:0] PHASE_PRODUCT  = 5'd1;
    localparam [4:0] PHASE_DIVISION = 5'd6;
    localparam [4:0] PHASE_LAST     = 5'd22;

    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    reg [4:0]  phase;
    reg [14:0] count_digits;
    reg [15:0] depth_operand;
    reg [29:0] divisor;
    reg [31:0] remainder;
    reg [16:0] quotient;

    wire multiply = phase >= PHASE_PRODUCT && phase < PHASE_DIVISION;
    wire divide   = phase >= PHASE_DIVISION;

    // Phase sequence
    always @(posedge clk) begin
        if (!reset_n) begin
            phase <= PHASE_IDLE;
        end else if (start) begin
            phase <= PHASE_PRODUCT;
        end else if (phase == PHASE_LAST) begin
            phase <= PHASE_IDLE;
        end else if (phase != PHASE_IDLE) begin
            phase <= phase + 5'd1;
        end
    end

    // Divisor, count times depth step, three count bits a cycle from the top
    always @(posedge clk) begin
        if (!reset_n) begin
            count_digits  <= 15'd0;
            depth_operand <= 16'd0;
            divisor       <= 30'd0;
        end else if (start) begin
            count_digits  <= {1'b0, (sample_count == COUNT_LAST) ? COUNT_LAST : sample_count + 14'd1};
            depth_operand <= depth_step;
            divisor       <= 30'd0;
        end else if (multiply) begin
            count_digits  <= {count_digits[11:0], 3'd0};
            divisor       <= {divisor[26:0], 3'd0} + count_digits[14:12] * depth_operand;
        end
    end

    // Long division of fnum x 2^29, one quotient bit a cycle
    // The dividend's low 17 bits are zero, so the remainder starts at
    // fnum x 2^12 and shifts in zeros. The division does not restore: a
    // negative remainder adds the divisor back at the next step instead, so
    // each step is one add or subtract chosen by a register. Quotient bit 16
    // set means a quotient of 65536 or more, which saturates; a zero divisor
    // sets it as well.
    wire [31:0] doubled = {remainder[30:0], 1'b0};
    wire [31:0] trial   = remainder[31] ? doubled + {2'b00, divisor} : doubled - {2'b00, divisor};

    always @(posedge clk) begin
        if (!reset_n) begin
            remainder <= 32'd0;
            quotient  <= QUOTIENT_FULL;
        end else if (start) begin
            remainder <= {12'd0, fnum, 12'd0};
        end else if (divide) begin
            remainder <= trial;
            quotient  <= {quotient[15:0], !trial[31]};
        end
    end

    // Saturated result
    // The quotient holds from the last step to the next strobe, a cycle
    // later at the earliest.
    always @(*) begin
        scale_next = quotient[16] ? 16'hFFFF : quotient[15:0];
    end

endmodule

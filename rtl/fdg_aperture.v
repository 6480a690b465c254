// ============================================================================
// fdg_aperture.v
// Mirror delay, aperture weight and north output register
// ============================================================================

module fdg_aperture #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,

    input  wire [2:0]            slice_index,
    input  wire [LANES*10-1:0]   sample_centre,
    input  wire [15:0]           sample_scale,
    input  wire                  centre_load,

    input  wire                  s4_valid,
    input  wire [3:0]            s4_index,
    input  wire [LANES*13-1:0]   decoded_delay,
    input  wire [LANES*13-1:0]   decoded_steer,

    output wire [2*LANES*6-1:0]  window_index,
    input  wire [2*LANES*12-1:0] window_weight,

    output reg                   nb_valid,
    output reg  [2*LANES*13-1:0] nb_delay,
    output reg  [2*LANES*12-1:0] nb_weight
);

    localparam WORDS = 2 * LANES;

    // ========================================================================
    // Sample parameters
    // ========================================================================

    // The centres and the scale of a sample are taken as its first visit
    // enters the stage that uses them, so a later sample cannot overtake.
    wire centre_clk;
    wire scale_clk;
    wire scale_load = s4_valid & (s4_index == 4'd0);

    reg [LANES*10-1:0] centre;
    reg [15:0]         scale;

    fdg_clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (centre_load),
        .test_enable (test_enable),
        .gated_clk   (centre_clk)
    );

    fdg_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (scale_load),
        .test_enable (test_enable),
        .gated_clk   (scale_clk)
    );

    always @(posedge centre_clk) begin
        centre <= sample_centre;
    end

    always @(posedge scale_clk) begin
        scale <= sample_scale;
    end

    // ========================================================================
    // Mirror add and distance (cycle 4)
    // ========================================================================

    // Channel 16s + p sits at 4c quarter pitches, its mirror 255 - c at 4(255 - c).
    wire [9:0] primary_position = {1'b0, slice_index, s4_index, 2'b00};
    wire [9:0] mirror_position  = {1'b1, ~slice_index, ~s4_index, 2'b00};

    reg                 s5_valid;
    reg [WORDS*13-1:0]  s5_delay;
    reg [WORDS*10-1:0]  s5_distance;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_distance
            wire [12:0] delay        = decoded_delay[l*13 +: 13];
            wire [12:0] steer        = decoded_steer[l*13 +: 13];
            wire [12:0] mirror_delay = delay + steer;
            wire [10:0] line_centre  = {1'b0, centre[l*10 +: 10]};

            wire [10:0] primary_above = {1'b0, primary_position} - line_centre;
            wire [9:0]  primary_below = line_centre[9:0] - primary_position;
            wire [10:0] mirror_above  = {1'b0, mirror_position} - line_centre;
            wire [9:0]  mirror_below  = line_centre[9:0] - mirror_position;

            wire [9:0] primary_distance = primary_above[10] ? primary_below : primary_above[9:0];
            wire [9:0] mirror_distance  = mirror_above[10] ? mirror_below : mirror_above[9:0];

            always @(posedge clk) begin
                s5_delay[(2*l)*13 +: 13]      <= delay;
                s5_delay[(2*l+1)*13 +: 13]    <= mirror_delay;
                s5_distance[(2*l)*10 +: 10]   <= primary_distance;
                s5_distance[(2*l+1)*10 +: 10] <= mirror_distance;
            end
        end
    endgenerate

    // ========================================================================
    // Distance times scale (cycles 5 and 6)
    // ========================================================================

    reg                 s6_valid;
    reg [WORDS*13-1:0]  s6_delay;
    reg [WORDS*18-1:0]  s6_high;
    reg [WORDS*10-1:0]  s6_low;

    reg                 s7_valid;
    reg [WORDS*13-1:0]  s7_delay;
    reg [WORDS*6-1:0]   s7_index;
    reg [WORDS-1:0]     s7_inside;

    genvar w;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : gen_product
            wire [9:0]  distance     = s5_distance[w*10 +: 10];
            wire [17:0] product_high = distance * scale[15:8];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] product_low  = distance * scale[7:0];
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                s6_high[w*18 +: 18] <= product_high;
                s6_low[w*10 +: 10]  <= product_low[17:8];
            end

            // Bits 25:8 of the product, which bits 7:0 cannot carry into
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] product_top = s6_high[w*18 +: 18] + {8'd0, s6_low[w*10 +: 10]};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                s7_index[w*6 +: 6] <= product_top[9:4];
                s7_inside[w]       <= product_top[17:10] == 8'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        s6_delay <= s5_delay;
        s7_delay <= s6_delay;
    end

    // ========================================================================
    // Window read and north register (cycles 7 and 8)
    // ========================================================================

    assign window_index = s7_index;

    reg [WORDS*12-1:0] weight;

    integer k;

    always @(*) begin
        for (k = 0; k < WORDS; k = k + 1) begin
            weight[k*12 +: 12] = s7_inside[k] ? window_weight[k*12 +: 12] : 12'd0;
        end
    end

    // The north words hold between samples and read zero after reset.
    wire north_clk;

    fdg_clock_gate u_north_gate (
        .clk         (clk),
        .enable      (s7_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (north_clk)
    );

    always @(posedge north_clk) begin
        if (!rst_n) begin
            nb_delay  <= {WORDS*13{1'b0}};
            nb_weight <= {WORDS*12{1'b0}};
        end else begin
            nb_delay  <= s7_delay;
            nb_weight <= weight;
        end
    end

    // Stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            nb_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            nb_valid <= s7_valid;
        end
    end

endmodule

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
    reg [17:0]         scale_triple;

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
        scale        <= sample_scale;
        scale_triple <= {2'b00, sample_scale} + {1'b0, sample_scale, 1'b0};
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

    // Cycle 5 forms the product in carry-save form from radix-4 digits of the
    // distance and keeps only the carry out of bits 11:0. Cycle 6 adds bits
    // 25:12, which are all that the window rule reads.
    reg                 s6_valid;
    reg [WORDS*13-1:0]  s6_delay;
    reg [WORDS*14-1:0]  s6_sum;
    reg [WORDS*14-1:0]  s6_carry;
    reg [WORDS-1:0]     s6_carry_in;

    reg                 s7_valid;
    reg [WORDS*13-1:0]  s7_delay;
    reg [WORDS*6-1:0]   s7_index;
    reg [WORDS-1:0]     s7_inside;

    wire [25:0] scale_once  = {10'd0, scale};
    wire [25:0] scale_twice = {9'd0, scale, 1'b0};
    wire [25:0] scale_three = {8'd0, scale_triple};

    genvar w;
    generate
        for (w = 0; w < WORDS; w = w + 1) begin : gen_product
            wire [9:0] distance = s5_distance[w*10 +: 10];

            // Digit multiples
            wire [25:0] row [0:4];

            genvar j;
            for (j = 0; j < 5; j = j + 1) begin : gen_row
                wire [1:0]  digit = distance[2*j +: 2];
                wire [25:0] multiple = (digit == 2'd3) ? scale_three
                                     : (digit == 2'd2) ? scale_twice
                                     : (digit == 2'd1) ? scale_once
                                     : 26'd0;

                assign row[j] = multiple << (2 * j);
            end

            // Carry-save tree, five rows to two
            wire [25:0] sum_a   = row[0] ^ row[1] ^ row[2];
            wire [25:0] carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
            wire [25:0] sum_b   = sum_a ^ carry_a ^ row[3];
            wire [25:0] carry_b = ((sum_a & carry_a) | (sum_a & row[3]) | (carry_a & row[3])) << 1;
            wire [25:0] sum_c   = sum_b ^ carry_b ^ row[4];
            wire [25:0] carry_c = ((sum_b & carry_b) | (sum_b & row[4]) | (carry_b & row[4])) << 1;

            // Carry out of the low twelve bits
            /* verilator lint_off UNUSEDSIGNAL */
            wire [12:0] low_total = {1'b0, sum_c[11:0]} + {1'b0, carry_c[11:0]};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                s6_sum[w*14 +: 14]   <= sum_c[25:12];
                s6_carry[w*14 +: 14] <= carry_c[25:12];
                s6_carry_in[w]       <= low_total[12];
            end

            // Bits 25:12 of the product
            wire [13:0] product_top = s6_sum[w*14 +: 14] + s6_carry[w*14 +: 14] + {13'd0, s6_carry_in[w]};

            always @(posedge clk) begin
                s7_index[w*6 +: 6] <= product_top[5:0];
                s7_inside[w]       <= product_top[13:6] == 8'd0;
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

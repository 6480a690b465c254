// ==============================================================================
// fdg_aperture_pair.sv
// Clean and planted aperture on one slice's inputs
// ==============================================================================

`include "fdg_config.vh"

module fdg_aperture_pair #(
    // Largest word 7 distance that the term tasks admit
    parameter       DISTANCE_LIMIT = 1023,
    parameter [2:0] SLICE          = 3'd3,
    // Slice index left free instead of tied
    parameter       SLICE_FREE     = 0
) ();

    localparam LANES = `FDG_LANES;
    localparam WORDS = 2 * LANES;

    // Formal clock, two solver steps a cycle
    (* gclk *) wire global_clock;

    reg clk = 1'b0;

    always @(posedge global_clock) begin
        clk <= !clk;
    end

    // Aperture inputs, each held for a whole cycle
    (* anyseq *) wire                 rst_n_next;
    (* anyseq *) wire [2:0]           slice_next;
    (* anyseq *) wire [LANES*10-1:0]  centre_next;
    (* anyseq *) wire [15:0]          scale_next;
    (* anyseq *) wire                 centre_load_next;
    (* anyseq *) wire                 s4_valid_next;
    (* anyseq *) wire [3:0]           s4_index_next;
    (* anyseq *) wire [LANES*13-1:0]  delay_next;
    (* anyseq *) wire [LANES*13-1:0]  steer_next;

    reg                rst_n;
    reg [2:0]          slice_held;
    reg [LANES*10-1:0] sample_centre;
    reg [15:0]         sample_scale;
    reg                centre_load;
    reg                s4_valid;
    reg [3:0]          s4_index;
    reg [LANES*13-1:0] decoded_delay;
    reg [LANES*13-1:0] decoded_steer;

    always @(posedge clk) begin
        rst_n           <= rst_n_next;
        slice_held      <= slice_next;
        sample_centre   <= centre_next;
        sample_scale    <= scale_next;
        centre_load     <= centre_load_next;
        s4_valid        <= s4_valid_next;
        s4_index        <= s4_index_next;
        decoded_delay   <= delay_next;
        decoded_steer   <= steer_next;
    end

    // Input rules
    //
    // The slice index is tied at the top to the instance number (GIFU-FDG
    // Interface, section 10.2) and reaches the aperture through the slice's
    // configuration register. Function mode only, so scan_en is 0 (GIFU-FDG
    // Interface, section 2.5). Centres, scale, loads, visit indices, decoded
    // pairs and the reset are left free after the first cycle, which covers
    // every sequence that the slice can give, and the window table holds any
    // fixed contents.
    wire [2:0] cfg_slice_index = SLICE_FREE ? slice_held : SLICE;
    wire [2:0] slice_index;

    fdg_slice_config u_slice_config (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_valid       (1'b0),
        .cfg_addr        (6'd0),
        .cfg_data        (12'd0),
        .cfg_slice_index (cfg_slice_index),
        .window_enable   (),
        .window_data     (),
        .slice_index     (slice_index)
    );

    (* anyconst *) reg [64*12-1:0] table_weights;

    // Clean and planted aperture, each reading the same table
    wire [WORDS*6-1:0]  index_clean,  index_planted;
    wire [WORDS*12-1:0] weight_clean, weight_planted;
    wire                nb_valid_clean,  nb_valid_planted;
    wire [WORDS*13-1:0] nb_delay_clean,  nb_delay_planted;
    wire [WORDS*12-1:0] nb_weight_clean, nb_weight_planted;

    genvar k;
    generate
        for (k = 0; k < WORDS; k = k + 1) begin : gen_table
            assign weight_clean[k*12 +: 12]   = table_weights[index_clean[k*6 +: 6]*12 +: 12];
            assign weight_planted[k*12 +: 12] = table_weights[index_planted[k*6 +: 6]*12 +: 12];
        end
    endgenerate

    fdg_aperture #(
        .LANES (LANES)
    ) u_clean (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .slice_index   (slice_index),
        .sample_centre (sample_centre),
        .sample_scale  (sample_scale),
        .centre_load   (centre_load),
        .s4_valid      (s4_valid),
        .s4_index      (s4_index),
        .decoded_delay (decoded_delay),
        .decoded_steer (decoded_steer),
        .window_index  (index_clean),
        .window_weight (weight_clean),
        .nb_valid      (nb_valid_clean),
        .nb_delay      (nb_delay_clean),
        .nb_weight     (nb_weight_clean)
    );

    fdg_aperture_planted #(
        .LANES (LANES)
    ) u_planted (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .slice_index   (slice_index),
        .sample_centre (sample_centre),
        .sample_scale  (sample_scale),
        .centre_load   (centre_load),
        .s4_valid      (s4_valid),
        .s4_index      (s4_index),
        .decoded_delay (decoded_delay),
        .decoded_steer (decoded_steer),
        .window_index  (index_planted),
        .window_weight (weight_planted),
        .nb_valid      (nb_valid_planted),
        .nb_delay      (nb_delay_planted),
        .nb_weight     (nb_weight_planted)
    );

    // Word 7, lane 3's mirror word, as it leaves the distance stage
    wire [WORDS*10-1:0] probe_distance;
    wire [9:0]          distance = probe_distance[7*10 +: 10];

    reg [1:0] edges = 2'd0;

    always @(posedge clk) begin
        if (edges != 2'd3) begin
            edges <= edges + 2'd1;
        end
    end

`ifdef DISTANCE
    // The configuration register and the distance stage each take an edge
    // to leave their first state.
    always @(*) begin
        if (edges >= 2'd2) begin
`ifdef REACH
            // An event that the rules must allow, written as a failing check
            assert (distance != 10'd828);
`else
            assert (distance <= 10'd828);
`endif
        end
    end
`else
    // Both copies start from one state
    //
    // The job's script has the planted copy read the clean copy's held
    // centres and scale. The first cycle resets the stage valids and north
    // words of both copies and loads the scale, so that its triple matches
    // it as in the slice, where every valid word follows a load. Later loads
    // and resets stay free.
    always @(*) begin
        if (edges == 2'd0) begin
            assume (!rst_n && s4_valid && s4_index == 4'd0);
        end
    end

`ifdef TERM
    always @(*) begin
        assume (distance <= DISTANCE_LIMIT);
    end
`endif

    // North outputs compared from the first edge
    //
    // The term tasks compare word 7's weight alone, since the other words
    // and the delays come from the same logic in both copies.
    always @(*) begin
        if (edges != 2'd0) begin
            assert (nb_valid_clean == nb_valid_planted);
            assert (nb_weight_clean[7*12 +: 12] == nb_weight_planted[7*12 +: 12]);
`ifndef TERM
            assert (nb_delay_clean == nb_delay_planted);
            assert (nb_weight_clean == nb_weight_planted);
`endif
        end
    end
`endif

endmodule

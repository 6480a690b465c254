// ============================================================================
// fdg_slice.v
// Slice partition: decoder lanes, banks and aperture
// ============================================================================

`include "fdg_config.vh"

module fdg_slice #(
    parameter LANES = `FDG_LANES
) (
    input  wire                  core_clk,
    input  wire                  rst_n,

    input  wire                  fill_valid,
    input  wire [2:0]            fill_lane,
    input  wire [3:0]            fill_stream,
    input  wire [127:0]          fill_data,
    output wire [LANES-1:0]      fill_credit,

    input  wire                  seq_sample,
    input  wire                  seq_line_start,
    input  wire [1:0]            seq_line_tag,
    input  wire [10*LANES-1:0]   seq_centre,
    input  wire [15:0]           seq_scale,

    input  wire                  cfg_valid,
    input  wire [5:0]            cfg_addr,
    input  wire [11:0]           cfg_data,
    input  wire [2:0]            cfg_slice_index,

    output reg                   stat_drop_full,

    output wire                  nb_valid,
    output wire [2*LANES*13-1:0] nb_delay,
    output wire [2*LANES*12-1:0] nb_weight,

    input  wire                  scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]            scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]            scan_out,
    output wire [1:0]            spare_out
);

    localparam WORDS = 2 * LANES;

    wire clk = core_clk;

    // ========================================================================
    // Port registers
    // ========================================================================

    reg                reset_n;
    reg                fill_valid_q;
    reg  [2:0]         fill_lane_q;
    reg  [3:0]         fill_stream_q;
    reg  [127:0]       fill_data_q;
    reg                seq_sample_q;
    reg                seq_line_start_q;
    reg  [1:0]         seq_line_tag_q;
    reg  [10*LANES-1:0] seq_centre_q;
    reg  [15:0]        seq_scale_q;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_valid_q <= 1'b0;
            seq_sample_q <= 1'b0;
        end else begin
            fill_valid_q <= fill_valid;
            seq_sample_q <= seq_sample;
        end
    end

    always @(posedge clk) begin
        fill_lane_q      <= fill_lane;
        fill_stream_q    <= fill_stream;
        fill_data_q      <= fill_data;
        seq_line_start_q <= seq_line_start;
        seq_line_tag_q   <= seq_line_tag;
        seq_centre_q     <= seq_centre;
        seq_scale_q      <= seq_scale;
    end

    // ========================================================================
    // Visit schedule
    // ========================================================================

    // Kept as one net for the B1 change
    (* keep *)
    wire        start;
    wire        prep_valid;
    wire [3:0]  prep_index;
    wire        prep_line_start;
    wire        visit_strobe;
    wire        advance;
    wire [3:0]  grant_index;
    wire        s1_valid;
    wire [3:0]  s1_index;
    wire [3:0]  s2_index;
    wire        s3_valid;
    wire [3:0]  s3_index;
    wire        s4_valid;
    wire [3:0]  s4_index;
    wire [15:0] stream_busy_next;

    reg                 sample_line_start;
    reg  [1:0]          sample_tag;
    reg  [10*LANES-1:0] sample_centre;
    reg  [15:0]         sample_scale;
    reg  [1:0]          line_tag;

    fdg_visit_control u_visit_control (
        .clk               (clk),
        .rst_n             (reset_n),
        .sample            (seq_sample_q),
        .line_start        (seq_line_start_q),
        .sample_line_start (sample_line_start),
        .start             (start),
        .prep_valid        (prep_valid),
        .prep_index        (prep_index),
        .prep_line_start   (prep_line_start),
        .visit_strobe      (visit_strobe),
        .advance           (advance),
        .grant_index       (grant_index),
        .s1_valid          (s1_valid),
        .s1_index          (s1_index),
        .s2_index          (s2_index),
        .s3_valid          (s3_valid),
        .s3_index          (s3_index),
        .s4_valid          (s4_valid),
        .s4_index          (s4_index),
        .stream_busy_next  (stream_busy_next)
    );

    // Sample snapshot at an accepted strobe
    wire sample_clk;

    fdg_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample_line_start <= seq_line_start_q;
        sample_tag        <= seq_line_tag_q;
        sample_centre     <= seq_centre_q;
        sample_scale      <= seq_scale_q;
    end

    // Tag of the sample whose visit is prepared, for the header record
    wire prep_tag = start ? seq_line_tag_q[0] : sample_tag[0];

    // Line tag for decode, taken as visit 0 enters cycle 2
    always @(posedge clk) begin
        if (s1_valid & (s1_index == 4'd0)) begin
            line_tag <= sample_tag;
        end
    end

    // ========================================================================
    // Configuration
    // ========================================================================

    wire [63:0] window_enable;
    wire [11:0] window_data;
    wire [2:0]  slice_index;

    fdg_slice_config u_slice_config (
        .clk             (clk),
        .rst_n           (reset_n),
        .cfg_valid       (cfg_valid),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data),
        .cfg_slice_index (cfg_slice_index),
        .window_enable   (window_enable),
        .window_data     (window_data),
        .slice_index     (slice_index)
    );

    // ========================================================================
    // Lanes and banks
    // ========================================================================

    wire [LANES*13-1:0] decoded_delay;
    wire [LANES*13-1:0] decoded_steer;
    wire [LANES-1:0]    fill_drop;
    wire [LANES-1:0]    underrun;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            wire        bank_ce;
            wire        bank_we;
            wire [7:0]  bank_addr;
            wire [63:0] bank_wdata;
            wire [63:0] bank_rdata;

            fdg_lane u_lane (
                .clk              (clk),
                .rst_n            (reset_n),
                .test_enable      (scan_en),
                .start            (start),
                .prep_valid       (prep_valid),
                .prep_index       (prep_index),
                .prep_line_start  (prep_line_start),
                .visit_strobe     (visit_strobe),
                .advance          (advance),
                .grant_index      (grant_index),
                .s1_index         (s1_index),
                .s2_index         (s2_index),
                .s3_valid         (s3_valid),
                .s3_index         (s3_index),
                .line_tag         (line_tag),
                .prep_tag         (prep_tag),
                .stream_busy_next (stream_busy_next),
                .fill_push        (fill_valid_q & (fill_lane_q == l)),
                .fill_stream      (fill_stream_q),
                .fill_data        (fill_data_q),
                .fill_credit      (fill_credit[l]),
                .fill_drop        (fill_drop[l]),
                .bank_ce          (bank_ce),
                .bank_we          (bank_we),
                .bank_addr        (bank_addr),
                .bank_wdata       (bank_wdata),
                .bank_rdata       (bank_rdata),
                .decoded_delay    (decoded_delay[l*13 +: 13]),
                .decoded_steer    (decoded_steer[l*13 +: 13]),
                .underrun         (underrun[l])
            );

            fdg_bank u_bank (
                .clk   (clk),
                .ce    (bank_ce),
                .we    (bank_we),
                .addr  (bank_addr),
                .wdata (bank_wdata),
                .rdata (bank_rdata)
            );
        end
    endgenerate

    // ========================================================================
    // Aperture and window table
    // ========================================================================

    wire [WORDS*6-1:0]  window_index;
    wire [WORDS*12-1:0] window_weight;

    fdg_aperture #(
        .LANES (LANES)
    ) u_aperture (
        .clk           (clk),
        .rst_n         (reset_n),
        .test_enable   (scan_en),
        .slice_index   (slice_index),
        .sample_centre (sample_centre),
        .sample_scale  (sample_scale),
        .centre_load   (s3_valid & (s3_index == 4'd0)),
        .s4_valid      (s4_valid),
        .s4_index      (s4_index),
        .decoded_delay (decoded_delay),
        .decoded_steer (decoded_steer),
        .window_index  (window_index),
        .window_weight (window_weight),
        .nb_valid      (nb_valid),
        .nb_delay      (nb_delay),
        .nb_weight     (nb_weight)
    );

    fdg_window_table #(
        .PORTS (WORDS)
    ) u_window_table (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (scan_en),
        .write_enable (window_enable),
        .write_data   (window_data),
        .read_index   (window_index),
        .read_data    (window_weight)
    );

    // ========================================================================
    // Status and reserved ports
    // ========================================================================

    // One pulse per cycle covers drops in several lanes, since the status bit is sticky.
    always @(posedge clk) begin
        if (!reset_n) begin
            stat_drop_full <= 1'b0;
        end else begin
            stat_drop_full <= |fill_drop;
        end
    end

    // Underrun of any lane, registered like every other slice port. It has
    // no load in this revision and is kept for the B1 change.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *)
    reg underrun_any;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        underrun_any <= |underrun;
    end

    // Scan chains are stitched in the layout.
    assign scan_out  = 4'b0000;
    assign spare_out = 2'b00;

endmodule

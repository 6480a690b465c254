// ============================================================================
// gifu_fdg.v
// Focusing-delay generator top level
// ============================================================================

`include "fdg_config.vh"

module gifu_fdg #(
    parameter LANES = `FDG_LANES
) (
    // clocks and resets
    input  wire                     core_clk,
    input  wire                     core_rst_n,
    input  wire                     apb_pclk,
    input  wire                     apb_presetn,

    // APB
    input  wire                     apb_psel,
    input  wire                     apb_penable,
    input  wire                     apb_pwrite,
    input  wire [11:0]              apb_paddr,
    input  wire [31:0]              apb_pwdata,
    output wire [31:0]              apb_prdata,
    output wire                     apb_pready,
    output wire                     apb_pslverr,

    // refill
    input  wire [127:0]             rf_tdata,
    input  wire [9:0]               rf_tdest,
    input  wire                     rf_tvalid,
    output wire                     rf_tready,

    // sequencer
    input  wire                     sq_sample,
    input  wire                     sq_line_valid,
    output wire                     sq_line_ready,
    input  wire [63:0]              sq_line_params,

    // beam-summing neighbour
    output wire [7:0]               nb_valid,
    output wire [8*2*LANES*13-1:0]  nb_delay,
    output wire [8*2*LANES*12-1:0]  nb_weight,

    // scan
    input  wire                     scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [34:0]              scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [34:0]              scan_out
);

    // Broadcast fields
    localparam CENTRE_WIDTH    = 10 * LANES;
    localparam SCALE_LSB       = 0;
    localparam CENTRE_LSB      = 16;
    localparam TAG_LSB         = CENTRE_LSB + CENTRE_WIDTH;
    localparam LINE_START_BIT  = TAG_LSB + 2;
    localparam SAMPLE_BIT      = TAG_LSB + 3;
    localparam CFG_DATA_LSB    = TAG_LSB + 4;
    localparam CFG_ADDR_LSB    = CFG_DATA_LSB + 12;
    localparam CFG_VALID_BIT   = CFG_ADDR_LSB + 6;
    localparam BROADCAST_WIDTH = CFG_VALID_BIT + 1;
    localparam CONFIG_WIDTH    = 19;

    localparam DELAY_WIDTH     = 2 * LANES * 13;
    localparam WEIGHT_WIDTH    = 2 * LANES * 12;

    // ------------------------------------------------------------------------
    // Core reset distribution
    // ------------------------------------------------------------------------

    // The synchronizer sits at the centre beside the reset pin. Every branch
    // has two registers after it, and every unit and slice registers its
    // reset once more, so that the whole block leaves reset on one edge. The
    // ready of the refill and sequencer ports also takes an earlier tap, so
    // that the ports close within four edges of the pin falling.
    wire reset_sync_n;

    reg  reset_west_n;
    reg  reset_east_n;
    reg  reset_west_end_n;
    reg  reset_centre_n;

    fdg_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_pin_n (core_rst_n),
        .rst_n     (reset_sync_n)
    );

    always @(posedge core_clk) begin
        reset_west_n <= reset_sync_n;
        reset_east_n <= reset_sync_n;
    end

    always @(posedge core_clk) begin
        reset_west_end_n <= reset_west_n;
        reset_centre_n   <= reset_west_n;
    end

    // APB reset
    wire apb_reset_n;

    fdg_reset_sync u_apb_reset_sync (
        .clk       (apb_pclk),
        .rst_pin_n (apb_presetn),
        .rst_n     (apb_reset_n)
    );

    // ------------------------------------------------------------------------
    // West end: APB bridge, register file and refill scheduler
    // ------------------------------------------------------------------------

    wire        access_valid;
    wire        access_write;
    wire [11:0] access_address;
    wire [31:0] access_write_data;
    wire [31:0] access_read_data;
    wire        access_error;

    wire        drop_lane_event;
    wire [7:0]  fnum;
    wire [15:0] depth_step;
    wire        cfg_valid;
    wire [5:0]  cfg_addr;
    wire [11:0] cfg_data;

    fdg_apb_bridge u_apb_bridge (
        .apb_clk           (apb_pclk),
        .apb_rst_n         (apb_reset_n),
        .core_reset_pin_n  (core_rst_n),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .core_clk          (core_clk),
        .core_rst_n        (reset_west_end_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .access_error      (access_error)
    );

    // Chain wires, index s is the stage at slice s
    wire [8*LANES-1:0]   credit_chain [0:8];
    wire                 drop_full_chain [0:8];
    wire [15:0]          spare_chain [0:8];

    fdg_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .clk               (core_clk),
        .rst_n             (reset_west_end_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .access_error      (access_error),
        .drop_full_event   (drop_full_chain[0]),
        .drop_lane_event   (drop_lane_event),
        .spare_status      (spare_chain[0]),
        .fnum              (fnum),
        .depth_step        (depth_step),
        .cfg_valid         (cfg_valid),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data)
    );

    // Beat chain, index s is the input of the stage at slice s
    wire                 beat_valid [0:8];
    wire [2:0]           beat_slice [0:8];
    wire [2:0]           beat_lane [0:8];
    wire [3:0]           beat_stream [0:8];
    wire [127:0]         beat_data [0:8];

    fdg_refill_scheduler #(
        .LANES (LANES)
    ) u_refill_scheduler (
        .clk             (core_clk),
        .rst_n           (reset_west_end_n),
        .early_rst_n     (reset_west_n),
        .scan_en         (scan_en),
        .rf_tdata        (rf_tdata),
        .rf_tdest        (rf_tdest),
        .rf_tvalid       (rf_tvalid),
        .rf_tready       (rf_tready),
        .beat_valid      (beat_valid[0]),
        .beat_slice      (beat_slice[0]),
        .beat_lane       (beat_lane[0]),
        .beat_stream     (beat_stream[0]),
        .beat_data       (beat_data[0]),
        .credit_return   (credit_chain[0]),
        .drop_lane_event (drop_lane_event)
    );

    // ------------------------------------------------------------------------
    // Configuration bus and divider operands to the centre
    // ------------------------------------------------------------------------

    wire [CONFIG_WIDTH-1:0] config_transit;
    wire [CONFIG_WIDTH-1:0] config_centre;
    wire [23:0]             operand_transit;

    fdg_pipe_stage #(
        .WIDTH (CONFIG_WIDTH)
    ) u_config_transit (
        .clk   (core_clk),
        .rst_n (reset_west_n),
        .d     ({cfg_valid, cfg_addr, cfg_data}),
        .q     (config_transit)
    );

    fdg_pipe_stage #(
        .WIDTH (CONFIG_WIDTH)
    ) u_config_centre (
        .clk   (core_clk),
        .rst_n (reset_centre_n),
        .d     (config_transit),
        .q     (config_centre)
    );

    fdg_pipe_stage #(
        .WIDTH (24)
    ) u_operand_transit (
        .clk   (core_clk),
        .rst_n (reset_west_n),
        .d     ({fnum, depth_step}),
        .q     (operand_transit)
    );

    // ------------------------------------------------------------------------
    // Centre: line sequencer and divider
    // ------------------------------------------------------------------------

    wire [15:0]             scale_next;
    wire [13:0]             sample_count;
    wire                    seq_sample;
    wire                    seq_line_start;
    wire [1:0]              seq_line_tag;
    wire [CENTRE_WIDTH-1:0] seq_centre;
    wire [15:0]             seq_scale;

    fdg_line_sequencer #(
        .LANES (LANES)
    ) u_line_sequencer (
        .clk            (core_clk),
        .rst_n          (reset_centre_n),
        .early_rst_n    (reset_sync_n),
        .sq_sample      (sq_sample),
        .sq_line_valid  (sq_line_valid),
        .sq_line_ready  (sq_line_ready),
        .sq_line_params (sq_line_params),
        .scale_next     (scale_next),
        .sample_count   (sample_count),
        .seq_sample     (seq_sample),
        .seq_line_start (seq_line_start),
        .seq_line_tag   (seq_line_tag),
        .seq_centre     (seq_centre),
        .seq_scale      (seq_scale)
    );

    fdg_recip u_recip (
        .clk          (core_clk),
        .rst_n        (reset_centre_n),
        .start        (seq_sample),
        .sample_count (sample_count),
        .fnum         (operand_transit[23:16]),
        .depth_step   (operand_transit[15:0]),
        .scale_next   (scale_next)
    );

    // ------------------------------------------------------------------------
    // Broadcast, first stage for each half of the strip
    // ------------------------------------------------------------------------

    wire [BROADCAST_WIDTH-1:0] broadcast_centre;
    wire [BROADCAST_WIDTH-1:0] broadcast_west;
    wire [BROADCAST_WIDTH-1:0] broadcast_east;

    assign broadcast_centre = {config_centre, seq_sample, seq_line_start, seq_line_tag, seq_centre, seq_scale};

    fdg_pipe_stage #(
        .WIDTH (BROADCAST_WIDTH)
    ) u_broadcast_west (
        .clk   (core_clk),
        .rst_n (reset_west_n),
        .d     (broadcast_centre),
        .q     (broadcast_west)
    );

    fdg_pipe_stage #(
        .WIDTH (BROADCAST_WIDTH)
    ) u_broadcast_east (
        .clk   (core_clk),
        .rst_n (reset_east_n),
        .d     (broadcast_centre),
        .q     (broadcast_east)
    );

    // ------------------------------------------------------------------------
    // Strip stages
    // ------------------------------------------------------------------------

    wire [7:0]                 slice_rst_n;
    wire [7:0]                 fill_valid;
    wire [LANES-1:0]           fill_credit [0:7];
    wire [7:0]                 stat_drop_full;
    wire [1:0]                 slice_spare [0:7];
    wire [BROADCAST_WIDTH-1:0] slice_broadcast [0:7];

    assign credit_chain[8]    = {(8*LANES){1'b0}};
    assign drop_full_chain[8] = 1'b0;
    assign spare_chain[8]     = 16'd0;

    genvar stage;

    generate
        for (stage = 0; stage < 8; stage = stage + 1) begin : gen_strip
            fdg_strip_stage #(
                .INDEX           (stage),
                .LANES           (LANES),
                .BROADCAST_WIDTH (BROADCAST_WIDTH)
            ) u_strip_stage (
                .clk             (core_clk),
                .scan_en         (scan_en),
                .reset_in_n      ((stage < 4) ? reset_west_n : reset_east_n),
                .slice_rst_n     (slice_rst_n[stage]),
                .beat_in_valid   (beat_valid[stage]),
                .beat_in_slice   (beat_slice[stage]),
                .beat_in_lane    (beat_lane[stage]),
                .beat_in_stream  (beat_stream[stage]),
                .beat_in_data    (beat_data[stage]),
                .beat_out_valid  (beat_valid[stage + 1]),
                .beat_out_slice  (beat_slice[stage + 1]),
                .beat_out_lane   (beat_lane[stage + 1]),
                .beat_out_stream (beat_stream[stage + 1]),
                .beat_out_data   (beat_data[stage + 1]),
                .fill_valid      (fill_valid[stage]),
                .credit_in       (credit_chain[stage + 1]),
                .credit_out      (credit_chain[stage]),
                .fill_credit     (fill_credit[stage]),
                .drop_full_in    (drop_full_chain[stage + 1]),
                .drop_full_out   (drop_full_chain[stage]),
                .spare_in        (spare_chain[stage + 1]),
                .spare_out       (spare_chain[stage]),
                .stat_drop_full  (stat_drop_full[stage]),
                .slice_spare     (slice_spare[stage]),
                .broadcast_in    ((stage < 4) ? broadcast_west : broadcast_east),
                .broadcast_out   (slice_broadcast[stage])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slices, west to east
    // ------------------------------------------------------------------------

    fdg_slice u_slice_0 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[0]),
        .fill_valid      (fill_valid[0]),
        .fill_lane       (beat_lane[1]),
        .fill_stream     (beat_stream[1]),
        .fill_data       (beat_data[1]),
        .fill_credit     (fill_credit[0]),
        .seq_sample      (slice_broadcast[0][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[0][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[0][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[0][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[0][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[0][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[0][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[0][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd0),
        .stat_drop_full  (stat_drop_full[0]),
        .nb_valid        (nb_valid[0]),
        .nb_delay        (nb_delay[0 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[0 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .spare_out       (slice_spare[0])
    );

    fdg_slice u_slice_1 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[1]),
        .fill_valid      (fill_valid[1]),
        .fill_lane       (beat_lane[2]),
        .fill_stream     (beat_stream[2]),
        .fill_data       (beat_data[2]),
        .fill_credit     (fill_credit[1]),
        .seq_sample      (slice_broadcast[1][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[1][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[1][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[1][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[1][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[1][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[1][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[1][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd1),
        .stat_drop_full  (stat_drop_full[1]),
        .nb_valid        (nb_valid[1]),
        .nb_delay        (nb_delay[1 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[1 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .spare_out       (slice_spare[1])
    );

    fdg_slice u_slice_2 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[2]),
        .fill_valid      (fill_valid[2]),
        .fill_lane       (beat_lane[3]),
        .fill_stream     (beat_stream[3]),
        .fill_data       (beat_data[3]),
        .fill_credit     (fill_credit[2]),
        .seq_sample      (slice_broadcast[2][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[2][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[2][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[2][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[2][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[2][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[2][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[2][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd2),
        .stat_drop_full  (stat_drop_full[2]),
        .nb_valid        (nb_valid[2]),
        .nb_delay        (nb_delay[2 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[2 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .spare_out       (slice_spare[2])
    );

    fdg_slice u_slice_3 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[3]),
        .fill_valid      (fill_valid[3]),
        .fill_lane       (beat_lane[4]),
        .fill_stream     (beat_stream[4]),
        .fill_data       (beat_data[4]),
        .fill_credit     (fill_credit[3]),
        .seq_sample      (slice_broadcast[3][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[3][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[3][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[3][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[3][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[3][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[3][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[3][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd3),
        .stat_drop_full  (stat_drop_full[3]),
        .nb_valid        (nb_valid[3]),
        .nb_delay        (nb_delay[3 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[3 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .spare_out       (slice_spare[3])
    );

    fdg_slice u_slice_4 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[4]),
        .fill_valid      (fill_valid[4]),
        .fill_lane       (beat_lane[5]),
        .fill_stream     (beat_stream[5]),
        .fill_data       (beat_data[5]),
        .fill_credit     (fill_credit[4]),
        .seq_sample      (slice_broadcast[4][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[4][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[4][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[4][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[4][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[4][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[4][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[4][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd4),
        .stat_drop_full  (stat_drop_full[4]),
        .nb_valid        (nb_valid[4]),
        .nb_delay        (nb_delay[4 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[4 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16]),
        .spare_out       (slice_spare[4])
    );

    fdg_slice u_slice_5 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[5]),
        .fill_valid      (fill_valid[5]),
        .fill_lane       (beat_lane[6]),
        .fill_stream     (beat_stream[6]),
        .fill_data       (beat_data[6]),
        .fill_credit     (fill_credit[5]),
        .seq_sample      (slice_broadcast[5][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[5][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[5][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[5][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[5][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[5][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[5][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[5][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd5),
        .stat_drop_full  (stat_drop_full[5]),
        .nb_valid        (nb_valid[5]),
        .nb_delay        (nb_delay[5 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[5 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:20]),
        .scan_out        (scan_out[23:20]),
        .spare_out       (slice_spare[5])
    );

    fdg_slice u_slice_6 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[6]),
        .fill_valid      (fill_valid[6]),
        .fill_lane       (beat_lane[7]),
        .fill_stream     (beat_stream[7]),
        .fill_data       (beat_data[7]),
        .fill_credit     (fill_credit[6]),
        .seq_sample      (slice_broadcast[6][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[6][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[6][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[6][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[6][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[6][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[6][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[6][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd6),
        .stat_drop_full  (stat_drop_full[6]),
        .nb_valid        (nb_valid[6]),
        .nb_delay        (nb_delay[6 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[6 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[27:24]),
        .scan_out        (scan_out[27:24]),
        .spare_out       (slice_spare[6])
    );

    fdg_slice u_slice_7 (
        .core_clk        (core_clk),
        .rst_n           (slice_rst_n[7]),
        .fill_valid      (fill_valid[7]),
        .fill_lane       (beat_lane[8]),
        .fill_stream     (beat_stream[8]),
        .fill_data       (beat_data[8]),
        .fill_credit     (fill_credit[7]),
        .seq_sample      (slice_broadcast[7][SAMPLE_BIT]),
        .seq_line_start  (slice_broadcast[7][LINE_START_BIT]),
        .seq_line_tag    (slice_broadcast[7][TAG_LSB +: 2]),
        .seq_centre      (slice_broadcast[7][CENTRE_LSB +: CENTRE_WIDTH]),
        .seq_scale       (slice_broadcast[7][SCALE_LSB +: 16]),
        .cfg_valid       (slice_broadcast[7][CFG_VALID_BIT]),
        .cfg_addr        (slice_broadcast[7][CFG_ADDR_LSB +: 6]),
        .cfg_data        (slice_broadcast[7][CFG_DATA_LSB +: 12]),
        .cfg_slice_index (3'd7),
        .stat_drop_full  (stat_drop_full[7]),
        .nb_valid        (nb_valid[7]),
        .nb_delay        (nb_delay[7 * DELAY_WIDTH +: DELAY_WIDTH]),
        .nb_weight       (nb_weight[7 * WEIGHT_WIDTH +: WEIGHT_WIDTH]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:28]),
        .scan_out        (scan_out[31:28]),
        .spare_out       (slice_spare[7])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[34:32] = 3'b000;

endmodule

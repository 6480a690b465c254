// ==============================================================================
// fdg_window_pair.sv
// Clean and planted window decode behind the configuration path
// ==============================================================================

`include "fdg_config.vh"

module fdg_window_pair #(
    parameter RESET_CYCLES = 32
) ();

    // Formal clock, two solver steps a cycle
    (* gclk *) wire global_clock;

    reg clk = 1'b0;

    always @(posedge global_clock) begin
        clk <= !clk;
    end

    // Top inputs, each held for a whole cycle
    (* anyseq *) wire        core_rst_n_next;
    (* anyseq *) wire        access_valid_next;
    (* anyseq *) wire        access_write_next;
    (* anyseq *) wire [11:0] access_address_next;
    (* anyseq *) wire [31:0] access_write_data_next;
    (* anyseq *) wire [5:0]  read_index_next;

    reg        core_rst_n;
    reg        access_valid;
    reg        access_write;
    reg [11:0] access_address;
    reg [31:0] access_write_data;
    reg [5:0]  read_index;

    always @(posedge clk) begin
        core_rst_n        <= core_rst_n_next;
        access_valid      <= access_valid_next;
        access_write      <= access_write_next;
        access_address    <= access_address_next;
        access_write_data <= access_write_data_next;
`ifdef TERM
        read_index        <= 6'd10;
`else
        read_index        <= read_index_next;
`endif
    end

    // Input rules
    //
    // Core reset pin low for at least RESET_CYCLES core cycles (GIFU-FDG
    // Interface, section 9.1). Function mode only, so the clock gates' test
    // enable is 0 (GIFU-FDG Interface, section 2.5). Register file accesses
    // are left free, which covers every access the bridge can pass, and so
    // is the window index read.
    wire reset_met;

    fdg_reset_rule #(
        .CYCLES (RESET_CYCLES)
    ) u_reset_rule (
        .clk   (clk),
        .rst_n (core_rst_n),
        .met   (reset_met)
    );

    // Core reset distribution, as in the top
    wire reset_sync_n;
    reg  reset_west_n;
    reg  reset_west_end_n;
    reg  reset_centre_n;

    fdg_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_pin_n (core_rst_n),
        .rst_n     (reset_sync_n)
    );

    always @(posedge clk) begin
        reset_west_n     <= reset_sync_n;
        reset_west_end_n <= reset_west_n;
        reset_centre_n   <= reset_west_n;
    end

    // Register file and the stages to slice 0
    wire        cfg_valid;
    wire [5:0]  cfg_addr;
    wire [11:0] cfg_data;
    wire [18:0] config_transit;
    wire [18:0] config_centre;
    wire [18:0] broadcast_west;
    wire [18:0] slice_broadcast;
    wire        slice_rst_n;

    fdg_regfile u_regfile (
        .clk               (clk),
        .rst_n             (reset_west_end_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (),
        .access_error      (),
        .drop_full_event   (1'b0),
        .drop_lane_event   (1'b0),
        .spare_status      (16'd0),
        .fnum              (),
        .depth_step        (),
        .cfg_valid         (cfg_valid),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data)
    );

    fdg_pipe_stage #(
        .WIDTH (19)
    ) u_config_transit (
        .clk   (clk),
        .rst_n (reset_west_n),
        .d     ({cfg_valid, cfg_addr, cfg_data}),
        .q     (config_transit)
    );

    fdg_pipe_stage #(
        .WIDTH (19)
    ) u_config_centre (
        .clk   (clk),
        .rst_n (reset_centre_n),
        .d     (config_transit),
        .q     (config_centre)
    );

    // Only the configuration bits of the broadcast are kept
    fdg_pipe_stage #(
        .WIDTH (19)
    ) u_broadcast_west (
        .clk   (clk),
        .rst_n (reset_west_n),
        .d     (config_centre),
        .q     (broadcast_west)
    );

    fdg_strip_stage #(
        .INDEX           (0),
        .BROADCAST_WIDTH (19)
    ) u_strip_stage (
        .clk             (clk),
        .scan_en         (1'b0),
        .reset_in_n      (reset_west_n),
        .slice_rst_n     (slice_rst_n),
        .beat_in_valid   (1'b0),
        .beat_in_slice   (3'd0),
        .beat_in_lane    (3'd0),
        .beat_in_stream  (4'd0),
        .beat_in_data    (128'd0),
        .beat_out_valid  (),
        .beat_out_slice  (),
        .beat_out_lane   (),
        .beat_out_stream (),
        .beat_out_data   (),
        .fill_valid      (),
        .credit_in       ({(8*`FDG_LANES){1'b0}}),
        .credit_out      (),
        .fill_credit     ({`FDG_LANES{1'b0}}),
        .drop_full_in    (1'b0),
        .drop_full_out   (),
        .spare_in        (16'd0),
        .spare_out       (),
        .stat_drop_full  (1'b0),
        .slice_spare     (2'd0),
        .broadcast_in    (broadcast_west),
        .broadcast_out   (slice_broadcast)
    );

    // Slice 0's own reset register
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= slice_rst_n;
    end

    // Clean and planted decode, each with its table
    wire [63:0] enable_clean,  enable_planted;
    wire [11:0] data_clean,    data_planted;
    wire [11:0] weight_clean,  weight_planted;

    fdg_slice_config u_config_clean (
        .clk             (clk),
        .rst_n           (reset_n),
        .cfg_valid       (slice_broadcast[18]),
        .cfg_addr        (slice_broadcast[17:12]),
        .cfg_data        (slice_broadcast[11:0]),
        .cfg_slice_index (3'd0),
        .window_enable   (enable_clean),
        .window_data     (data_clean),
        .slice_index     ()
    );

    // One read port with a free index reads every entry over the traces
    fdg_window_table #(
        .PORTS (1)
    ) u_table_clean (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (1'b0),
        .write_enable (enable_clean),
        .write_data   (data_clean),
        .read_index   (read_index),
        .read_data    (weight_clean)
    );

    fdg_slice_config_planted u_config_planted (
        .clk             (clk),
        .rst_n           (reset_n),
        .cfg_valid       (slice_broadcast[18]),
        .cfg_addr        (slice_broadcast[17:12]),
        .cfg_data        (slice_broadcast[11:0]),
        .cfg_slice_index (3'd0),
        .window_enable   (enable_planted),
        .window_data     (data_planted),
        .slice_index     ()
    );

    fdg_window_table #(
        .PORTS (1)
    ) u_table_planted (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (1'b0),
        .write_enable (enable_planted),
        .write_data   (data_planted),
        .read_index   (read_index),
        .read_data    (weight_planted)
    );

    // Checks start at the end of the first legal reset
    //
    // The pin reaches slice 0's reset register five edges late, so the
    // rule's flag is delayed to match. Only then does a low reset_n come from
    // the pin rather than from the registers' first state.
    reg [3:0] met_delay = 4'd0;
    reg       armed     = 1'b0;

    always @(posedge clk) begin
        met_delay <= {met_delay[2:0], reset_met};
        if (met_delay[3] && !reset_n) begin
            armed <= 1'b1;
        end
    end

`ifdef TERM
    // Mutated term against the clean decode
    //
    // The probes are tied to the clean decode's port registers by the job's
    // script, and the read port shows entry 10. The planted enable differs
    // only while the held address is 10 without a write, and its write then
    // changes nothing if the entry already holds the held data. A reset
    // opens every gate, so only cycles outside it count.
    wire       probe_valid;
    wire [5:0] probe_addr;

    always @(*) begin
        if (armed && reset_n && probe_addr == 6'd10 && !probe_valid) begin
`ifdef REACH
            // An event that the rules must allow, written as a failing check
            assert (weight_clean == 12'd0);
`else
            assert (weight_clean == data_clean);
`endif
        end
    end
`else
    // Weights compared from the end of the first legal reset
    always @(*) begin
        if (armed) begin
            assert (weight_clean == weight_planted);
        end
    end
`endif

endmodule

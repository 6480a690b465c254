// ============================================================================
// fdg_refill_scheduler.v
// Refill skid buffer, lane credits and slice spacing
// ============================================================================

`include "fdg_config.vh"

module fdg_refill_scheduler #(
    parameter LANES = `FDG_LANES
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 early_rst_n,
    input  wire                 scan_en,

    // refill port
    input  wire [127:0]         rf_tdata,
    input  wire [9:0]           rf_tdest,
    input  wire                 rf_tvalid,
    output reg                  rf_tready,

    // beats to the first strip stage
    output wire                 beat_valid,
    output wire [2:0]           beat_slice,
    output wire [2:0]           beat_lane,
    output wire [3:0]           beat_stream,
    output wire [127:0]         beat_data,

    // credits from the first strip stage
    input  wire [8*LANES-1:0]   credit_return,

    output reg                  drop_lane_event
);

    localparam CREDITS      = 2;
    localparam CREDIT_WIDTH = 2;
    localparam SPACING      = 6;
    localparam BEAT_WIDTH   = 138;

    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    reg                  head_valid;
    reg                  tail_valid;
    reg [BEAT_WIDTH-1:0] head_beat;
    reg [BEAT_WIDTH-1:0] tail_beat;

    wire pop;
    wire push      = rf_tvalid & rf_tready;
    wire head_load = (pop & tail_valid) | (push & (!head_valid | pop));
    wire tail_load = push & head_valid & !pop;

    wire head_valid_next = head_load | (head_valid & !pop);
    wire tail_valid_next = tail_load | (tail_valid & !pop);

    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    // Port ready
    // The early reset, two stages ahead of the scheduler's own, takes the
    // port out of service within four edges of the reset pin falling.
    always @(posedge clk) begin
        if (!reset_n || !early_rst_n) begin
            rf_tready <= 1'b0;
        end else begin
            rf_tready <= !tail_valid_next;
        end
    end

    // Entry registers
    wire head_clk;
    wire tail_clk;

    fdg_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    fdg_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    // The head reloads from the tail whenever the tail is full, since the
    // port is not ready then.
    always @(posedge head_clk) begin
        if (!reset_n) begin
            head_beat <= {BEAT_WIDTH{1'b0}};
        end else begin
            head_beat <= tail_valid ? tail_beat : {rf_tdest, rf_tdata};
        end
    end

    always @(posedge tail_clk) begin
        if (!reset_n) begin
            tail_beat <= {BEAT_WIDTH{1'b0}};
        end else begin
            tail_beat <= {rf_tdest, rf_tdata};
        end
    end

    // ------------------------------------------------------------------------
    // Head decision
    // ------------------------------------------------------------------------

    wire [2:0] head_slice  = head_beat[137:135];
    wire [2:0] head_lane   = head_beat[134:132];
    wire [3:0] head_stream = head_beat[131:128];

    wire [63:0] credit_ready;
    wire [7:0]  slice_busy;

    wire lane_exists = head_lane < LANES;
    wire send        = head_valid & lane_exists & credit_ready[{head_slice, head_lane}] & !slice_busy[head_slice];
    wire drop        = head_valid & !lane_exists;

    assign pop = send | drop;

    assign beat_valid  = send;
    assign beat_slice  = head_slice;
    assign beat_lane   = head_lane;
    assign beat_stream = head_stream;
    assign beat_data   = head_beat[127:0];

    always @(posedge clk) begin
        if (!reset_n) begin
            drop_lane_event <= 1'b0;
        end else begin
            drop_lane_event <= drop;
        end
    end

    // ------------------------------------------------------------------------
    // Credits and slice spacing
    // ------------------------------------------------------------------------

    genvar slice;
    genvar lane;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice

            // Spacing count
            reg [2:0] spacing;

            assign slice_busy[slice] = spacing != 3'd0;

            always @(posedge clk) begin
                if (!reset_n) begin
                    spacing <= 3'd0;
                end else if (send && head_slice == slice) begin
                    spacing <= SPACING;
                end else if (slice_busy[slice]) begin
                    spacing <= spacing - 3'd1;
                end
            end

            for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
                if (lane < LANES) begin : gen_credit

                    // Credit count
                    reg [CREDIT_WIDTH-1:0] credit;

                    wire take = send && head_slice == slice && head_lane == lane;
                    wire give = credit_return[slice * LANES + lane];

                    assign credit_ready[slice * 8 + lane] = credit != 0;

                    always @(posedge clk) begin
                        if (!reset_n) begin
                            credit <= CREDITS;
                        end else if (give && !take) begin
                            credit <= credit + 1'b1;
                        end else if (take && !give) begin
                            credit <= credit - 1'b1;
                        end
                    end

                end else begin : gen_absent
                    assign credit_ready[slice * 8 + lane] = 1'b0;
                end
            end
        end
    endgenerate

endmodule

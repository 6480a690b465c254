// ============================================================================
// fdg_strip_stage.v
// Strip registers at the south edge of one slice
// ============================================================================

`include "fdg_config.vh"

module fdg_strip_stage #(
    parameter INDEX           = 0,
    parameter LANES           = `FDG_LANES,
    parameter BROADCAST_WIDTH = 1
) (
    input  wire                       clk,
    input  wire                       scan_en,

    // reset
    input  wire                       reset_in_n,
    output reg                        slice_rst_n,

    // beats, west to east
    input  wire                       beat_in_valid,
    input  wire [2:0]                 beat_in_slice,
    input  wire [2:0]                 beat_in_lane,
    input  wire [3:0]                 beat_in_stream,
    input  wire [127:0]               beat_in_data,
    output reg                        beat_out_valid,
    output reg  [2:0]                 beat_out_slice,
    output reg  [2:0]                 beat_out_lane,
    output reg  [3:0]                 beat_out_stream,
    output reg  [127:0]               beat_out_data,
    output reg                        fill_valid,

    // credits and status, east to west
    input  wire [8*LANES-1:0]         credit_in,
    output reg  [8*LANES-1:0]         credit_out,
    input  wire [LANES-1:0]           fill_credit,
    input  wire                       drop_full_in,
    output reg                        drop_full_out,
    input  wire [15:0]                spare_in,
    output reg  [15:0]                spare_out,
    input  wire                       stat_drop_full,
    input  wire [1:0]                 slice_spare,

    // sequencer and configuration broadcast
    input  wire [BROADCAST_WIDTH-1:0] broadcast_in,
    output reg  [BROADCAST_WIDTH-1:0] broadcast_out
);

    localparam [2:0] SLICE = INDEX;

    // Reset leaf
    always @(posedge clk) begin
        slice_rst_n <= reset_in_n;
    end

    // ------------------------------------------------------------------------
    // Beat stage
    // ------------------------------------------------------------------------

    // A beat arrives here only for this slice or one further east. It goes
    // to the slice or on to the next stage, and both take the same payload
    // registers.
    wire payload_clk;

    fdg_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (beat_in_valid | !slice_rst_n),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always @(posedge clk) begin
        if (!slice_rst_n) begin
            fill_valid     <= 1'b0;
            beat_out_valid <= 1'b0;
        end else begin
            fill_valid     <= beat_in_valid & (beat_in_slice == SLICE);
            beat_out_valid <= beat_in_valid & (beat_in_slice != SLICE);
        end
    end

    always @(posedge payload_clk) begin
        if (!slice_rst_n) begin
            beat_out_slice  <= 3'd0;
            beat_out_lane   <= 3'd0;
            beat_out_stream <= 4'd0;
            beat_out_data   <= 128'd0;
        end else begin
            beat_out_slice  <= beat_in_slice;
            beat_out_lane   <= beat_in_lane;
            beat_out_stream <= beat_in_stream;
            beat_out_data   <= beat_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Credit and status stage
    // ------------------------------------------------------------------------

    wire [8*LANES-1:0] credit_own = {{(7*LANES){1'b0}}, fill_credit} << (INDEX * LANES);
    wire [15:0]        spare_own  = {14'd0, slice_spare} << (2 * INDEX);

    always @(posedge clk) begin
        if (!slice_rst_n) begin
            credit_out    <= {(8*LANES){1'b0}};
            drop_full_out <= 1'b0;
            spare_out     <= 16'd0;
        end else begin
            credit_out    <= credit_in | credit_own;
            drop_full_out <= drop_full_in | stat_drop_full;
            spare_out     <= spare_in | spare_own;
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast stage
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!slice_rst_n) begin
            broadcast_out <= {BROADCAST_WIDTH{1'b0}};
        end else begin
            broadcast_out <= broadcast_in;
        end
    end

endmodule

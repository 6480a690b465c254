// ============================================================================
// fdg_line_sequencer.v
// Sample strobe, line start and sample count
// ============================================================================

`include "fdg_config.vh"

module fdg_line_sequencer #(
    parameter LANES = `FDG_LANES
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  early_rst_n,

    // sequencer port
    input  wire                  sq_sample,
    input  wire                  sq_line_valid,
    output reg                   sq_line_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]           sq_line_params,
    /* verilator lint_on UNUSEDSIGNAL */

    // divider
    input  wire [15:0]           scale_next,
    output reg  [13:0]           sample_count,

    // broadcast
    output reg                   seq_sample,
    output reg                   seq_line_start,
    output reg  [1:0]            seq_line_tag,
    output reg  [10*LANES-1:0]   seq_centre,
    output reg  [15:0]           seq_scale
);

    localparam CENTRE_WIDTH = 10 * LANES;
    localparam TAG_LSB      = (LANES > 4) ? CENTRE_WIDTH : 40;
    localparam [13:0] COUNT_LAST = 14'd16383;
    localparam [15:0] SCALE_FULL = 16'hFFFF;
    localparam [4:0]  SPACING    = 5'd24;

    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg                    line_held;
    reg                    sample_in;
    reg                    line_start_in;
    reg [4:0]              strobe_spacing;
    reg [1:0]              tag_in;
    reg [CENTRE_WIDTH-1:0] centre_in;

    // A strobe less than 25 cycles after the last one taken is ignored.
    wire strobe = sq_sample & (strobe_spacing == 5'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            strobe_spacing <= 5'd0;
        end else if (strobe) begin
            strobe_spacing <= SPACING;
        end else if (strobe_spacing != 5'd0) begin
            strobe_spacing <= strobe_spacing - 5'd1;
        end
    end

    // A line start is held from its transfer to the first strobe in a later
    // cycle, and the port takes no other meanwhile.
    wire transfer       = sq_line_valid & sq_line_ready;
    wire line_held_next = line_held ? !strobe : transfer;

    always @(posedge clk) begin
        if (!reset_n) begin
            line_held     <= 1'b0;
            sample_in     <= 1'b0;
            line_start_in <= 1'b0;
        end else begin
            line_held     <= line_held_next;
            sample_in     <= strobe;
            line_start_in <= strobe & line_held;
        end
    end

    // Port ready
    // The early reset, straight from the synchronizer, takes the port out of
    // service within four edges of the reset pin falling.
    always @(posedge clk) begin
        if (!reset_n || !early_rst_n) begin
            sq_line_ready <= 1'b0;
        end else begin
            sq_line_ready <= !line_held_next;
        end
    end

    // Line parameters
    always @(posedge clk) begin
        if (!reset_n) begin
            tag_in    <= 2'd0;
            centre_in <= {CENTRE_WIDTH{1'b0}};
        end else if (transfer) begin
            tag_in    <= sq_line_params[TAG_LSB +: 2];
            centre_in <= sq_line_params[CENTRE_WIDTH-1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sample count and broadcast register
    // ------------------------------------------------------------------------

    wire [13:0] count_step = (sample_count == COUNT_LAST) ? COUNT_LAST : sample_count + 14'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            seq_sample     <= 1'b0;
            seq_line_start <= 1'b0;
        end else begin
            seq_sample     <= sample_in;
            seq_line_start <= line_start_in;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            sample_count <= 14'd0;
            seq_scale    <= SCALE_FULL;
        end else if (sample_in) begin
            sample_count <= line_start_in ? 14'd0 : count_step;
            seq_scale    <= line_start_in ? SCALE_FULL : scale_next;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            seq_line_tag <= 2'd0;
            seq_centre   <= {CENTRE_WIDTH{1'b0}};
        end else if (line_start_in) begin
            seq_line_tag <= tag_in;
            seq_centre   <= centre_in;
        end
    end

endmodule

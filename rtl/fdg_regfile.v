// ============================================================================
// fdg_regfile.v
// APB register file and configuration bus
// ============================================================================

`include "fdg_config.vh"

module fdg_regfile #(
    parameter LANES = `FDG_LANES
) (
    input  wire        clk,
    input  wire        rst_n,

    // access from the bridge
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [11:0] access_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] access_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] access_read_data,
    output wire        access_error,

    // status events
    input  wire        drop_full_event,
    input  wire        drop_lane_event,
    input  wire [15:0] spare_status,

    // line parameters for the divider
    output reg  [7:0]  fnum,
    output reg  [15:0] depth_step,

    // configuration bus
    output reg         cfg_valid,
    output reg  [5:0]  cfg_addr,
    output reg  [11:0] cfg_data
);

    localparam [31:0] IDENTIFIER = 32'h46440000 | LANES;

    reg reset_n;
    reg drop_full;
    reg drop_lane;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Address decode
    wire select_id     = access_address == 12'h000;
    wire select_status = access_address == 12'h004;
    wire select_fnum   = access_address == 12'h008;
    wire select_depth  = access_address == 12'h00C;
    wire select_window = access_address[11:8] == 4'h1 && access_address[1:0] == 2'b00;

    assign access_error = !(select_id | select_status | select_fnum | select_depth | select_window);

    wire write        = access_valid & access_write;
    wire status_clear = write & select_status;

    // Read data
    always @(*) begin
        case (1'b1)
            select_id:     access_read_data = IDENTIFIER;
            select_status: access_read_data = {spare_status, 14'd0, drop_lane, drop_full};
            select_fnum:   access_read_data = {24'd0, fnum};
            select_depth:  access_read_data = {16'd0, depth_step};
            default:       access_read_data = 32'd0;
        endcase
    end

    // Line parameters
    always @(posedge clk) begin
        if (!reset_n) begin
            fnum       <= 8'd0;
            depth_step <= 16'd0;
        end else begin
            if (write && select_fnum) begin
                fnum <= access_write_data[7:0];
            end
            if (write && select_depth) begin
                depth_step <= access_write_data[15:0];
            end
        end
    end

    // Sticky status
    // An event in the cycle of a clear sets the bit again.
    always @(posedge clk) begin
        if (!reset_n) begin
            drop_full <= 1'b0;
            drop_lane <= 1'b0;
        end else begin
            drop_full <= drop_full_event | (drop_full & !(status_clear & access_write_data[0]));
            drop_lane <= drop_lane_event | (drop_lane & !(status_clear & access_write_data[1]));
        end
    end

    // Window writes
    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_valid <= 1'b0;
            cfg_addr  <= 6'd0;
            cfg_data  <= 12'd0;
        end else begin
            cfg_valid <= write & select_window;
            if (write && select_window) begin
                cfg_addr <= access_address[7:2];
                cfg_data <= access_write_data[11:0];
            end
        end
    end

endmodule

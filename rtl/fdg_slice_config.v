// ============================================================================
// fdg_slice_config.v
// Configuration write decode of one slice
// ============================================================================

module fdg_slice_config (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_valid,
    input  wire [5:0]  cfg_addr,
    input  wire [11:0] cfg_data,
    input  wire [2:0]  cfg_slice_index,

    output wire [63:0] window_enable,
    output reg  [11:0] window_data,
    output reg  [2:0]  slice_index
);

    reg       write_valid;
    reg [5:0] write_addr;

    // Port registers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        write_addr  <= cfg_addr;
        window_data <= cfg_data;
        slice_index <= cfg_slice_index;
    end

    // Entry decode
    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : gen_enable
            assign window_enable[i] = write_valid & (write_addr == i);
        end
    endgenerate

endmodule

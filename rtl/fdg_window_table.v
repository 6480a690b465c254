// ============================================================================
// fdg_window_table.v
// Aperture window table, 64 x 12 in flops
// ============================================================================

module fdg_window_table #(
    parameter PORTS = 8
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              test_enable,

    input  wire [63:0]       write_enable,
    input  wire [11:0]       write_data,

    input  wire [PORTS*6-1:0]  read_index,
    output wire [PORTS*12-1:0] read_data
);

    wire [64*12-1:0] entries;

    // Reset clears the table through open gates and a zero write bus.
    wire [11:0] entry_data = rst_n ? write_data : 12'd0;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : gen_entry
            wire       entry_clk;
            reg [11:0] weight;

            fdg_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable[i] | ~rst_n),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                weight <= entry_data;
            end

            assign entries[i*12 +: 12] = weight;
        end
    endgenerate

    // Read ports
    genvar k;
    generate
        for (k = 0; k < PORTS; k = k + 1) begin : gen_port
            assign read_data[k*12 +: 12] = entries[read_index[k*6 +: 6]*12 +: 12];
        end
    endgenerate

endmodule

// ============================================================================
// fdg_refill_buffer.v
// Two-beat refill landing buffer of one lane
// ============================================================================

module fdg_refill_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         push,
    input  wire [3:0]   push_stream,
    input  wire [127:0] push_data,

    input  wire         pop,
    input  wire         upper_select,
    output wire         head_valid,
    output reg  [3:0]   head_stream,
    output wire [63:0]  head_word,

    output reg          credit
);

    reg  [1:0]   count;
    reg          write_entry;
    reg          read_entry;

    wire [3:0]   entry_stream [0:1];
    wire [127:0] entry_data   [0:1];

    // Beat storage
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : gen_entry
            wire         entry_clk;
            reg  [3:0]   stream;
            reg  [127:0] data;

            fdg_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_entry == e)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stream <= push_stream;
                data   <= push_data;
            end

            assign entry_stream[e] = stream;
            assign entry_data[e]   = data;
        end
    endgenerate

    // Pointers and credit
    always @(posedge clk) begin
        if (!rst_n) begin
            count       <= 2'd0;
            write_entry <= 1'b0;
            read_entry  <= 1'b0;
            credit      <= 1'b0;
        end else begin
            count       <= count + {1'b0, push} - {1'b0, pop};
            write_entry <= write_entry ^ push;
            read_entry  <= read_entry ^ pop;
            credit      <= pop;
        end
    end

    // The head's stream is kept in its own register, since the lane's
    // pointer multiplexers hang on it. Both candidates are formed ahead of
    // the pop, which comes late from the bank grant.
    wire [3:0] stay_stream = (push & (write_entry == read_entry)) ? push_stream : entry_stream[read_entry];
    wire [3:0] next_stream = (push & (write_entry != read_entry)) ? push_stream : entry_stream[~read_entry];

    always @(posedge clk) begin
        head_stream <= pop ? next_stream : stay_stream;
    end

    // Head beat
    wire [127:0] head_data = entry_data[read_entry];

    assign head_valid  = count != 2'd0;
    assign head_word   = upper_select ? head_data[127:64] : head_data[63:0];

endmodule

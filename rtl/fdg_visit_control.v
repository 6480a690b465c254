// ============================================================================
// fdg_visit_control.v
// Visit counter and stage valids of one slice
// ============================================================================

module fdg_visit_control (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sample,
    input  wire        line_start,
    input  wire        sample_line_start,

    output wire        start,
    output wire        prep_valid,
    output wire [3:0]  prep_index,
    output wire        prep_line_start,
    output wire        visit_strobe,
    output wire        advance,
    output reg  [3:0]  grant_index,
    output reg         s1_valid,
    output reg  [3:0]  s1_index,
    output reg  [3:0]  s2_index,
    output reg         s3_valid,
    output reg  [3:0]  s3_index,
    output reg         s4_valid,
    output reg  [3:0]  s4_index,
    output wire [15:0] stream_busy_next
);

    reg grant_valid;
    reg s2_valid;
    reg strobe;

    // A strobe is ignored if a visit is granted in the cycle it reaches the
    // port or in the next one. The B1 change drops the second term, so both
    // are kept as one net.
    (* keep *)
    wire strobe_blocked = grant_valid | s1_valid;

    assign start = sample & ~strobe_blocked;

    // Every lane's grant and pipeline follow this one strobe. It is a
    // register of its own, equal to grant_valid in this revision, so that a
    // single gate on it can stall every lane for a cycle: the grant stage
    // and the counter then hold, and the preparation of the next visit is
    // repeated.
    assign visit_strobe = strobe;
    assign advance      = visit_strobe | ~grant_valid;

    wire last_visit = grant_index == 4'd15;

    assign prep_valid      = grant_valid ? ~last_visit : start;
    assign prep_index      = grant_valid ? grant_index + 4'd1 : 4'd0;
    assign prep_line_start = grant_valid ? sample_line_start : line_start;

    // Visit counter and stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
            grant_index <= 4'd0;
            strobe      <= 1'b0;
            s1_valid    <= 1'b0;
            s2_valid    <= 1'b0;
            s3_valid    <= 1'b0;
            s4_valid    <= 1'b0;
        end else begin
            if (advance) begin
                grant_valid <= prep_valid;
                grant_index <= prep_index;
                strobe      <= prep_valid;
            end
            s1_valid <= visit_strobe;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        s1_index <= grant_index;
        s2_index <= s1_index;
        s3_index <= s2_index;
        s4_index <= s3_index;
    end

    // Streams in cycles 0 to 4 of a visit in the next cycle take no refill
    // write. Each lane adds the visit after the prepared one, in cycle -1.
    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : gen_busy
            localparam [3:0] STREAM = n;

            assign stream_busy_next[n] = (prep_valid & (prep_index == STREAM))
                                       | (grant_valid & (grant_index == STREAM))
                                       | (s1_valid & (s1_index == STREAM))
                                       | (s2_valid & (s2_index == STREAM))
                                       | (s3_valid & (s3_index == STREAM));
        end
    endgenerate

endmodule

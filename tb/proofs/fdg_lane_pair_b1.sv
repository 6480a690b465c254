// ==============================================================================
// fdg_lane_pair_b1.sv
// Clean and planted B1 lane on one visit schedule
// ==============================================================================

module fdg_lane_pair_b1 #(
    parameter RESET_CYCLES = 4,
    // Scan enable left free instead of held at 0
    parameter SCAN         = 0
) ();

    // Formal clock, two solver steps a cycle
    (* gclk *) wire global_clock;

    reg clk = 1'b0;

    always @(posedge global_clock) begin
        clk <= !clk;
    end

    // Slice inputs, each taken from a port register as in the slice
    (* anyseq *) wire         rst_n_next;
    (* anyseq *) wire         sample_next;
    (* anyseq *) wire         line_start_next;
    (* anyseq *) wire         sample_line_start_next;
    (* anyseq *) wire [1:0]   line_tag_next;
    (* anyseq *) wire         fill_next;
    (* anyseq *) wire [3:0]   fill_stream_next;
    (* anyseq *) wire [127:0] fill_data_next;
    (* anyseq *) wire [63:0]  bank_rdata_next;
    (* anyseq *) wire         other_displace_next;
    (* anyseq *) wire         scan_en_next;

    reg          rst_n;
    reg          reset_n;
    reg          sample;
    reg          line_start;
    reg          sample_line_start;
    reg  [1:0]   line_tag;
    reg          fill_push;
    reg  [3:0]   fill_stream;
    reg  [127:0] fill_data;
    reg  [63:0]  bank_rdata;
    reg          other_displace;
    reg          scan_en;

    always @(posedge clk) begin
        rst_n             <= rst_n_next;
        reset_n           <= rst_n;
        sample            <= sample_next;
        line_start        <= line_start_next;
        sample_line_start <= sample_line_start_next;
        line_tag          <= line_tag_next;
        fill_push         <= fill_next & reset_n;
        fill_stream       <= fill_stream_next;
        fill_data         <= fill_data_next;
        bank_rdata        <= bank_rdata_next;
        other_displace    <= other_displace_next;
        scan_en           <= SCAN ? scan_en_next : 1'b0;
    end

    // Input rules
    //
    // Slice reset of at least RESET_CYCLES edges. The slice's own minimum is
    // 4, and the pin's 32 cycles (GIFU-FDG Interface, section 9.1) reach the
    // slice as a longer one. Function mode only, so scan_en is 0 (GIFU-FDG
    // Interface, section 2.5). Beats to a lane only on a credit and at least
    // 7 cycles after the previous beat (GIFU-FDG Interface, section 10.2).
    // The other four lanes' displace terms are free, and so are strobes,
    // line starts, tags, beat payloads and bank data, which covers every
    // legal sequence of them.
    wire reset_met;
    wire credit_clean;

    fdg_reset_rule #(
        .CYCLES (RESET_CYCLES)
    ) u_reset_rule (
        .clk   (clk),
        .rst_n (rst_n),
        .met   (reset_met)
    );

    fdg_fill_rule u_fill_rule (
        .clk    (clk),
        .rst_n  (reset_n),
        .push   (fill_push),
        .credit (credit_clean)
    );

    // Visit schedule shared by both lanes
    wire        start;
    wire        prep_valid;
    wire [3:0]  prep_index;
    wire        prep_line_start;
    wire        visit_strobe;
    wire        advance;
    wire [3:0]  grant_index;
    wire        s1_valid;
    wire [3:0]  s1_index;
    wire [3:0]  s2_index;
    wire        s3_valid;
    wire [3:0]  s3_index;
    wire        s4_valid;
    wire [3:0]  s4_index;
    wire [15:0] stream_busy_next;
    wire        displace_clean;

    fdg_visit_control u_visit_control (
        .clk               (clk),
        .rst_n             (reset_n),
        .sample            (sample),
        .line_start        (line_start),
        .sample_line_start (sample_line_start),
        .displace          (displace_clean | other_displace),
        .start             (start),
        .prep_valid        (prep_valid),
        .prep_index        (prep_index),
        .prep_line_start   (prep_line_start),
        .visit_strobe      (visit_strobe),
        .advance           (advance),
        .grant_index       (grant_index),
        .s1_valid          (s1_valid),
        .s1_index          (s1_index),
        .s2_index          (s2_index),
        .s3_valid          (s3_valid),
        .s3_index          (s3_index),
        .s4_valid          (s4_valid),
        .s4_index          (s4_index),
        .stream_busy_next  (stream_busy_next)
    );

    // Lanes
    wire        ce_clean,       ce_planted;
    wire        we_clean,       we_planted;
    wire [7:0]  addr_clean,     addr_planted;
    wire [63:0] wdata_clean,    wdata_planted;
    wire        credit_planted;
    wire        drop_clean,     drop_planted;
    wire [12:0] delay_clean,    delay_planted;
    wire [12:0] steer_clean,    steer_planted;
    wire        displace_planted;
    wire        underrun_clean, underrun_planted;

    fdg_lane u_clean (
        .clk              (clk),
        .rst_n            (reset_n),
        .test_enable      (scan_en),
        .start            (start),
        .prep_valid       (prep_valid),
        .prep_index       (prep_index),
        .prep_line_start  (prep_line_start),
        .visit_strobe     (visit_strobe),
        .advance          (advance),
        .grant_index      (grant_index),
        .s1_index         (s1_index),
        .s2_index         (s2_index),
        .s3_valid         (s3_valid),
        .s3_index         (s3_index),
        .line_tag         (line_tag),
        .stream_busy_next (stream_busy_next),
        .fill_push        (fill_push),
        .fill_stream      (fill_stream),
        .fill_data        (fill_data),
        .fill_credit      (credit_clean),
        .fill_drop        (drop_clean),
        .bank_ce          (ce_clean),
        .bank_we          (we_clean),
        .bank_addr        (addr_clean),
        .bank_wdata       (wdata_clean),
        .bank_rdata       (bank_rdata),
        .decoded_delay    (delay_clean),
        .decoded_steer    (steer_clean),
        .displace         (displace_clean),
        .underrun         (underrun_clean)
    );

    fdg_lane_planted u_planted (
        .clk              (clk),
        .rst_n            (reset_n),
        .test_enable      (scan_en),
        .start            (start),
        .prep_valid       (prep_valid),
        .prep_index       (prep_index),
        .prep_line_start  (prep_line_start),
        .visit_strobe     (visit_strobe),
        .advance          (advance),
        .grant_index      (grant_index),
        .s1_index         (s1_index),
        .s2_index         (s2_index),
        .s3_valid         (s3_valid),
        .s3_index         (s3_index),
        .line_tag         (line_tag),
        .stream_busy_next (stream_busy_next),
        .fill_push        (fill_push),
        .fill_stream      (fill_stream),
        .fill_data        (fill_data),
        .fill_credit      (credit_planted),
        .fill_drop        (drop_planted),
        .bank_ce          (ce_planted),
        .bank_we          (we_planted),
        .bank_addr        (addr_planted),
        .bank_wdata       (wdata_planted),
        .bank_rdata       (bank_rdata),
        .decoded_delay    (delay_planted),
        .decoded_steer    (steer_planted),
        .displace         (displace_planted),
        .underrun         (underrun_planted)
    );

    // Checks start at the end of the first legal reset
    //
    // The rule's flag lags the pin by one edge, as the lanes' reset does, so
    // a low reset_n here comes from the pin and not from the register's
    // first state.
    reg armed = 1'b0;

    always @(posedge clk) begin
        if (reset_met && !reset_n) begin
            armed <= 1'b1;
        end
    end

`ifdef TERM
    // Planted run bits against the clean lane
    //
    // The job's script drives the planted lane's prep_run from the clean
    // lane and ties the probes to both lanes' run bits, so the planted grant
    // stage and its three copies run on the clean lane's trace. A run bit
    // reaches the lane's state only through the stream registers' write-back
    // bus, which a reset forces to zero and which a stream takes outside
    // reset only when its gate opens, with s3_valid or with scan_en. Where the
    // planted s3_run equals the clean one in every such cycle, the planted
    // lane follows the clean lane's trace.
    wire probe_run_clean;
    wire probe_run_planted;
    wire probe_grant_clean;
    wire probe_grant_planted;

    always @(*) begin
        if (armed && reset_n) begin
`ifdef TERM_M12
            assert (!(s3_valid || scan_en) || probe_run_planted == probe_run_clean);
`endif

            // An event that the rules must allow, written as a failing check
`ifdef REACH_M12
            assert (probe_grant_planted == probe_grant_clean);
`endif
        end
    end
`else
    // Outputs compared from the end of the first legal reset
    //
    // Each output is compared where its reader takes it: the bank address
    // with the enable, the write data with a write, and the decoded pair in
    // the cycle that s4_valid marks for the aperture. The refill buffer's
    // data registers take no reset, so the idle buses may differ.
    always @(*) begin
        if (armed) begin
            assert (ce_clean == ce_planted);
            assert (we_clean == we_planted);
            assert (credit_clean == credit_planted);
            assert (drop_clean == drop_planted);
            assert (displace_clean == displace_planted);
            assert (underrun_clean == underrun_planted);
            assert (!ce_clean || addr_clean == addr_planted);
            assert (!we_clean || wdata_clean == wdata_planted);
            assert (!s4_valid || delay_clean == delay_planted);
            assert (!s4_valid || steer_clean == steer_planted);
        end
    end
`endif

endmodule

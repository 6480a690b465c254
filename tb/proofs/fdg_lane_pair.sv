// ==============================================================================
// fdg_lane_pair.sv
// Clean and planted lane on one visit schedule
// ==============================================================================

module fdg_lane_pair #(
    parameter        RESET_CYCLES = 4,
    // Pad of the planted code window, for the M4 term
    parameter [17:0] PAD          = 18'h3ffbf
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
    end

    // Input rules
    //
    // Slice reset of at least RESET_CYCLES edges. The slice's own minimum is
    // 4, and the pin's 32 cycles (GIFU-FDG Interface, section 9.1) reach the
    // slice as a longer one. Function mode only, so the clock gates' test
    // enable is 0 (GIFU-FDG Interface, section 2.5). Beats to a lane only on
    // a credit and at least 7 cycles after the previous beat (GIFU-FDG
    // Interface, section 10.2). Strobes, line starts, tags, beat payloads and
    // bank data are left free, which covers every legal sequence of them.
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

    fdg_visit_control u_visit_control (
        .clk               (clk),
        .rst_n             (reset_n),
        .sample            (sample),
        .line_start        (line_start),
        .sample_line_start (sample_line_start),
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
    wire        ce_clean,    ce_planted;
    wire        we_clean,    we_planted;
    wire [7:0]  addr_clean,  addr_planted;
    wire [63:0] wdata_clean, wdata_planted;
    wire        credit_planted;
    wire        drop_clean,  drop_planted;
    wire [12:0] delay_clean, delay_planted;
    wire [12:0] steer_clean, steer_planted;

    fdg_lane u_clean (
        .clk              (clk),
        .rst_n            (reset_n),
        .test_enable      (1'b0),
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
        .decoded_steer    (steer_clean)
    );

    fdg_lane_planted u_planted (
        .clk              (clk),
        .rst_n            (reset_n),
        .test_enable      (1'b0),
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
        .decoded_steer    (steer_planted)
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
    // Mutated terms against the clean lane
    //
    // The probes are tied to the clean lane's nets by the job's script. Where
    // a planted term equals the clean one in every reachable state of the
    // clean lane, the planted lane follows the same trace.
    wire [63:0] probe_word;
    wire [5:0]  probe_offset;
    wire [11:0] probe_code;
    wire [5:0]  probe_ends;
    wire [15:0] probe_select;

    // The lane's own window and word-end terms, on the planted pad
    wire [81:0] planted_padded = {PAD, probe_word};
    wire [17:0] planted_window = planted_padded[{1'b0, probe_offset} +: 18];
    wire [5:0]  planted_ends;

    assign planted_ends[0] = (probe_offset > 6'd57) | (&planted_window[6:1]);
    assign planted_ends[1] = (probe_offset > 6'd55) | (&planted_window[8:3]);
    assign planted_ends[2] = (probe_offset > 6'd51) | (&planted_window[12:7]);
    assign planted_ends[3] = (probe_offset > 6'd46) | (&planted_window[17:12]);
    assign planted_ends[4] = &probe_word[38:33];
    assign planted_ends[5] = (probe_offset > 6'd52) | (&planted_window[11:6]);

    // The write-back select is checked only outside reset. A reset opens
    // every stream gate and zeroes the write buses, so in reset the select
    // reaches only the header slot's mux, whose pending input is zero from
    // the first reset edge on. A difference that the first edge leaves is
    // therefore written over by the second.
    always @(*) begin
        if (armed) begin
`ifdef TERM_M4
            assert (planted_window[11:0] == probe_code && planted_ends == probe_ends);
`endif
`ifdef TERM_M5
            assert (!reset_n || probe_select[7] == (s3_index == 4'd7));
`endif

            // Events that the rules must allow, written as failing checks
`ifdef REACH_M4
            assert (probe_offset != 6'd33);
`endif
`ifdef REACH_M5
            assert (!(reset_n && s3_valid && s3_index == 4'd7));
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
            assert (!ce_clean || addr_clean == addr_planted);
            assert (!we_clean || wdata_clean == wdata_planted);
            assert (!s4_valid || delay_clean == delay_planted);
            assert (!s4_valid || steer_clean == steer_planted);
        end
    end
`endif

endmodule

// ============================================================================
// fdg_lane.v
// Decoder lane: bank grant, stream state and decode
// ============================================================================

module fdg_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // Visit schedule
    input  wire         start,
    input  wire         prep_valid,
    input  wire [3:0]   prep_index,
    input  wire         prep_line_start,
    input  wire         visit_strobe,
    input  wire         advance,
    input  wire [3:0]   grant_index,
    input  wire [3:0]   s1_index,
    input  wire [3:0]   s2_index,
    input  wire         s3_valid,
    input  wire [3:0]   s3_index,
    input  wire [1:0]   line_tag,
    input  wire         prep_tag,
    input  wire [15:0]  stream_busy_next,

    // Refill beats
    input  wire         fill_push,
    input  wire [3:0]   fill_stream,
    input  wire [127:0] fill_data,
    output wire         fill_credit,
    output wire         fill_drop,

    // Bank pins
    output wire         bank_ce,
    output wire         bank_we,
    output wire [7:0]   bank_addr,
    output wire [63:0]  bank_wdata,
    input  wire [63:0]  bank_rdata,

    // Decoded pair
    output reg  [12:0]  decoded_delay,
    output reg  [12:0]  decoded_steer,

    // Underrun, read only by the B1 change
    output reg          underrun
);

    localparam [1:0] MODE_WAIT   = 2'd0;
    localparam [1:0] MODE_ACTIVE = 2'd1;
    localparam [1:0] MODE_SEEK   = 2'd2;

    // ========================================================================
    // Stream state
    // ========================================================================

    wire [16*13-1:0] stream_delay;
    wire [16*13-1:0] stream_steer;
    wire [16*8-1:0]  stream_run;
    wire [16*6-1:0]  stream_offset;
    wire [16*5-1:0]  stream_rd;
    wire [16*2-1:0]  stream_mode;
    wire [16*5-1:0]  stream_wr;
    wire [16*4-1:0]  stream_header_slot;
    wire [16*4-1:0]  stream_pending_slot;
    wire [15:0]      stream_header_tag;
    wire [15:0]      stream_run_zero;
    reg  [15:0]      stream_header_valid;
    reg  [15:0]      stream_pending_valid;

    wire [12:0]      writeback_delay;
    wire [12:0]      writeback_steer;
    wire [7:0]       writeback_run;
    wire [5:0]       writeback_offset;
    wire [4:0]       writeback_rd;
    wire [1:0]       writeback_mode;
    wire [15:0]      writeback_select;
    wire [15:0]      clear_select;

    wire [4:0]       refill_wr;
    wire [3:0]       refill_slot;
    wire             refill_tag;
    wire [15:0]      refill_select;
    wire [15:0]      record_select;
    wire [15:0]      pending_select;

    // Every gate is open during reset, and the write buses carry zero then.
    genvar q;
    generate
        for (q = 0; q < 16; q = q + 1) begin : gen_stream
            wire       decode_clk;
            wire       refill_clk;
            wire       record_clk;
            wire       pending_clk;
            reg [12:0] delay;
            reg [12:0] steer;
            reg [7:0]  run;
            reg [5:0]  offset;
            reg [4:0]  rd;
            reg [1:0]  mode;
            reg [4:0]  wr;
            reg [3:0]  header_slot;
            reg [3:0]  pending_slot;
            reg        header_tag;
            reg        pending_tag;

            fdg_clock_gate u_decode_gate (
                .clk         (clk),
                .enable      (writeback_select[q] | ~rst_n),
                .test_enable (test_enable),
                .gated_clk   (decode_clk)
            );

            fdg_clock_gate u_refill_gate (
                .clk         (clk),
                .enable      (refill_select[q] | ~rst_n),
                .test_enable (test_enable),
                .gated_clk   (refill_clk)
            );

            fdg_clock_gate u_record_gate (
                .clk         (clk),
                .enable      (record_select[q] | clear_select[q] | ~rst_n),
                .test_enable (test_enable),
                .gated_clk   (record_clk)
            );

            fdg_clock_gate u_pending_gate (
                .clk         (clk),
                .enable      (pending_select[q] | ~rst_n),
                .test_enable (test_enable),
                .gated_clk   (pending_clk)
            );

            always @(posedge decode_clk) begin
                delay  <= writeback_delay;
                steer  <= writeback_steer;
                run    <= writeback_run;
                offset <= writeback_offset;
                rd     <= writeback_rd;
                mode   <= writeback_mode;
            end

            always @(posedge refill_clk) begin
                wr <= refill_wr;
            end

            // A clear, or a third header, promotes the pending header to the
            // record.
            always @(posedge record_clk) begin
                header_slot <= (clear_select[q] | stream_pending_valid[q]) ? pending_slot : refill_slot;
                header_tag  <= (clear_select[q] | stream_pending_valid[q]) ? pending_tag : refill_tag;
            end

            always @(posedge pending_clk) begin
                pending_slot <= refill_slot;
                pending_tag  <= refill_tag;
            end

            assign stream_delay[q*13 +: 13]      = delay;
            assign stream_steer[q*13 +: 13]      = steer;
            assign stream_run[q*8 +: 8]          = run;
            assign stream_offset[q*6 +: 6]       = offset;
            assign stream_rd[q*5 +: 5]           = rd;
            assign stream_mode[q*2 +: 2]         = mode;
            assign stream_wr[q*5 +: 5]           = wr;
            assign stream_header_slot[q*4 +: 4]  = header_slot;
            assign stream_pending_slot[q*4 +: 4] = pending_slot;
            assign stream_header_tag[q]          = header_tag;
            assign stream_run_zero[q]            = run == 8'd0;
        end
    endgenerate

    // Header record
    //
    // The next line's header may land after the strobe that starts a line
    // but before the visit that consumes this line's header, so a second
    // header waits as pending until the record is cleared. A third header
    // can only come after the oldest one's line has ended, so it drops that
    // one. Each slot keeps the low bit of its header's tag.
    //
    // A visit that jumps past a stale record clears both headers, unless it
    // finds the next line's header, which then becomes the record, so that
    // the stale one is gone by that line's start.
    reg  s3_skip;
    wire s3_drop_both;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_header_valid  <= 16'd0;
            stream_pending_valid <= 16'd0;
        end else begin
            stream_header_valid  <= record_select | (clear_select & stream_pending_valid & {16{~s3_drop_both}}) | (~clear_select & stream_header_valid);
            stream_pending_valid <= pending_select | (stream_pending_valid & ~clear_select);
        end
    end

    // ========================================================================
    // Visit preparation (cycle -1)
    // ========================================================================

    wire [4:0] prep_rd          = stream_rd[prep_index*5 +: 5];
    wire [4:0] prep_wr          = stream_wr[prep_index*5 +: 5];
    wire [3:0] prep_header_slot = stream_header_slot[prep_index*4 +: 4];
    wire [3:0] prep_pending_slot = stream_pending_slot[prep_index*4 +: 4];
    wire       prep_header_tag  = stream_header_tag[prep_index];
    wire       prep_pending     = stream_pending_valid[prep_index];
    wire [1:0] prep_mode        = stream_mode[prep_index*2 +: 2];
    wire       prep_header      = stream_header_valid[prep_index];
    wire       prep_run_zero    = stream_run_zero[prep_index];

    // Visit kind
    wire prep_line    = prep_line_start | (prep_mode == MODE_SEEK);
    wire prep_jump    = prep_line & prep_header;
    wire prep_seek    = prep_line & ~prep_header;
    wire prep_active  = ~prep_line & (prep_mode == MODE_ACTIVE);
    wire prep_empty   = prep_rd == prep_wr;
    wire prep_run     = prep_active & ~prep_run_zero;
    wire prep_read    = prep_active & prep_run_zero & ~prep_empty;
    wire prep_starved = prep_active & prep_run_zero & prep_empty;

    // At a line start a record with a pending header behind it and a tag
    // other than the line's belongs to the line before, so the visit jumps
    // past it to the pending header. A jump drops the words before its
    // target.
    wire       prep_skip    = prep_line_start & prep_pending & (prep_header_tag != prep_tag);
    wire [3:0] prep_target  = prep_skip ? prep_pending_slot : prep_header_slot;
    wire       prep_wraps   = prep_target < prep_rd[3:0];
    wire [4:0] prep_jump_rd = {prep_rd[4] ^ prep_wraps, prep_target};

    reg  [4:0] prep_rd_base;
    reg  [1:0] prep_mode_hold;

    always @(*) begin
        if (prep_jump) begin
            prep_rd_base = prep_jump_rd;
        end else if (prep_seek) begin
            prep_rd_base = prep_wr;
        end else begin
            prep_rd_base = prep_rd;
        end

        if (prep_seek) begin
            prep_mode_hold = MODE_SEEK;
        end else begin
            prep_mode_hold = prep_mode;
        end
    end

    wire       prep_at_record = prep_jump | (prep_header & (prep_header_slot == prep_rd[3:0]));
    wire [3:0] prep_slot      = prep_jump ? prep_target : prep_rd[3:0];

    // Grant stage registers
    reg       grant_read;
    reg       grant_jump;
    reg       grant_run;
    reg [3:0] grant_slot;
    reg [4:0] grant_rd_base;
    reg [1:0] grant_mode_hold;
    reg       grant_at_record;
    reg       grant_skip;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_read      <= 1'b0;
            grant_jump      <= 1'b0;
            grant_run       <= 1'b0;
            grant_slot      <= 4'd0;
            grant_rd_base   <= 5'd0;
            grant_mode_hold <= MODE_WAIT;
            grant_at_record <= 1'b0;
            grant_skip      <= 1'b0;
            underrun        <= 1'b0;
        end else if (advance) begin
            grant_read      <= prep_valid & (prep_jump | prep_read);
            grant_jump      <= prep_valid & prep_jump;
            grant_run       <= prep_valid & prep_run;
            grant_slot      <= prep_slot;
            grant_rd_base   <= prep_rd_base;
            grant_mode_hold <= prep_mode_hold;
            grant_at_record <= prep_at_record;
            grant_skip      <= prep_jump & prep_skip;
            underrun        <= prep_valid & (prep_seek | prep_starved);
        end
    end

    // ========================================================================
    // Refill head
    // ========================================================================

    wire        head_valid;
    wire [3:0]  head_stream;
    wire [63:0] head_word;
    wire        refill_pop;

    reg         head_checked;
    reg         head_upper;
    reg  [4:0]  head_fill;
    reg  [4:0]  head_base;
    reg         head_blocked;

    fdg_refill_buffer u_refill_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .push         (fill_push),
        .push_stream  (fill_stream),
        .push_data    (fill_data),
        .pop          (refill_pop),
        .upper_select (head_upper),
        .head_valid   (head_valid),
        .head_stream  (head_stream),
        .head_word    (head_word),
        .credit       (fill_credit)
    );

    // ========================================================================
    // Bank grant (cycle 0)
    // ========================================================================

    wire head_room    = ~head_fill[4] & ~&head_fill[3:0];
    (* keep *)
    wire head_ready   = head_valid & head_checked & ~head_blocked;
    wire refill_ready = head_ready & (head_upper | head_room);
    wire bank_read    = visit_strobe & grant_read;

    // Refill urgency of the B1 bank grant
    //
    // A refill to a stream that holds two words or fewer is urgent. head_fill
    // misses a first word written in the cycle before, which must count, so
    // head_low registers the fill's low bit clear with no such word. The fill
    // with that word is then at most 2 when head_fill[4:2] is clear and
    // head_fill[1] is clear or head_low is set. The B1 change joins the later
    // head_ready term last, so both nets are kept, and this one has no load
    // in this revision.
    reg  head_low;

    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *)
    wire low_fill_read = grant_read & ~|head_fill[4:2] & (~head_fill[1] | head_low);
    /* verilator lint_on UNUSEDSIGNAL */

    // The first cycle of a sample prepares visit 0, so no refill may land then.
    wire refill_write = refill_ready & ~bank_read & ~start;

    assign fill_drop  = head_ready & ~head_upper & ~head_room;
    assign refill_pop = fill_drop | (refill_write & head_upper);

    // The beat's two words go to the write pointer taken before its first
    // write and the slot after it.
    wire [4:0] head_wptr = head_base + {4'd0, head_upper};

    assign bank_ce    = bank_read | refill_write;
    assign bank_we    = refill_write;
    assign bank_addr  = bank_read ? {grant_index, grant_slot} : {head_stream, head_wptr[3:0]};
    assign bank_wdata = head_word;

    // Head stream state for the next cycle
    //
    // The fill level is taken from the pointers alone, so it trails the
    // head's own first word by a cycle. The drop check reads it only before
    // that word, and the grant's late write term stays off these registers.
    wire [4:0] head_rd_now = stream_rd[head_stream*5 +: 5];
    wire [4:0] head_wr_now = stream_wr[head_stream*5 +: 5];

    // The visit after the prepared one is in cycle -1 from the next cycle,
    // so the head's stream is then busy, unless a B1 stall holds the visits.
    wire head_after = prep_valid & (prep_index != 4'd15) & (prep_index + 4'd1 == head_stream);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_checked <= 1'b0;
            head_upper   <= 1'b0;
            head_fill    <= 5'd0;
            head_base    <= 5'd0;
            head_blocked <= 1'b0;
        end else begin
            head_checked <= head_valid & ~refill_pop;
            head_upper   <= ~refill_pop & (head_upper ^ refill_write);
            head_fill    <= head_wr_now - head_rd_now;
            head_base    <= head_checked ? head_base : head_wr_now;
            head_blocked <= stream_busy_next[head_stream] | (head_after & advance);
        end
    end

    wire head_fill_low_next = rst_n & (head_wr_now[0] ^ head_rd_now[0]);

    always @(posedge clk) begin
        head_low <= ~head_fill_low_next & ~(refill_write & ~head_upper);
    end

    // Refill state updates
    wire head_is_header = head_word[4:0] == 5'b01111;

    assign refill_wr   = rst_n ? head_wptr + 5'd1 : 5'd0;
    assign refill_slot = rst_n ? head_wptr[3:0] : 4'd0;
    assign refill_tag  = rst_n & head_word[5];

    generate
        for (q = 0; q < 16; q = q + 1) begin : gen_refill_select
            assign refill_select[q] = refill_write & (head_stream == q);
            assign record_select[q]  = refill_select[q] & head_is_header & (~stream_header_valid[q] | stream_pending_valid[q]);
            assign pending_select[q] = refill_select[q] & head_is_header & stream_header_valid[q];
        end
    endgenerate

    // ========================================================================
    // Bank read (cycle 1)
    // ========================================================================

    reg       s1_read;
    reg       s1_jump;
    reg       s1_run;
    reg [4:0] s1_rd_base;
    reg [1:0] s1_mode_hold;
    reg       s1_at_record;
    reg       s1_skip;

    always @(posedge clk) begin
        s1_read      <= grant_read;
        s1_jump      <= grant_jump;
        s1_run       <= grant_run;
        s1_rd_base   <= grant_rd_base;
        s1_mode_hold <= grant_mode_hold;
        s1_at_record <= grant_at_record;
        s1_skip      <= grant_skip;
    end

    reg [63:0] s2_word;
    reg [5:0]  s2_offset;
    reg        s2_read;
    reg        s2_run;
    reg [4:0]  s2_rd_base;
    reg [1:0]  s2_mode_hold;
    reg        s2_at_record;
    reg        s2_skip;

    always @(posedge clk) begin
        s2_word      <= bank_rdata;
        s2_offset    <= s1_jump ? 6'd0 : stream_offset[s1_index*6 +: 6];
        s2_read      <= s1_read;
        s2_run       <= s1_run;
        s2_rd_base   <= s1_rd_base;
        s2_mode_hold <= s1_mode_hold;
        s2_at_record <= s1_at_record;
        s2_skip      <= s1_skip;
    end

    // ========================================================================
    // Code extraction (cycle 2)
    // ========================================================================

    // Bits past the end of the word read as ones, like the encoder's padding.
    wire [81:0] s2_padded = {18'h3ffff, s2_word};
    wire [17:0] s2_window = s2_padded[{1'b0, s2_offset} +: 18];
    wire [11:0] s2_code   = s2_window[11:0];

    // A header starts at bit 0, so it is found and its fields read at fixed
    // word bits, beside the extraction rather than behind it.
    wire        s2_header       = s2_read & (s2_offset == 6'd0) & (s2_word[4:0] == 5'b01111);
    wire [1:0]  s2_header_tag   = s2_word[6:5];
    wire [12:0] s2_header_delay = s2_word[19:7];
    wire [12:0] s2_header_steer = s2_word[32:20];
    wire        s2_tag_current  = s2_header_tag == line_tag;
    wire        s2_tag_next     = s2_header_tag == line_tag + 2'd1;
    wire        s2_load         = s2_header & s2_tag_current;

    // Word end after a code of each length
    //
    // The word ends when the offset passes 58 or an end-of-word code follows
    // the code. Both are found here for every length, so the decode only
    // selects one. A header starts at bit 0 and never passes 58.
    wire [5:0] s2_ends;

    assign s2_ends[0] = (s2_offset > 6'd57) | (&s2_window[6:1]);
    assign s2_ends[1] = (s2_offset > 6'd55) | (&s2_window[8:3]);
    assign s2_ends[2] = (s2_offset > 6'd51) | (&s2_window[12:7]);
    assign s2_ends[3] = (s2_offset > 6'd46) | (&s2_window[17:12]);
    assign s2_ends[4] = &s2_word[38:33];
    assign s2_ends[5] = (s2_offset > 6'd52) | (&s2_window[11:6]);

    wire [12:0] s2_delay = stream_delay[s2_index*13 +: 13];
    wire [12:0] s2_steer = stream_steer[s2_index*13 +: 13];
    wire [7:0]  s2_run_count = stream_run[s2_index*8 +: 8];

    reg  [11:0] s3_code;
    reg  [12:0] s3_delay_base;
    reg  [12:0] s3_steer;
    reg  [7:0]  s3_run_count;
    reg  [5:0]  s3_offset;
    reg         s3_read;
    reg         s3_run;
    reg  [4:0]  s3_rd_base;
    reg  [4:0]  s3_rd_after;
    reg  [5:0]  s3_ends;
    reg  [1:0]  s3_mode_hold;
    reg         s3_at_record;
    reg         s3_header_current;
    reg         s3_header_next;
    reg         s3_header_other;

    always @(posedge clk) begin
        s3_code           <= s2_code;
        s3_delay_base     <= s2_load ? s2_header_delay : s2_delay;
        s3_steer          <= s2_load ? s2_header_steer : s2_steer;
        s3_run_count      <= s2_run_count;
        s3_offset         <= s2_offset;
        s3_read           <= s2_read;
        s3_run            <= s2_run;
        s3_rd_base        <= s2_rd_base;
        s3_rd_after       <= s2_rd_base + 5'd1;
        s3_ends           <= s2_ends;
        s3_mode_hold      <= s2_mode_hold;
        s3_at_record      <= s2_at_record;
        s3_skip           <= s2_skip;
        s3_header_current <= s2_load;
        s3_header_next    <= s2_header & s2_tag_next;
        s3_header_other   <= s2_header & ~s2_tag_current & ~s2_tag_next;
    end

    // ========================================================================
    // Decode and write-back (cycle 3)
    // ========================================================================

    wire code_delta_one  = s3_code[1:0] == 2'b01;
    wire code_delta_four = s3_code[2:0] == 3'b011;
    wire code_run        = s3_code[3:0] == 4'b0111;
    wire code_line_end   = s3_code[5:0] == 6'b011111;
    wire code_word_end   = s3_code[5:0] == 6'b111111;
    wire code_header     = s3_header_current | s3_header_next | s3_header_other;

    // Delta, code length and word end
    reg [12:0] code_delta;
    reg [5:0]  code_length;
    reg        code_ends;

    always @(*) begin
        code_delta = 13'd0;
        if (s3_read & code_delta_one) begin
            code_delta = s3_code[2] ? 13'h1fff : 13'd1;
        end else if (s3_read & code_delta_four) begin
            code_delta = {{9{s3_code[6]}}, s3_code[6:3]};
        end

        if (~s3_code[0]) begin
            code_length = 6'd1;
            code_ends   = s3_ends[0];
        end else if (code_delta_one) begin
            code_length = 6'd3;
            code_ends   = s3_ends[1];
        end else if (code_delta_four) begin
            code_length = 6'd7;
            code_ends   = s3_ends[2];
        end else if (code_run) begin
            code_length = 6'd12;
            code_ends   = s3_ends[3];
        end else if (code_header) begin
            code_length = 6'd33;
            code_ends   = s3_ends[4];
        end else begin
            code_length = 6'd6;
            code_ends   = s3_ends[5];
        end
    end

    wire [5:0] offset_sum = s3_offset + code_length;
    wire       word_done  = code_line_end | code_word_end | s3_header_other | code_ends;
    wire       word_end   = s3_read & ~s3_header_next & word_done;

    // New stream state
    reg [7:0] run_next;
    reg [5:0] offset_next;
    reg [1:0] mode_next;

    always @(*) begin
        run_next    = s3_run_count;
        offset_next = s3_offset;
        mode_next   = s3_mode_hold;

        if (s3_run) begin
            run_next = s3_run_count - 8'd1;
        end else if (s3_read & code_run) begin
            run_next = s3_code[11:4];
        end else if (s3_header_current) begin
            run_next = 8'd0;
        end

        if (word_end) begin
            offset_next = 6'd0;
        end else if (s3_read & ~s3_header_next) begin
            offset_next = offset_sum;
        end

        if (s3_read) begin
            if (code_line_end | s3_header_next) begin
                mode_next = MODE_WAIT;
            end else if (s3_header_other) begin
                mode_next = MODE_SEEK;
            end else begin
                mode_next = MODE_ACTIVE;
            end
        end
    end

    wire [12:0] delay_next = s3_delay_base + code_delta;
    wire [4:0]  rd_next    = word_end ? s3_rd_after : s3_rd_base;
    wire        clear      = s3_at_record & (s3_header_current | s3_header_other | s3_skip);

    assign s3_drop_both = s3_skip & ~s3_header_next;

    assign writeback_delay  = rst_n ? delay_next  : 13'd0;
    assign writeback_steer  = rst_n ? s3_steer    : 13'd0;
    assign writeback_run    = rst_n ? run_next    : 8'd0;
    assign writeback_offset = rst_n ? offset_next : 6'd0;
    assign writeback_rd     = rst_n ? rd_next     : 5'd0;
    assign writeback_mode   = rst_n ? mode_next   : MODE_WAIT;

    generate
        for (q = 0; q < 16; q = q + 1) begin : gen_writeback_select
            assign writeback_select[q] = s3_valid & (s3_index == q);
            assign clear_select[q]     = writeback_select[q] & clear;
        end
    endgenerate

    // Decoded pair to the aperture stage
    always @(posedge clk) begin
        decoded_delay <= delay_next;
        decoded_steer <= s3_steer;
    end

endmodule

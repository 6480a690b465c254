// ============================================================================
// gifu_fdg_tb.sv
// Self-checking top-level testbench of the delay generator
// ============================================================================

`include "fdg_config.vh"

// The clock period comes from a plusarg, so the delays are known only at run time
/* verilator lint_off ZERODLY */

module gifu_fdg_tb;

    // ------------------------------------------------------------------------
    // Sizes and case file layout
    // ------------------------------------------------------------------------

    localparam int LANES         = `FDG_LANES;
    localparam int WORDS         = 2 * LANES;
    localparam int TAG_LSB       = (LANES > 4) ? 10 * LANES : 40;
    localparam int SLICES        = 8;
    localparam int STREAMS       = 16;
    localparam int STREAM_COUNT  = SLICES * LANES * STREAMS;
    localparam int COMMAND_LIMIT = 32768;
    localparam int SAMPLE_LIMIT  = 4096;
    localparam int RING          = 8;
    localparam int REQUEST_LIMIT = 8192;
    localparam int SAMPLE_CYCLES = 25;
    localparam longint SAMPLE_SPAN   = 25;

    localparam int OP_BEAT   = 1;
    localparam int OP_LINE   = 2;
    localparam int OP_WRITE  = 3;
    localparam int OP_READ   = 4;
    localparam int OP_CHECK  = 5;
    localparam int OP_RESET  = 6;
    localparam int OP_STROBE = 7;
    localparam int OP_ACTION = 8;
    localparam int OP_EXACT  = 9;
    localparam int OP_HEADER = 14;
    localparam int OP_END    = 15;

    localparam int RESET_CORE    = 1;
    localparam int RESET_APB     = 2;
    localparam int RESET_ALIGNED = 4;

    localparam int ACTION_APB_RESET_SWEEP = 1;
    localparam int ACTION_STATUS_SWEEP    = 2;
    localparam int ACTION_DROP_LANE       = 3;
    localparam int ACTION_FIGURES         = 4;
    localparam int ACTION_ALIGNED_RESET   = 5;

    localparam int BEAT_RUSHED = 1 << 17;

    localparam int GROUP_INTERLEAVED = 1;
    localparam int GROUP_BURST       = 2;
    localparam int GROUP_SPACING     = 3;

    localparam int MODE_WAIT   = 0;
    localparam int MODE_ACTIVE = 1;
    localparam int MODE_SEEK   = 2;

    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_STATUS     = 12'h004;
    localparam logic [11:0] REG_FNUM       = 12'h008;
    localparam logic [11:0] REG_DEPTH_STEP = 12'h00C;
    localparam logic [31:0] ID_VALUE       = 32'h4644_0000 | LANES;

    // Port timing of a sample, in cycles after the strobe
    localparam longint GRANT_DELAY  = 6;
    localparam longint OUTPUT_DELAY = 14;
    localparam longint SAMPLE_TAIL  = 20;

    // Reset rules, in edges after the pin rises or falls
    localparam int     CORE_READY_EDGE      = 6;
    localparam longint CORE_PORTS_LOW_EDGE  = 4;
    localparam longint CORE_VALID_LOW_EDGE  = 10;
    localparam longint CORE_APB_EDGE        = 4;
    localparam longint APB_ACCESS_EDGE      = 3;
    localparam longint APB_OUTPUTS_LOW_EDGE = 2;

    localparam real APB_PERIOD = 10.0;
    localparam realtime HOLD_TIME = 0.1ns;

    // APB schedule of the case, worked out from both clock periods: six APB
    // periods for the longest access with the idle cycle before it, and from a
    // core reset's strobe to the first access after it, ten core cycles for the
    // pin's fall, the reset's length and four APB periods. At 1.0 GHz these
    // give the deadlines that the case file carries.
    localparam real APB_ACCESS_PERIODS    = 6.0;
    localparam real RESET_FALL_CYCLES     = 10.0;
    localparam real RESET_ACCESS_PERIODS  = 4.0;

    // The long core reset of apb_core_reset, in core cycles
    localparam real LONG_RESET_CYCLES = 300.0;

    // ------------------------------------------------------------------------
    // Ports and device
    // ------------------------------------------------------------------------

    logic                    core_clk;
    logic                    core_rst_n;
    logic                    apb_pclk;
    logic                    apb_presetn;
    logic                    apb_psel       = 1'b0;
    logic                    apb_penable    = 1'b0;
    logic                    apb_pwrite     = 1'b0;
    logic [11:0]             apb_paddr      = '0;
    logic [31:0]             apb_pwdata     = '0;
    logic [31:0]             apb_prdata;
    logic                    apb_pready;
    logic                    apb_pslverr;
    logic [127:0]            rf_tdata       = '0;
    logic [9:0]              rf_tdest       = '0;
    logic                    rf_tvalid      = 1'b0;
    logic                    rf_tready;
    logic                    sq_sample      = 1'b0;
    logic                    sq_line_valid  = 1'b0;
    logic                    sq_line_ready;
    logic [63:0]             sq_line_params = '0;
    logic [7:0]              nb_valid;
    logic [8*WORDS*13-1:0]   nb_delay;
    logic [8*WORDS*12-1:0]   nb_weight;
    logic                    scan_en;
    logic [34:0]             scan_in;
    logic [34:0]             scan_out;

    gifu_fdg dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .apb_pclk       (apb_pclk),
        .apb_presetn    (apb_presetn),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .rf_tdata       (rf_tdata),
        .rf_tdest       (rf_tdest),
        .rf_tvalid      (rf_tvalid),
        .rf_tready      (rf_tready),
        .sq_sample      (sq_sample),
        .sq_line_valid  (sq_line_valid),
        .sq_line_ready  (sq_line_ready),
        .sq_line_params (sq_line_params),
        .nb_valid       (nb_valid),
        .nb_delay       (nb_delay),
        .nb_weight      (nb_weight),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    assign scan_en = 1'b0;
    assign scan_in = '0;

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    int    failures = 0;
    string first_failure = "";
    int    failure_limit = 25;
    int    trace_slice = -1;
    int    trace_pair = -1;
    bit    trace_refill = 1'b0;

    function automatic void fail(input string message);
        failures++;
        if (failures == 1) begin
            first_failure = message;
        end
        if (failures <= failure_limit) begin
            $display("[%0t] ERROR %s", $realtime, message);
        end
    endfunction

    task automatic finish_run();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors, first: %s", failures, first_failure);
            $error("BENCH FAIL %0d errors, first: %s", failures, first_failure);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Clocks and edge counts
    // ------------------------------------------------------------------------

    real    core_period = 1.0;
    int     seed = 1;
    longint cycle = -1;
    longint apb_edges = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        core_clk = 1'b0;
        forever begin
            #(core_period * 0.5ns) core_clk = ~core_clk;
        end
    end

    // The APB clock starts at a phase set by the seed, since the domains are asynchronous
    initial begin
        void'($value$plusargs("seed=%d", seed));
        apb_pclk = 1'b0;
        #((0.37 + 0.61 * (seed % 13)) * 1ns);
        forever begin
            #(APB_PERIOD * 0.5ns) apb_pclk = ~apb_pclk;
        end
    end

    always @(posedge apb_pclk) begin
        apb_edges <= apb_edges + 1;
    end

    // ------------------------------------------------------------------------
    // Case file
    // ------------------------------------------------------------------------

    logic [175:0] commands [COMMAND_LIMIT];
    int           command_count;
    int           sample_first [SAMPLE_LIMIT + 1];
    int           total_samples;
    int           apply_delay;
    int           accept_deadline;
    int           steady_start;
    int           access_deadline [COMMAND_LIMIT];
    string        test_name;
    string        case_file;

    function automatic int op_code(input int index);
        return int'(commands[index][175:172]);
    endfunction

    function automatic int op_sample(input int index);
        return int'(commands[index][171:156]);
    endfunction

    function automatic int op_argument(input int index);
        return int'(commands[index][155:128]);
    endfunction

    function automatic logic [127:0] op_data(input int index);
        return commands[index][127:0];
    endfunction

    task automatic load_case();
        int sample;
        logic [127:0] header;
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("failure_limit=%d", failure_limit));
        void'($value$plusargs("trace_slice=%d", trace_slice));
        void'($value$plusargs("trace_pair=%d", trace_pair));
        trace_refill = $test$plusargs("trace_refill");
        case_file = {"tests/cases/", test_name, ".hex"};
        void'($value$plusargs("case_file=%s", case_file));
        for (int index = 0; index < COMMAND_LIMIT; index++) begin
            commands[index] = '0;
        end
        $readmemh(case_file, commands);
        if (op_code(0) != OP_HEADER) begin
            fail($sformatf("case file %s is missing or has no header", case_file));
            finish_run();
        end
        header = op_data(0);
        if (int'(header[7:0]) != LANES) begin
            fail($sformatf("case file is for %0d lanes, the design has %0d", header[7:0], LANES));
            finish_run();
        end
        apply_delay = int'(header[15:8]);
        accept_deadline = int'(header[23:16]);
        total_samples = int'(header[47:32]);
        steady_start = int'(header[63:48]);
        command_count = 0;
        while (command_count < COMMAND_LIMIT && op_code(command_count) != OP_END) begin
            command_count++;
        end
        if (command_count == COMMAND_LIMIT) begin
            fail("case file has no end");
            finish_run();
        end

        // Index of the first command of every sample
        sample = 0;
        sample_first[0] = 1;
        for (int index = 1; index <= command_count; index++) begin
            while (sample < op_sample(index) && sample < SAMPLE_LIMIT) begin
                sample++;
                sample_first[sample] = index;
            end
        end
        while (sample < SAMPLE_LIMIT) begin
            sample++;
            sample_first[sample] = command_count;
        end
    endtask

    // Deadline of every APB access of the case, in samples, from both periods
    task automatic derive_deadlines();
        real sample_time = real'(SAMPLE_SPAN) * core_period;
        real reset_time = (5.0 * APB_PERIOD > 32.0 * core_period) ? 5.0 * APB_PERIOD : 32.0 * core_period;
        real schedule_end = 0.0;
        real hold = 0.0;
        real begin_time;
        int  sample;
        int  code;
        int  mismatches = 0;

        for (int index = 1; index < command_count; index++) begin
            code = op_code(index);
            sample = op_sample(index);
            access_deadline[index] = 0;
            if (code == OP_RESET && (op_argument(index) & RESET_CORE) != 0) begin
                begin_time = real'(sample) * sample_time + RESET_FALL_CYCLES * core_period + reset_time +
                             RESET_ACCESS_PERIODS * APB_PERIOD;
                hold = (begin_time > hold) ? begin_time : hold;
            end
            if (code != OP_WRITE && code != OP_READ) begin
                continue;
            end
            begin_time = real'(sample) * sample_time;
            begin_time = (schedule_end > begin_time) ? schedule_end : begin_time;
            begin_time = (hold > begin_time) ? hold : begin_time;
            schedule_end = begin_time + APB_ACCESS_PERIODS * APB_PERIOD;
            access_deadline[index] = int'($ceil(schedule_end / sample_time - 1.0e-6));
            if (core_period == 1.0 && access_deadline[index] != int'(op_data(index)[79:64])) begin
                mismatches++;
                if (mismatches <= 3) begin
                    fail($sformatf("APB access to %03h in sample %0d: deadline %0d worked out, %0d in the case file",
                                   op_argument(index), sample, access_deadline[index], op_data(index)[79:64]));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference model: stream state
    // ------------------------------------------------------------------------

    // The slots past the last stream hold copies of streams whose beats are
    // landed by their bank write cycle (refill path timing, below)
    localparam int SHADOWS     = 8;
    localparam int MODEL_COUNT = STREAM_COUNT + SHADOWS;

    logic [12:0] model_delay        [MODEL_COUNT];
    logic [12:0] model_steer        [MODEL_COUNT];
    int          model_run          [MODEL_COUNT];
    int          model_offset       [MODEL_COUNT];
    int          model_read_ptr     [MODEL_COUNT];
    int          model_write_ptr    [MODEL_COUNT];
    bit          model_record       [MODEL_COUNT];
    int          model_record_slot  [MODEL_COUNT];
    bit          model_pending      [MODEL_COUNT];
    int          model_pending_slot [MODEL_COUNT];
    bit          model_record_tag   [MODEL_COUNT];
    bit          model_pending_tag  [MODEL_COUNT];
    int          model_mode         [MODEL_COUNT];
    logic [63:0] model_slots        [MODEL_COUNT][16];

    function automatic int word_bits(input logic [63:0] word, input int offset, input int width);
        int value = 0;
        for (int position = 0; position < width; position++) begin
            if (offset + position >= 64 || word[offset + position]) begin
                value |= 1 << position;
            end
        end
        return value;
    endfunction

    // Each slot keeps the low bit of its header's tag
    function automatic void model_write_word(input int index, input logic [63:0] word);
        int slot = model_write_ptr[index] & 15;
        model_slots[index][slot] = word;
        if (word[4:0] == 5'b01111 && !model_record[index]) begin
            model_record[index] = 1'b1;
            model_record_slot[index] = slot;
            model_record_tag[index] = word[5];
        end else if (word[4:0] == 5'b01111 && !model_pending[index]) begin
            model_pending[index] = 1'b1;
            model_pending_slot[index] = slot;
            model_pending_tag[index] = word[5];
        end else if (word[4:0] == 5'b01111) begin
            // A third header drops the oldest, whose line has ended
            model_record_slot[index] = model_pending_slot[index];
            model_record_tag[index] = model_pending_tag[index];
            model_pending_slot[index] = slot;
            model_pending_tag[index] = word[5];
        end
        model_write_ptr[index] = (model_write_ptr[index] + 1) & 31;
    endfunction

    function automatic void model_beat(input logic [9:0] dest, input logic [127:0] data);
        int index;
        int fill;
        if (int'(dest[6:4]) >= LANES) begin
            return;
        end
        index = (int'(dest[9:7]) * LANES + int'(dest[6:4])) * STREAMS + int'(dest[3:0]);
        fill = (model_write_ptr[index] - model_read_ptr[index]) & 31;
        if (16 - fill < 2) begin
            return;
        end
        model_write_word(index, data[63:0]);
        model_write_word(index, data[127:64]);
    endfunction

    // The pending header, if any, becomes the record. A visit that passed over
    // a stale record clears both, unless it found the next line's header, which
    // then becomes the record.
    function automatic void model_clear_record(input int index, input bit skip = 1'b0);
        model_record[index] = model_pending[index] && !skip;
        model_record_slot[index] = model_pending_slot[index];
        model_record_tag[index] = model_pending_tag[index];
        model_pending[index] = 1'b0;
    endfunction

    function automatic void model_advance(input int index);
        model_read_ptr[index] = (model_read_ptr[index] + 1) & 31;
        model_offset[index] = 0;
    endfunction

    function automatic void model_read(input int index, input logic [1:0] tag, input bit skip = 1'b0);
        logic [63:0] word = model_slots[index][model_read_ptr[index] & 15];
        int offset = model_offset[index];
        int ones = 0;
        int length = 0;
        int raw;
        bit ends = 1'b0;
        logic [1:0] header_tag;

        while (ones < 6 && word_bits(word, offset + ones, 1) == 1) begin
            ones++;
        end
        case (ones)
            0: begin
                length = 1;
            end
            1: begin
                length = 3;
                model_delay[index] = model_delay[index] + ((word_bits(word, offset + 2, 1) != 0) ? 13'h1FFF : 13'h0001);
            end
            2: begin
                length = 7;
                raw = word_bits(word, offset + 3, 4);
                model_delay[index] = model_delay[index] + 13'((raw >= 8) ? raw + 8192 - 16 : raw);
            end
            3: begin
                length = 12;
                model_run[index] = word_bits(word, offset + 4, 8);
            end
            4: begin
                header_tag = 2'(word_bits(word, offset + 5, 2));
                if (offset != 0) begin
                    length = 6;
                end else if (header_tag == tag) begin
                    length = 33;
                    model_delay[index] = 13'(word_bits(word, offset + 7, 13));
                    model_steer[index] = 13'(word_bits(word, offset + 20, 13));
                    model_clear_record(index, skip);
                    model_run[index] = 0;
                end else if (header_tag == tag + 2'd1) begin
                    if (skip) begin
                        model_clear_record(index);
                    end
                    model_mode[index] = MODE_WAIT;
                    return;
                end else begin
                    model_clear_record(index, skip);
                    model_mode[index] = MODE_SEEK;
                    model_advance(index);
                    return;
                end
            end
            5: begin
                length = 6;
                model_mode[index] = MODE_WAIT;
                ends = 1'b1;
            end
            default: begin
                length = 6;
                ends = 1'b1;
            end
        endcase

        // A trailing end-of-word code goes with the code before it
        offset += length;
        if (!ends && offset <= 58) begin
            ends = word_bits(word, offset, 6) == 63;
        end
        model_offset[index] = offset;
        if (ends || offset > 58) begin
            model_advance(index);
        end
    endfunction

    function automatic void model_visit(input int index, input bit line_start, input logic [1:0] tag);
        if (line_start || model_mode[index] == MODE_SEEK) begin
            model_offset[index] = 0;
            model_run[index] = 0;
            if (model_record[index] && line_start && model_pending[index] && model_record_tag[index] != tag[0]) begin
                // A record with a pending header behind it and a tag whose low bit is not
                // the line's belongs to the line before and is passed over
                model_read_ptr[index] = (model_read_ptr[index] + ((model_pending_slot[index] - model_read_ptr[index]) & 15)) & 31;
                model_mode[index] = MODE_ACTIVE;
                model_read(index, tag, 1'b1);
            end else if (model_record[index]) begin
                model_read_ptr[index] = (model_read_ptr[index] + ((model_record_slot[index] - model_read_ptr[index]) & 15)) & 31;
                model_mode[index] = MODE_ACTIVE;
                model_read(index, tag);
            end else begin
                model_read_ptr[index] = model_write_ptr[index];
                model_mode[index] = MODE_SEEK;
            end
        end else if (model_mode[index] == MODE_WAIT) begin
            return;
        end else if (model_run[index] > 0) begin
            model_run[index]--;
        end else if (((model_write_ptr[index] - model_read_ptr[index]) & 31) != 0) begin
            model_read(index, tag);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reference model: registers, sequencer and aperture
    // ------------------------------------------------------------------------

    // Candidate 0 includes the APB write in progress, candidate 1 only the writes that ended.
    // Candidate 2 takes each write of the case in the sample that lists it, as the reference
    // model does, and gives the weights of the checksum, since at a faster core clock the
    // writes end more samples after the deadlines that set the case's checksums.
    localparam int LISTED = 2;

    int          config_fnum   [3];
    int          config_depth  [3];
    logic [11:0] config_window [3][64];
    int          next_scale    [3];
    int          line_sample;
    bit          line_known;
    logic [1:0]  line_tag;
    int          line_centre   [LANES];
    bit          model_line_pending;
    logic [63:0] model_line_params;

    // Stream and sequencer state, cleared with the sample that the reset cuts
    function automatic void model_reset();
        for (int index = 0; index < STREAM_COUNT; index++) begin
            model_delay[index] = '0;
            model_steer[index] = '0;
            model_run[index] = 0;
            model_offset[index] = 0;
            model_read_ptr[index] = 0;
            model_write_ptr[index] = 0;
            model_record[index] = 1'b0;
            model_record_slot[index] = 0;
            model_pending[index] = 1'b0;
            model_pending_slot[index] = 0;
            model_record_tag[index] = 1'b0;
            model_pending_tag[index] = 1'b0;
            model_mode[index] = MODE_WAIT;
        end
        for (int candidate = 0; candidate < 3; candidate++) begin
            next_scale[candidate] = 65535;
        end
        line_sample = 0;
        line_known = 1'b0;
        line_tag = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            line_centre[lane] = 0;
        end
        model_line_pending = 1'b0;
    endfunction

    // Registers, cleared when the reset pin falls, since the pairs before it still use them
    function automatic void config_reset(input int first = 0, input int last = 1);
        for (int candidate = first; candidate <= last; candidate++) begin
            config_fnum[candidate] = 0;
            config_depth[candidate] = 0;
            for (int entry = 0; entry < 64; entry++) begin
                config_window[candidate][entry] = '0;
            end
        end
    endfunction

    function automatic void config_write(input int candidate, input logic [11:0] address, input logic [31:0] value);
        if (address == REG_FNUM) begin
            config_fnum[candidate] = int'(value[7:0]);
        end else if (address == REG_DEPTH_STEP) begin
            config_depth[candidate] = int'(value[15:0]);
        end else if (address >= 12'h100 && address <= 12'h1FC && address[1:0] == 2'b00) begin
            config_window[candidate][(int'(address) - 256) >> 2] = value[11:0];
        end
    endfunction

    function automatic void config_settle(input bit taken);
        if (taken) begin
            config_fnum[1] = config_fnum[0];
            config_depth[1] = config_depth[0];
            config_window[1] = config_window[0];
        end else begin
            config_fnum[0] = config_fnum[1];
            config_depth[0] = config_depth[1];
            config_window[0] = config_window[1];
        end
    endfunction

    function automatic int aperture_scale(input int sample, input int fnum, input int depth);
        longint denominator = longint'(sample) * longint'(depth);
        longint quotient;
        if (sample == 0 || denominator == 0) begin
            return 65535;
        end
        quotient = (longint'(fnum) << 29) / denominator;
        return (quotient > 65535) ? 65535 : int'(quotient);
    endfunction

    // Window entry of a channel, or 64 outside the aperture
    function automatic int window_index(input int channel, input int centre, input int scale);
        int distance = 4 * channel - centre;
        longint product;
        if (distance < 0) begin
            distance = -distance;
        end
        product = longint'(distance) * longint'(scale);
        if (product >= (64'd1 << 18)) begin
            return 64;
        end
        return int'(product >> 12) & 63;
    endfunction

    function automatic logic [11:0] window_weight(input int index, input int candidate);
        return (index == 64) ? 12'd0 : config_window[candidate][index];
    endfunction

    // ------------------------------------------------------------------------
    // Expected outputs by sample
    // ------------------------------------------------------------------------

    logic [12:0] expect_delay  [RING][SLICES][STREAMS][WORDS];
    logic [11:0] expect_weight [RING][SLICES][STREAMS][WORDS];
    logic [6:0]  expect_index  [RING][SLICES][STREAMS][WORDS][2];
    int          ring_sample   [RING];
    longint      ring_strobe   [RING];
    bit          ring_checked  [RING];
    bit          ring_weights  [RING];
    bit          ring_open     [RING];
    int          ring_count    [RING][SLICES];

    // Visits of one sample in every slice, with the checksum of the outputs
    function automatic void model_sample(input int sample, input longint strobe_cycle, input logic [35:0] check);
        int ring = sample % RING;
        bit line_start = model_line_pending;
        int scale [3];
        int index;
        int channel;
        logic [11:0] listed_weight [WORDS];
        logic [31:0] checksum = 32'h811C9DC5;
        bit with_weights = check[33] && !check[34];

        if (line_start) begin
            model_line_pending = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                line_centre[lane] = int'(model_line_params[10 * lane +: 10]);
            end
            line_tag = model_line_params[TAG_LSB +: 2];
            line_sample = 0;
            line_known = 1'b1;
            scale[0] = 65535;
            scale[1] = 65535;
            scale[LISTED] = 65535;
        end else begin
            if (line_known && line_sample < 16383) begin
                line_sample++;
            end
            scale[0] = next_scale[0];
            scale[1] = next_scale[1];
            scale[LISTED] = next_scale[LISTED];
        end
        for (int candidate = 0; candidate < 3; candidate++) begin
            next_scale[candidate] = aperture_scale((line_sample < 16383) ? line_sample + 1 : 16383,
                                                   config_fnum[candidate], config_depth[candidate]);
        end

        for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
            for (int pair = 0; pair < STREAMS; pair++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    index = (slice_index * LANES + lane) * STREAMS + pair;
                    model_visit(index, line_start, line_tag);
                    expect_delay[ring][slice_index][pair][2 * lane] = model_delay[index];
                    expect_delay[ring][slice_index][pair][2 * lane + 1] = model_delay[index] + model_steer[index];
                    for (int side = 0; side < 2; side++) begin
                        channel = (side != 0) ? 255 - 16 * slice_index - pair : 16 * slice_index + pair;
                        for (int candidate = 0; candidate < 2; candidate++) begin
                            expect_index[ring][slice_index][pair][2 * lane + side][candidate] =
                                7'(window_index(channel, line_centre[lane], scale[candidate]));
                        end
                        expect_weight[ring][slice_index][pair][2 * lane + side] =
                            window_weight(int'(expect_index[ring][slice_index][pair][2 * lane + side][0]), 0);
                        listed_weight[2 * lane + side] = window_weight(window_index(channel, line_centre[lane], scale[LISTED]), LISTED);
                    end
                end
                for (int word = 0; word < WORDS; word++) begin
                    checksum = (checksum ^ 32'(expect_delay[ring][slice_index][pair][word])) * 32'h01000193;
                    if (with_weights) begin
                        checksum = (checksum ^ 32'(listed_weight[word])) * 32'h01000193;
                    end
                end
            end
        end

        ring_sample[ring] = sample;
        ring_strobe[ring] = strobe_cycle;
        ring_checked[ring] = check[32];
        ring_weights[ring] = check[33];
        ring_open[ring] = 1'b1;
        for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
            ring_count[ring][slice_index] = 0;
        end
        if (check[32] && checksum != check[31:0]) begin
            fail($sformatf("sample %0d: testbench model checksum %08h, reference model %08h", sample, checksum, check[31:0]));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Refill path timing: state
    // ------------------------------------------------------------------------

    // A directed window follows the refill path cycle by cycle by the credit
    // timing of GIFU-FDG Interface, section 5.3, and checks rf_tready in every
    // cycle. The beats of a tracked stream land in a shadow copy of the model
    // at their predicted bank writes, and its visits run in the cycle before
    // their grant. The path must be empty when a window opens.
    localparam int ACTION_PORT_TIMING = 9;
    localparam int ACTION_TRACK       = 10;

    localparam int     SKID_BEATS     = 2;
    localparam int     LANE_CREDITS   = 2;
    localparam longint SLICE_SPACING  = 7;
    localparam longint START_CYCLE    = 5;
    localparam longint BUSY_FIRST     = 5;
    localparam longint BUSY_LAST      = 10;
    localparam longint LANDING_CYCLES = 4;
    localparam longint CREDIT_CYCLES  = 3;

    typedef struct {
        logic [9:0]   dest;
        logic [127:0] data;
        longint       ready;
        int           written;
        int           shadow;
    } path_beat;

    bit          path_on = 1'b0;
    longint      path_until;
    path_beat    path_skid [$];
    path_beat    path_landing [$];
    int          path_credit [SLICES * 8];
    longint      path_sent [SLICES];
    longint      path_pop_ready [SLICES * 8];
    longint      path_return_cycle [$];
    int          path_return_lane [$];
    longint      path_strobe [RING];
    int          path_sample_of [RING];
    bit          path_line_start [RING];
    logic [1:0]  path_tag [RING];
    logic [15:0] path_reads [RING][SLICES][8];
    int          path_cycles = 0;
    int          path_beats = 0;
    int          path_waits = 0;
    int          path_failures = 0;

    int          track_stream [SHADOWS];
    int          track_first [SHADOWS];
    int          track_last [SHADOWS];
    int          track_count = 0;
    logic [12:0] track_delay [RING][SHADOWS];
    logic [12:0] track_steer [RING][SHADOWS];
    bit          track_known [RING][SHADOWS];
    int          track_words = 0;

    initial begin
        for (int ring = 0; ring < RING; ring++) begin
            path_strobe[ring] = -1000;
            path_sample_of[ring] = -1;
        end
    end

    // Whether a visit reads the bank, from the model's state before it
    function automatic bit model_reads(input int index, input bit line_start);
        if (line_start || model_mode[index] == MODE_SEEK) begin
            return model_record[index];
        end
        if (model_mode[index] == MODE_WAIT || model_run[index] > 0) begin
            return 1'b0;
        end
        return ((model_write_ptr[index] - model_read_ptr[index]) & 31) != 0;
    endfunction

    function automatic void copy_stream(input int from, input int to);
        model_delay[to] = model_delay[from];
        model_steer[to] = model_steer[from];
        model_run[to] = model_run[from];
        model_offset[to] = model_offset[from];
        model_read_ptr[to] = model_read_ptr[from];
        model_write_ptr[to] = model_write_ptr[from];
        model_record[to] = model_record[from];
        model_record_slot[to] = model_record_slot[from];
        model_pending[to] = model_pending[from];
        model_pending_slot[to] = model_pending_slot[from];
        model_record_tag[to] = model_record_tag[from];
        model_pending_tag[to] = model_pending_tag[from];
        model_mode[to] = model_mode[from];
        model_slots[to] = model_slots[from];
    endfunction

    // Strobe, line start and reading visits of a sample, before its visits
    function automatic void path_sample(input int sample);
        int ring = sample % RING;
        bit line_start = model_line_pending;
        int index;

        path_strobe[ring] = cycle;
        path_sample_of[ring] = sample;
        path_line_start[ring] = line_start;
        path_tag[ring] = line_start ? model_line_params[TAG_LSB +: 2] : line_tag;
        for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
            for (int lane = 0; lane < 8; lane++) begin
                path_reads[ring][slice_index][lane] = '0;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                for (int pair = 0; pair < STREAMS; pair++) begin
                    index = (slice_index * LANES + lane) * STREAMS + pair;
                    path_reads[ring][slice_index][lane][pair] = model_reads(index, line_start);
                end
            end
        end
        for (int track = 0; track < track_count; track++) begin
            track_known[ring][track] = 1'b0;
            if (sample == track_first[track]) begin
                copy_stream(track_stream[track], STREAM_COUNT + track);
            end
        end
    endfunction

    function automatic void start_port_timing(input int samples);
        path_on = 1'b1;
        path_until = cycle + longint'(samples) * SAMPLE_SPAN;
        path_skid.delete();
        path_landing.delete();
        path_return_cycle.delete();
        path_return_lane.delete();
        for (int lane = 0; lane < SLICES * 8; lane++) begin
            path_credit[lane] = LANE_CREDITS;
            path_pop_ready[lane] = 0;
        end
        for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
            path_sent[slice_index] = -100;
        end
    endfunction

    function automatic void start_track(input int sample, input int argument);
        logic [9:0] dest = 10'(argument >> 8);
        if (track_count == SHADOWS) begin
            fail("more tracked streams than shadow slots");
            return;
        end
        track_stream[track_count] = (int'(dest[9:7]) * LANES + int'(dest[6:4])) * STREAMS + int'(dest[3:0]);
        track_first[track_count] = sample;
        track_last[track_count] = sample + ((argument >> 18) & 1023) - 1;
        track_count++;
    endfunction

    function automatic int track_of(input logic [9:0] dest, input int sample);
        int index = (int'(dest[9:7]) * LANES + int'(dest[6:4])) * STREAMS + int'(dest[3:0]);
        for (int track = 0; track < track_count; track++) begin
            if (track_stream[track] == index && sample >= track_first[track] && sample <= track_last[track]) begin
                return track;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Exact streams
    // ------------------------------------------------------------------------

    // A case may give a stream's delay and mirror delay in a sample from the
    // codes of its line, independent of the model's header record
    logic [25:0] exact_delays [int];
    int          exact_wanted = 0;
    int          exact_pairs = 0;

    function automatic void expect_exact(input int sample, input logic [9:0] dest, input logic [25:0] delays);
        int index = (int'(dest[9:7]) * LANES + int'(dest[6:4])) * STREAMS + int'(dest[3:0]);
        exact_delays[sample * STREAM_COUNT + index] = delays;
        exact_wanted++;
    endfunction

    function automatic void check_exact(input int slice_index);
        int          ring = output_ring;
        int          pair;
        int          key;
        logic [12:0] delay;
        logic [12:0] wanted;

        if (ring < 0 || !ring_open[ring] || exact_wanted == 0) begin
            return;
        end
        pair = ring_count[ring][slice_index] - 1;
        if (pair < 0 || pair >= STREAMS) begin
            return;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            key = ring_sample[ring] * STREAM_COUNT + (slice_index * LANES + lane) * STREAMS + pair;
            if (!exact_delays.exists(key)) begin
                continue;
            end
            exact_pairs++;
            for (int side = 0; side < 2; side++) begin
                delay = nb_delay[(slice_index * WORDS + 2 * lane + side) * 13 +: 13];
                wanted = exact_delays[key][13 * side +: 13];
                if (delay !== wanted) begin
                    fail($sformatf("sample %0d slice %0d pair %0d word %0d: delay %0d, expected %0d from the line's codes",
                                   ring_sample[ring], slice_index, pair, 2 * lane + side, delay, wanted));
                end
            end
        end
    endfunction

    function automatic void report_exact();
        if (exact_wanted == 0) begin
            return;
        end
        $display("exact streams: %0d pairs checked against their line's codes, %0d wanted", exact_pairs, exact_wanted);
        if (exact_pairs != exact_wanted) begin
            fail($sformatf("exact streams: %0d pairs checked, %0d wanted", exact_pairs, exact_wanted));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Refill, line start and strobe drivers
    // ------------------------------------------------------------------------

    typedef struct {
        logic [9:0]   dest;
        logic [127:0] data;
        int           sample;
        int           group;
        longint       earliest;
        bit           late_reported;
    } refill_beat;

    refill_beat refill_queue [$];
    bit         refill_fire;
    bit         line_fire;
    bit         line_pending;
    longint     line_target;
    longint     line_transfer_cycle = -1;
    longint     line_applied_cycle = -1;

    longint     first_strobe = -1;
    longint     next_strobe = -1;
    int         next_sample = 0;
    int         current_sample = -1;
    longint     extra_strobe = -1;
    int         last_core_reset_sample = -1000;

    longint     group_first [4];
    longint     group_last  [4];
    int         group_count [4];
    longint     group_accepts [4][$];
    int         interleaved_stalls = 0;
    int         steady_beats = 0;

    int         directed_actions [$];
    int         directed_samples [$];
    bit         directed_busy = 1'b0;
    int         reset_requests [$];

    function automatic void record_accept(input refill_beat beat);
        if (trace_refill) begin
            $display("refill cycle %0d sample %0d dest %03h (slice %0d lane %0d stream %0d) offered in sample %0d",
                     cycle - 1, current_sample, beat.dest, beat.dest[9:7], beat.dest[6:4], beat.dest[3:0], beat.sample);
        end
        if (current_sample >= steady_start) begin
            steady_beats++;
        end
        if (beat.group > 0) begin
            if (group_count[beat.group] == 0) begin
                group_first[beat.group] = cycle - 1;
            end
            group_last[beat.group] = cycle - 1;
            group_count[beat.group]++;
            group_accepts[beat.group].push_back(cycle - 1);
        end
    endfunction

    // Commands of one sample, at its strobe
    task automatic start_sample(input int sample);
        int code;
        logic [127:0] data;
        logic [35:0] check = '0;
        refill_beat beat;
        int reset_kind = 0;
        int reset_argument = 0;
        int offset;

        current_sample = sample;

        // Beats that missed their deadline at the port
        foreach (refill_queue[position]) begin
            if (!refill_queue[position].late_reported && sample >= refill_queue[position].sample + accept_deadline) begin
                fail($sformatf("refill beat of sample %0d to %03h not taken by sample %0d", refill_queue[position].sample,
                               refill_queue[position].dest, sample));
                refill_queue[position].late_reported = 1'b1;
            end
        end

        if (sample < total_samples && sample < SAMPLE_LIMIT) begin
            for (int index = sample_first[sample]; index < sample_first[sample + 1]; index++) begin
                code = op_code(index);
                data = op_data(index);
                case (code)
                    OP_BEAT: begin
                        beat.dest = 10'(op_argument(index));
                        beat.data = data;
                        beat.sample = sample;
                        beat.group = (op_argument(index) >> 10) & 3;
                        offset = (op_argument(index) >> 12) & 31;
                        beat.earliest = cycle + longint'(offset);
                        beat.late_reported = 1'b0;
                        refill_queue.push_back(beat);
                    end
                    OP_LINE: begin
                        model_line_pending = 1'b1;
                        model_line_params = data[63:0];
                    end
                    OP_WRITE: begin
                        queue_file_access(1'b1, 12'(op_argument(index)), data[31:0], '0, '0, data[80], access_deadline[index]);
                    end
                    OP_READ: begin
                        queue_file_access(1'b0, 12'(op_argument(index)), '0, data[31:0], data[63:32], data[80], access_deadline[index]);
                    end
                    OP_CHECK: begin
                        check = data[35:0];
                    end
                    OP_RESET: begin
                        reset_kind = op_argument(index) & 7;
                        reset_argument = op_argument(index);
                    end
                    OP_STROBE: begin
                        extra_strobe = cycle + longint'(data[7:0]);
                    end
                    OP_EXACT: begin
                        expect_exact(sample, 10'(op_argument(index)), data[25:0]);
                    end
                    OP_ACTION: begin
                        if ((op_argument(index) & 255) == ACTION_PORT_TIMING) begin
                            start_port_timing(op_argument(index) >> 8);
                        end else if ((op_argument(index) & 255) == ACTION_TRACK) begin
                            start_track(sample, op_argument(index));
                        end else begin
                            directed_actions.push_back(op_argument(index));
                            directed_samples.push_back(sample);
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end

        // Line start of the next sample, transferred during this one
        if (sample + 1 < total_samples && sample + 1 < SAMPLE_LIMIT) begin
            for (int index = sample_first[sample + 1]; index < sample_first[sample + 2]; index++) begin
                if (op_code(index) == OP_LINE) begin
                    data = op_data(index);
                    line_pending = 1'b1;
                    line_target = cycle + SAMPLE_SPAN;
                    sq_line_params <= data[63:0];
                end
            end
        end

        // Aligned core resets are prepared ten samples ahead
        if (sample + 10 < total_samples && sample + 10 < SAMPLE_LIMIT) begin
            for (int index = sample_first[sample + 10]; index < sample_first[sample + 11]; index++) begin
                if (op_code(index) == OP_RESET && (op_argument(index) & RESET_ALIGNED) != 0) begin
                    directed_actions.push_back(ACTION_ALIGNED_RESET | (op_argument(index) << 8));
                    directed_samples.push_back(sample + 10);
                end
            end
        end

        // Beats that have landed by this sample's visits
        //
        // A rushed beat lands in the model before the visits of its own sample. The device
        // may write it after some of them, and its pending header gives the same outputs.
        if (sample - apply_delay >= 0 && sample - apply_delay > last_core_reset_sample) begin
            for (int index = sample_first[sample - apply_delay]; index < sample_first[sample - apply_delay + 1]; index++) begin
                if (op_code(index) == OP_BEAT && (op_argument(index) & BEAT_RUSHED) == 0) begin
                    model_beat(10'(op_argument(index)), op_data(index));
                end
            end
        end
        if (sample < total_samples && sample < SAMPLE_LIMIT) begin
            for (int index = sample_first[sample]; index < sample_first[sample + 1]; index++) begin
                if (op_code(index) == OP_BEAT && (op_argument(index) & BEAT_RUSHED) != 0) begin
                    model_beat(10'(op_argument(index)), op_data(index));
                end
            end
        end

        path_sample(sample);
        model_sample(sample, cycle, (sample < total_samples) ? check : 36'd0);

        if ((reset_kind & RESET_CORE) != 0) begin
            last_core_reset_sample = sample;
            model_reset();
            config_reset(LISTED, LISTED);
            if ((reset_kind & RESET_ALIGNED) == 0 || ((reset_argument >> 8) & 15) == 15) begin
                reset_requests.push_back(reset_argument);
            end
        end else if ((reset_kind & RESET_APB) != 0) begin
            reset_requests.push_back(reset_argument);
        end
    endtask

    always @(posedge core_clk) begin
        cycle = cycle + 1;

        // Transfers at this edge
        if (refill_fire && refill_queue.size() > 0) begin
            record_accept(refill_queue[0]);
            void'(refill_queue.pop_front());
        end
        if (line_fire && line_pending) begin
            line_pending = 1'b0;
            line_transfer_cycle = cycle - 1;
            if (cycle - 1 >= line_target) begin
                fail($sformatf("line start transferred in cycle %0d, not before its strobe in cycle %0d", cycle - 1, line_target));
            end
            line_applied_cycle = line_target;
        end

        // Strobes
        if (first_strobe >= 0 && cycle == next_strobe) begin
            sq_sample <= 1'b1;
            start_sample(next_sample);
            next_sample++;
            next_strobe = next_strobe + SAMPLE_SPAN;
        end else if (cycle == extra_strobe) begin
            sq_sample <= 1'b1;
        end else begin
            sq_sample <= 1'b0;
        end

        if (refill_queue.size() > 0 && cycle >= refill_queue[0].earliest) begin
            rf_tvalid <= 1'b1;
            rf_tdata <= refill_queue[0].data;
            rf_tdest <= refill_queue[0].dest;
        end else begin
            rf_tvalid <= 1'b0;
        end
        sq_line_valid <= line_pending;
    end

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    bit     monitor_on = 1'b0;
    int     output_ring = -1;
    longint quiet_from = -1;
    longint quiet_until = -1;
    int     fewest_pairs = 1 << 30;
    int     longest_latency = 0;
    int     timing_failures = 0;
    int     value_failures = 0;
    bit     unknown_reported = 1'b0;

    function automatic void check_valid(input int slice_index);
        int ring = output_ring;
        int pair;
        logic [12:0] delay;
        logic [11:0] weight;
        logic [12:0] wanted_delay;
        logic [11:0] wanted_weight;
        bit          matched;

        if (ring < 0 || !ring_open[ring]) begin
            fail($sformatf("nb_valid[%0d] in cycle %0d outside any sample", slice_index, cycle));
            return;
        end
        pair = ring_count[ring][slice_index];
        ring_count[ring][slice_index]++;
        if (!ring_checked[ring]) begin
            return;
        end
        if (pair >= STREAMS) begin
            fail($sformatf("sample %0d slice %0d: more than %0d valid cycles", ring_sample[ring], slice_index, STREAMS));
            return;
        end
        if (cycle != ring_strobe[ring] + OUTPUT_DELAY + longint'(pair)) begin
            timing_failures++;
            if (timing_failures <= 5) begin
                fail($sformatf("sample %0d slice %0d pair %0d valid in cycle %0d, %0d after its strobe; %0d expected",
                               ring_sample[ring], slice_index, pair, cycle, cycle - ring_strobe[ring], OUTPUT_DELAY + longint'(pair)));
            end
        end
        if (int'(cycle - ring_strobe[ring] - GRANT_DELAY) - pair > longest_latency) begin
            longest_latency = int'(cycle - ring_strobe[ring] - GRANT_DELAY) - pair;
        end
        if (slice_index == trace_slice && pair == trace_pair) begin
            $write("trace sample %0d slice %0d pair %0d:", ring_sample[ring], slice_index, pair);
            for (int word = 0; word < WORDS; word++) begin
                $write(" %0d/%0d w%0d/%0d", nb_delay[(slice_index * WORDS + word) * 13 +: 13], expect_delay[ring][slice_index][pair][word],
                       nb_weight[(slice_index * WORDS + word) * 12 +: 12], expect_weight[ring][slice_index][pair][word]);
            end
            $display("");
        end
        for (int word = 0; word < WORDS; word++) begin
            delay = nb_delay[(slice_index * WORDS + word) * 13 +: 13];
            weight = nb_weight[(slice_index * WORDS + word) * 12 +: 12];
            wanted_delay = expect_delay[ring][slice_index][pair][word];
            wanted_weight = expect_weight[ring][slice_index][pair][word];
            if (delay !== wanted_delay) begin
                value_failures++;
                if (value_failures <= failure_limit / 2) begin
                    fail($sformatf("sample %0d slice %0d pair %0d word %0d: delay %0d, expected %0d",
                                   ring_sample[ring], slice_index, pair, word, delay, wanted_delay));
                end
            end

            // The scale may be before or after an FNUM or DEPTH_STEP write that meets the
            // sample, and the table read before or after a WINDOW write that meets it
            matched = 1'b0;
            for (int scale_candidate = 0; scale_candidate < 2; scale_candidate++) begin
                for (int window_candidate = 0; window_candidate < 2; window_candidate++) begin
                    if (weight === window_weight(int'(expect_index[ring][slice_index][pair][word][scale_candidate]), window_candidate)) begin
                        matched = 1'b1;
                    end
                end
            end
            if (ring_weights[ring] && !matched) begin
                value_failures++;
                if (value_failures <= failure_limit / 2) begin
                    fail($sformatf("sample %0d slice %0d pair %0d word %0d: weight %0d, expected %0d",
                                   ring_sample[ring], slice_index, pair, word, weight, wanted_weight));
                end
            end
        end
    endfunction

    always @(negedge core_clk) begin
        refill_fire = (rf_tvalid === 1'b1) && (rf_tready === 1'b1);
        line_fire = (sq_line_valid === 1'b1) && (sq_line_ready === 1'b1);
        if (rf_tvalid === 1'b1 && rf_tready !== 1'b1 && refill_queue.size() > 0 && refill_queue[0].group == GROUP_INTERLEAVED) begin
            interleaved_stalls++;
            if (trace_refill) begin
                $display("refill stall cycle %0d head %03h", cycle, refill_queue[0].dest);
            end
        end

        if (monitor_on) begin
            // Sample whose pairs are due now
            for (int ring = 0; ring < RING; ring++) begin
                if (ring_open[ring] && cycle == ring_strobe[ring] + OUTPUT_DELAY) begin
                    output_ring = ring;
                end
            end

            if ($isunknown(nb_valid) && core_rst_n === 1'b1 && cycle > quiet_until) begin
                if (!unknown_reported) begin
                    fail($sformatf("nb_valid unknown in cycle %0d", cycle));
                end
                unknown_reported = 1'b1;
            end else if (quiet_from >= 0 && cycle >= quiet_from && (quiet_until < 0 || cycle <= quiet_until)) begin
                if (nb_valid !== 8'h00) begin
                    fail($sformatf("nb_valid %02h in cycle %0d during a core reset", nb_valid, cycle));
                end
            end else if (core_rst_n === 1'b1) begin
                for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
                    if (nb_valid[slice_index] === 1'b1) begin
                        check_valid(slice_index);
                        check_tracked(slice_index);
                        check_exact(slice_index);
                    end
                end
            end

            // Completed samples
            for (int ring = 0; ring < RING; ring++) begin
                if (ring_open[ring] && cycle == ring_strobe[ring] + OUTPUT_DELAY + SAMPLE_TAIL) begin
                    ring_open[ring] = 1'b0;
                    if (ring_checked[ring]) begin
                        for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
                            if (ring_count[ring][slice_index] != STREAMS) begin
                                fail($sformatf("sample %0d slice %0d: %0d valid cycles, %0d expected", ring_sample[ring],
                                               slice_index, ring_count[ring][slice_index], STREAMS));
                            end
                            if (ring_sample[ring] >= steady_start && ring_count[ring][slice_index] * WORDS < fewest_pairs) begin
                                fewest_pairs = ring_count[ring][slice_index] * WORDS;
                            end
                        end
                    end
                end
            end

            // Line ready from the transfer to the strobe that applies it
            if (line_applied_cycle >= 0 && cycle > line_transfer_cycle && cycle <= line_applied_cycle && sq_line_ready === 1'b1) begin
                fail($sformatf("sq_line_ready high in cycle %0d, before the strobe in cycle %0d applies the line start",
                               cycle, line_applied_cycle));
            end
            if (line_applied_cycle >= 0 && cycle == line_applied_cycle + 4 && sq_line_ready !== 1'b1 && core_rst_n === 1'b1) begin
                fail($sformatf("sq_line_ready low 4 cycles after the strobe in cycle %0d", line_applied_cycle));
            end
        end

        path_step();
    end

    // ------------------------------------------------------------------------
    // Refill path timing: prediction and checks
    // ------------------------------------------------------------------------

    int track_pairs [SHADOWS];

    // Cycles -1 to 4 of any visit of the stream
    function automatic bit path_busy(input int stream, input longint at);
        for (int ring = 0; ring < RING; ring++) begin
            if (at >= path_strobe[ring] + BUSY_FIRST + longint'(stream) && at <= path_strobe[ring] + BUSY_LAST + longint'(stream)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // No refill word in the first cycle of a sample or in the grant of a visit that reads
    function automatic bit path_bank_free(input int slice_index, input int lane, input longint at);
        longint visit;
        for (int ring = 0; ring < RING; ring++) begin
            visit = at - path_strobe[ring] - GRANT_DELAY;
            if (at == path_strobe[ring] + START_CYCLE) begin
                return 1'b0;
            end
            if (visit >= 0 && visit < STREAMS && path_reads[ring][slice_index][lane][int'(visit)]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void path_return(input int lane_id, input int slice_index);
        path_return_cycle.push_back(cycle + CREDIT_CYCLES + longint'(slice_index));
        path_return_lane.push_back(lane_id);
        path_pop_ready[lane_id] = cycle + 2;
    endfunction

    // One cycle of the path, at the falling edge, where the port signals are stable
    function automatic void path_step();
        bit       ready;
        bit       seen [SLICES * 8];
        int       lane_id;
        int       slice_index;
        int       stream;
        int       slot;
        int       fill;
        int       done [$];
        path_beat beat;

        if (!path_on) begin
            return;
        end
        if (cycle > path_until) begin
            path_on = 1'b0;
            $display("refill path timing: %0d cycles, %0d beats, %0d cycles with the port's head held for a credit, %0d rf_tready misses",
                     path_cycles, path_beats, path_waits, path_failures);
            if (path_beats == 0) begin
                fail("refill path timing window saw no beat");
            end
            for (int track = 0; track < track_count; track++) begin
                if (track_pairs[track] == 0) begin
                    fail($sformatf("tracked stream %0d: no pair checked", track_stream[track]));
                end
            end
            if (track_count > 0) begin
                $display("tracked streams: %0d shadowed words, %0d pairs of tracked streams checked", track_words, track_pairs.sum());
            end
            track_count = 0;
            return;
        end
        path_cycles++;

        // Port ready
        ready = path_skid.size() < SKID_BEATS;
        if (rf_tready !== ready) begin
            path_failures++;
            if (path_failures <= 5) begin
                lane_id = (path_skid.size() > 0) ? int'(path_skid[0].dest[9:7]) * 8 + int'(path_skid[0].dest[6:4]) : 0;
                fail($sformatf("rf_tready %b in cycle %0d, %b by the credit timing (skid buffer holding %0d, head %03h, its lane's credit %0d)",
                               rf_tready, cycle, ready, path_skid.size(), (path_skid.size() > 0) ? path_skid[0].dest : 10'd0,
                               path_credit[lane_id]));
            end
        end

        // Credits back at the scheduler
        for (int position = path_return_cycle.size() - 1; position >= 0; position--) begin
            if (path_return_cycle[position] <= cycle) begin
                path_credit[path_return_lane[position]]++;
                path_return_cycle.delete(position);
                path_return_lane.delete(position);
            end
        end

        // Heads of the landing buffers
        foreach (seen[lane]) begin
            seen[lane] = 1'b0;
        end
        for (int position = 0; position < path_landing.size(); position++) begin
            beat = path_landing[position];
            slice_index = int'(beat.dest[9:7]);
            lane_id = slice_index * 8 + int'(beat.dest[6:4]);
            stream = int'(beat.dest[3:0]);
            if (seen[lane_id]) begin
                continue;
            end
            seen[lane_id] = 1'b1;
            if (cycle < beat.ready || cycle < path_pop_ready[lane_id] || path_busy(stream, cycle)) begin
                continue;
            end
            // Only a shadowed stream's fill is known, so only its beats can be dropped here
            slot = STREAM_COUNT + beat.shadow;
            if (beat.written == 0 && beat.shadow >= 0) begin
                fill = (model_write_ptr[slot] - model_read_ptr[slot]) & 31;
                if (16 - fill < 2) begin
                    done.push_back(position);
                    path_return(lane_id, slice_index);
                    continue;
                end
            end
            if (!path_bank_free(slice_index, int'(beat.dest[6:4]), cycle)) begin
                continue;
            end
            if (beat.shadow >= 0) begin
                model_write_word(slot, (beat.written == 0) ? beat.data[63:0] : beat.data[127:64]);
                track_words++;
            end
            path_landing[position].written++;
            if (beat.written == 1) begin
                done.push_back(position);
                path_return(lane_id, slice_index);
            end
        end
        for (int position = done.size() - 1; position >= 0; position--) begin
            path_landing.delete(done[position]);
        end

        // Head of the skid buffer
        if (path_skid.size() > 0 && path_skid[0].ready <= cycle) begin
            beat = path_skid[0];
            slice_index = int'(beat.dest[9:7]);
            lane_id = slice_index * 8 + int'(beat.dest[6:4]);
            if (int'(beat.dest[6:4]) >= LANES) begin
                void'(path_skid.pop_front());
            end else if (path_credit[lane_id] > 0 && cycle - path_sent[slice_index] >= SLICE_SPACING) begin
                void'(path_skid.pop_front());
                path_credit[lane_id]--;
                path_sent[slice_index] = cycle;
                beat.ready = cycle + LANDING_CYCLES + longint'(slice_index);
                path_landing.push_back(beat);
            end else if (path_credit[lane_id] == 0) begin
                path_waits++;
            end
        end

        // Transfer at the end of this cycle
        if (rf_tvalid === 1'b1 && rf_tready === 1'b1 && refill_queue.size() > 0) begin
            beat.dest = refill_queue[0].dest;
            beat.data = refill_queue[0].data;
            beat.ready = cycle + 1;
            beat.written = 0;
            beat.shadow = track_of(refill_queue[0].dest, current_sample);
            path_skid.push_back(beat);
            path_beats++;
        end

        // Visits of tracked streams, in the cycle before their grant
        for (int track = 0; track < track_count; track++) begin
            stream = track_stream[track] % STREAMS;
            for (int ring = 0; ring < RING; ring++) begin
                if (path_sample_of[ring] >= track_first[track] && path_sample_of[ring] <= track_last[track] &&
                    cycle == path_strobe[ring] + GRANT_DELAY - 1 + longint'(stream) && !track_known[ring][track]) begin
                    model_visit(STREAM_COUNT + track, path_line_start[ring], path_tag[ring]);
                    track_delay[ring][track] = model_delay[STREAM_COUNT + track];
                    track_steer[ring][track] = model_steer[STREAM_COUNT + track];
                    track_known[ring][track] = 1'b1;
                end
            end
        end
    endfunction

    // Pairs of a tracked window: tracked streams from their shadows, and in a
    // sample that the case leaves unchecked, every other word from the model
    function automatic void check_tracked(input int slice_index);
        int          ring = output_ring;
        int          pair;
        int          sample;
        int          index;
        int          track;
        int          word;
        bit          covered = 1'b0;
        logic [12:0] delay;
        logic [12:0] wanted;
        logic [11:0] weight;
        bit          matched;

        if (ring < 0 || !ring_open[ring] || track_count == 0) begin
            return;
        end
        pair = ring_count[ring][slice_index] - 1;
        sample = ring_sample[ring];
        if (pair < 0 || pair >= STREAMS) begin
            return;
        end
        for (int candidate = 0; candidate < track_count; candidate++) begin
            covered |= sample >= track_first[candidate] && sample <= track_last[candidate];
        end
        if (!covered) begin
            return;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            index = (slice_index * LANES + lane) * STREAMS + pair;
            track = -1;
            for (int candidate = 0; candidate < track_count; candidate++) begin
                if (track_stream[candidate] == index && sample >= track_first[candidate] && sample <= track_last[candidate]) begin
                    track = candidate;
                end
            end
            if (track < 0 && ring_checked[ring]) begin
                continue;
            end
            if (track >= 0) begin
                track_pairs[track]++;
                if (!track_known[ring][track]) begin
                    fail($sformatf("sample %0d slice %0d pair %0d: tracked stream not visited", sample, slice_index, pair));
                    continue;
                end
            end
            for (int side = 0; side < 2; side++) begin
                word = 2 * lane + side;
                delay = nb_delay[(slice_index * WORDS + word) * 13 +: 13];
                if (track >= 0) begin
                    wanted = track_delay[ring][track] + ((side != 0) ? track_steer[ring][track] : 13'd0);
                end else begin
                    wanted = expect_delay[ring][slice_index][pair][word];
                end
                if (delay !== wanted) begin
                    fail($sformatf("sample %0d slice %0d pair %0d word %0d: delay %0d, expected %0d%s", sample, slice_index, pair,
                                   word, delay, wanted, (track >= 0) ? " from the observed refill timing" : ""));
                end
                if (ring_checked[ring]) begin
                    continue;
                end
                weight = nb_weight[(slice_index * WORDS + word) * 12 +: 12];
                matched = 1'b0;
                for (int scale_candidate = 0; scale_candidate < 2; scale_candidate++) begin
                    for (int window_candidate = 0; window_candidate < 2; window_candidate++) begin
                        if (weight === window_weight(int'(expect_index[ring][slice_index][pair][word][scale_candidate]), window_candidate)) begin
                            matched = 1'b1;
                        end
                    end
                end
                if (!matched) begin
                    fail($sformatf("sample %0d slice %0d pair %0d word %0d: weight %0d, expected %0d", sample, slice_index, pair,
                                   word, weight, expect_weight[ring][slice_index][pair][word]));
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    int     core_falls = 0;
    longint core_fall_apb_edge = -1;
    longint core_rise_apb_edge = -1;
    longint apb_fall_edge = -1;
    longint apb_allowed_edge = 0;
    longint core_allowed_edge = 0;
    int     first_cycle_accesses = 0;

    real    core_reset_length;
    real    apb_reset_length;

    // Port checks after the core reset pin falls
    task automatic watch_core_fall();
        longint edges = 0;
        while (core_rst_n === 1'b0) begin
            @(posedge core_clk or posedge core_rst_n);
            if (core_rst_n !== 1'b0) begin
                break;
            end
            edges++;
            @(negedge core_clk);
            if (core_rst_n !== 1'b0) begin
                break;
            end
            if (edges >= CORE_PORTS_LOW_EDGE && (rf_tready !== 1'b0 || sq_line_ready !== 1'b0)) begin
                fail($sformatf("rf_tready %b, sq_line_ready %b %0d edges into a core reset", rf_tready, sq_line_ready, edges));
            end
            if (edges == CORE_VALID_LOW_EDGE) begin
                quiet_from = cycle;
                quiet_until = -1;
            end
        end
    endtask

    // Port checks after the core reset pin rises
    task automatic watch_core_rise();
        core_rise_apb_edge = apb_edges;
        core_allowed_edge = apb_edges + CORE_APB_EDGE;
        for (int edge_count = 1; edge_count <= CORE_READY_EDGE; edge_count++) begin
            @(posedge core_clk);
            @(negedge core_clk);
            if (edge_count < CORE_READY_EDGE && (rf_tready !== 1'b0 || sq_line_ready !== 1'b0)) begin
                fail($sformatf("rf_tready %b, sq_line_ready %b after edge %0d of the core reset's end, before edge %0d",
                               rf_tready, sq_line_ready, edge_count, CORE_READY_EDGE));
            end
            if (edge_count == CORE_READY_EDGE) begin
                if (rf_tready !== 1'b1 || sq_line_ready !== 1'b1) begin
                    fail($sformatf("rf_tready %b, sq_line_ready %b after edge %0d of the core reset's end",
                                   rf_tready, sq_line_ready, CORE_READY_EDGE));
                end
                if (rf_tvalid === 1'b1 || sq_line_valid === 1'b1) begin
                    first_cycle_accesses++;
                end
                quiet_until = cycle;
            end
        end
    endtask

    task automatic watch_apb_fall();
        longint start = apb_edges;
        while (apb_presetn === 1'b0) begin
            @(negedge apb_pclk);
            if (apb_presetn !== 1'b0) begin
                break;
            end
            if (apb_edges - start >= APB_OUTPUTS_LOW_EDGE && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
                fail($sformatf("APB outputs %b %b %08h %0d edges into an APB reset", apb_pready, apb_pslverr, apb_prdata,
                               apb_edges - start));
            end
        end
    endtask

    // Both pins at once; each is released after its own minimum length
    task automatic pulse_resets(input int kind, input real core_length);
        bit core = (kind & RESET_CORE) != 0;
        bit apb = (kind & RESET_APB) != 0;
        if (core) begin
            core_rst_n = 1'b0;
            config_reset();
            core_falls++;
            core_fall_apb_edge = apb_edges;
            refill_queue.delete();
            line_pending = 1'b0;
            line_applied_cycle = -1;
            fork
                watch_core_fall();
            join_none
        end
        if (apb) begin
            apb_presetn = 1'b0;
            apb_fall_edge = apb_edges;
            fork
                watch_apb_fall();
            join_none
        end
        if (apb) begin
            fork
                begin
                    #(apb_reset_length * 1ns);
                    apb_presetn = 1'b1;
                    apb_allowed_edge = apb_edges + APB_ACCESS_EDGE;
                end
            join_none
        end
        if (core) begin
            #(core_length * 1ns);
            core_rst_n = 1'b1;
            fork
                watch_core_rise();
            join_none
        end else begin
            #(apb_reset_length * 1ns);
        end
    endtask

    // Resets of the case file, 8 cycles after the strobe of their sample
    initial begin
        forever begin
            wait (reset_requests.size() > 0);
            begin
                automatic int argument = reset_requests.pop_front();
                automatic real length = core_reset_length;
                if (((argument >> 8) & 15) == 15) begin
                    length = LONG_RESET_CYCLES * core_period;
                end
                repeat (8) @(posedge core_clk);
                #(0.3 * core_period * 1ns);
                pulse_resets(argument & 3, length);
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] mask;
        bit          expect_error;
        bit          checked;
        bit          in_reset;
        int          deadline;
        real         reset_delay;
        int          reset_edges;
        int          reset_kind;
        int          id;
    } apb_request;

    apb_request apb_queue [$];
    int         request_count = 0;
    bit         apb_done      [REQUEST_LIMIT];
    bit         apb_aborted   [REQUEST_LIMIT];
    bit         apb_error     [REQUEST_LIMIT];
    logic [31:0] apb_data     [REQUEST_LIMIT];
    longint     apb_setup_edge [REQUEST_LIMIT];
    longint     apb_end_edge  [REQUEST_LIMIT];
    bit         apb_active = 1'b0;
    bit         apb_started [REQUEST_LIMIT];
    int         last_id;
    int         outcomes [2];
    int         apb_file_accesses = 0;
    int         apb_longest = 0;

    function automatic int queue_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input real reset_delay, input int reset_kind, input bit in_reset,
                                        input int reset_edges = -1);
        apb_request request;
        request.write = write;
        request.address = address;
        request.data = data;
        request.expected = '0;
        request.mask = '0;
        request.expect_error = 1'b0;
        request.checked = 1'b0;
        request.in_reset = in_reset;
        request.deadline = 1 << 30;
        request.reset_delay = reset_delay;
        request.reset_edges = reset_edges;
        request.reset_kind = reset_kind;
        request.id = request_count % REQUEST_LIMIT;
        apb_done[request.id] = 1'b0;
        apb_started[request.id] = 1'b0;
        request_count++;
        apb_queue.push_back(request);
        return request.id;
    endfunction

    function automatic void queue_file_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                              input logic [31:0] expected, input logic [31:0] mask, input bit expect_error,
                                              input int deadline);
        int id = queue_access(write, address, data, -1.0, 0, 1'b0);
        apb_queue[apb_queue.size() - 1].expected = expected;
        apb_queue[apb_queue.size() - 1].mask = mask;
        apb_queue[apb_queue.size() - 1].expect_error = expect_error;
        apb_queue[apb_queue.size() - 1].checked = 1'b1;
        apb_queue[apb_queue.size() - 1].deadline = deadline;
        apb_file_accesses++;
        if (write && !expect_error) begin
            config_write(LISTED, address, data);
        end
    endfunction

    function automatic bit apb_may_start(input apb_request request);
        if (apb_presetn !== 1'b1 || apb_edges + 1 < apb_allowed_edge) begin
            return 1'b0;
        end
        if (request.in_reset) begin
            return 1'b1;
        end
        return core_rst_n === 1'b1 && apb_edges + 1 >= core_allowed_edge;
    endfunction

    task automatic apb_transfer(input apb_request request);
        int waits = 0;
        bit aborted = 1'b0;
        longint setup = apb_edges + 1;
        int id = request.id;

        apb_setup_edge[id] = setup;
        apb_started[id] = 1'b1;
        if (request.write) begin
            config_write(0, request.address, request.data);
        end
        if (request.reset_delay >= 0.0) begin
            fork
                begin
                    #(request.reset_delay * 1ns);
                    pulse_resets(request.reset_kind, core_reset_length);
                end
            join_none
        end

        // A core reset in a given core cycle falls 0.3 periods after its edge, as the
        // case's resets do. At either clock ratio this never meets an apb_pclk edge,
        // where the simulator would choose the order of the two events.
        if (request.reset_edges >= 0) begin
            fork
                begin
                    repeat (request.reset_edges + 1) @(posedge core_clk);
                    #(0.3 * core_period * 1ns);
                    pulse_resets(request.reset_kind, core_reset_length);
                end
            join_none
        end

        // Inputs change just after the edge, as from a register
        #(HOLD_TIME);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.data;
        @(posedge apb_pclk);
        #(HOLD_TIME);
        apb_penable = 1'b1;
        forever begin
            @(negedge apb_pclk);
            if (apb_presetn !== 1'b1) begin
                aborted = 1'b1;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                break;
            end
            if (apb_pready === 1'b1) begin
                apb_data[id] = apb_prdata;
                apb_error[id] = apb_pslverr;
                break;
            end
            waits++;
            if (waits > 200) begin
                fail($sformatf("APB access to %03h hangs", request.address));
                aborted = 1'b1;
                break;
            end
            @(posedge apb_pclk);
        end
        if (aborted) begin
            apb_end_edge[id] = apb_edges;
        end else begin
            @(posedge apb_pclk);
            apb_end_edge[id] = apb_edges + 1;
            #(HOLD_TIME);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
        apb_aborted[id] = aborted;
        if (request.write && !aborted) begin
            config_settle(!apb_error[id]);
        end
        if (!aborted && waits > apb_longest && core_rst_n === 1'b1 && request.reset_delay < 0.0 && request.reset_edges < 0) begin
            apb_longest = waits;
        end

        if (request.checked) begin
            if (aborted) begin
                fail($sformatf("APB access to %03h abandoned", request.address));
            end else if (apb_error[id] !== request.expect_error) begin
                fail($sformatf("APB %s of %03h ended with pslverr %b", request.write ? "write" : "read", request.address,
                               apb_error[id]));
            end else if (!request.write && !request.expect_error && ((apb_data[id] ^ request.expected) & request.mask) != 0) begin
                fail($sformatf("APB read of %03h gave %08h, expected %08h under mask %08h", request.address, apb_data[id],
                               request.expected, request.mask));
            end
            if (current_sample > request.deadline) begin
                fail($sformatf("APB access to %03h ended in sample %0d, after its deadline %0d", request.address,
                               current_sample, request.deadline));
            end
        end
        apb_done[id] = 1'b1;
    endtask

    initial begin
        forever begin
            @(posedge apb_pclk);
            if (apb_queue.size() > 0 && apb_may_start(apb_queue[0])) begin
                automatic apb_request request = apb_queue.pop_front();
                apb_active = 1'b1;
                apb_transfer(request);
                apb_active = 1'b0;
            end
        end
    end

    // One access from a directed sequence, waiting for its end
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                          output bit error, output bit aborted, input real reset_delay = -1.0, input int reset_kind = 0,
                          input bit in_reset = 1'b0, input int reset_edges = -1);
        int id = queue_access(write, address, data, reset_delay, reset_kind, in_reset, reset_edges);
        wait (apb_done[id]);
        read_data = apb_data[id];
        error = apb_error[id];
        aborted = apb_aborted[id];
        last_id = id;
    endtask

    task automatic expect_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] expected, input string what);
        logic [31:0] read_data;
        bit error;
        bit aborted;
        access(write, address, data, read_data, error, aborted);
        if (aborted || error) begin
            fail($sformatf("%s: APB %s of %03h ended with pslverr %b, abandoned %b", what, write ? "write" : "read", address,
                           error, aborted));
        end else if (!write && read_data !== expected) begin
            fail($sformatf("%s: APB read of %03h gave %08h, expected %08h", what, address, read_data, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Directed sequences
    // ------------------------------------------------------------------------

    // APB reset in each cycle of a read and of a write, then the first access after it
    task automatic apb_reset_sweep();
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int length;
        logic [31:0] fnum = 32'(config_fnum[0]);

        access(1'b0, REG_ID, '0, read_data, error, aborted);
        length = int'(apb_end_edge[last_id] - apb_setup_edge[last_id]);
        for (int reset_cycle = 0; reset_cycle <= length; reset_cycle++) begin
            for (int write = 0; write < 2; write++) begin
                access(write[0], REG_FNUM, fnum, read_data, error, aborted, (reset_cycle + 0.37) * APB_PERIOD, RESET_APB);
                if (!aborted && apb_end_edge[last_id] > apb_fall_edge + APB_OUTPUTS_LOW_EDGE && apb_fall_edge >= apb_setup_edge[last_id]) begin
                    fail($sformatf("APB access ended %0d edges after an APB reset fell", apb_end_edge[last_id] - apb_fall_edge));
                end
                if (!aborted && write == 0 && !error && read_data !== fnum) begin
                    fail($sformatf("APB read cut by an APB reset gave %08h, expected %08h", read_data, fnum));
                end
                wait (apb_presetn === 1'b1);
                expect_access(1'b0, REG_ID, '0, ID_VALUE, "first access after an APB reset");
                if (apb_setup_edge[last_id] != apb_allowed_edge) begin
                    fail($sformatf("first access after an APB reset began at edge %0d, not %0d",
                                   apb_setup_edge[last_id] - (apb_allowed_edge - APB_ACCESS_EDGE), APB_ACCESS_EDGE));
                end
                expect_access(1'b0, REG_FNUM, '0, fnum, "register kept through an APB reset");
            end
        end
        $display("APB reset sweep: %0d cycles of a %0d-edge access, read and write", length + 1, length);
    endtask

    // STATUS clear against a lane drop, from well before the clear to after it
    task automatic status_sweep();
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int flip = 1 << 30;
        bit previous = 1'b0;
        int id;
        longint drop_cycle;
        refill_beat beat;

        beat.dest = {3'd1, 3'd7, 4'd2};
        beat.data = '0;
        beat.sample = 1 << 20;
        beat.group = 0;
        beat.earliest = 0;
        beat.late_reported = 1'b0;

        // The case's accesses end later at a faster core clock, and a drop of the sweep
        // must not meet them
        wait (apb_queue.size() == 0 && !apb_active);
        for (int offset = -75; offset <= 105; offset += 15) begin
            if (offset < 0) begin
                refill_queue.push_back(beat);
                repeat (-offset) @(posedge core_clk);
            end
            id = queue_access(1'b1, REG_STATUS, 32'h2, -1.0, 0, 1'b0);
            wait (apb_started[id]);
            if (offset >= 0) begin
                repeat (offset) @(posedge core_clk);
                refill_queue.push_back(beat);
            end
            drop_cycle = cycle;
            wait (apb_done[id]);
            repeat (70) @(posedge core_clk);
            access(1'b0, REG_STATUS, '0, read_data, error, aborted);
            if (error || aborted) begin
                fail("STATUS read failed in the clear sweep");
            end
            if (previous && !read_data[1]) begin
                fail($sformatf("DROP_LANE lost: a drop %0d cycles after the clear began was cleared", offset));
            end
            if (offset == -75 && read_data[1]) begin
                fail("DROP_LANE set 75 cycles before a clear was not cleared");
            end
            if (offset == 105 && !read_data[1]) begin
                fail("DROP_LANE set after a clear ended was lost");
            end
            if (read_data[1] && flip == 1 << 30) begin
                flip = offset;
            end
            previous = read_data[1];
        end
        expect_access(1'b1, REG_STATUS, 32'h2, '0, "STATUS clear");
        expect_access(1'b0, REG_STATUS, '0, 32'h0, "STATUS after the sweep");
        $display("STATUS clear sweep: a drop from %0d cycles after the clear's setup phase stays set", flip);
    endtask

    // The aligned core resets sweep the core cycles of an APB access from the
    // start of its setup phase. They must reach every core cycle of the longest
    // uncut access at this clock ratio, for a read and for a write.
    bit     sweep_covered [2][256];
    int     sweep_transfer = 0;
    longint sweep_margin = 1 << 30;

    task automatic report_sweep();
        int reached [2];
        if (sweep_transfer == 0) begin
            return;
        end
        for (int write = 0; write < 2; write++) begin
            reached[write] = 0;
            while (reached[write] < 256 && sweep_covered[write][reached[write]]) begin
                reached[write]++;
            end
            if (reached[write] < sweep_transfer) begin
                fail($sformatf("core reset sweep of %0s reached %0d core cycles of a %0d-cycle access",
                               (write != 0) ? "writes" : "reads", reached[write], sweep_transfer));
            end
        end
        $display("core reset sweep: %0d core cycles of reads and %0d of writes against a %0d-cycle access, setup done %0d cycles early at least",
                 reached[0], reached[1], sweep_transfer, sweep_margin);
    endtask

    // Core reset in a given core cycle of an APB access
    task automatic aligned_reset(input int sample, input int argument);
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int offset = (argument >> 12) & 255;
        bit write = argument[4];
        logic [31:0] fnum = 32'h30 + 32'((2 * offset + int'(write)) & 127);
        longint target = first_strobe + longint'(sample) * SAMPLE_SPAN + 6;
        longint start;
        int id;
        int falls;
        int transfer;

        if (((argument >> 8) & 15) == 15) begin
            long_core_reset(sample);
            return;
        end

        // The read of FNUM leaves its value in the bridge, which the cut read of ID must not return
        expect_access(1'b1, REG_FNUM, fnum, '0, "setup before a core reset");
        expect_access(1'b0, REG_FNUM, '0, fnum, "setup before a core reset");
        transfer = int'($ceil(real'(apb_end_edge[last_id] - apb_setup_edge[last_id]) * APB_PERIOD / core_period - 1.0e-6));
        sweep_transfer = (transfer > sweep_transfer) ? transfer : sweep_transfer;
        // The start cycle is held in a variable, since Verilator fails to compile a function
        // call inside a wait once it splits the generated code
        start = target - longint'(offset) - 1;
        if (cycle > start) begin
            fail("aligned core reset: setup accesses too slow");
        end
        sweep_margin = (start - cycle < sweep_margin) ? start - cycle : sweep_margin;
        wait (cycle >= start);
        falls = core_falls;
        access(write, write ? REG_FNUM : REG_ID, ~fnum, read_data, error, aborted, -1.0, RESET_CORE, 1'b1, offset);
        id = last_id;
        sweep_covered[write][offset] = 1'b1;
        wait (core_falls > falls);
        if (aborted) begin
            fail("APB access abandoned at a core reset");
        end else if (!write && !error && read_data !== ID_VALUE) begin
            fail($sformatf("read cut by a core reset in its core cycle %0d ended normally with %08h, expected %08h or pslverr",
                           offset, read_data, ID_VALUE));
        end
        if (!aborted && apb_setup_edge[id] <= core_fall_apb_edge && apb_end_edge[id] > core_fall_apb_edge + CORE_APB_EDGE) begin
            fail($sformatf("APB access ended %0d edges after a core reset fell", apb_end_edge[id] - core_fall_apb_edge));
        end
        wait (core_rst_n === 1'b1);
        expect_access(1'b0, REG_ID, '0, ID_VALUE, "first access after a core reset");
        if (apb_setup_edge[last_id] != core_rise_apb_edge + CORE_APB_EDGE) begin
            fail($sformatf("first access after a core reset began at edge %0d, not %0d",
                           apb_setup_edge[last_id] - core_rise_apb_edge, CORE_APB_EDGE));
        end
        expect_access(1'b0, REG_FNUM, '0, 32'h0, "FNUM after a core reset");
        outcomes[error]++;
    endtask

    // A longer core reset with accesses inside it
    task automatic long_core_reset(input int sample);
        logic [31:0] read_data;
        bit error;
        bit aborted;
        wait (core_rst_n === 1'b0);
        repeat (6) @(posedge apb_pclk);
        access(1'b1, REG_FNUM, 32'h77, read_data, error, aborted, -1, 0, 1'b1);
        if (!error || aborted) begin
            fail("write during a core reset did not end with pslverr");
        end
        access(1'b0, REG_ID, '0, read_data, error, aborted, -1, 0, 1'b1);
        if (!error || aborted) begin
            fail("read during a core reset did not end with pslverr");
        end
        if (core_rst_n !== 1'b0) begin
            fail("long core reset ended before its accesses");
        end
        wait (core_rst_n === 1'b1);
        expect_access(1'b0, REG_FNUM, '0, 32'h0, "write during a core reset had an effect");
    endtask

    // Figures of the sustained workload
    task automatic print_figures();
        $display("FIGURE pairs_per_sample %0d", fewest_pairs);
        $display("FIGURE read_latency_cycles %0d", longest_latency);
        $display("workload: %0d beats over %0d samples from the first line start, %0.1f a sample",
                 steady_beats, current_sample - steady_start, real'(steady_beats) / real'(current_sample - steady_start));
    endtask

    initial begin
        forever begin
            wait (directed_actions.size() > 0);
            directed_busy = 1'b1;
            begin
                automatic int action = directed_actions.pop_front();
                automatic int sample = directed_samples.pop_front();
                automatic refill_beat beat;
                case (action & 255)
                    ACTION_APB_RESET_SWEEP: apb_reset_sweep();
                    ACTION_STATUS_SWEEP: status_sweep();
                    ACTION_FIGURES: print_figures();
                    ACTION_ALIGNED_RESET: aligned_reset(sample, action >> 8);
                    ACTION_DROP_LANE: begin
                        beat.dest = {3'd1, 3'd7, 4'd2};
                        beat.data = '0;
                        beat.sample = sample;
                        beat.group = 0;
                        beat.earliest = 0;
                        beat.late_reported = 1'b0;
                        refill_queue.push_back(beat);
                    end
                    default: fail($sformatf("unknown action %0d", action));
                endcase
            end
            directed_busy = directed_actions.size() > 0;
        end
    end

    // ------------------------------------------------------------------------
    // Port rate figures
    // ------------------------------------------------------------------------

    task automatic report_port_rate();
        longint interval;
        if (group_count[GROUP_INTERLEAVED] > 0) begin
            $display("port rate, interleaved lanes: %0d beats in %0d cycles, %0d stall cycles", group_count[GROUP_INTERLEAVED],
                     group_last[GROUP_INTERLEAVED] - group_first[GROUP_INTERLEAVED] + 1, interleaved_stalls);
            if (interleaved_stalls != 0) begin
                fail($sformatf("interleaved beats stalled %0d cycles at the port", interleaved_stalls));
            end
        end
        if (group_count[GROUP_BURST] > 0) begin
            $write("port rate, burst to one lane, accepted at cycles:");
            for (int position = 0; position < group_count[GROUP_BURST]; position++) begin
                $write(" %0d", group_accepts[GROUP_BURST][position] - group_first[GROUP_BURST]);
            end
            $display("");
            if (group_last[GROUP_BURST] - group_first[GROUP_BURST] > longint'(group_count[GROUP_BURST]) / 2 * SAMPLE_SPAN) begin
                fail($sformatf("burst of %0d beats to one lane took %0d cycles, over two beats a sample period",
                               group_count[GROUP_BURST], group_last[GROUP_BURST] - group_first[GROUP_BURST]));
            end
        end
        if (group_count[GROUP_SPACING] > 0) begin
            $write("port rate, beats to one slice, intervals:");
            for (int position = 1; position < group_count[GROUP_SPACING]; position++) begin
                interval = group_accepts[GROUP_SPACING][position] - group_accepts[GROUP_SPACING][position - 1];
                $write(" %0d", interval);
                if (position >= 4 && interval != 7) begin
                    fail($sformatf("beats to one slice accepted %0d cycles apart, 7 expected", interval));
                end
            end
            $display("");
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        longint limit;

        core_rst_n = 1'b0;
        apb_presetn = 1'b0;
        line_pending = 1'b0;
        for (int group = 0; group < 4; group++) begin
            group_count[group] = 0;
        end
        for (int ring = 0; ring < RING; ring++) begin
            ring_open[ring] = 1'b0;
        end
        outcomes[0] = 0;
        outcomes[1] = 0;
        model_reset();
        config_reset(0, LISTED);
        load_case();
        #(0.01ns);
        derive_deadlines();
        core_reset_length = (5.0 * APB_PERIOD > 32.0 * core_period) ? 5.0 * APB_PERIOD : 32.0 * core_period;
        apb_reset_length = 4.0 * APB_PERIOD;
        $display("run %s: %0d samples, core period %0.3f ns, seed %0d", test_name, total_samples, core_period, seed);

        // Both resets at their minimum length, from whatever state the simulator gives
        fork
            begin
                #(apb_reset_length * 1ns);
                apb_presetn = 1'b1;
                apb_allowed_edge = apb_edges + APB_ACCESS_EDGE;
            end
        join_none
        #(core_reset_length * 1ns);
        core_rst_n = 1'b1;
        watch_core_rise();
        monitor_on = 1'b1;
        quiet_from = -1;
        first_strobe = cycle + 4;
        next_strobe = first_strobe;

        // Watchdog
        limit = (longint'(total_samples) + 80) * SAMPLE_SPAN;
        fork
            begin
                wait (cycle > first_strobe + limit);
                fail($sformatf("watchdog: run not finished after %0d cycles", limit));
                finish_run();
            end
        join_none

        wait (next_sample > total_samples + 2);
        wait (!directed_busy && directed_actions.size() == 0 && apb_queue.size() == 0 && !apb_active);
        repeat (2 * SAMPLE_CYCLES) @(posedge core_clk);
        report_port_rate();
        report_sweep();
        if (outcomes[0] + outcomes[1] > 0) begin
            $display("core reset in an APB access: %0d ended with pslverr, %0d normally", outcomes[1], outcomes[0]);
        end
        if (first_cycle_accesses > 0) begin
            $display("accesses in the first cycle after a core reset: %0d", first_cycle_accesses);
        end
        report_exact();
        $display("APB: %0d accesses from the case, longest %0d wait states", apb_file_accesses, apb_longest);
        finish_run();
    end

endmodule

// ============================================================================
// gifu_fdg_reset_tb.v
// Four-state check of the control outputs around reset
// ============================================================================

`timescale 1ns/1ps

module gifu_fdg_reset_tb;

    // Minimum reset lengths and the edges after each fall from which an
    // output must be known
    localparam real    CORE_HALF       = 0.5;
    localparam real    APB_HALF        = 5.0;
    localparam real    APB_PHASE       = 0.3;
    localparam real    RESET_FALL      = 20.2;
    localparam real    CORE_RESET_NS   = 50.0;
    localparam real    APB_RESET_NS    = 40.0;
    localparam integer READY_EDGE      = 4;
    localparam integer NORTH_EDGE      = 10;
    localparam integer APB_EDGE        = 2;
    localparam integer CORE_CYCLES     = 400;

    // Clocks
    reg core_clk = 1'b0;
    reg apb_pclk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(APB_PHASE);
        forever #(APB_HALF) apb_pclk = ~apb_pclk;
    end

    // Ports
    reg          core_rst_n = 1'b1;
    reg          apb_presetn = 1'b1;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    reg  [127:0] rf_tdata = 128'd0;
    reg  [9:0]   rf_tdest = 10'd0;
    reg          rf_tvalid = 1'b0;
    wire         rf_tready;
    reg          sq_sample = 1'b0;
    reg          sq_line_valid = 1'b0;
    wire         sq_line_ready;
    reg  [63:0]  sq_line_params = 64'd0;
    wire [7:0]   nb_valid;
    wire [34:0]  scan_out;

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
        .nb_delay       (),
        .nb_weight      (),
        .scan_en        (1'b0),
        .scan_in        (35'd0),
        .scan_out       (scan_out)
    );

    // Both resets from an unknown start, each at its minimum length
    reg core_fallen = 1'b0;
    reg apb_fallen = 1'b0;
    reg core_released = 1'b0;
    reg apb_released = 1'b0;

    initial begin
        #(RESET_FALL);
        core_rst_n  = 1'b0;
        apb_presetn = 1'b0;
        core_fallen = 1'b1;
        apb_fallen  = 1'b1;
        #(APB_RESET_NS);
        apb_presetn  = 1'b1;
        apb_released = 1'b1;
        #(CORE_RESET_NS - APB_RESET_NS);
        core_rst_n    = 1'b1;
        core_released = 1'b1;
    end

    // Edge counts from each fall
    integer core_edges = 0;
    integer apb_edges = 0;

    always @(posedge core_clk) begin
        if (core_fallen) begin
            core_edges <= core_edges + 1;
        end
    end

    always @(posedge apb_pclk) begin
        if (apb_fallen) begin
            apb_edges <= apb_edges + 1;
        end
    end

    // Unknown outputs, checked in the middle of each cycle
    integer unknowns = 0;
    integer checks = 0;

    task check_known(input [63:0] value, input integer width, input [8*16-1:0] name);
        begin
            checks = checks + 1;
            if (^(value & ((64'd1 << width) - 1)) === 1'bx) begin
                if (unknowns < 20) begin
                    $display("reset: %0s unknown at %0.1f ns: %h", name, $realtime, value & ((64'd1 << width) - 1));
                end
                unknowns = unknowns + 1;
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (core_edges >= READY_EDGE) begin
            check_known(rf_tready, 1, "rf_tready");
            check_known(sq_line_ready, 1, "sq_line_ready");
        end
        if (core_edges >= NORTH_EDGE) begin
            check_known(nb_valid, 8, "nb_valid");
        end
        if (core_released) begin
            check_known(scan_out[33:0], 34, "scan_out");
        end
    end

    always @(negedge apb_pclk) begin
        if (apb_edges >= APB_EDGE) begin
            check_known(apb_pready, 1, "apb_pready");
            check_known(apb_pslverr, 1, "apb_pslverr");
        end
        if (apb_released) begin
            check_known(scan_out[34], 1, "scan_out[34]");
        end
    end

    // Verdict
    initial begin
        wait (core_released);
        repeat (CORE_CYCLES) @(posedge core_clk);
        $display("reset: %0d checks, %0d unknown", checks, unknowns);
        if (unknowns != 0 || checks == 0) begin
            $error("reset: FAIL, control outputs unknown after reset");
        end else begin
            $display("reset: PASS, every control output known");
        end
        $finish;
    end

endmodule

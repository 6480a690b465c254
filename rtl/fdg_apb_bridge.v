// ============================================================================
// fdg_apb_bridge.v
// APB3 slave with a four-phase crossing to core
// ============================================================================

module fdg_apb_bridge (
    // APB side
    input  wire        apb_clk,
    input  wire        apb_rst_n,
    input  wire        core_reset_pin_n,
    input  wire        apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // core side
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         access_valid,
    output wire        access_write,
    output wire [11:0] access_address,
    output wire [31:0] access_write_data,
    input  wire [31:0] access_read_data,
    input  wire        access_error
);

    // ------------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------------

    reg        request;
    reg        response_ready;
    reg        response_error;
    reg [31:0] response_data;
    reg        hold_write;
    reg [11:0] hold_address;
    reg [31:0] hold_write_data;

    reg        acknowledge;
    reg [31:0] core_read_data;
    reg        core_error;

    wire acknowledge_apb;
    wire core_up_apb;

    fdg_sync u_acknowledge_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_apb)
    );

    // The core reset pin is synchronized here as well, so that the APB side
    // sees a core reset two edges after the pin falls and ends or refuses
    // its accesses while the core is held in reset.
    fdg_reset_sync u_core_reset_apb_sync (
        .clk       (apb_clk),
        .rst_pin_n (core_reset_pin_n),
        .rst_n     (core_up_apb)
    );

    // Access control
    // An access starts on psel alone, in its setup phase, so penable is not
    // needed.
    wire access_waiting = apb_psel & !response_ready & !request;
    wire refuse         = access_waiting & !core_up_apb;
    wire start          = access_waiting & core_up_apb & !acknowledge_apb;
    wire finish         = request & (acknowledge_apb | !core_up_apb);
    wire complete       = refuse | finish;
    wire failed         = !core_up_apb | core_error;

    // Handshake and response
    always @(posedge apb_clk) begin
        if (!apb_rst_n) begin
            request        <= 1'b0;
            response_ready <= 1'b0;
            response_error <= 1'b0;
            response_data  <= 32'd0;
        end else begin
            request        <= start | (request & !finish);
            response_ready <= complete;
            if (complete) begin
                response_error <= failed;
                response_data  <= failed ? 32'd0 : core_read_data;
            end
        end
    end

    // The outputs fall with the synchronized reset itself, one edge before
    // the response registers clear.
    assign apb_pready  = response_ready & apb_rst_n;
    assign apb_pslverr = response_error & apb_rst_n;
    assign apb_prdata  = response_data & {32{apb_rst_n}};

    // Held access
    always @(posedge apb_clk) begin
        if (!apb_rst_n) begin
            hold_write      <= 1'b0;
            hold_address    <= 12'd0;
            hold_write_data <= 32'd0;
        end else if (start) begin
            hold_write      <= apb_pwrite;
            hold_address    <= apb_paddr;
            hold_write_data <= apb_pwdata;
        end
    end

    assign access_write      = hold_write;
    assign access_address    = hold_address;
    assign access_write_data = hold_write_data;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    reg  reset_n;
    wire request_core;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    // The request synchronizer ignores the core reset. The acknowledge and
    // read data must stay held while the APB side may still sample them, and
    // they are cleared during a core reset only once the request has fallen.
    fdg_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_core)
    );

    // Access strobe
    always @(posedge core_clk) begin
        if (!reset_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= request_core & !acknowledge & !access_valid;
        end
    end

    // Acknowledge and read data
    always @(posedge core_clk) begin
        if (!request_core) begin
            acknowledge    <= 1'b0;
            core_read_data <= 32'd0;
            core_error     <= 1'b0;
        end else if (access_valid && reset_n) begin
            acknowledge    <= 1'b1;
            core_read_data <= hold_write ? 32'd0 : access_read_data;
            core_error     <= access_error;
        end
    end

endmodule

// ============================================================================
// fdg_apb_bridge.v
// APB3 slave with a four-phase crossing to core
// ============================================================================

module fdg_apb_bridge (
    // APB side
    input  wire        apb_clk,
    input  wire        apb_rst_n,
    input  wire        apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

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
    reg        hold_write;
    reg [11:0] hold_address;
    reg [31:0] hold_write_data;

    reg        acknowledge;
    reg        core_up;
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

    // Resets to up, so that an access in the first cycle after an APB reset
    // is not refused. A core that is really down never acknowledges it, and
    // the access ends with an error two cycles later.
    fdg_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_up_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (core_up),
        .q     (core_up_apb)
    );

    // Access control
    // An access starts on psel alone, in its setup phase, so penable is not
    // needed.
    wire access_waiting = apb_psel & !apb_pready & !request;
    wire refuse         = access_waiting & !core_up_apb;
    wire start          = access_waiting & core_up_apb & !acknowledge_apb;
    wire finish         = request & (acknowledge_apb | !core_up_apb);
    wire complete       = refuse | finish;
    wire failed         = !core_up_apb | core_error;

    // Handshake and response
    always @(posedge apb_clk) begin
        if (!apb_rst_n) begin
            request     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            request    <= start | (request & !finish);
            apb_pready <= complete;
            if (complete) begin
                apb_pslverr <= failed;
                apb_prdata  <= failed ? 32'd0 : core_read_data;
            end
        end
    end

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

    // Core up and access strobe
    // After a core reset the core side reports itself up only once the
    // request is low, so that a request left over from before the reset is
    // never served.
    always @(posedge core_clk) begin
        if (!reset_n) begin
            core_up      <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            core_up      <= core_up | !request_core;
            access_valid <= request_core & core_up & !acknowledge & !access_valid;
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

// ----------------------------------------------------------------------------
// corr_apb_bridge.sv  APB into the core clock by four-phase handshake
// ----------------------------------------------------------------------------

module corr_apb_bridge (
    input  logic        apb_pclk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        clk,
    input  logic        rst_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [11:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata,
    input  logic        access_error
);

    logic        request;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_wdata;
    logic        waiting;
    logic        acknowledge_apb;
    logic        engaged_apb;
    logic        transfer_open;
    logic        core_running;
    logic        accept;

    logic        core_active;
    logic        request_core;
    logic        armed;
    logic        busy;
    logic        engaged;
    logic        acknowledge;
    logic        start;
    logic [31:0] result_rdata;
    logic        result_error;

    // ------------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------------

    // The synchronizers reset to 1, so that after an APB reset no request is
    // raised until the core side is seen idle. An access abandoned by the
    // reset may still be running there, and its answer must not be taken for
    // the next transfer's.
    corr_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_apb)
    );

    corr_sync #(
        .RESET_VALUE (1'b1)
    ) u_engaged_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (engaged),
        .q     (engaged_apb)
    );

    corr_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (core_active),
        .q     (core_running)
    );

    assign transfer_open = apb_psel & ~(apb_penable & apb_pready);
    assign accept        = ~waiting & transfer_open & core_running & ~acknowledge_apb & ~engaged_apb;

    always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            request     <= 1'b0;
            waiting     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            apb_pready <= 1'b0;
            if (!waiting) begin
                if (transfer_open && !core_running) begin
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata  <= '0;
                end else if (accept) begin
                    request <= 1'b1;
                    waiting <= 1'b1;
                end
            end else if (!core_running) begin
                request     <= 1'b0;
                waiting     <= 1'b0;
                apb_pready  <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata  <= '0;
            end else if (acknowledge_apb) begin
                request     <= 1'b0;
                waiting     <= 1'b0;
                apb_pready  <= 1'b1;
                apb_pslverr <= result_error;
                apb_prdata  <= result_rdata;
            end
        end
    end

    // The access is held without reset, so that an APB reset cannot change
    // it while the core may still take it.
    always_ff @(posedge apb_pclk) begin
        if (accept) begin
            held_write   <= apb_pwrite;
            held_address <= apb_paddr;
            held_wdata   <= apb_pwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // Resets to 1, so that a request still high from before a core reset is
    // ignored until it has been seen low.
    corr_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    // engaged is high from the start of an access until its acknowledge
    // falls, and is a register of its own because it crosses to apb_pclk.
    assign start = armed & request_core & ~engaged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed          <= 1'b0;
            busy           <= 1'b0;
            engaged        <= 1'b0;
            acknowledge    <= 1'b0;
            access_valid   <= 1'b0;
            access_write   <= 1'b0;
            access_address <= '0;
            access_wdata   <= '0;
        end else begin
            access_valid <= 1'b0;
            if (!request_core) begin
                armed <= 1'b1;
            end

            if (start) begin
                busy           <= 1'b1;
                engaged        <= 1'b1;
                access_valid   <= 1'b1;
                access_write   <= held_write;
                access_address <= held_address;
                access_wdata   <= held_wdata;
            end

            if (busy && access_done) begin
                busy        <= 1'b0;
                acknowledge <= 1'b1;
            end else if (acknowledge && !request_core) begin
                acknowledge <= 1'b0;
                engaged     <= 1'b0;
            end
        end
    end

    // The result is held without reset, so that a core reset after the
    // acknowledge has crossed leaves the answer that the APB side takes.
    always_ff @(posedge clk) begin
        if (busy && access_done) begin
            result_rdata <= access_rdata;
            result_error <= access_error;
        end
    end

endmodule

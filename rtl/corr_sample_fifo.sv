// ----------------------------------------------------------------------------
// corr_sample_fifo.sv  Front-end sample FIFO into the core clock
// ----------------------------------------------------------------------------

module corr_sample_fifo (
    input  logic        scan_mode,

    input  logic        fe_clk,
    input  logic        fe_rst_n,
    input  logic        fe_valid,
    input  logic [15:0] fe_data,

    input  logic        clk,
    input  logic        rst_n,
    output logic        read_side_ready,
    input  logic        read_enable,
    output logic        sample_valid,
    output logic [15:0] sample_data,
    output logic        sample_lost
);

    localparam int DEPTH = 8;

    logic [DEPTH-1:0][15:0] memory;
    logic [DEPTH-1:0]       entry_clk;

    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_fe;
    logic       full;
    logic       drained;
    logic       draining;
    logic       write_enable;
    logic       lost_toggle;

    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic [3:0] read_gray;
    logic [3:0] write_gray_core;
    logic       empty;
    logic       pop;
    logic       lost_toggle_core;
    logic       lost_toggle_seen;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    assign full              = write_gray == {~read_gray_fe[3:2], read_gray_fe[1:0]};
    assign drained           = write_gray == read_gray_fe;
    assign write_enable      = fe_valid & ~full & ~draining;
    assign write_binary_next = write_binary + 4'd1;

    // A lost sample stops writing until the FIFO has drained, then flags the
    // gap. The core restarts its segment before any later sample arrives.
    always_ff @(posedge fe_clk or negedge fe_rst_n) begin
        if (!fe_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
            draining     <= 1'b0;
            lost_toggle  <= 1'b0;
        end else begin
            if (write_enable) begin
                write_binary <= write_binary_next;
                write_gray   <= write_binary_next ^ (write_binary_next >> 1);
            end
            if (fe_valid && full && !draining) begin
                draining <= 1'b1;
            end else if (draining && drained) begin
                draining    <= 1'b0;
                lost_toggle <= ~lost_toggle;
            end
        end
    end

    // Storage
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        corr_clock_gate u_gate (
            .clk       (fe_clk),
            .enable    (write_enable && write_binary[2:0] == entry),
            .scan_mode (scan_mode),
            .gclk      (entry_clk[entry])
        );

        logic [15:0] word;

        always_ff @(posedge entry_clk[entry] or negedge fe_rst_n) begin
            if (!fe_rst_n) begin
                word <= '0;
            end else begin
                word <= fe_data;
            end
        end

        assign memory[entry] = word;
    end

    // Read pointer into the front-end clock
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
        corr_sync u_sync (
            .clk   (fe_clk),
            .rst_n (fe_rst_n),
            .d     (read_gray[bit_index]),
            .q     (read_gray_fe[bit_index])
        );
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
        corr_sync u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_core[bit_index])
        );
    end

    assign empty            = read_gray == write_gray_core;
    assign pop              = read_enable & ~empty;
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_side_ready <= 1'b0;
        end else begin
            read_side_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary  <= '0;
            read_gray    <= '0;
            sample_valid <= 1'b0;
            sample_data  <= '0;
        end else begin
            sample_valid <= pop;
            if (pop) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
                sample_data <= memory[read_binary[2:0]];
            end
        end
    end

    // Lost-sample flag
    corr_sync u_lost_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lost_toggle),
        .q     (lost_toggle_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_toggle_seen <= 1'b0;
            sample_lost      <= 1'b0;
        end else begin
            lost_toggle_seen <= lost_toggle_core;
            sample_lost      <= lost_toggle_core ^ lost_toggle_seen;
        end
    end

endmodule

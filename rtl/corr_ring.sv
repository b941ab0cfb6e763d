// ----------------------------------------------------------------------------
// corr_ring.sv  Sample ring: block buffer, writer and four SRAMs
// ----------------------------------------------------------------------------

module corr_ring (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,

    input  logic         front_end_ready,
    input  logic         sample_lost,
    input  logic         transpose_partial,
    output logic         transpose_clear,
    input  logic         block_valid,
    input  logic [255:0] block_data,

    input  logic         read_valid,
    input  logic [7:0]   read_address,
    input  logic         write_hold,
    output logic [255:0] read_data,

    output logic         head_valid,
    output logic [1:0]   head_slot,
    output logic         head_first,
    output logic [15:0]  segment_count,
    output logic [15:0]  newest_segment,
    output logic         segment_done,
    output logic         sample_gap
);

    logic              front_end_seen;
    logic              restart;
    logic              partial_taken;

    logic [1:0]        write_slot;
    logic [5:0]        write_block;

    logic [1:0]        entry_valid;
    logic [1:0][7:0]   entry_address;
    logic [1:0]        entry_first;
    logic [1:0]        entry_last;
    logic [1:0][255:0] entry_data;
    logic [1:0]        entry_clk;
    logic [1:0]        entry_load;
    logic [1:0]        kept;
    logic              head_last;
    logic              push;
    logic              pop;
    logic              shift;

    logic              last_block_written;

    logic              ram_enable;
    logic              ram_write;
    logic [7:0]        ram_address;
    logic [255:0]      ram_wdata;

    // ------------------------------------------------------------------------
    // Restart of the partial segment
    // ------------------------------------------------------------------------

    assign restart         = sample_lost | (front_end_seen & ~front_end_ready);
    assign transpose_clear = restart;
    assign partial_taken   = write_block != 6'd0 || transpose_partial || block_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_end_seen <= 1'b0;
            sample_gap     <= 1'b0;
        end else begin
            front_end_seen <= front_end_ready;
            sample_gap     <= sample_lost | (restart & partial_taken);
        end
    end

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------

    assign push = block_valid & ~restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot  <= '0;
            write_block <= '0;
        end else if (restart) begin
            write_block <= '0;
        end else if (push) begin
            write_block <= write_block + 6'd1;
            if (write_block == 6'd63) begin
                write_slot <= write_slot + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block buffer
    // ------------------------------------------------------------------------

    // The head is always entry 0, so the SRAM write data comes straight from
    // registers.
    assign head_valid    = entry_valid[0];
    assign head_slot     = entry_address[0][7:6];
    assign head_first    = entry_first[0];
    assign head_last     = entry_last[0];
    assign pop           = entry_valid[0] & ~read_valid & ~write_hold & ~restart;
    assign shift         = pop & entry_valid[1];
    assign kept          = {1'b0, entry_valid[1]} + {1'b0, entry_valid[0] & ~pop};
    assign entry_load[0] = shift | (push & kept == 2'd0);
    assign entry_load[1] = push & kept == 2'd1;

    // Entries of the partial segment share its slot and always sit behind
    // older ones, so a restart drops a tail.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else if (restart) begin
            if (entry_valid[0] && entry_address[0][7:6] == write_slot) begin
                entry_valid <= '0;
            end else if (entry_valid[1] && entry_address[1][7:6] == write_slot) begin
                entry_valid[1] <= 1'b0;
            end
        end else begin
            entry_valid[0] <= kept != 2'd0 || push;
            entry_valid[1] <= kept == 2'd2 || (kept == 2'd1 && push);
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic [7:0]   address;
        logic         first;
        logic         last;
        logic [255:0] data;
        logic [7:0]   next_address;
        logic         next_first;
        logic         next_last;
        logic [255:0] next_data;

        // With entry 1 full, entry 0 can only load by a shift, so the
        // register alone selects the source and the late write decision
        // reaches just the clock gate.
        if (entry == 0) begin : g_head
            assign next_address = entry_valid[1] ? entry_address[1] : {write_slot, write_block};
            assign next_first   = entry_valid[1] ? entry_first[1] : write_block == 6'd0;
            assign next_last    = entry_valid[1] ? entry_last[1] : write_block == 6'd63;
            assign next_data    = entry_valid[1] ? entry_data[1] : block_data;
        end else begin : g_tail
            assign next_address = {write_slot, write_block};
            assign next_first   = write_block == 6'd0;
            assign next_last    = write_block == 6'd63;
            assign next_data    = block_data;
        end

        corr_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_load[entry]),
            .scan_mode (scan_mode),
            .gclk      (entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
            if (!rst_n) begin
                address <= '0;
                first   <= 1'b0;
                last    <= 1'b0;
                data    <= '0;
            end else begin
                address <= next_address;
                first   <= next_first;
                last    <= next_last;
                data    <= next_data;
            end
        end

        assign entry_address[entry] = address;
        assign entry_first[entry]   = first;
        assign entry_last[entry]    = last;
        assign entry_data[entry]    = data;
    end

    // ------------------------------------------------------------------------
    // Segment count
    // ------------------------------------------------------------------------

    // The count follows the write of block 63 by a cycle, to keep the
    // increment off the write decision.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_block_written <= 1'b0;
            segment_count      <= '0;
            newest_segment     <= '1;
            segment_done       <= 1'b0;
        end else begin
            last_block_written <= pop & head_last;
            segment_done       <= last_block_written;
            if (last_block_written) begin
                segment_count  <= segment_count + 16'd1;
                newest_segment <= segment_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring memories
    // ------------------------------------------------------------------------

    assign ram_enable  = read_valid | pop;
    assign ram_write   = ~read_valid;
    assign ram_address = read_valid ? read_address : entry_address[0];
    assign ram_wdata   = entry_data[0];

    for (genvar part = 0; part < 4; part++) begin : g_ram
        corr_sram_256x64 u_ram (
            .clk       (clk),
            .scan_mode (scan_mode),
            .enable    (ram_enable),
            .write     (ram_write),
            .addr      (ram_address),
            .wdata     (ram_wdata[64*part +: 64]),
            .wmask     ({64{1'b1}}),
            .rdata     (read_data[64*part +: 64])
        );
    end

    // Checks
    /* verilator lint_off SYNCASYNCNET */
    buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
        !(push && kept == 2'd2));
    /* verilator lint_on SYNCASYNCNET */

endmodule

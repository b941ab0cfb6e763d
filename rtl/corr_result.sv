// ----------------------------------------------------------------------------
// corr_result.sv  Dump collector and AXI4-Stream packet output
// ----------------------------------------------------------------------------

module corr_result #(
    parameter int SLICES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_mode,

    input  logic [SLICES-1:0]        port_valid,
    input  logic [SLICES-1:0][159:0] port_data,
    input  logic [SLICES-1:0]        port_drop,
    output logic [SLICES-1:0]        res_ready,

    input  logic [1:0]               seq,
    input  logic [3:0][15:0]         seq_segment,
    input  logic                     drops_clear,
    output logic [SLICES-1:0][7:0]   drop_count,

    output logic [63:0]              axis_tdata,
    output logic                     axis_tvalid,
    input  logic                     axis_tready,
    output logic                     axis_tlast
);

    logic [SLICES-1:0] ready_seen;
    logic [SLICES-1:0] ready_older;
    logic [SLICES-1:0] head_stale;
    logic [SLICES-1:0] head_fresh;
    logic              quiet;
    logic              discard_found;
    logic [1:0]        discard_slice;
    logic              discard_granted;
    logic              discard_seen;
    logic [1:0]        priority_slice;
    logic              grant_allowed;
    logic              grant_found;
    logic [1:0]        grant_slice;

    logic [SLICES-1:0] port_taken;
    logic              take_capture;
    logic [159:0]      take_input;
    logic              take_clk;
    logic              take_valid;
    logic [1:0]        take_slice;
    logic [159:0]      take_data;
    logic              take_stale;
    logic              take_leaving;

    logic              packet_free;
    logic              packet_load;
    logic              packet_clk;
    logic              packet_valid;
    logic [191:0]      packet;
    logic [1:0]        beat;
    logic              output_free;
    logic              packet_leaving;
    logic              beat_load;
    logic              beat_clk;
    logic [63:0]       beat_data;

    logic [SLICES-1:0] drop_flag;
    logic [SLICES-1:0] stale_drop;
    logic [SLICES-1:0] head_drop;

    // ------------------------------------------------------------------------
    // Round-robin grant
    // ------------------------------------------------------------------------

    // The port registers show the slice pins one cycle late. A transfer at
    // the pins shows there as ready_seen with port_valid, and the slice's
    // next head two cycles later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen   <= '0;
            ready_older  <= '0;
            discard_seen <= 1'b0;
        end else begin
            ready_seen   <= res_ready;
            ready_older  <= ready_seen;
            discard_seen <= discard_granted;
        end
    end

    // Stale heads
    // A dump that waits in a slice while the output stalls for four segments
    // would come round to age 0 and be stamped four segments late. So a head
    // of age 2 or more is taken and dropped at once, stall or not. The discard
    // waits for three quiet cycles, by which the port registers show the
    // slice's next head.
    always_comb begin
        for (int slice = 0; slice < SLICES; slice++) begin
            head_stale[slice] = port_valid[slice] & (2'(seq - port_data[slice][159:158]) >= 2'd2);
        end
    end

    assign quiet = res_ready == '0 && ready_seen == '0 && ready_older == '0;

    always_comb begin
        discard_found = 1'b0;
        discard_slice = '0;
        for (int slice = SLICES - 1; slice >= 0; slice--) begin
            if (head_stale[slice]) begin
                discard_found = 1'b1;
                discard_slice = 2'(slice);
            end
        end
    end

    // A slice served two cycles ago still shows the dump already taken.
    assign head_fresh = port_valid & ~ready_older;

    always_comb begin
        grant_found = 1'b0;
        grant_slice = priority_slice;
        for (int offset = SLICES - 1; offset >= 0; offset--) begin
            if (head_fresh[2'(priority_slice + 2'(offset))]) begin
                grant_found = 1'b1;
                grant_slice = 2'(priority_slice + 2'(offset));
            end
        end
    end

    // A grant lasts one cycle and never follows another at once, so a slice
    // always has a cycle to update its outputs after a dump is taken. The
    // dump reaches the take register two cycles after its grant, so a grant
    // waits until nothing else is on its way and the take register is empty
    // or leaving. That brings axis_tready into the grant, and keeps a dump
    // every three cycles.
    assign grant_allowed = res_ready == '0 && ready_seen == '0 && (!take_valid || take_leaving);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_ready       <= '0;
            priority_slice  <= '0;
            discard_granted <= 1'b0;
        end else begin
            res_ready       <= '0;
            discard_granted <= 1'b0;
            if (quiet && discard_found) begin
                res_ready[discard_slice] <= 1'b1;
                discard_granted          <= 1'b1;
            end else if (grant_allowed && grant_found) begin
                res_ready[grant_slice] <= 1'b1;
                priority_slice         <= grant_slice + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Dump taken
    // ------------------------------------------------------------------------

    // The take register captures from the port registers, one cycle after
    // the transfer at the slice pins.
    assign port_taken   = ready_seen & port_valid;
    assign take_capture = |port_taken & ~discard_seen;
    assign head_drop    = port_taken & {SLICES{discard_seen}};

    always_comb begin
        take_input = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
            take_input = take_input | (port_data[slice] & {160{ready_seen[slice]}});
        end
    end

    corr_clock_gate u_take_gate (
        .clk       (clk),
        .enable    (take_capture),
        .scan_mode (scan_mode),
        .gclk      (take_clk)
    );

    always_ff @(posedge take_clk or negedge rst_n) begin
        if (!rst_n) begin
            take_data <= '0;
        end else begin
            take_data <= take_input;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
            take_slice <= '0;
        end else begin
            if (take_capture) begin
                take_valid <= 1'b1;
                for (int slice = 0; slice < SLICES; slice++) begin
                    if (ready_seen[slice]) begin
                        take_slice <= 2'(slice);
                    end
                end
            end else if (take_leaving) begin
                take_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Age check and segment stamp
    // ------------------------------------------------------------------------

    // A dump two or more segments old could alias in the table.
    assign take_stale   = 2'(seq - take_data[159:158]) >= 2'd2;
    assign take_leaving = take_valid & (take_stale | packet_free);
    assign packet_load  = take_valid & ~take_stale & packet_free;

    always_comb begin
        stale_drop = '0;
        stale_drop[take_slice] = take_valid & take_stale;
    end

    corr_clock_gate u_packet_gate (
        .clk       (clk),
        .enable    (packet_load),
        .scan_mode (scan_mode),
        .gclk      (packet_clk)
    );

    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet <= '0;
        end else begin
            packet[7:0]     <= take_data[151:144];
            packet[9:8]     <= take_slice;
            packet[15:10]   <= take_data[157:152];
            packet[31:16]   <= seq_segment[take_data[159:158]];
            packet[32]      <= drop_flag[take_slice];
            packet[47:33]   <= '0;
            packet[191:48]  <= take_data[143:0];
        end
    end

    // ------------------------------------------------------------------------
    // Drops
    // ------------------------------------------------------------------------

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_drop
        logic [1:0] events;
        logic [8:0] sum;

        assign events = {1'b0, port_drop[slice]} + {1'b0, stale_drop[slice]} + {1'b0, head_drop[slice]};
        assign sum    = {1'b0, drops_clear ? 8'd0 : drop_count[slice]} + {7'd0, events};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                drop_count[slice] <= '0;
                drop_flag[slice]  <= 1'b0;
            end else begin
                drop_count[slice] <= sum[8] ? 8'hff : sum[7:0];
                if (events != 2'd0) begin
                    drop_flag[slice] <= 1'b1;
                end else if (packet_load && take_slice == slice) begin
                    drop_flag[slice] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet beats
    // ------------------------------------------------------------------------

    assign output_free    = ~axis_tvalid | axis_tready;
    assign packet_leaving = packet_valid & output_free & beat == 2'd2;
    assign packet_free    = ~packet_valid | packet_leaving;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_valid <= 1'b0;
            beat         <= '0;
            axis_tvalid  <= 1'b0;
            axis_tlast   <= 1'b0;
        end else begin
            if (packet_load) begin
                packet_valid <= 1'b1;
            end else if (packet_leaving) begin
                packet_valid <= 1'b0;
            end

            if (output_free) begin
                axis_tvalid <= packet_valid;
                axis_tlast  <= packet_valid && beat == 2'd2;
                if (packet_valid) begin
                    beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;
                end
            end
        end
    end

    // The data register takes axis_tready through its clock gate alone, to
    // keep the late input off 64 enables.
    assign beat_load = output_free & packet_valid;

    always_comb begin
        case (beat)
            2'd0:    beat_data = packet[63:0];
            2'd1:    beat_data = packet[127:64];
            default: beat_data = packet[191:128];
        endcase
    end

    corr_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (beat_load),
        .scan_mode (scan_mode),
        .gclk      (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            axis_tdata <= '0;
        end else begin
            axis_tdata <= beat_data;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// corr_top_tb.sv  Self-checking testbench of the correlator engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_top_tb;

    import corr_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    localparam real FE_PERIOD_NS  = 24.438;
    localparam real APB_PERIOD_NS = 20.0;

    // The APB master changes its outputs this long after the rising edge, as
    // a register would. A change at the edge itself may reach the bridge in
    // the same edge in the simulator.
    localparam real APB_DRIVE_NS  = 1.0;

    real   clk_period_ns = 6.45;
    string test_name     = "workload";
    int    seed          = 1;
    real   watchdog_ns   = 2.0e6;
    corr_scoreboard board = new();

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk         = 1'b0;
    logic        rst_n       = 1'b0;
    logic        fe_clk      = 1'b0;
    logic        fe_rst_n    = 1'b0;
    logic        fe_valid    = 1'b0;
    logic [15:0] fe_data     = 16'd0;
    logic        apb_pclk    = 1'b0;
    logic        apb_presetn = 1'b0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = 12'd0;
    logic [31:0] apb_pwdata  = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [63:0] axis_tdata;
    logic        axis_tvalid;
    logic        axis_tready = 1'b0;
    logic        axis_tlast;
    logic        scan_en     = 1'b0;
    logic        scan_mode   = 1'b0;
    logic [3:0]  scan_in     = 4'd0;
    logic [3:0]  scan_out;

    corr_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fe_clk      (fe_clk),
        .fe_rst_n    (fe_rst_n),
        .fe_valid    (fe_valid),
        .fe_data     (fe_data),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .axis_tdata  (axis_tdata),
        .axis_tvalid (axis_tvalid),
        .axis_tready (axis_tready),
        .axis_tlast  (axis_tlast),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // A test may stretch clk for a while through clk_half_ns, and may stop
    // fe_clk (low) with fe_clock_run. The scoreboard keeps the nominal period.
    real clk_half_ns  = 3.225;
    bit  fe_clock_run = 1'b1;

    initial begin
        if ($value$plusargs("period_ns=%f", clk_period_ns))
            $display("clk period %0.3f ns", clk_period_ns);
        board.clk_period_ns = clk_period_ns;
        clk_half_ns = clk_period_ns / 2.0;
        #(clk_period_ns * 0.37);
        forever #(clk_half_ns) clk = ~clk;
    end

    initial begin
        #(FE_PERIOD_NS * 0.61);
        forever #(FE_PERIOD_NS / 2.0) fe_clk = fe_clock_run && !fe_clk;
    end

    initial begin
        #(APB_PERIOD_NS * 0.23);
        forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
    end

    // ------------------------------------------------------------------------
    // Failures and the end of a run
    // ------------------------------------------------------------------------

    function automatic void fail(string message);
        board.fail(message);
    endfunction

    function automatic void finish_run();
        if (board.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", board.errors);
        $finish;
    endfunction

    initial begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Era bookkeeping: everything that a core reset clears
    // ------------------------------------------------------------------------


    // ------------------------------------------------------------------------
    // Sample driver
    // ------------------------------------------------------------------------

    bit          fe_drive        = 1'b0;
    int          fe_stop_count   = -1;
    int          fe_pause_at     = -1;
    bit          core_discard    = 1'b1;
    int          fe_since_reset  = 0;
    int          fe_written      = 0;
    int          fe_gap_percent  = 0;
    logic [31:0] gap_state       = 32'h0bad_cafe;
    logic [31:0] sample_counter  = 32'd0;
    logic [15:0] sample_source[];
    int          source_index    = 0;

    // fe_written counts the samples written since the last front-end reset,
    // which is the FIFO's write pointer while no sample is lost.
    always @(posedge fe_clk) begin
        bit taken;
        bit offered;
        taken = fe_valid && fe_rst_n && (fe_since_reset >= 2) && !core_discard;
        if (!fe_rst_n)
            fe_since_reset = 0;
        else if (fe_since_reset < 1000)
            fe_since_reset++;
        if (taken) begin
            fe_written++;
            board.kept.push_back(fe_data);
            if (board.kept.size() % SEGMENT_SAMPLES == 0) begin
                board.complete_ns.push_back($realtime);
                if (board.complete_ns.size() == fe_stop_count)
                    fe_drive = 1'b0;
            end
            if (board.kept.size() == fe_pause_at)
                fe_drive = 1'b0;
        end
        gap_state = mix32(gap_state + 32'h3c6e_f372);
        offered   = fe_drive && (gap_state % 100 >= 32'(fe_gap_percent));
        fe_valid <= offered;
        if (offered && source_index < sample_source.size()) begin
            fe_data <= sample_source[source_index];
            source_index++;
        end else begin
            fe_data <= 16'(mix32(sample_counter ^ (32'(seed) * 32'h9e37_79b9)));
        end
        sample_counter <= sample_counter + 1;
    end

    always @(negedge fe_rst_n) begin
        int whole;
        fe_since_reset = 0;
        fe_written     = 0;
        whole = board.complete_ns.size() * SEGMENT_SAMPLES;
        if (board.kept.size() > whole) begin
            board.gap_expected = 1'b1;
            while (board.kept.size() > whole)
                void'(board.kept.pop_back());
        end
    end

    function automatic void start_samples(int stop_after_segments);
        fe_stop_count = stop_after_segments;
        fe_drive      = 1'b1;
    endfunction

    task automatic wait_segments(int count);
        while (board.complete_ns.size() < count)
            @(posedge clk);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_until_ns(real time_ns);
        while ($realtime < time_ns)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // APB driver
    // ------------------------------------------------------------------------

    bit apb_abandon = 1'b0;
    bit side_done   = 1'b0;

    // One process serves every transfer, so that its body exists only once.
    bit          request_write   = 1'b0;
    logic [11:0] request_addr    = 12'd0;
    logic [31:0] request_wdata   = 32'd0;
    bit          request_at_once = 1'b0;
    logic [31:0] reply_rdata     = 32'd0;
    bit          reply_slverr    = 1'b0;
    real         reply_start_ns  = 0.0;
    real         reply_end_ns    = 0.0;
    int          requests_made   = 0;
    int          requests_served = 0;

    // A request made in the time step of the previous completion starts its
    // setup phase at once, back to back with that transfer.
    initial forever begin
        int waited;
        wait (requests_made != requests_served);
        if (!request_at_once && $realtime != reply_end_ns)
            @(posedge apb_pclk);
        reply_start_ns = $realtime;
        apb_psel    <= #(APB_DRIVE_NS) 1'b1;
        apb_penable <= #(APB_DRIVE_NS) 1'b0;
        apb_pwrite  <= #(APB_DRIVE_NS) request_write;
        apb_paddr   <= #(APB_DRIVE_NS) request_addr;
        apb_pwdata  <= #(APB_DRIVE_NS) request_wdata;
        @(posedge apb_pclk);
        apb_penable <= #(APB_DRIVE_NS) 1'b1;
        waited       = 0;
        reply_rdata  = 32'd0;
        reply_slverr = 1'b0;
        forever begin
            @(posedge apb_pclk);
            if (apb_abandon || apb_pready)
                break;
            waited++;
            if (waited == 20000) begin
                fail($sformatf("APB transfer to 0x%03h never completed", request_addr));
                finish_run();
            end
        end
        if (!apb_abandon) begin
            reply_rdata  = apb_prdata;
            reply_slverr = apb_pslverr;
        end
        reply_end_ns = $realtime;
        apb_psel    <= #(APB_DRIVE_NS) 1'b0;
        apb_penable <= #(APB_DRIVE_NS) 1'b0;
        requests_served++;
    end

    // PREADY belongs to the last cycle of an access phase alone. The bus is
    // sampled mid-cycle, clear of the driver's updates at the rising edge.
    always @(negedge apb_pclk) begin
        if (apb_presetn && apb_pready && !(apb_psel && apb_penable))
            fail($sformatf("apb_pready high outside an access phase (PSEL %0d PENABLE %0d)", apb_psel, apb_penable));
    end

    task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit slverr,
                                output real start_ns, output real end_ns, input bit at_once = 1'b0);
        request_write   = write;
        request_addr    = addr;
        request_wdata   = wdata;
        request_at_once = at_once;
        requests_made++;
        wait (requests_served == requests_made);
        rdata    = reply_rdata;
        slverr   = reply_slverr;
        start_ns = reply_start_ns;
        end_ns   = reply_end_ns;
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit slverr);
        real start_ns;
        real end_ns;
        apb_transfer(1'b0, addr, 32'd0, rdata, slverr, start_ns, end_ns);
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit slverr);
        logic [31:0] rdata;
        real         start_ns;
        real         end_ns;
        apb_transfer(1'b1, addr, wdata, rdata, slverr, start_ns, end_ns);
    endtask

    task automatic check_read(logic [11:0] addr, logic [31:0] wanted, logic [31:0] mask = 32'hffff_ffff);
        logic [31:0] value;
        bit          slverr;
        apb_read(addr, value, slverr);
        if (slverr)
            fail($sformatf("read of 0x%03h: PSLVERR set", addr));
        else if ((value & mask) != (wanted & mask))
            fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", addr, value & mask, wanted & mask));
    endtask

    task automatic write_ok(logic [11:0] addr, logic [31:0] value);
        bit slverr;
        apb_write(addr, value, slverr);
        if (slverr)
            fail($sformatf("write of 0x%08h to 0x%03h: PSLVERR set", value, addr));
    endtask

    task automatic write_ctrl(logic [31:0] value);
        logic [31:0] rdata;
        bit          slverr;
        real         start_ns;
        real         end_ns;
        apb_transfer(1'b1, ADDR_CTRL, value, rdata, slverr, start_ns, end_ns);
        if (slverr)
            fail("write of CTRL: PSLVERR set");
        board.ctrl_value.push_back(value);
        board.ctrl_start_ns.push_back(start_ns);
        board.ctrl_end_ns.push_back(end_ns);
    endtask

    task automatic set_staging(logic [63:0] data);
        if (data[31:0] != board.data_lo_shadow) begin
            write_ok(ADDR_DATA_LO, data[31:0]);
            board.data_lo_shadow = data[31:0];
        end
        if (data[63:32] != board.data_hi_shadow) begin
            write_ok(ADDR_DATA_HI, data[63:32]);
            board.data_hi_shadow = data[63:32];
        end
    endtask

    // An order-free write may meet the slot's run. The model applies it after
    // that run, and the test makes sure that either order gives the same packets.
    task automatic state_write(int slice, int slot, int kind, logic [63:0] data, bit order_free = 1'b0);
        host_write_t record;
        logic [31:0] rdata;
        bit          slverr;
        set_staging(data);
        record.slice      = slice;
        record.slot       = slot;
        record.kind       = kind;
        record.data       = data;
        record.order_free = order_free;
        record.refused    = write_refused(kind, board.enable_shadow[slice][slot]);
        apb_transfer(1'b1, ADDR_CMD, {16'd0, 4'(kind), 2'd0, 2'(slice), 8'(slot)}, rdata, slverr,
                     record.start_ns, record.end_ns);
        if (slverr != record.refused)
            fail($sformatf("state write kind %0d to slice %0d slot %0d: PSLVERR %0d, expected %0d",
                           kind, slice, slot, slverr, record.refused));
        if (!record.refused && (kind == KIND_NCO || kind == KIND_ENABLE))
            board.enable_shadow[slice][slot] = data[63];
        board.host_writes.push_back(record);
    endtask

    // ------------------------------------------------------------------------
    // Result sink
    // ------------------------------------------------------------------------

    int           ready_percent = 100;
    bit           ready_hold    = 1'b0;
    int           beat          = 0;
    logic [191:0] assembly      = '0;
    bit           stall_seen    = 1'b0;
    logic [63:0]  stall_data    = '0;
    logic         stall_last    = 1'b0;
    logic [31:0]  ready_state   = 32'h1234_5678;
    int           reset_cycles  = 0;
    bit           sink_armed    = 1'b0;
    real          first_beat_ns = 0.0;

    // Beat patterns. With ready_gap_every N above 0, axis_tready is low in
    // one cycle of every N instead of at random. ready_beats, when not
    // negative, is the number of beats still to take before axis_tready is
    // held low. With output_quiet set, axis_tvalid must stay low.
    int           ready_gap_every = 0;
    int           ready_count     = 0;
    int           ready_beats     = -1;
    bit           output_quiet    = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat       = 0;
            stall_seen = 1'b0;
            if (sink_armed && reset_cycles >= 1 && axis_tvalid)
                fail("axis_tvalid high while rst_n is low");
            reset_cycles++;
        end else if (sink_armed) begin
            reset_cycles = 0;
            if (output_quiet && axis_tvalid)
                fail("axis_tvalid high before the engine was set up again");
            if (stall_seen && (!axis_tvalid || axis_tdata != stall_data || axis_tlast != stall_last))
                fail("axis beat changed before it was taken");
            stall_seen = axis_tvalid && !axis_tready;
            stall_data = axis_tdata;
            stall_last = axis_tlast;
            if (axis_tvalid && axis_tready) begin
                assembly[64 * beat +: 64] = axis_tdata;
                if (axis_tlast != (beat == 2))
                    fail($sformatf("axis_tlast %0d on beat %0d", axis_tlast, beat));
                if (ready_beats > 0)
                    ready_beats--;
                if (beat == 0)
                    first_beat_ns = $realtime;
                if (beat == 2) begin
                    packet_t packet;
                    packet.bits     = assembly;
                    packet.first_ns = first_beat_ns;
                    packet.time_ns  = $realtime;
                    board.received.push_back(packet);
                    beat = 0;
                end else begin
                    beat++;
                end
            end
        end
        ready_state = mix32(ready_state + 32'h6d2b_79f5);
        ready_count++;
        if (ready_gap_every > 0)
            axis_tready <= !ready_hold && ready_beats != 0 && (ready_count % ready_gap_every != 0);
        else
            axis_tready <= !ready_hold && ready_beats != 0 && (ready_state % 100 < 32'(ready_percent));
    end

    // Resets are asserted asynchronously, so axis_tvalid falls with rst_n
    always @(negedge rst_n) begin
        #0.5;
        if (sink_armed && axis_tvalid !== 1'b0)
            fail("axis_tvalid not low 0.5 ns after rst_n fell");
    end

    // ------------------------------------------------------------------------
    // Channel set-up
    // ------------------------------------------------------------------------



    task automatic write_plans(int first = 0, bit order_free = 1'b0);
        for (int i = first; i < board.plans.size(); i++)
            state_write(board.plans[i].slice, board.plans[i].slot, KIND_CLEAR, {board.data_hi_shadow, board.data_lo_shadow},
                        order_free);
        for (int i = first; i < board.plans.size(); i++)
            state_write(board.plans[i].slice, board.plans[i].slot, KIND_CODE, board.plans[i].code, order_free);
        for (int i = first; i < board.plans.size(); i++)
            state_write(board.plans[i].slice, board.plans[i].slot, KIND_NCO, board.plans[i].nco, order_free);
    endtask

    // ------------------------------------------------------------------------
    // Replay board.schedule
    // ------------------------------------------------------------------------

    // Times are bounds on the first block of a run at the lanes. They are wide
    // on purpose, and the tests keep their writes well away from them.



    // ------------------------------------------------------------------------
    // Model and scoreboard
    // ------------------------------------------------------------------------


    task automatic check_drops_register(int missing[SLICES]);
        logic [31:0] expected_drops;
        for (int s = 0; s < SLICES; s++)
            expected_drops[8 * s +: 8] = 8'(missing[s] > 255 ? 255 : missing[s]);
        check_read(ADDR_DROPS, expected_drops);
    endtask

    // Stops the samples after `segments`, waits for the last runs and checks
    // every packet of the era.
    task automatic finish_era(int segments, int drain_cycles = 4500);
        int missing[SLICES];
        wait_segments(segments);
        wait_cycles(drain_cycles);
        board.build_schedule(segments - 1);
        board.run_model(1.0e12);
        board.check_packets(1'b0, missing);
        check_drops_register(missing);
    endtask

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------

    task automatic power_up();
        board.clear_era();
        rst_n       = 1'b0;
        fe_rst_n    = 1'b0;
        apb_presetn = 1'b0;
        #300.3;
        apb_presetn = 1'b1;
        #7.1;
        fe_rst_n    = 1'b1;
        #5.3;
        rst_n       = 1'b1;
        sink_armed  = 1'b1;
        #200.0;
        core_discard = 1'b0;
        check_read(ADDR_CTRL, CTRL_RESET);
        check_read(ADDR_STATUS, 32'd0);
        check_read(ADDR_SEGMENT, 32'd0);
        check_read(ADDR_DROPS, 32'd0);
    endtask

    // ------------------------------------------------------------------------
    // Test helpers
    // ------------------------------------------------------------------------

    // First block of run 0 at the ring, counted from the segment's completion:
    // the replay starts about 8 cycles later, then the 24-cycle announce gap.
    localparam int RUN_START_CYCLES = 32;

    task automatic wait_after_segment(int segment, real cycles);
        wait_segments(segment + 1);
        wait_until_ns(board.complete_ns[segment] + board.cycles_ns(cycles));
    endtask

    task automatic check_status(logic [31:0] wanted);
        check_read(ADDR_STATUS, wanted);
    endtask

    // ------------------------------------------------------------------------
    // test=workload: every real-time slot enabled
    // ------------------------------------------------------------------------

    task automatic test_workload();
        int          first_block;
        int          blocks;
        int          signal_type;
        int          stream;
        int          good;
        int          late;
        logic [28:0] frequency;
        logic [29:0] phase;
        logic [14:0] offset;
        logic [26:0] fraction;
        logic [31:0] status;
        bit          slverr;
        real         enable_ns;
        int          segment;

        // Slot r of every lane shares everything but the LFSR state, so the
        // staging registers change once a row and every lane sees the same
        // code phases. Rows 0 to 31 sweep the chip boundaries, and their
        // epochs come late in the run so that most of the run is dumped.
        for (int r = 0; r < 53; r++) begin
            if (r < 32) begin
                board.boundary_row(r, signal_type, offset, fraction);
                first_block = 46;
                blocks      = 13;
            end else begin
                signal_type = board.random_below(4);
                offset      = board.random_offset();
                fraction    = 27'(board.random32());
                first_block = 0;
                blocks      = BLOCKS;
            end
            stream    = board.random_below(4);
            frequency = board.random_frequency();
            phase     = 30'(board.random32());
            for (int s = 0; s < SLICES; s++)
                for (int l = 0; l < LANES; l++) begin
                    board.plan_channel(s, 64 * l + r, signal_type, stream, frequency, phase, offset, 1,
                                       first_block + board.random_below(blocks), 1'b0, fraction, 1'b1);
                    if (r < 32 && board.plans[board.plans.size() - 1].code[48:22] != fraction)
                        fail($sformatf("bench: the code phase of row %0d was redrawn", r));
                end
        end
        write_plans();
        $display("set-up of %0d channels done at %0t", board.plans.size(), $realtime);

        write_ctrl(board.ctrl_word(1'b1, 53));
        enable_ns = $realtime;
        start_samples(3);
        $display("FIGURE workload_start_ns %0d", longint'(enable_ns));
        finish_era(3, 4500);
        $display("FIGURE workload_end_ns %0d", longint'($realtime));

        // Real time: segment k is out before segment k + 1 is complete
        late = 0;
        foreach (board.received[p]) begin
            segment = int'(board.received[p].bits[31:16]);
            if (segment + 1 < board.complete_ns.size() &&
                board.received[p].time_ns > board.complete_ns[segment + 1] + board.cycles_ns(400))
                late++;
        end
        if (late != 0)
            fail($sformatf("%0d packets left after the next segment was complete", late));

        apb_read(ADDR_STATUS, status, slverr);
        if (slverr || status != 32'd0)
            fail($sformatf("STATUS 0x%08h after the workload", status));

        good = 0;
        foreach (board.plans[i]) begin
            int key;
            key = 256 * board.plans[i].slice + board.plans[i].slot;
            if (board.slot_dumps.exists(key) && board.slot_good.exists(key) && board.slot_good[key] == board.slot_dumps[key])
                good++;
        end
        if (status[0] || late != 0)
            good = 0;
        if (good != board.plans.size())
            fail($sformatf("%0d of %0d channels delivered every dump", good, board.plans.size()));
        $display("FIGURE realtime_channels %0d", good);
    endtask

    // ------------------------------------------------------------------------
    // test=reset_core: rst_n alone in mid-traffic
    // ------------------------------------------------------------------------

    task automatic test_reset_core();
        int          runs[$];
        int          missing[SLICES];
        real         cut_ns;
        logic [31:0] value;
        logic [31:0] expected_ctrl;
        bit          slverr;
        bit          first_slverr;
        bit          during_slverr;
        real         start_ns;
        real         end_ns;

        runs = '{0, 1, 25, 52};
        board.plan_runs(runs, 1, 3);
        for (int i = 0; i < board.plans.size(); i++)
            if (board.plans[i].slot % 64 == 25) begin
                board.plans.delete(i);
                i--;
            end
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++)
                board.plan_channel(s, 64 * l + 25, 0, l, board.random_frequency(), 30'(board.random32()), board.random_offset(),
                             2, board.random_below(6));
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(-1);

        // Reset while run 25 of segment 1 is dumping
        wait_after_segment(1, 72 * 25 + 40 + board.random_below(30));
        side_done = 1'b0;
        fork
            begin
                apb_transfer(1'b0, ADDR_SEGMENT, 32'd0, value, during_slverr, start_ns, end_ns);
                if (!during_slverr)
                    fail("APB transfer in progress when rst_n fell completed without PSLVERR");
                side_done = 1'b1;
            end
        join_none
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #3.1;
        cut_ns       = $realtime;
        rst_n        = 1'b0;
        core_discard = 1'b1;

        board.build_schedule(board.complete_ns.size() - 1);
        board.run_model(cut_ns);
        board.check_packets(1'b0, missing);
        board.plans.delete();
        board.clear_era();
        wait (side_done);

        // Transfers while the core is in reset
        apb_read(ADDR_CTRL, value, slverr);
        if (!slverr || value != 32'd0)
            fail($sformatf("APB read in core reset: PSLVERR %0d PRDATA 0x%08h", slverr, value));
        apb_write(ADDR_CTRL, board.ctrl_word(1'b1, 9), slverr);
        if (!slverr)
            fail("APB write in core reset completed without PSLVERR");
        apb_write(ADDR_DATA_LO, 32'hdead_beef, slverr);
        if (!slverr)
            fail("APB write in core reset completed without PSLVERR");

        // Samples stop before the release, so that segment 0 is known
        wait_until_ns(cut_ns + 280.0);
        fe_drive = 1'b0;
        repeat (3) @(posedge fe_clk);
        wait_until_ns(cut_ns + 300.0);
        @(posedge apb_pclk);
        #2.0;
        rst_n = 1'b1;
        apb_transfer(1'b1, ADDR_CTRL, board.ctrl_word(1'b0, 20), value, first_slverr, start_ns, end_ns, 1'b1);
        if (!first_slverr) begin
            board.ctrl_value.push_back(board.ctrl_word(1'b0, 20));
            board.ctrl_start_ns.push_back(start_ns);
            board.ctrl_end_ns.push_back(end_ns);
        end
        expected_ctrl = first_slverr ? CTRL_RESET : board.ctrl_word(1'b0, 20);
        for (int attempt = 0; attempt < 20; attempt++) begin
            apb_read(ADDR_CTRL, value, slverr);
            if (!slverr)
                break;
            if ($realtime > cut_ns + 300.0 + 9 * APB_PERIOD_NS)
                fail("APB transfer PSLVERR more than 8 cycles after rst_n rose");
        end
        if (slverr || value != expected_ctrl)
            fail($sformatf("CTRL after core reset 0x%08h, expected 0x%08h", value, expected_ctrl));
        check_read(ADDR_STATUS, 32'd0);
        check_read(ADDR_SEGMENT, 32'd0);
        check_read(ADDR_DROPS, 32'd0);
        check_read(ADDR_DATA_LO, 32'd0);

        // The old slots are disabled, so whole-word writes are accepted again
        wait_cycles(200);
        core_discard = 1'b0;
        runs = '{0, 25};
        board.plan_runs(runs, 1, 2);
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(3);
        finish_era(3, 4500);

        reset_in_stall();
    endtask

    // ------------------------------------------------------------------------
    // rst_n alone behind a stalled output, with a packet in flight
    // ------------------------------------------------------------------------

    // Runs 8 and 9 of segment 3 dump on every lane while axis_tready is low,
    // so the result FIFOs fill and the top holds two dumps. One beat
    // is then taken and the core reset follows. axis_tready is high from
    // the middle of the reset on, so the first cycle after it ends offers a
    // transfer, and no beat may come until the host has set up again.
    task automatic reset_in_stall();
        int          runs[$];
        int          plan_first;
        int          missing[SLICES];
        int          beats_seen;
        real         cut_ns;
        real         release_ns;
        logic [31:0] value;
        bit          slverr;
        real         start_ns;
        real         end_ns;

        plan_first = board.plans.size();
        runs = '{8, 9};
        board.plan_runs(runs, 1, 1);
        write_plans(plan_first);
        ready_hold = 1'b1;
        start_samples(-1);

        wait_after_segment(3, RUN_START_CYCLES + RUN_CYCLES * 11);
        if (board.corruption == "quiet_early")
            output_quiet = 1'b1;
        ready_beats = 1;
        ready_hold  = 1'b0;
        wait (ready_beats == 0);
        wait_cycles(20);
        beats_seen = beat;
        if (beats_seen != 1)
            fail($sformatf("bench: %0d beats of the cut packet were taken, not 1", beats_seen));
        if (!axis_tvalid)
            fail("axis_tvalid low with dumps waiting behind a stalled output");

        // Reset with the packet in flight
        #2.3;
        cut_ns       = $realtime;
        rst_n        = 1'b0;
        core_discard = 1'b1;
        board.build_schedule(board.complete_ns.size() - 1);
        board.run_model(cut_ns);
        board.check_packets(1'b1, missing);
        board.plans.delete();
        board.clear_era();
        output_quiet = 1'b1;

        wait_until_ns(cut_ns + 150.0);
        ready_beats = -1;
        ready_percent = 100;
        wait_until_ns(cut_ns + 280.0);
        fe_drive = 1'b0;
        repeat (3) @(posedge fe_clk);
        wait_until_ns(cut_ns + 300.0);
        @(posedge clk);
        #1.7;
        rst_n = 1'b1;
        release_ns = $realtime;
        apb_transfer(1'b0, ADDR_DROPS, 32'd0, value, slverr, start_ns, end_ns, 1'b1);
        if (!slverr && value != 32'd0)
            fail($sformatf("DROPS 0x%08h in the first read after the core reset", value));
        wait_until_ns(release_ns + 9 * APB_PERIOD_NS);
        check_read(ADDR_DROPS, 32'd0);
        check_read(ADDR_STATUS, 32'd0);

        // Set-up again. The first dumps of the new era fall in one block on
        // every lane, so slice 0 must be served first.
        wait_cycles(200);
        core_discard = 1'b0;
        plan_group(2, 30, 1, 16'hffff);
        runs = '{15};
        board.plan_runs(runs, 1, 2);
        write_plans();
        output_quiet = 1'b0;
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(2);
        finish_era(2, 4500);
        if (board.received.size() == 0)
            fail("no packet after the reset in a stall");
        else if (board.received[0].bits[9:8] != 2'd0)
            fail($sformatf("the first packet after the reset is of slice %0d", board.received[0].bits[9:8]));
    endtask

    // ------------------------------------------------------------------------
    // test=reset_fe: fe_rst_n alone in mid-traffic
    // ------------------------------------------------------------------------

    task automatic test_reset_fe();
        int          runs[$];
        logic [31:0] value;
        bit          slverr;

        runs = '{0, 1, 25, 52};
        board.plan_runs(runs, 1, 4);
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(5);

        // Mid-way through segment 2, while segment 1 is replayed
        while (board.kept.size() < 2 * SEGMENT_SAMPLES + 480 + board.random_below(64))
            @(posedge fe_clk);
        #3.3;
        fe_rst_n = 1'b0;
        apb_read(ADDR_CTRL, value, slverr);
        if (slverr || value != board.ctrl_word(1'b1, 53))
            fail($sformatf("APB read during fe reset: PSLVERR %0d value 0x%08h", slverr, value));
        #300.0;
        fe_rst_n = 1'b1;
        if (!board.gap_expected)
            fail("bench: the front-end reset met no partial segment");

        // clk stretched to 40 ns, below the sample rate, so that the FIFO fills
        // and samples are lost. A front-end reset then discards whatever
        // partial segment the restart left.
        write_ok(ADDR_STATUS, 32'h2);
        check_status(32'h0);
        while (board.kept.size() < 3 * SEGMENT_SAMPLES + 100)
            @(posedge fe_clk);
        clk_half_ns = 20.0;
        repeat (60) @(posedge fe_clk);
        clk_half_ns = clk_period_ns / 2.0;
        #300.0;
        check_status(32'h2);
        fe_rst_n = 1'b0;
        #300.0;
        fe_rst_n = 1'b1;

        // A reset with fe_clk stopped must clear the FIFO by itself. The write
        // pointer is left off a multiple of 16, so that a FIFO that kept it
        // would hand old samples to the core.
        while (board.kept.size() < 3 * SEGMENT_SAMPLES + 16 || fe_written % 16 != 7)
            @(posedge fe_clk);
        fe_clock_run = 1'b0;
        #(FE_PERIOD_NS);
        fe_rst_n = 1'b0;
        #300.0;
        fe_rst_n = 1'b1;
        #150.0;
        fe_clock_run = 1'b1;

        finish_era(5);
        check_status(32'h2);
        write_ok(ADDR_STATUS, 32'h2);
        check_status(32'h0);
    endtask

    // ------------------------------------------------------------------------
    // test=reset_apb: apb_presetn alone in mid-traffic
    // ------------------------------------------------------------------------

    task automatic test_reset_apb();
        int          runs[$];
        logic [31:0] value;
        bit          slverr;
        real         start_ns;
        real         end_ns;

        runs = '{0, 1, 25, 52};
        board.plan_runs(runs, 1, 3);
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(4);

        wait_after_segment(1, 1000);
        side_done = 1'b0;
        fork
            begin
                apb_transfer(1'b1, ADDR_DATA_LO, 32'ha5a5_0001, value, slverr, start_ns, end_ns);
                side_done = 1'b1;
            end
        join_none
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #4.0;
        apb_abandon = 1'b1;
        apb_presetn = 1'b0;
        wait (side_done);

        // A transfer attempted in reset must not complete
        @(posedge apb_pclk);
        apb_psel    <= #(APB_DRIVE_NS) 1'b1;
        apb_penable <= #(APB_DRIVE_NS) 1'b0;
        apb_pwrite  <= #(APB_DRIVE_NS) 1'b1;
        apb_paddr   <= #(APB_DRIVE_NS) ADDR_CTRL;
        apb_pwdata  <= #(APB_DRIVE_NS) board.ctrl_word(1'b1, 7);
        @(posedge apb_pclk);
        apb_penable <= #(APB_DRIVE_NS) 1'b1;
        repeat (8) begin
            @(posedge apb_pclk);
            if (apb_pready || apb_pslverr || apb_prdata != 32'd0)
                fail("APB outputs not 0 while apb_presetn is low");
        end
        apb_psel    <= #(APB_DRIVE_NS) 1'b0;
        apb_penable <= #(APB_DRIVE_NS) 1'b0;
        #200.0;
        apb_abandon = 1'b0;
        @(posedge apb_pclk);
        #3.0;
        apb_presetn = 1'b1;
        apb_transfer(1'b0, ADDR_CTRL, 32'd0, value, slverr, start_ns, end_ns, 1'b1);
        if (slverr || value != board.ctrl_word(1'b1, 53))
            fail($sformatf("first APB read after apb reset: PSLVERR %0d value 0x%08h", slverr, value));
        apb_read(ADDR_DATA_LO, value, slverr);
        if (slverr || (value != board.data_lo_shadow && value != 32'ha5a5_0001))
            fail($sformatf("ST_DATA_LO after apb reset 0x%08h", value));
        board.data_lo_shadow = value;

        // The host keeps working: a frequency write to a tracking channel
        wait_after_segment(2, 300);
        for (int s = 0; s < SLICES; s++)
            state_write(s, 52, KIND_FREQUENCY, board.frequency_data(board.random_frequency()));
        finish_era(4);
    endtask

    // ------------------------------------------------------------------------
    // test=field_writes: frequency and rate updates on tracking channels
    // ------------------------------------------------------------------------

    task automatic test_field_writes();
        int          runs[4];
        int          run_count;
        logic [14:0] offset;
        int          kind;

        // Register map
        check_read(12'h01c, 32'd0);
        check_read(12'h100, 32'd0);
        check_read(12'hffc, 32'd0);
        write_ok(12'h020, 32'hffff_ffff);
        check_read(12'h020, 32'd0);
        write_ok(ADDR_DATA_LO, 32'h1234_5678);
        write_ok(ADDR_DATA_HI, 32'h9abc_def0);
        check_read(ADDR_DATA_LO, 32'h1234_5678);
        check_read(ADDR_DATA_HI, 32'h9abc_def0);
        board.data_lo_shadow = 32'h1234_5678;
        board.data_hi_shadow = 32'h9abc_def0;
        write_ctrl(32'hffff_c0fe | board.ctrl_word(1'b0, 53));
        check_read(ADDR_CTRL, CTRL_RESET);
        write_ok(ADDR_STATUS, 32'hffff_ffff);
        check_read(ADDR_STATUS, 32'd0);
        write_ok(ADDR_SEGMENT, 32'h0000_1234);
        check_read(ADDR_SEGMENT, 32'd0);
        write_ok(ADDR_DROPS, 32'hffff_ffff);
        check_read(ADDR_DROPS, 32'd0);
        kind = 6 + board.random_below(10);
        state_write(1, 77, kind, 64'hffff_ffff_ffff_ffff);
        check_read(ADDR_CMD, {16'd0, 4'(kind), 2'd0, 2'd1, 8'd77});

        // Offsets near both ends of the range on lanes 0 to 2
        runs = '{2, 10, 30, 45};
        foreach (runs[i])
            for (int s = 0; s < SLICES; s++)
                for (int l = 0; l < LANES; l++) begin
                    case (l)
                        0:       offset = 15'sd16383;
                        1:       offset = -15'sd16384;
                        2:       offset = 15'sd16380 - 15'(board.random_below(8));
                        default: offset = board.random_offset();
                    endcase
                    run_count = runs[i] == 45 ? 3 : 3 + (s + l + i) % 3;
                    board.plan_channel(s, 64 * l + runs[i], board.mixed_type(s + l + i), board.random_below(4),
                                 board.random_frequency(), 30'(board.random32()), offset, run_count, board.random_below(BLOCKS));
                end
        write_plans();

        // Refused writes to enabled slots
        state_write(0, 2, KIND_NCO, 64'd0);
        state_write(1, 10, KIND_CODE, 64'd0);
        state_write(2, 30, KIND_CLEAR, 64'd0);

        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(6);

        // Segment 0: frequency of run 45 before its run, offset of run 2 after it
        wait_after_segment(0, 72 * 20);
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++)
                state_write(s, 64 * l + 45, KIND_FREQUENCY, board.frequency_data(board.random_frequency()));
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++)
                state_write(s, 64 * l + 2, KIND_OFFSET,
                            board.offset_data(l == 1 ? 15'sd16383 : l == 0 ? -15'sd16384 : board.random_offset()));

        // Segment 1: frequency of run 10, offsets of run 30 at the ends of the range
        wait_after_segment(1, 72 * 32);
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++) begin
                state_write(s, 64 * l + 10, KIND_FREQUENCY, board.frequency_data(board.random_frequency()));
                state_write(s, 64 * l + 30, KIND_OFFSET,
                            board.offset_data(l[0] ? -15'sd16384 + 15'(board.random_below(4)) : 15'sd16383 - 15'(board.random_below(4))));
            end

        // Segment 2: run 45 stops for one segment on every lane, in the run
        // that holds its first epoch, so the stopped slots must send nothing
        // and dump one segment later. Slice 0 also gets its code word back.
        wait_after_segment(2, 1000);
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++)
                state_write(s, 64 * l + 45, KIND_ENABLE, 64'd0);
        state_write(0, 45, KIND_CODE, 64'd0);
        state_write(0, 45, KIND_CODE, board.plans[3 * 16].code);
        wait_after_segment(3, 1000);
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++)
                state_write(s, 64 * l + 45, KIND_ENABLE, MASK_ENABLE);

        finish_era(6);
    endtask

    // ------------------------------------------------------------------------
    // test=run_count: run 0 of every segment, with changes of RUNS
    // ------------------------------------------------------------------------

    // ENABLE is cleared and set again inside run PAUSE_RUN of segment
    // PAUSE_SEGMENT. PAUSE_RUN_START is the run's first block at the ring,
    // counted from the segment's completion (replay start 8 cycles later,
    // then the announce gap and the runs before it).
    localparam int PAUSE_SEGMENT      = 4;
    localparam int PAUSE_RUN          = 35;
    localparam int PAUSE_RUN_START    = 8 + 24 + RUN_CYCLES * PAUSE_RUN;
    localparam int PAUSE_DELAY_CYCLES = 4;
    localparam int PAUSE_MARGIN       = 8;

    task automatic test_run_count();
        int    runs[$];
        plan_t restart;
        real   set_by_ns;
        int    run;

        runs = '{0};
        board.plan_runs(runs, 1, 8);
        runs = '{1, 39, 40, 52};
        board.plan_runs(runs, 2, 4);

        // Runs 2 to 32 (even) hold one slot of each slice and lane, with its
        // first epoch in segment 7
        for (int i = 0; i < SLICES * LANES; i++)
            board.plan_channel(i % SLICES, 64 * (i / SLICES) + 2 + 2 * i, board.mixed_type(i), board.random_below(4),
                               board.random_frequency(), 30'(board.random32()), board.random_offset(), 8,
                               board.random_below(BLOCKS));

        // Slots of the paused run and the next one on every lane. Lanes 0 and
        // 1 dump late in the paused run, lanes 2 and 3 one segment later from
        // its written-back state. The next run's slots would dump in the
        // paused segment, and must dump one segment later instead.
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++) begin
                board.plan_channel(s, 64 * l + PAUSE_RUN, board.mixed_type(s + l), board.random_below(4),
                                   board.random_frequency(), 30'(board.random32()), board.random_offset(),
                                   l < 2 ? PAUSE_SEGMENT + 1 : PAUSE_SEGMENT + 2,
                                   l < 2 ? BLOCKS - 8 + board.random_below(8) : board.random_below(BLOCKS));
                board.plan_channel(s, 64 * l + PAUSE_RUN + 1, board.mixed_type(s + l + 1), board.random_below(4),
                                   board.random_frequency(), 30'(board.random32()), board.random_offset(),
                                   PAUSE_SEGMENT + 1, board.random_below(BLOCKS));
            end
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(8);

        wait_after_segment(2, 1500);
        write_ctrl(board.ctrl_word(1'b1, 40));

        // ENABLE pulsed low inside run PAUSE_RUN, which ends the segment
        wait_after_segment(PAUSE_SEGMENT, PAUSE_RUN_START + PAUSE_DELAY_CYCLES);
        write_ctrl(board.ctrl_word(1'b0, 40));
        write_ctrl(board.ctrl_word(1'b1, 40));
        set_by_ns = board.complete_ns[PAUSE_SEGMENT] + board.cycles_ns(PAUSE_RUN_START + BLOCKS - PAUSE_MARGIN);
        if (board.ctrl_end_ns[$] > set_by_ns)
            fail("bench: ENABLE was set again too late in the paused run");
        board.runs_made[PAUSE_SEGMENT] = PAUSE_RUN + 1;
        $display("ENABLE cleared at %0.1f ns and set by %0.1f ns, in run %0d until %0.1f ns", board.ctrl_start_ns[$ - 1],
                 board.ctrl_end_ns[$], PAUSE_RUN, set_by_ns);

        wait_after_segment(5, 1500);
        write_ctrl(board.ctrl_word(1'b1, 53));

        // Segment 6: each of these slots is disabled while it runs and then
        // cleared. Both writes must wait for the write-back, which would
        // otherwise undo the clear. New code and nco words restart the slots
        // with an epoch in segment 7, so it does not matter whether a disable
        // met the run or came just before it.
        //
        // A disable starts 8 cycles before the run's nominal load (replay
        // start about 8 cycles after the segment is complete, 24-cycle
        // announce gap, 5-cycle block bus) and reaches the slice about 15
        // cycles later, so a clear that did not wait would land about 40
        // cycles into the run.
        board.plan_channel(0, 0, 0, board.random_below(4), board.random_frequency(), 30'(board.random32()),
                           board.random_offset() & 15'h3fff, 1, board.random_below(BLOCKS));
        restart = board.plans.pop_back();
        set_staging(restart.code);
        for (int i = 0; i < SLICES * LANES; i++) begin
            wait_after_segment(6, 8 + 24 + 5 + RUN_CYCLES * (2 + 2 * i) - 8);
            state_write(i % SLICES, 64 * (i / SLICES) + 2 + 2 * i, KIND_ENABLE, restart.code, 1'b1);
            state_write(i % SLICES, 64 * (i / SLICES) + 2 + 2 * i, KIND_CLEAR, restart.code, 1'b1);
        end
        for (int i = 0; i < SLICES * LANES; i++)
            state_write(i % SLICES, 64 * (i / SLICES) + 2 + 2 * i, KIND_CODE, restart.code, 1'b1);
        for (int i = 0; i < SLICES * LANES; i++)
            state_write(i % SLICES, 64 * (i / SLICES) + 2 + 2 * i, KIND_NCO, restart.nco, 1'b1);
        finish_era(8);

        // No later run of the paused segment
        foreach (board.received[p]) begin
            run = int'(board.received[p].bits[7:0]) % 64;
            if (int'(board.received[p].bits[31:16]) == PAUSE_SEGMENT && run > PAUSE_RUN)
                fail($sformatf("run %0d of segment %0d was made after ENABLE was cleared", run, PAUSE_SEGMENT));
        end
    endtask

    // ------------------------------------------------------------------------
    // test=backpressure: axis_tready low across segment boundaries
    // ------------------------------------------------------------------------

    // Segments of the long stall that follows the short ones
    localparam int LONG_STALL_FIRST   = 7;
    localparam int LONG_STALL_RELEASE = 12;
    localparam int LONG_STALL_LAST    = 13;
    localparam int LONG_STALL_DUMPS   = 3;

    task automatic test_backpressure();
        int          missing[SLICES];
        int          flagged[SLICES];
        int          late;
        int          missing_old;

        for (int r = 44; r <= 52; r++)
            for (int s = 0; s < SLICES; s++)
                for (int l = 0; l < LANES; l++)
                    board.plan_channel(s, 64 * l + r, board.mixed_type(r + l), board.random_below(4), board.random_frequency(),
                                 30'(board.random32()), board.random_offset(), l < 2 ? 2 : l + 2, board.random_below(BLOCKS));
        plan_long_stall();
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        ready_percent = 80;
        start_samples(LONG_STALL_LAST + 1);

        // Across the boundary of segments 1 and 2: the FIFOs fill
        wait_after_segment(1, 72 * 44);
        ready_hold = 1'b1;
        wait_after_segment(2, 72 * 5);
        ready_hold = 1'b0;

        // Across the start of segment 4, and released about 50 cycles before
        // segment 5 is complete. The FIFOs still hold dumps of segment 3 when
        // the replay of segment 5 starts, and these must be discarded as too
        // old although the output is free.
        wait_after_segment(3, 72 * 44);
        ready_hold = 1'b1;
        while (board.kept.size() < 6 * SEGMENT_SAMPLES - 12)
            @(posedge fe_clk);
        ready_hold = 1'b0;

        wait_after_segment(6, 600);
        board.build_schedule(6);
        board.run_model(1.0e12);
        board.check_packets(1'b1, missing);
        check_drops_register(missing);
        write_ok(ADDR_DROPS, 32'd0);
        check_read(ADDR_DROPS, 32'd0);

        // No packet of segment 3 may leave once the replay of segment 5 has
        // started, whatever its start latency.
        late = 0;
        for (int s = 0; s < SLICES; s++)
            flagged[s] = 0;
        foreach (board.received[p]) begin
            if (board.received[p].bits[32])
                flagged[board.received[p].bits[9:8]]++;
            if (board.received[p].bits[31:16] == 16'd3 &&
                board.received[p].time_ns > board.complete_ns[5] + board.cycles_ns(board.START_LATE_CYCLES))
                late++;
        end
        if (late != 0)
            fail($sformatf("%0d packets of segment 3 were sent after segment 5 started", late));

        // A full FIFO discards at most two dumps of segment 3 in each slice,
        // so most of the missing ones went stale.
        missing_old = 0;
        foreach (board.expected[i])
            if (board.expected[i].segment == 3)
                missing_old++;
        foreach (board.received[p])
            if (board.received[p].bits[31:16] == 16'd3)
                missing_old--;
        if (missing_old < 3 * SLICES)
            fail($sformatf("bench: only %0d dumps of segment 3 are missing, too few went stale", missing_old));
        for (int s = 0; s < SLICES; s++) begin
            if (missing[s] == 0)
                fail($sformatf("bench: slice %0d dropped nothing", s));
            if (flagged[s] == 0)
                fail($sformatf("slice %0d: no packet flags its drops", s));
        end

        check_long_stall();
        check_stale_heads();
    endtask

    // ------------------------------------------------------------------------
    // Long stall: axis_tready low across five replay starts
    // ------------------------------------------------------------------------

    // Slice 3 dumps from segment 7 on, and slices 0 to 2 start one segment
    // apart from segment 8, three dumps a segment each. An old dump then
    // waits in slice 3 across several replays while the other slices always
    // show a younger head. Six young dumps at most wait in a slice, so no
    // result FIFO fills, and every discard comes from the age rule.
    function automatic void plan_long_stall();
        int lane;
        int run;
        for (int s = 0; s < SLICES; s++)
            for (int k = LONG_STALL_FIRST + (s + 1) % SLICES; k <= LONG_STALL_LAST; k++)
                for (int i = 0; i < LONG_STALL_DUMPS; i++) begin
                    lane = (s + i + k) % LANES;
                    run  = 6 + 12 * i + k - LONG_STALL_FIRST;
                    board.plan_channel(s, 64 * lane + run, board.mixed_type(s + i + k), board.random_below(4),
                                       board.random_frequency(), 30'(board.random32()), board.random_offset(), k + 1,
                                       board.random_below(BLOCKS));
                end
    endfunction

    // The segment whose replay surely started last before `time_ns`. A start
    // that may fall either side fails. The replay goes through the segments
    // in order here, so the age of a dump is a difference of segment numbers.
    function automatic int replay_at(real time_ns);
        int current;
        current = -1;
        foreach (board.schedule[e]) begin
            if (board.schedule[e].segment != board.schedule[0].segment + e)
                fail($sformatf("bench: the replay skipped segment %0d", board.schedule[0].segment + e));
            if (board.schedule[e].start_max_ns < time_ns)
                current = board.schedule[e].segment;
            else if (board.schedule[e].start_min_ns <= time_ns)
                fail($sformatf("bench: %0t lies within the start window of segment %0d", time_ns,
                               board.schedule[e].segment));
        end
        return current;
    endfunction

    // The output is idle when it stalls in segment 7, so the first dump of
    // the stall becomes the packet being sent and leaves at the release.
    // Every later dump of segments 7 to 10 is two or more replays old by
    // then, and must be discarded while the output still stalls.
    task automatic check_long_stall();
        int          missing[SLICES];
        int          dropped[SLICES];
        int          dropped_early[SLICES];
        bit          flag_due[SLICES];
        bit          delivered[];
        real         stall_ns;
        real         release_ns;
        real         read_start_ns;
        real         read_end_ns;
        logic [31:0] drops_early;
        bit          slverr;
        int          current;
        int          current_early;
        int          index;
        bit          sent;
        int          starts;
        int          segment;
        int          slice;
        int          age;
        int          key;

        // Stall, a read of DROPS in mid-stall, release
        ready_percent = 100;
        wait_after_segment(LONG_STALL_FIRST, 72 * 2);
        if ($realtime > board.complete_ns[LONG_STALL_FIRST] + board.cycles_ns(72 * 4))
            fail("bench: the long stall started too late");
        stall_ns   = $realtime;
        ready_hold = 1'b1;
        wait_after_segment(LONG_STALL_FIRST + 3, 72 * 20);
        apb_transfer(1'b0, ADDR_DROPS, 32'd0, drops_early, slverr, read_start_ns, read_end_ns);
        if (slverr)
            fail("read of DROPS in the long stall: PSLVERR set");
        wait_after_segment(LONG_STALL_RELEASE, 72 * 29);
        release_ns = $realtime;
        ready_hold = 1'b0;

        wait_segments(LONG_STALL_LAST + 1);
        wait_cycles(4000);
        board.build_schedule(LONG_STALL_LAST);
        board.run_model(1.0e12);
        board.check_packets(1'b1, missing);

        starts = 0;
        foreach (board.schedule[e])
            if (board.schedule[e].start_min_ns > stall_ns && board.schedule[e].start_max_ns < release_ns)
                starts++;
        if (starts <= 4)
            fail($sformatf("bench: the long stall spans %0d replay starts", starts));
        current       = replay_at(release_ns);
        current_early = replay_at(read_start_ns);
        if (replay_at(read_end_ns) != current_early)
            fail("bench: a replay started during the read of DROPS");

        // Packets of the stall, in the order received
        delivered = new[board.expected.size()];
        foreach (delivered[i])
            delivered[i] = 1'b0;
        sent = 1'b0;
        for (int s = 0; s < SLICES; s++)
            flag_due[s] = 1'b1;
        foreach (board.received[p]) begin
            segment = int'(board.received[p].bits[31:16]);
            slice   = int'(board.received[p].bits[9:8]);
            key     = packet_key(segment, slice, int'(board.received[p].bits[7:0]), int'(board.received[p].bits[15:10]));
            if (segment < LONG_STALL_FIRST || !board.expected_index.exists(key))
                continue;
            index = board.expected_index[key];
            delivered[index] = 1'b1;
            if (!sent) begin
                sent = 1'b1;
                if (segment != LONG_STALL_FIRST)
                    fail($sformatf("the first packet after the long stall is of segment %0d, not the dump being sent",
                                   segment));
                continue;
            end
            age = current - segment;
            if (age >= 2)
                fail($sformatf("packet of segment %0d slice %0d slot %0d sent %0d replays after its own",
                               segment, slice, int'(board.received[p].bits[7:0]), age));
            if (board.received[p].bits[32] != flag_due[slice])
                fail($sformatf("slice %0d: packet of segment %0d after the long stall has drop flag %0d",
                               slice, segment, board.received[p].bits[32]));
            flag_due[slice] = 1'b0;
        end
        if (!sent)
            fail("no packet left after the long stall");

        // Dumps discarded, at the release and in mid-stall
        for (int s = 0; s < SLICES; s++) begin
            dropped[s]       = 0;
            dropped_early[s] = 0;
            if (flag_due[s])
                fail($sformatf("slice %0d sent nothing after the long stall", s));
        end
        foreach (board.expected[i]) begin
            segment = board.expected[i].segment;
            if (segment < LONG_STALL_FIRST)
                continue;
            if (board.expected[i].time_ns < stall_ns + board.cycles_ns(board.START_LATE_CYCLES + 12))
                fail($sformatf("bench: a dump of segment %0d may come before the long stall", segment));
            age = current - segment;
            if (age < 2 && !delivered[i])
                fail($sformatf("dump of segment %0d slice %0d slot %0d block %0d, %0d replays old at the release, was lost",
                               segment, board.expected[i].slice, board.expected[i].slot, board.expected[i].block, age));
            if (!delivered[i]) begin
                dropped[board.expected[i].slice]++;
                if (current_early - segment >= 2)
                    dropped_early[board.expected[i].slice]++;
            end
        end
        for (int s = 0; s < SLICES; s++)
            if (drops_early[8 * s +: 8] != 8'(dropped_early[s]))
                fail($sformatf("slice %0d: DROPS %0d in mid-stall, expected %0d", s, drops_early[8 * s +: 8],
                               dropped_early[s]));
        check_drops_register(dropped);
        $display("long stall: %0d replay starts, drops %0d %0d %0d %0d", starts, dropped[0], dropped[1], dropped[2],
                 dropped[3]);
    endtask

    // ------------------------------------------------------------------------
    // Stale heads in every slice at once
    // ------------------------------------------------------------------------

    // Every lane dumps in one block of segment 15, and a lane of each slice
    // in segment 16, while the output stalls until the replay of segment 17
    // has started. The top then sends only the dump that it was sending.
    // Each slice's dumps of segment 15 are discarded behind a head that is
    // one replay younger, and each slice's next packet flags the drop.
    localparam int STALE_SEGMENT = LONG_STALL_LAST + 2;
    localparam int STALE_RUN     = 14;
    localparam int YOUNG_RUN     = 38;

    task automatic check_stale_heads();
        int          plan_first;
        int          missing[SLICES];
        int          stale[SLICES];
        int          young[SLICES];
        int          dropped[SLICES];
        bit          flag_due[SLICES];
        logic [31:0] drops_stalled;
        bit          slverr;
        real         stall_ns;
        real         release_ns;
        int          segment;
        int          slice;
        int          sent_stale;

        // The replay waits for segment LONG_STALL_LAST + 1, so these slots are
        // first processed there.
        write_ok(ADDR_DROPS, 32'd0);
        check_read(ADDR_DROPS, 32'd0);
        plan_first = board.plans.size();
        plan_group(STALE_RUN, 30, 2, 16'hffff);
        plan_group(YOUNG_RUN, 10, 3, 16'h8421);
        write_plans(plan_first);
        start_samples(STALE_SEGMENT + 3);

        wait_after_segment(STALE_SEGMENT, RUN_START_CYCLES + RUN_CYCLES * (STALE_RUN - 4));
        stall_ns   = $realtime;
        ready_hold = 1'b1;
        wait_after_segment(STALE_SEGMENT + 2, 600);
        apb_read(ADDR_DROPS, drops_stalled, slverr);
        if (slverr)
            fail("read of DROPS behind the stall: PSLVERR set");
        wait_after_segment(STALE_SEGMENT + 2, 900);
        release_ns = $realtime;
        ready_hold = 1'b0;
        wait_cycles(1500);

        board.build_schedule(STALE_SEGMENT + 1);
        board.run_model(1.0e12);
        board.check_packets(1'b1, missing);

        for (int s = 0; s < SLICES; s++) begin
            stale[s]    = 0;
            young[s]    = 0;
            dropped[s]  = 0;
            flag_due[s] = 1'b1;
        end
        foreach (board.expected[i])
            if (board.expected[i].segment == STALE_SEGMENT)
                stale[board.expected[i].slice]++;
            else if (board.expected[i].segment == STALE_SEGMENT + 1)
                young[board.expected[i].slice]++;

        sent_stale = 0;
        foreach (board.received[p]) begin
            if (board.received[p].first_ns < stall_ns)
                continue;
            segment = int'(board.received[p].bits[31:16]);
            slice   = int'(board.received[p].bits[9:8]);
            if (board.received[p].first_ns < release_ns)
                fail($sformatf("a packet of segment %0d left during the stall", segment));
            if (segment == STALE_SEGMENT) begin
                // Only the first packet after the stall may be stale
                sent_stale++;
                if (sent_stale != 1 || (p > 0 && board.received[p - 1].first_ns >= stall_ns))
                    fail($sformatf("packet of slice %0d segment %0d sent after the replay of segment %0d started",
                                   slice, segment, STALE_SEGMENT + 2));
                if (board.received[p].bits[32])
                    fail("the packet being sent in the stall flags a drop");
                stale[slice]--;
                continue;
            end
            young[slice]--;
            if (board.received[p].bits[32] != flag_due[slice])
                fail($sformatf("slice %0d: packet of segment %0d after the stall has drop flag %0d",
                               slice, segment, board.received[p].bits[32]));
            flag_due[slice] = 1'b0;
        end
        if (sent_stale != 1)
            fail($sformatf("%0d packets of segment %0d left after the stall, not the one being sent",
                           sent_stale, STALE_SEGMENT));

        for (int s = 0; s < SLICES; s++) begin
            dropped[s] = stale[s];
            if (young[s] != 0)
                fail($sformatf("slice %0d: %0d dumps of segment %0d were lost", s, young[s], STALE_SEGMENT + 1));
            if (flag_due[s])
                fail($sformatf("slice %0d sent nothing after the stall", s));
            if (drops_stalled[8 * s +: 8] != 8'(dropped[s]))
                fail($sformatf("slice %0d: DROPS %0d behind the stall, expected %0d", s, drops_stalled[8 * s +: 8],
                               dropped[s]));
        end
        check_drops_register(dropped);
        $display("stale heads: drops %0d %0d %0d %0d", dropped[0], dropped[1], dropped[2], dropped[3]);
    endtask

    // ------------------------------------------------------------------------
    // test=dump_burst: epochs in block 63 of one run and block 0 of the next
    // ------------------------------------------------------------------------

    task automatic test_dump_burst();
        int pairs[3];

        pairs = '{10, 30, 50};
        foreach (pairs[i])
            for (int s = 0; s < SLICES; s++)
                for (int l = 0; l < LANES; l++) begin
                    board.plan_channel(s, 64 * l + pairs[i], board.mixed_type(s + l + i), board.random_below(4),
                                 board.random_frequency(), 30'(board.random32()), board.random_offset(), 1, 63, 1'b1);
                    board.plan_channel(s, 64 * l + pairs[i] + 1, board.mixed_type(s + l + i + 1), board.random_below(4),
                                 board.random_frequency(), 30'(board.random32()), board.random_offset(), 1, 0, 1'b1);
                end
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++) begin
                board.plan_channel(s, 64 * l + 52, board.mixed_type(s + l), board.random_below(4), board.random_frequency(),
                             30'(board.random32()), board.random_offset(), 1, 63, 1'b1);
                board.plan_channel(s, 64 * l, board.mixed_type(s + l + 2), board.random_below(4), board.random_frequency(),
                             30'(board.random32()), board.random_offset(), 2, 0, 1'b1);
            end

        // Segments 1 and 2 repeat such bursts while axis_tready has random
        // and single-cycle gaps. No dump may be lost, because a slice's FIFO
        // holds all eight dumps of a burst.
        plan_group(3, 20, 2, 16'hffff);
        plan_group(6, 33, 2, 16'h3338);
        plan_group(20, 63, 2, 16'hffff);
        plan_group(21, 0, 2, 16'hffff);
        plan_group(28, 10, 2, 16'hffff);
        plan_group(40, 50, 2, 16'h6f6f);
        plan_group(4, 63, 3, 16'hffff);
        plan_group(5, 0, 3, 16'hffff);
        plan_group(14, 40, 3, 16'hf410);
        plan_group(25, 63, 3, 16'hffff);
        plan_group(26, 0, 3, 16'hffff);
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(3);

        // Gap patterns by run
        wait_after_segment(1, RUN_START_CYCLES + RUN_CYCLES * 2);
        ready_percent = 50;
        wait_after_segment(1, RUN_START_CYCLES + RUN_CYCLES * 26);
        ready_gap_every = 2;
        wait_after_segment(1, RUN_START_CYCLES + RUN_CYCLES * 36);
        ready_gap_every = 3;
        wait_after_segment(2, RUN_START_CYCLES + RUN_CYCLES * 2);
        ready_gap_every = 4;
        wait_after_segment(2, RUN_START_CYCLES + RUN_CYCLES * 12);
        ready_gap_every = 0;
        ready_percent   = 30;
        wait_after_segment(2, RUN_START_CYCLES + RUN_CYCLES * 40);
        ready_percent = 100;
        finish_era(3, 4500);
        check_gap_packets(1);
    endtask

    // Every packet of the gapped segments was checked, none of them flags a
    // drop, and the gaps met packets in flight.
    task automatic check_gap_packets(int first_segment);
        int count;
        int flagged;
        int stretched;
        count     = 0;
        flagged   = 0;
        stretched = 0;
        foreach (board.received[p])
            if (int'(board.received[p].bits[31:16]) >= first_segment) begin
                count++;
                if (board.received[p].bits[32])
                    flagged++;
                if (board.received[p].time_ns - board.received[p].first_ns > board.cycles_ns(2.5))
                    stretched++;
            end
        if (count < 150)
            fail($sformatf("bench: only %0d packets in the gapped segments", count));
        if (flagged != 0)
            fail($sformatf("%0d packets of the gapped segments flag a drop", flagged));
        if (stretched == 0)
            fail("bench: no gap fell inside a packet");
        $display("gapped segments: %0d packets, %0d of them stretched by a gap", count, stretched);
    endtask

    // One epoch block on the lanes in `lanes`, bit LANES * s + l for lane l
    // of slice s, in the `run_count`-th run of each slot
    function automatic void plan_group(int run, int block, int run_count, logic [15:0] lanes);
        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++)
                if (lanes[LANES * s + l])
                    board.plan_channel(s, 64 * l + run, board.mixed_type(s + l + run), board.random_below(4),
                                       board.random_frequency(), 30'(board.random32()), board.random_offset(),
                                       run_count, block, 1'b1);
    endfunction

    // ------------------------------------------------------------------------
    // test=short_segments: one and two runs for each segment
    // ------------------------------------------------------------------------

    task automatic test_short_segments();
        int runs[$];

        runs = '{0};
        board.plan_runs(runs, 2, 6);
        runs = '{1};
        board.plan_runs(runs, 1, 3);
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 1));
        start_samples(8);

        // Gaps in fe_valid for part of segment 2. The FIFO then runs nearly
        // empty, and no sample may be lost.
        fork
            begin
                while (board.kept.size() < 2 * SEGMENT_SAMPLES + 200)
                    @(posedge fe_clk);
                fe_gap_percent = 40;
                while (board.kept.size() < 2 * SEGMENT_SAMPLES + 800)
                    @(posedge fe_clk);
                fe_gap_percent = 0;
            end
        join_none

        wait_after_segment(1, 1500);
        state_write(0, 0, KIND_FREQUENCY, board.frequency_data(board.random_frequency()));
        state_write(2, 64, KIND_OFFSET, board.offset_data(board.random_offset()));
        wait_after_segment(3, 1500);
        write_ctrl(board.ctrl_word(1'b1, 2));
        wait_after_segment(5, 1500);
        state_write(1, 1, KIND_FREQUENCY, board.frequency_data(board.random_frequency()));
        finish_era(8, 2000);
        check_status(32'h0);
    endtask

    // ------------------------------------------------------------------------
    // test=overrun: 64 runs for each segment until the ring overruns
    // ------------------------------------------------------------------------

    task automatic test_overrun();
        logic [31:0] status;
        logic [31:0] segment_count;
        bit          slverr;
        int          abandoned;
        int          done_runs;
        int          segment;
        int          run;
        int          missing[SLICES];
        replay_t     entry;
        int          lanes[5];

        // Sentinels: every fourth run on five lanes, whose first epochs fall
        // in processed runs 9 to 13. Together they show which runs were made
        // in the segments around the overrun.
        lanes = '{0, 3, 6, 9, 12};
        for (int r = 0; r < 64; r += 4)
            foreach (lanes[i])
                board.plan_channel(lanes[i] / LANES, 64 * (lanes[i] % LANES) + r, board.mixed_type(r / 4 + i),
                             board.random_below(4), board.random_frequency(), 30'(board.random32()), board.random_offset(), 9 + i,
                             board.random_below(BLOCKS));
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 64));
        ready_percent = 60;
        start_samples(-1);

        status = 32'd0;
        while (!status[0]) begin
            wait_cycles(400);
            apb_read(ADDR_STATUS, status, slverr);
            if (board.complete_ns.size() > 16) begin
                fail("no ring overrun after 16 segments at 64 runs");
                return;
            end
        end
        apb_read(ADDR_SEGMENT, segment_count, slverr);
        abandoned = int'(segment_count) - 4;
        $display("overrun seen at segment count %0d", segment_count);
        if (abandoned < 8 || abandoned > 12) begin
            fail($sformatf("overrun abandoned segment %0d, expected about 10", abandoned));
            return;
        end
        // One run for the segments after the new one, so that the replay
        // catches up and the run ends sooner. The wait keeps the write clear
        // of the first block of the new segment, which takes RUNS.
        fe_stop_count = int'(segment_count) + 1;
        wait_cycles(300);
        write_ctrl(board.ctrl_word(1'b1, 1));
        write_ok(ADDR_STATUS, 32'h1);
        check_status(32'h0);
        wait_segments(fe_stop_count);
        wait_cycles(64 * RUN_CYCLES + 1500);

        // The runs made of the abandoned segment, from the sentinels
        done_runs = 0;
        foreach (board.received[p]) begin
            segment = int'(board.received[p].bits[31:16]);
            run     = int'(board.received[p].bits[7:0]) % 64;
            if (segment == abandoned && run + 1 > done_runs)
                done_runs = run + 1;
        end
        $display("segment %0d abandoned after %0d runs", abandoned, done_runs);

        board.schedule.delete();
        for (int k = 0; k < board.complete_ns.size(); k++) begin
            if (k == abandoned + 1 || k == abandoned + 2)
                continue;
            entry.segment      = k;
            entry.runs         = (k > abandoned + 3) ? 1 : 64;
            entry.runs_done    = (k == abandoned) ? done_runs : (k > abandoned + 3) ? 1 : 64;
            entry.start_min_ns = board.complete_ns[k];
            entry.start_max_ns = board.complete_ns[k] + 1.0e6;
            board.schedule.push_back(entry);
        end
        board.run_model(1.0e12);
        board.check_packets(1'b0, missing);
        check_drops_register(missing);

        check_stop_at_overrun();
    endtask

    // ------------------------------------------------------------------------
    // ENABLE cleared in the run that the writer's block 0 meets
    // ------------------------------------------------------------------------

    // The replay restarts at 64 runs from an idle ring, so it falls behind by
    // 752 cycles a segment and replays back to back. Segment first + 10 is the
    // one that the writer's block 0 of segment first + 14 meets. The bench
    // holds the sample that completes that block, clears ENABLE early in run
    // STOP_RUN, and lets the sample through once the write has completed, so
    // the block waits for a segment that is no longer held.
    localparam int STOP_SEGMENT       = 10;
    localparam int STOP_RUN           = 60;
    localparam int REPLAY_CYCLES      = 24 + 64 * RUN_CYCLES;

    // The replay starts 8 cycles after its segment completes. ENABLE falls
    // about 7 cycles after the APB write starts, and the held block reaches
    // the ring about 32 cycles after it. A write 10 cycles into the run thus
    // keeps both within the run's 64 blocks with about 17 cycles to spare on
    // either side. The figures were measured on this bench.
    localparam int STOP_START_CYCLES  = 8;
    localparam int STOP_DELAY_CYCLES  = 10;

    task automatic check_stop_at_overrun();
        int  first;
        int  plan_first;
        int  missing[SLICES];
        real run_ns;
        replay_t entry;

        // Run STOP_RUN of the stopped segment must finish and the next run
        // must not start, which a channel dumping in each of them shows.
        first      = board.complete_ns.size();
        plan_first = board.plans.size();
        board.plan_channel(1, 64 + STOP_RUN, 0, board.random_below(4), board.random_frequency(),
                           30'(board.random32()), board.random_offset(), STOP_SEGMENT + 1, 32);
        board.plan_channel(2, 128 + STOP_RUN + 1, 0, board.random_below(4), board.random_frequency(),
                           30'(board.random32()), board.random_offset(), STOP_SEGMENT + 1, 0);
        write_plans(plan_first, 1'b1);
        write_ctrl(board.ctrl_word(1'b1, 64));
        check_status(32'h0);

        // Writer held at block 0 of segment first + 14
        fe_pause_at = (first + STOP_SEGMENT + 4) * SEGMENT_SAMPLES + BLOCK_SAMPLES - 1;
        start_samples(-1);
        wait_segments(first + 1);
        run_ns = board.complete_ns[first] + board.cycles_ns(STOP_START_CYCLES + STOP_SEGMENT * REPLAY_CYCLES + 24
                                                          + RUN_CYCLES * STOP_RUN);
        // Stop in the run that the held block meets
        wait_until_ns(run_ns + board.cycles_ns(STOP_DELAY_CYCLES));
        if (board.kept.size() != fe_pause_at)
            fail($sformatf("bench: the writer is not held at block 0 of segment %0d", first + STOP_SEGMENT + 4));
        write_ctrl(board.ctrl_word(1'b0, 64));
        fe_pause_at = fe_pause_at + 1;
        fe_drive    = 1'b1;

        // No overrun flag, and every run made is checked
        wait_cycles(1000);
        if (board.kept.size() != fe_pause_at)
            fail($sformatf("bench: block 0 of segment %0d was not completed", first + STOP_SEGMENT + 4));
        check_status(32'h0);

        for (int k = first; k <= first + STOP_SEGMENT; k++) begin
            entry.segment      = k;
            entry.runs         = 64;
            entry.runs_done    = k == first + STOP_SEGMENT ? STOP_RUN + 1 : 64;
            entry.start_min_ns = board.complete_ns[k];
            entry.start_max_ns = board.complete_ns[k] + 1.0e6;
            board.schedule.push_back(entry);
        end
        board.run_model(1.0e12);
        board.check_packets(1'b0, missing);
        check_drops_register(missing);
    endtask

    // ------------------------------------------------------------------------
    // test=hold_write: writes to prefetched and running slots at one run
    // ------------------------------------------------------------------------

    task automatic test_hold_write();
        logic [63:0] held_nco[SLICES];
        int          waiting[SLICES];

        for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < LANES; l++) begin
                board.plan_channel(s, 64 * l, board.mixed_type(s + l), board.random_below(4), board.random_frequency(),
                             30'(board.random32()), board.random_offset(), l == 3 ? 2 : 3 + (s + l) % 3,
                             board.random_below(BLOCKS));
                if (l == 3) begin
                    waiting[s] = board.plans.size() - 1;
                    held_nco[s] = board.plans[waiting[s]].nco;
                    board.plans[waiting[s]].nco[63] = 1'b0;
                end
            end
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 1));
        start_samples(6);

        // Engine stopped between runs, every lane's slot 0 prefetched
        wait_after_segment(1, 700);
        write_ctrl(board.ctrl_word(1'b0, 1));
        for (int s = 0; s < SLICES; s++) begin
            state_write(s, 0, KIND_FREQUENCY, board.frequency_data(board.random_frequency()));
            state_write(s, 64, KIND_OFFSET, board.offset_data(board.random_offset()));
            state_write(s, 192, KIND_NCO, held_nco[s]);
        end
        write_ctrl(board.ctrl_word(1'b1, 1));
        if ($realtime > board.complete_ns[1] + board.cycles_ns(3400))
            fail("bench: the stop lasted into the next segment");

        // Engine running: the writes meet the run of slot 0 or its write-back
        wait_after_segment(3, board.START_LATE_CYCLES + 10);
        for (int s = 0; s < SLICES; s++)
            state_write(s, 0, KIND_FREQUENCY, board.frequency_data(board.random_frequency()));
        wait_after_segment(4, board.START_LATE_CYCLES + 10);
        for (int s = 0; s < SLICES; s++)
            state_write(s, 128, KIND_OFFSET, board.offset_data(board.random_offset()));
        finish_era(6, 2000);
    endtask

    // ------------------------------------------------------------------------
    // test=vectors: the cases of the reference model
    // ------------------------------------------------------------------------

    task automatic test_vectors();
        logic [63:0]  setup[768];
        logic [63:0]  beats[3072];
        logic [15:0]  samples_file[16384];
        int           file;
        int           channels;
        int           sample_count;
        int           packet_count;
        int           found;
        logic [191:0] bits;
        bit           seen[];

        file = $fopen("tests/cases/scenario.count", "r");
        if (file == 0) begin
            fail("vectors: tests/cases/scenario.count not found");
            return;
        end
        if ($fscanf(file, "%d %d %d", channels, sample_count, packet_count) != 3)
            fail("vectors: scenario.count unreadable");
        $fclose(file);
        if (channels > 256 || sample_count > 16384 || packet_count > 1024) begin
            fail("vectors: scenario larger than the bench holds");
            return;
        end
        $readmemh("tests/cases/scenario_setup.memh", setup, 0, 3 * channels - 1);
        $readmemh("tests/cases/scenario_samples.memh", samples_file, 0, sample_count - 1);
        $readmemh("tests/cases/scenario_packets.memh", beats, 0, 3 * packet_count - 1);
        sample_source = new[sample_count];
        foreach (sample_source[i])
            sample_source[i] = samples_file[i];
        source_index = 0;

        for (int c = 0; c < channels; c++) begin
            plan_t plan;
            plan.slice       = int'(setup[3 * c][9:8]);
            plan.slot        = int'(setup[3 * c][7:0]);
            plan.code        = setup[3 * c + 1];
            plan.nco         = setup[3 * c + 2];
            board.plans.push_back(plan);
        end
        write_plans();
        write_ctrl(board.ctrl_word(1'b1, 53));
        start_samples(sample_count / SEGMENT_SAMPLES);
        finish_era(sample_count / SEGMENT_SAMPLES, 4500);

        // Both the design's packets and this model's dumps equal the file's
        seen = new[packet_count];
        foreach (seen[i])
            seen[i] = 1'b0;
        if (board.expected.size() != packet_count)
            fail($sformatf("vectors: model gives %0d dumps, the file %0d", board.expected.size(), packet_count));
        foreach (board.expected[i]) begin
            bits  = packet_bits(board.expected[i], 1'b0);
            found = 0;
            for (int p = 0; p < packet_count; p++)
                if ({beats[3 * p + 2], beats[3 * p + 1], beats[3 * p]} == bits) begin
                    found = 1;
                    seen[p] = 1'b1;
                end
            if (!found)
                fail($sformatf("vectors: dump of slice %0d slot %0d segment %0d block %0d not in the file",
                               board.expected[i].slice, board.expected[i].slot, board.expected[i].segment, board.expected[i].block));
        end
        for (int p = 0; p < packet_count; p++) begin
            found = 0;
            foreach (board.received[q])
                if (board.received[q].bits == {beats[3 * p + 2], beats[3 * p + 1], beats[3 * p]})
                    found = 1;
            if (!found)
                fail($sformatf("vectors: packet %0d of the file not received", p));
        end
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("corrupt=%s", board.corruption));
        board.random_state = 32'(seed) * 32'h2545_f491;
        board.build_sequences();
        $display("test %s seed %0d", test_name, seed);
        power_up();
        case (test_name)
            "workload":       test_workload();
            "reset_core":     test_reset_core();
            "reset_fe":       test_reset_fe();
            "reset_apb":      test_reset_apb();
            "field_writes":   test_field_writes();
            "run_count":      test_run_count();
            "backpressure":   test_backpressure();
            "dump_burst":     test_dump_burst();
            "short_segments": test_short_segments();
            "overrun":        test_overrun();
            "hold_write":     test_hold_write();
            "vectors":        test_vectors();
            default:          fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule

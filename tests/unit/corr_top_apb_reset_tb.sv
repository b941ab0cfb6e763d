// ----------------------------------------------------------------------------
// corr_top_apb_reset_tb.sv  APB transfers across APB and core resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_top_apb_reset_tb;

    localparam real FE_PERIOD_NS  = 24.438;
    localparam real APB_PERIOD_NS = 20.0;
    localparam real CLK_PERIOD_NS = 6.45;

    // The master drives its outputs this long after the rising edge, as a
    // register would.
    localparam real APB_DRIVE_NS  = 1.0;

    localparam int  APB_TIMEOUT   = 1000;
    localparam int  MAX_ERRORS    = 20;
    localparam real RESET_NS      = 250.0;
    localparam real WATCHDOG_NS   = 1.0e6;

    localparam logic [11:0] ADDR_CTRL    = 12'h000;
    localparam logic [11:0] ADDR_DATA_HI = 12'h014;
    localparam logic [11:0] ADDR_CMD     = 12'h018;

    localparam logic [3:0] KIND_NCO    = 4'd0;
    localparam logic [3:0] KIND_CODE   = 4'd1;
    localparam logic [3:0] KIND_ENABLE = 4'd4;
    localparam logic [3:0] KIND_CLEAR  = 4'd5;

    // ------------------------------------------------------------------------
    // Clocks and errors
    // ------------------------------------------------------------------------

    logic clk      = 1'b0;
    logic fe_clk   = 1'b0;
    logic apb_pclk = 1'b0;

    initial begin
        #(CLK_PERIOD_NS * 0.37);
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end

    initial begin
        #(FE_PERIOD_NS * 0.61);
        forever #(FE_PERIOD_NS / 2.0) fe_clk = ~fe_clk;
    end

    initial begin
        #(APB_PERIOD_NS * 0.23);
        forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
    end

    string case_name = "all";
    int    errors;
    int    failed_cases;

    // Errors past MAX_ERRORS are counted without a message.
    task automatic error(string what);
        errors++;
        if (errors <= MAX_ERRORS) $error("%0.3f ns: %s", $realtime, what);
    endtask

    initial begin
        #(WATCHDOG_NS);
        $display("DIRECTED FAIL corr_top_apb_reset_tb %s, still running at %0.0f ns", case_name, $realtime);
        $fatal(1, "watchdog");
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        rst_n       = 1'b0;
    logic        fe_rst_n    = 1'b0;
    logic        fe_valid    = 1'b0;
    logic [15:0] fe_data     = 16'd0;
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
    logic        axis_tlast;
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
        .axis_tready (1'b1),
        .axis_tlast  (axis_tlast),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (4'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    bit samples_on = 1'b0;

    always @(posedge fe_clk) begin
        fe_valid <= #1.0 samples_on;
        fe_data  <= #1.0 16'($urandom());
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [11:0] addr;
        logic [31:0] wdata;
        logic [31:0] rdata;
        bit          slverr;
        bit          done;
        real         setup_ns;
        real         end_ns;
    } transfer_t;

    // An APB reset abandons the transfer in progress. The master then drops
    // PSEL at once, as its own reset would.
    bit apb_abandon = 1'b0;

    task automatic abandon_transfer();
        apb_abandon = 1'b1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // The setup phase is the apb_pclk cycle that begins at setup_ns. With
    // at_once the setup phase is the current cycle, from 1 ns after the call.
    task automatic apb_run(inout transfer_t transfer, input bit at_once = 1'b0);
        int waited;

        transfer.done   = 1'b0;
        transfer.rdata  = 'x;
        transfer.slverr = 1'bx;
        if (!at_once) @(posedge apb_pclk);
        transfer.setup_ns = $realtime;
        #(APB_DRIVE_NS);
        if (apb_abandon) return;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = transfer.write;
        apb_paddr   = transfer.addr;
        apb_pwdata  = transfer.wdata;

        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        if (apb_abandon) return;
        apb_penable = 1'b1;

        waited = 0;
        forever begin
            @(posedge apb_pclk);
            if (apb_abandon) return;
            if (apb_pready) break;
            waited++;
            if (waited == APB_TIMEOUT) begin
                error($sformatf("APB transfer to 0x%03h never completed", transfer.addr));
                apb_psel    = 1'b0;
                apb_penable = 1'b0;
                return;
            end
        end
        transfer.rdata  = apb_prdata;
        transfer.slverr = apb_pslverr;
        transfer.done   = 1'b1;
        transfer.end_ns = $realtime;
        #(APB_DRIVE_NS);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    function automatic transfer_t make_transfer(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0);
        transfer_t transfer;
        transfer.write = write;
        transfer.addr  = addr;
        transfer.wdata = wdata;
        return transfer;
    endfunction

    task automatic write_ok(logic [11:0] addr, logic [31:0] value);
        transfer_t transfer;
        transfer = make_transfer(1'b1, addr, value);
        apb_run(transfer);
        if (transfer.done && transfer.slverr) begin
            error($sformatf("write of 0x%08h to 0x%03h: PSLVERR set", value, addr));
        end
    endtask

    task automatic check_read(logic [11:0] addr, logic [31:0] wanted, string what);
        transfer_t transfer;
        transfer = make_transfer(1'b0, addr);
        apb_run(transfer);
        if (transfer.done && (transfer.slverr || transfer.rdata !== wanted)) begin
            error($sformatf("%s: read of 0x%03h gave 0x%08h with PSLVERR %0d, expected 0x%08h", what, addr,
                            transfer.rdata, transfer.slverr, wanted));
        end
    endtask

    function automatic logic [31:0] command(logic [3:0] kind, int slice, int slot);
        return {16'd0, kind, 2'd0, 2'(slice), 8'(slot)};
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic power_up();
        rst_n       = 1'b0;
        fe_rst_n    = 1'b0;
        apb_presetn = 1'b0;
        #300.3;
        apb_presetn = 1'b1;
        #7.1;
        fe_rst_n    = 1'b1;
        #5.3;
        rst_n       = 1'b1;
        #200.0;
    endtask

    task automatic core_reset();
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
    endtask

    // A transfer that begins within 8 apb_pclk cycles of the core reset's
    // end may be refused, so the cases wait 10.
    task automatic settle_after_core_reset();
        wait (rst_n);
        repeat (10) @(posedge apb_pclk);
    endtask

    // The APB reset falls at fall_ns and is released 3 ns after the first
    // rising edge of apb_pclk at least low_ns later.
    task automatic apb_reset(real fall_ns, real low_ns);
        real release_ns;
        if (fall_ns > $realtime) #(fall_ns - $realtime);
        apb_presetn = 1'b0;
        abandon_transfer();
        release_ns = $realtime + low_ns;
        while ($realtime < release_ns) @(posedge apb_pclk);
        #3.0;
        apb_presetn = 1'b1;
        apb_abandon = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Case verdicts
    // ------------------------------------------------------------------------

    int case_errors;

    task automatic case_begin();
        case_errors = errors;
    endtask

    task automatic case_end(string name, string figures);
        if (errors == case_errors) begin
            $display("CASE PASS %s: %s", name, figures);
        end else begin
            $display("CASE FAIL %s: %s", name, figures);
            failed_cases++;
        end
    endtask

    // ------------------------------------------------------------------------
    // First transfer after an APB reset that abandons a waiting ST_CMD write
    // ------------------------------------------------------------------------

    // After a core reset an ST_CMD write waits until the slice has cleared
    // its enable bits, about 1.65 us. The APB reset falls and rises while it
    // waits, and the next transfer starts in the first cycle after the
    // release. It must see CTRL as it was, or set it.
    localparam logic [31:0] CTRL_BEFORE = 32'h0000_0f00;
    localparam logic [31:0] CTRL_AFTER  = 32'h0000_1000;

    localparam real PRESETN_DELAYS [7] = '{150.0, 190.0, 230.0, 270.0, 310.0, 350.0, 390.0};
    localparam real PRESETN_LOWS   [2] = '{200.0, 270.0};

    task automatic check_follow_up(transfer_t follow, logic [31:0] old_value, logic [31:0] new_value, string what);
        if (!follow.done) begin
            error($sformatf("%s: the first transfer after apb_presetn rose did not complete", what));
        end else if (follow.slverr) begin
            error($sformatf("%s: the first transfer after apb_presetn rose has PSLVERR set", what));
        end else if (!follow.write && follow.rdata !== old_value) begin
            error($sformatf("%s: the first read after apb_presetn rose gave 0x%08h, expected 0x%08h", what,
                            follow.rdata, old_value));
        end
        check_read(ADDR_CTRL, follow.write ? new_value : old_value, $sformatf("%s, CTRL afterwards", what));
    endtask

    task automatic presetn_sequence(bit follow_write, real delay_ns, real low_ns);
        transfer_t waiting;
        transfer_t follow;
        string     what;

        what = $sformatf("%s after ST_CMD, apb_presetn low %0.0f ns after setup for %0.0f ns",
                         follow_write ? "write" : "read", delay_ns, low_ns);
        core_reset();
        settle_after_core_reset();
        write_ok(ADDR_CTRL, CTRL_BEFORE);

        waiting = make_transfer(1'b1, ADDR_CMD, command(KIND_ENABLE, 1, 8'h25));
        follow  = follow_write ? make_transfer(1'b1, ADDR_CTRL, CTRL_AFTER) : make_transfer(1'b0, ADDR_CTRL);
        fork
            apb_run(waiting);
        join_none
        @(posedge apb_pclk);
        apb_reset($realtime + delay_ns, low_ns);
        wait fork;
        if (waiting.done) begin
            error($sformatf("%s: ST_CMD completed before apb_presetn fell, so the case was not met", what));
        end
        apb_run(follow, 1'b1);
        check_follow_up(follow, CTRL_BEFORE, CTRL_AFTER, what);
    endtask

    task automatic presetn_case(bit follow_write);
        int sequences;
        int failed;
        int errors_before;

        case_begin();
        foreach (PRESETN_DELAYS[delay]) begin
            foreach (PRESETN_LOWS[low]) begin
                errors_before = errors;
                presetn_sequence(follow_write, PRESETN_DELAYS[delay], PRESETN_LOWS[low]);
                sequences++;
                if (errors != errors_before) failed++;
            end
        end
        case_end(follow_write ? "presetn_write" : "presetn_read",
                 $sformatf("%0d of %0d sequences failed, apb_presetn low 150 to 390 ns after setup", failed,
                           sequences));
    endtask

    // ------------------------------------------------------------------------
    // The same with the ST_CMD write waiting for a lane's write-back
    // ------------------------------------------------------------------------

    // Lane 0 of slice 0 runs an enabled slot in every run of a segment, and
    // a write to the slot of the run in progress waits until cycle 68 of the
    // run. Each sequence first sends a plain write to the slot of one run,
    // whose completion marks that run's write-back, and then aims the
    // ST_CMD write of the sequence at the start of a run two later.
    localparam int          RUNNING_SLOTS   = 53;
    localparam int          RUN_CYCLES      = 72;
    localparam logic [31:0] CTRL_RUNNING    = 32'h0000_3401;
    localparam logic [31:0] CTRL_RUNNING_2  = 32'h0000_3301;
    localparam int          FIRST_TARGET    = 5;
    localparam int          TARGET_STRIDE   = 5;
    localparam int          AIM_CYCLES      = 56;
    localparam int          MIN_WAIT_CYCLES = 40;
    localparam real         SEGMENT_NS      = 1024 * FE_PERIOD_NS;

    localparam real RUNNING_DELAYS [3] = '{150.0, 170.0, 190.0};
    localparam real RUNNING_LOWS   [2] = '{200.0, 220.0};

    real normal_ns;

    task automatic timed_command(logic [3:0] kind, int slot, output real duration_ns, output real end_ns);
        transfer_t transfer;
        transfer = make_transfer(1'b1, ADDR_CMD, command(kind, 0, slot));
        apb_run(transfer);
        if (!transfer.done || transfer.slverr) begin
            error($sformatf("ST_CMD kind %0d to slot %0d: done %0d, PSLVERR %0d", kind, slot, transfer.done,
                            transfer.slverr));
        end
        duration_ns = transfer.end_ns - transfer.setup_ns;
        end_ns      = transfer.end_ns;
    endtask

    // A plain write that waited completes a fixed time after the write-back
    // of its run, and later runs follow every 72 cycles. A write set up a
    // plain write's time and AIM_CYCLES ahead of the completion expected for
    // a slot therefore reaches the slice just after that slot's run starts.
    task automatic wait_for_aim(real reference_ns, int reference_slot, int slot);
        real aim_ns;
        aim_ns = reference_ns + (slot - reference_slot) * RUN_CYCLES * CLK_PERIOD_NS - normal_ns
                 - AIM_CYCLES * CLK_PERIOD_NS;
        if (aim_ns < $realtime + APB_PERIOD_NS) begin
            error($sformatf("slot %0d aimed at %0.1f ns, which has passed", slot, aim_ns));
        end else begin
            #(aim_ns - APB_PERIOD_NS - $realtime);
        end
    endtask

    task automatic presetn_running_case();
        transfer_t   waiting;
        transfer_t   follow;
        real         duration_ns;
        real         end_ns;
        real         reference_ns;
        real         stop_ns;
        real         wait_cycles;
        real         least_wait;
        real         most_wait;
        int          reference_slot;
        int          sequences;
        int          failed;
        int          errors_before;
        int          target;
        logic [31:0] ctrl_value;
        logic [31:0] ctrl_next;
        string       what;

        case_begin();

        // Slots of lane 0 in every run, enabled with a code that has no epoch
        for (int slot = 0; slot < RUNNING_SLOTS; slot++) begin
            timed_command(KIND_CODE, slot, duration_ns, end_ns);
            timed_command(KIND_CLEAR, slot, duration_ns, end_ns);
        end
        write_ok(ADDR_DATA_HI, 32'h8000_0000);
        normal_ns = 0.0;
        for (int slot = 0; slot < RUNNING_SLOTS; slot++) begin
            timed_command(KIND_NCO, slot, duration_ns, end_ns);
            if (duration_ns > normal_ns) normal_ns = duration_ns;
        end
        ctrl_value = CTRL_RUNNING;
        write_ok(ADDR_CTRL, ctrl_value);
        samples_on = 1'b1;

        // Plain writes to slot 2 until one waits for its write-back
        #(SEGMENT_NS - 1000.0);
        reference_ns = 0.0;
        stop_ns = $realtime + 4 * RUN_CYCLES * CLK_PERIOD_NS + 2000.0;
        while (reference_ns == 0.0 && $realtime < stop_ns) begin
            timed_command(KIND_ENABLE, 2, duration_ns, end_ns);
            if (duration_ns - normal_ns > MIN_WAIT_CYCLES * CLK_PERIOD_NS) reference_ns = end_ns;
        end
        if (reference_ns == 0.0) error("no write to slot 2 waited for its write-back, so run 2 was not found");
        reference_slot = 2;

        least_wait = 1.0e9;
        most_wait  = 0.0;
        target     = FIRST_TARGET;
        while (reference_ns != 0.0 && target + 2 < RUNNING_SLOTS) begin
            what = $sformatf("%s after ST_CMD to running slot %0d, apb_presetn low %0.0f ns after setup for %0.0f ns",
                             sequences % 2 ? "read" : "write", target + 2, RUNNING_DELAYS[sequences % 3],
                             RUNNING_LOWS[sequences % 2]);

            // Plain write that must wait, which marks the run
            wait_for_aim(reference_ns, reference_slot, target);
            timed_command(KIND_ENABLE, target, duration_ns, end_ns);
            wait_cycles = (duration_ns - normal_ns) / CLK_PERIOD_NS;
            if (wait_cycles < least_wait) least_wait = wait_cycles;
            if (wait_cycles > most_wait) most_wait = wait_cycles;
            if (wait_cycles < MIN_WAIT_CYCLES) begin
                error($sformatf("plain write to slot %0d waited %0.1f cycles, so the aim at running slots is lost",
                                target, wait_cycles));
            end
            reference_ns   = end_ns;
            reference_slot = target;

            // The sequence, aimed at the run two later
            errors_before = errors;
            ctrl_next = (ctrl_value == CTRL_RUNNING) ? CTRL_RUNNING_2 : CTRL_RUNNING;
            waiting   = make_transfer(1'b1, ADDR_CMD, command(KIND_ENABLE, 0, target + 2));
            follow    = (sequences % 2) ? make_transfer(1'b0, ADDR_CTRL) : make_transfer(1'b1, ADDR_CTRL, ctrl_next);
            wait_for_aim(reference_ns, reference_slot, target + 2);
            fork
                apb_run(waiting);
            join_none
            @(posedge apb_pclk);
            apb_reset($realtime + RUNNING_DELAYS[sequences % 3], RUNNING_LOWS[sequences % 2]);
            wait fork;
            if (waiting.done) begin
                error($sformatf("%s: ST_CMD completed before apb_presetn fell, so the case was not met", what));
            end
            apb_run(follow, 1'b1);
            check_follow_up(follow, ctrl_value, ctrl_next, what);
            if (follow.write) ctrl_value = ctrl_next;

            sequences++;
            if (errors != errors_before) failed++;
            target += TARGET_STRIDE;
        end
        samples_on = 1'b0;
        case_end("presetn_running", $sformatf("%0d of %0d sequences failed, plain writes waited %0.0f to %0.0f cycles",
                                              failed, sequences, least_wait, most_wait));
    endtask

    // ------------------------------------------------------------------------
    // Read across a core reset
    // ------------------------------------------------------------------------

    // rst_n falls at a sweep of times around a CTRL read, counted from the
    // start of its setup phase. A read that the reset meets completes with
    // PSLVERR, or normally with the value written. One that begins with the
    // core in reset completes with PSLVERR and PRDATA 0.
    localparam logic [31:0] CTRL_READ   = 32'h0000_2101;
    localparam real         SWEEP_FIRST = -20.0;
    localparam real         SWEEP_LAST  = 200.0;
    localparam real         SWEEP_STEP  = 2.0;

    task automatic core_reset_case();
        transfer_t read;
        real       offset_ns;
        real       fall_ns;
        string     what;
        int        failed;
        int        normal;
        int        refused;
        int        before_fall;
        int        reads;
        int        errors_before;

        case_begin();
        for (offset_ns = SWEEP_FIRST; offset_ns <= SWEEP_LAST; offset_ns += SWEEP_STEP) begin
            what = $sformatf("CTRL read with rst_n falling %0.0f ns after its setup phase", offset_ns);
            errors_before = errors;
            reads++;
            write_ok(ADDR_CTRL, CTRL_READ);
            check_read(ADDR_CTRL, CTRL_READ, "CTRL before the core reset");

            read = make_transfer(1'b0, ADDR_CTRL);
            @(posedge apb_pclk);
            fall_ns = $realtime + APB_PERIOD_NS + offset_ns;
            fork
                apb_run(read);
                begin
                    #(fall_ns - $realtime);
                    core_reset();
                end
            join

            if (!read.done) begin
                error($sformatf("%s: the read did not complete", what));
            end else if (read.setup_ns > fall_ns) begin
                if (!read.slverr || read.rdata !== 32'd0) begin
                    error($sformatf("%s: a read begun in reset gave 0x%08h with PSLVERR %0d", what, read.rdata,
                                    read.slverr));
                end
                refused++;
            end else if (read.end_ns <= fall_ns) begin
                if (read.slverr || read.rdata !== CTRL_READ) begin
                    error($sformatf("%s: completed before the reset with 0x%08h and PSLVERR %0d", what, read.rdata,
                                    read.slverr));
                end
                before_fall++;
            end else if (read.slverr) begin
                refused++;
            end else if (read.rdata !== CTRL_READ) begin
                error($sformatf("%s: completed normally with 0x%08h, expected 0x%08h", what, read.rdata, CTRL_READ));
            end else begin
                normal++;
            end
            if (errors != errors_before) failed++;
            settle_after_core_reset();
        end
        case_end("core_reset_read",
                 $sformatf("%0d of %0d reads failed, %0d normal, %0d refused, %0d complete before the fall", failed,
                           reads, normal, refused, before_fall));
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case=%s", case_name));
        void'($urandom(seed));
        power_up();

        case (case_name)
            "presetn_write":   presetn_case(1'b1);
            "presetn_read":    presetn_case(1'b0);
            "presetn_running": presetn_running_case();
            "core_reset_read": core_reset_case();
            "all": begin
                presetn_case(1'b1);
                presetn_case(1'b0);
                presetn_running_case();
                core_reset_case();
            end
            default: error($sformatf("unknown case %s", case_name));
        endcase

        if (failed_cases == 0 && errors == 0) begin
            $display("DIRECTED PASS corr_top_apb_reset_tb %s at %0.0f ns", case_name, $realtime);
        end else begin
            $display("DIRECTED FAIL corr_top_apb_reset_tb %s, %0d cases failed, %0d errors", case_name,
                     failed_cases, errors);
            $fatal(1, "APB reset cases failed");
        end
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// corr_result_fifo_lockstep_tb.sv  Result FIFO against release 1.0
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_result_fifo_lockstep_tb;

    localparam int LANES      = 4;
    localparam int DEPTH      = 2 * LANES - 1;
    localparam int DUMP_SPACE = 9;
    localparam int MAX_ERRORS = 10;

    // ------------------------------------------------------------------------
    // Clock, inputs and both FIFOs
    // ------------------------------------------------------------------------

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic [LANES-1:0]     dump = '0;
    logic [LANES*144-1:0] dump_sums = '0;
    logic [5:0]           dump_block = '0;
    logic [1:0]           dump_seq = '0;
    logic [5:0]           run_index = '0;
    logic                 res_ready = 1'b0;

    logic                 release_valid;
    logic [159:0]         release_data;
    logic                 release_drop;
    logic                 latch_valid;
    logic [159:0]         latch_data;
    logic                 latch_drop;

    always #3.225 clk = ~clk;

    corr_result_fifo_1_0 #(
        .LANES (LANES)
    ) u_release (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .dump       (dump),
        .dump_sums  (dump_sums),
        .dump_block (dump_block),
        .dump_seq   (dump_seq),
        .run_index  (run_index),
        .res_ready  (res_ready),
        .res_valid  (release_valid),
        .res_data   (release_data),
        .res_drop   (release_drop)
    );

    corr_result_fifo #(
        .LANES (LANES)
    ) u_latch (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .dump       (dump),
        .dump_sums  (dump_sums),
        .dump_block (dump_block),
        .dump_seq   (dump_seq),
        .run_index  (run_index),
        .res_ready  (res_ready),
        .res_valid  (latch_valid),
        .res_data   (latch_data),
        .res_drop   (latch_drop)
    );

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------

    // Each lane dumps at most once in DUMP_SPACE cycles, as lanes do at the
    // end of one run and the start of the next. The dump and ready rates
    // change every few hundred cycles, so that the FIFO runs empty, full
    // and in between.
    int unsigned cycles = 1000000;
    int unsigned seed;
    int unsigned cycle;
    int unsigned since_dump [LANES];
    int unsigned dump_per_mille;
    int unsigned ready_per_mille;
    int unsigned burst_per_mille;
    int unsigned phase_left;
    int unsigned reset_left;
    int unsigned since_ready;
    logic [1:0]  valid_before;

    int unsigned errors;
    int unsigned dumps;
    int unsigned transfers;
    int unsigned drops;
    int unsigned full_pushes;
    int unsigned resets;

    task automatic new_phase();
        int unsigned pick;
        pick = $urandom_range(0, 5);
        dump_per_mille  = (pick < 2) ? 1000 : (pick == 2) ? 111 : (pick == 3) ? 50 : (pick == 4) ? 20 : 2;
        pick = $urandom_range(0, 5);
        ready_per_mille = (pick < 2) ? 1000 : (pick == 2) ? 700 : (pick == 3) ? 300 : (pick == 4) ? 50 : 0;
        burst_per_mille = $urandom_range(0, 1) ? 0 : 20;
        phase_left      = $urandom_range(50, 800);
    endtask

    task automatic drive();
        logic burst;

        if (phase_left == 0) new_phase();
        phase_left--;

        // occasional reset in mid-traffic
        if (reset_left > 0) begin
            reset_left--;
            rst_n = reset_left == 0;
        end else if ($urandom_range(0, 99999) == 0) begin
            reset_left = $urandom_range(1, 5);
            rst_n      = 1'b0;
            resets++;
        end

        burst = $urandom_range(0, 999) < burst_per_mille;
        for (int l = 0; l < LANES; l++) begin
            dump[l] = 1'b0;
            if (since_dump[l] >= DUMP_SPACE && (burst || $urandom_range(0, 999) < dump_per_mille)) begin
                dump[l]       = 1'b1;
                since_dump[l] = 0;
            end else begin
                since_dump[l]++;
            end
        end
        for (int word = 0; word < LANES * 144 / 32; word++) begin
            dump_sums[32 * word +: 32] = $urandom();
        end
        dump_block = 6'($urandom());
        dump_seq   = 2'($urandom());
        run_index  = 6'($urandom());

        // The top decides from its copy of res_valid, and its ready reaches
        // the FIFO through the slice's port register, so ready follows valid
        // by two cycles. It comes at most once in four cycles.
        res_ready = valid_before[1] && since_ready >= 4 && $urandom_range(0, 999) < ready_per_mille;
        since_ready = res_ready ? 1 : since_ready + 1;
        valid_before = {valid_before[0], release_valid};
    endtask

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    task automatic compare();
        if (latch_valid !== release_valid || latch_drop !== release_drop
                || latch_data !== release_data) begin
            errors++;
            $error("cycle %0d: release 1.0 valid %b drop %b data %h, latch rows valid %b drop %b data %h",
                   cycle, release_valid, release_drop, release_data, latch_valid, latch_drop, latch_data);
            if (errors >= MAX_ERRORS) begin
                $display("LOCKSTEP FAIL result FIFO seed %0d after %0d cycles, %0d differences", seed, cycle, errors);
                $finish;
            end
        end

        if (rst_n) begin
            dumps       += $countones(dump);
            transfers   += res_ready;
            drops       += release_drop;
            full_pushes += u_release.push && u_release.pop && u_release.count == DEPTH;
        end
    endtask

    // The row that the port register takes at an edge must not open at that
    // edge, or the register would take a word still passing through it.
    logic [159:0] head_held;
    int unsigned  head_row;
    logic         pop_edge = 1'b0;

    task automatic hold_head();
        pop_edge  = rst_n && u_latch.pop;
        head_held = u_latch.head;
        head_row  = u_latch.read_pointer;
    endtask

    task automatic check_pop_edge();
        if (pop_edge && rst_n && u_latch.entry[head_row] !== head_held) begin
            errors++;
            $error("cycle %0d: row %0d opened on the edge at which the port register took it", cycle, head_row);
        end
        pop_edge = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Inputs change just after the rising edge, as from registers, and the
    // ports are compared at the falling edge, once every latch row is closed.
    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));
        for (int l = 0; l < LANES; l++) since_dump[l] = DUMP_SPACE;
        since_ready  = 4;
        valid_before = '0;
        phase_left = 0;
        reset_left = 0;

        repeat (3) @(posedge clk);
        #0.1 rst_n = 1'b1;

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #0.05 check_pop_edge();
            #0.05 drive();
            @(negedge clk);
            compare();
            hold_head();
        end

        $display("FIGURE lockstep_fifo_seed %0d", seed);
        $display("FIGURE lockstep_fifo_cycles %0d", cycles);
        $display("FIGURE lockstep_fifo_dumps %0d", dumps);
        $display("FIGURE lockstep_fifo_transfers %0d", transfers);
        $display("FIGURE lockstep_fifo_drops %0d", drops);
        $display("FIGURE lockstep_fifo_full_pushes %0d", full_pushes);
        $display("FIGURE lockstep_fifo_resets %0d", resets);
        if (errors == 0) begin
            $display("LOCKSTEP PASS result FIFO seed %0d", seed);
        end else begin
            $display("LOCKSTEP FAIL result FIFO seed %0d, %0d differences", seed, errors);
        end
        $finish;
    end

endmodule

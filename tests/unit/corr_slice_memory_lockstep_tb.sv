// ----------------------------------------------------------------------------
// corr_slice_memory_lockstep_tb.sv  Slice memory unit against release 1.0
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_slice_memory_lockstep_tb;

    localparam int LANES       = 4;
    localparam int RUN_BLOCKS  = 64;
    localparam int RUN_CYCLES  = 72;
    localparam int ANNOUNCE    = 24;
    localparam int KNOWN_LEAD  = 1;
    localparam int MAX_ERRORS  = 10;

    // ------------------------------------------------------------------------
    // Clock, inputs and both units
    // ------------------------------------------------------------------------

    logic                clk = 1'b0;
    logic                rst_n = 1'b0;
    logic                run_start = 1'b0;
    logic                run_end = 1'b0;
    logic [5:0]          next_run = '0;
    logic [LANES*64-1:0] lane_nco = '0;
    logic [LANES*64-1:0] lane_code = '0;
    logic [LANES*48-1:0] lane_acc_e = '0;
    logic [LANES*48-1:0] lane_acc_p = '0;
    logic [LANES*48-1:0] lane_acc_l = '0;
    logic                st_req = 1'b0;
    logic [11:0]         st_addr = '0;
    logic [63:0]         st_data = '0;

    typedef struct packed {
        logic [5:0]          run_index;
        logic [LANES*64-1:0] load_nco;
        logic [LANES*64-1:0] load_code;
        logic [LANES*48-1:0] load_acc_e;
        logic [LANES*48-1:0] load_acc_p;
        logic [LANES*48-1:0] load_acc_l;
        logic                st_ack;
        logic                st_rej;
    } ports_t;

    ports_t release_ports;
    ports_t latch_ports;

    always #3.225 clk = ~clk;

    corr_slice_memory_1_0 #(
        .LANES (LANES)
    ) u_release (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .run_start  (run_start),
        .run_end    (run_end),
        .next_run   (next_run),
        .run_index  (release_ports.run_index),
        .load_nco   (release_ports.load_nco),
        .load_code  (release_ports.load_code),
        .load_acc_e (release_ports.load_acc_e),
        .load_acc_p (release_ports.load_acc_p),
        .load_acc_l (release_ports.load_acc_l),
        .lane_nco   (lane_nco),
        .lane_code  (lane_code),
        .lane_acc_e (lane_acc_e),
        .lane_acc_p (lane_acc_p),
        .lane_acc_l (lane_acc_l),
        .st_req     (st_req),
        .st_addr    (st_addr),
        .st_data    (st_data),
        .st_ack     (release_ports.st_ack),
        .st_rej     (release_ports.st_rej)
    );

    corr_slice_memory #(
        .LANES (LANES)
    ) u_latch (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .run_start  (run_start),
        .run_end    (run_end),
        .next_run   (next_run),
        .run_index  (latch_ports.run_index),
        .load_nco   (latch_ports.load_nco),
        .load_code  (latch_ports.load_code),
        .load_acc_e (latch_ports.load_acc_e),
        .load_acc_p (latch_ports.load_acc_p),
        .load_acc_l (latch_ports.load_acc_l),
        .lane_nco   (lane_nco),
        .lane_code  (lane_code),
        .lane_acc_e (lane_acc_e),
        .lane_acc_p (lane_acc_p),
        .lane_acc_l (lane_acc_l),
        .st_req     (st_req),
        .st_addr    (st_addr),
        .st_data    (st_data),
        .st_ack     (latch_ports.st_ack),
        .st_rej     (latch_ports.st_rej)
    );

    // ------------------------------------------------------------------------
    // Replay
    // ------------------------------------------------------------------------

    // Segments as the top replays them: an announcement of at least 24
    // cycles with tag 0, then runs exactly 72 cycles apart, each tagged
    // with the run that follows. A segment can end early, as when the
    // replay is disabled or overrun, after its tag announced another run.
    int unsigned cycles = 200000;
    int unsigned seed;
    int unsigned cycle;
    int          runs;
    int          run;
    int          run_cycle;
    int          wait_left;
    logic        valid;
    logic        valid_last;

    task automatic new_segment();
        int unsigned pick;
        pick = $urandom_range(0, 9);
        runs = (pick < 2) ? 1 : (pick < 4) ? 2 : (pick < 6) ? 3 : (pick < 7) ? 4
             : (pick < 8) ? $urandom_range(5, 12) : (pick < 9) ? 53 : 64;
        run       = 0;
        run_cycle = -1;
        wait_left = ANNOUNCE + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 400) : $urandom_range(0, 40));
    endtask

    task automatic drive_replay();
        if (wait_left > 0) begin
            wait_left--;
            valid    = 1'b0;
            next_run = '0;
            if (wait_left == 0) run_cycle = 0;
        end else begin
            valid    = run_cycle < RUN_BLOCKS;
            next_run = (run + 1 < runs) ? 6'(run + 1) : 6'd0;
            run_cycle++;
            if (run_cycle == RUN_CYCLES) begin
                run_cycle = 0;
                run++;
                if (run == runs || $urandom_range(0, 199) == 0) new_segment();
            end
        end
        run_start  = valid && !valid_last;
        run_end    = valid_last && !valid;
        valid_last = valid;
    endtask

    // ------------------------------------------------------------------------
    // State writes
    // ------------------------------------------------------------------------

    // Four-phase writes, mostly to the slots of the current segment, so
    // that they meet prefetches, runs and write-backs. A channel is started
    // by a whole nco word with its enable bit set.
    int unsigned host_wait;
    int unsigned writes;
    int unsigned refused;

    task automatic drive_host();
        logic [3:0]  kind;
        logic [7:0]  slot;
        int unsigned pick;

        if (st_req) begin
            if (release_ports.st_ack) begin
                st_req = 1'b0;
                writes++;
                refused += release_ports.st_rej;
                host_wait = $urandom_range(0, 1) ? 0 : $urandom_range(1, 100);
            end
        end else if (!release_ports.st_ack) begin
            if (host_wait > 0) begin
                host_wait--;
            end else begin
                pick = $urandom_range(0, 99);
                kind = (pick < 20) ? 4'd0 : (pick < 35) ? 4'd1 : (pick < 60) ? 4'd2 : (pick < 75) ? 4'd3
                     : (pick < 88) ? 4'd4 : (pick < 98) ? 4'd5 : 4'($urandom_range(6, 15));
                slot = {2'($urandom()), 6'($urandom_range(0, (runs > 0) ? runs : 1))};
                if ($urandom_range(0, 9) == 0) slot = 8'($urandom());
                st_addr = {kind, slot};
                st_data = {$urandom(), $urandom()};
                if (kind == 4'd0 || kind == 4'd4) st_data[63] = $urandom_range(0, 3) != 0;
                st_req = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // The buffers are written a cycle earlier than in release 1.0, so the
    // load ports are compared where the lanes take them, in a run_start
    // cycle. A lane load that differs is the known case when a host write
    // to that lane's slot was issued (host_write_go) in the cycle before
    // run_start, so that it stands at the SRAM pins as the lanes load.
    // Both units part from then on, so they are reset together. A lane that
    // loads with its enable bit low in both units stays idle and never
    // writes back, so only that bit is compared for it.
    int unsigned write_cycle [256];
    int unsigned errors;
    int unsigned loads;
    int unsigned idle_loads;
    int unsigned known;
    int unsigned resets;
    int unsigned reset_left;
    ports_t      load_held;
    logic        load_edge = 1'b0;

    function automatic logic lane_equal(int l);
        return release_ports.load_nco[64 * l +: 64] === latch_ports.load_nco[64 * l +: 64]
            && release_ports.load_code[64 * l +: 64] === latch_ports.load_code[64 * l +: 64]
            && release_ports.load_acc_e[48 * l +: 48] === latch_ports.load_acc_e[48 * l +: 48]
            && release_ports.load_acc_p[48 * l +: 48] === latch_ports.load_acc_p[48 * l +: 48]
            && release_ports.load_acc_l[48 * l +: 48] === latch_ports.load_acc_l[48 * l +: 48];
    endfunction

    task automatic difference(string what);
        errors++;
        $error("cycle %0d: %s", cycle, what);
        if (errors >= MAX_ERRORS) begin
            $display("LOCKSTEP FAIL slice memory seed %0d after %0d cycles, %0d differences", seed, cycle, errors);
            $finish;
        end
    endtask

    task automatic compare();
        logic       parted;
        logic [7:0] slot;

        if (u_release.host_write_go) write_cycle[u_release.st_slot] = cycle;

        if (latch_ports.run_index !== release_ports.run_index || latch_ports.st_ack !== release_ports.st_ack
                || latch_ports.st_rej !== release_ports.st_rej) begin
            difference($sformatf("release 1.0 run_index %0d ack %b rej %b, latch rows run_index %0d ack %b rej %b",
                                 release_ports.run_index, release_ports.st_ack, release_ports.st_rej,
                                 latch_ports.run_index, latch_ports.st_ack, latch_ports.st_rej));
        end

        if (run_start && rst_n) begin
            load_held = latch_ports;
            load_edge = 1'b1;
            parted    = 1'b0;
            for (int l = 0; l < LANES; l++) begin
                loads++;
                if (release_ports.load_nco[64 * l + 63] !== 1'b1 && latch_ports.load_nco[64 * l + 63] !== 1'b1) begin
                    idle_loads++;
                end else if (!lane_equal(l)) begin
                    slot = {2'(l), u_release.prefetch_run};
                    if (write_cycle[slot] + KNOWN_LEAD == cycle) begin
                        known++;
                        parted = 1'b1;
                        $display("known case at cycle %0d: slot %0d, host write of kind %0d issued in the cycle before run_start",
                                 cycle, slot, u_release.st_kind);
                    end else begin
                        difference($sformatf("lane %0d load of slot %0d differs (last host write to it at cycle %0d)",
                                             l, slot, write_cycle[slot]));
                    end
                end
            end
            if (parted) begin
                rst_n      = 1'b0;
                reset_left = 2;
                resets++;
            end
        end
    endtask

    // No buffer row may open on the edge at which the lanes load, or the
    // lanes would take a word that is still passing through the latches.
    // Bit 63 of load_nco comes through the flip-flop buffer_valid and is
    // left out.
    task automatic check_load_edge();
        logic [LANES*64-1:0] rows_mask;
        rows_mask = '1;
        for (int l = 0; l < LANES; l++) rows_mask[64 * l + 63] = 1'b0;
        if (load_edge && rst_n && {latch_ports.load_nco & rows_mask, latch_ports.load_code, latch_ports.load_acc_e,
                latch_ports.load_acc_p, latch_ports.load_acc_l} !== {load_held.load_nco & rows_mask, load_held.load_code,
                load_held.load_acc_e, load_held.load_acc_p, load_held.load_acc_l}) begin
            difference("a buffer row opened on the edge at which the lanes load");
        end
        load_edge = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Inputs change just after the rising edge, as from the slice's port
    // registers, and the ports are compared at the falling edge, once every
    // latch row is closed.
    task automatic drive();
        if (reset_left > 0) begin
            reset_left--;
            rst_n = reset_left == 0;
        end else if ($urandom_range(0, 199999) == 0) begin
            reset_left = $urandom_range(1, 4);
            rst_n      = 1'b0;
            resets++;
        end

        drive_replay();
        drive_host();
        for (int word = 0; word < LANES * 2; word++) begin
            lane_nco[32 * word +: 32]  = $urandom();
            lane_code[32 * word +: 32] = $urandom();
        end
        for (int word = 0; word < LANES * 48 / 16; word++) begin
            lane_acc_e[16 * word +: 16] = 16'($urandom());
            lane_acc_p[16 * word +: 16] = 16'($urandom());
            lane_acc_l[16 * word +: 16] = 16'($urandom());
        end
    endtask

    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));
        for (int s = 0; s < 256; s++) write_cycle[s] = 0;
        valid_last = 1'b0;
        host_wait  = 0;
        reset_left = 0;
        new_segment();

        repeat (3) @(posedge clk);
        #0.1 rst_n = 1'b1;

        for (cycle = 1; cycle <= cycles; cycle++) begin
            @(posedge clk);
            #0.05 check_load_edge();
            #0.05 drive();
            @(negedge clk);
            compare();
        end

        $display("FIGURE lockstep_memory_seed %0d", seed);
        $display("FIGURE lockstep_memory_cycles %0d", cycles);
        $display("FIGURE lockstep_memory_lane_loads %0d", loads);
        $display("FIGURE lockstep_memory_idle_loads %0d", idle_loads);
        $display("FIGURE lockstep_memory_host_writes %0d", writes);
        $display("FIGURE lockstep_memory_refused %0d", refused);
        $display("FIGURE lockstep_memory_known_case %0d", known);
        $display("FIGURE lockstep_memory_resets %0d", resets);
        if (errors == 0) begin
            $display("LOCKSTEP PASS slice memory seed %0d, %0d lane loads, %0d of them the known case", seed, loads, known);
        end else begin
            $display("LOCKSTEP FAIL slice memory seed %0d, %0d differences", seed, errors);
        end
        $finish;
    end

endmodule

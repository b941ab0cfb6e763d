// ----------------------------------------------------------------------------
// corr_lane_lockstep_tb.sv  Correlator lane against release 1.0
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_lane_lockstep_tb;

    import corr_code_pkg::*;

    localparam int RUN_BLOCKS = 64;
    localparam int MIN_IDLE   = 8;
    localparam int LATENCY    = 3;
    localparam int MAX_ERRORS = 10;

    // ------------------------------------------------------------------------
    // Clock, inputs and both lanes
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        load = 1'b0;
    logic [63:0] nco_in = '0;
    logic [63:0] code_in = '0;
    logic [47:0] acc_e_in = '0;
    logic [47:0] acc_p_in = '0;
    logic [47:0] acc_l_in = '0;
    logic        block_valid = 1'b0;
    logic [63:0] planes = '0;

    typedef struct packed {
        logic [1:0]   stream;
        logic [63:0]  nco_out;
        logic [63:0]  code_out;
        logic [47:0]  acc_e_out;
        logic [47:0]  acc_p_out;
        logic [47:0]  acc_l_out;
        logic         dump;
        logic [143:0] dump_sums;
    } ports_t;

    ports_t release_ports;
    ports_t retimed_ports;

    always #3.225 clk = ~clk;

    corr_lane_1_0 u_release (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (1'b0),
        .load        (load),
        .nco_in      (nco_in),
        .code_in     (code_in),
        .acc_e_in    (acc_e_in),
        .acc_p_in    (acc_p_in),
        .acc_l_in    (acc_l_in),
        .block_valid (block_valid),
        .planes      (planes),
        .stream      (release_ports.stream),
        .nco_out     (release_ports.nco_out),
        .code_out    (release_ports.code_out),
        .acc_e_out   (release_ports.acc_e_out),
        .acc_p_out   (release_ports.acc_p_out),
        .acc_l_out   (release_ports.acc_l_out),
        .dump        (release_ports.dump),
        .dump_sums   (release_ports.dump_sums)
    );

    corr_lane u_retimed (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (1'b0),
        .load        (load),
        .nco_in      (nco_in),
        .code_in     (code_in),
        .acc_e_in    (acc_e_in),
        .acc_p_in    (acc_p_in),
        .acc_l_in    (acc_l_in),
        .block_valid (block_valid),
        .planes      (planes),
        .stream      (retimed_ports.stream),
        .nco_out     (retimed_ports.nco_out),
        .code_out    (retimed_ports.code_out),
        .acc_e_out   (retimed_ports.acc_e_out),
        .acc_p_out   (retimed_ports.acc_p_out),
        .acc_l_out   (retimed_ports.acc_l_out),
        .dump        (retimed_ports.dump),
        .dump_sums   (retimed_ports.dump_sums)
    );

    // ------------------------------------------------------------------------
    // Code epochs
    // ------------------------------------------------------------------------

    // G1 states in code order from the epoch, so that a load can place a
    // channel a few chips before its epoch and dump within the run.
    logic [10:0] gps_g1 [1023];
    logic [10:0] glonass_g1 [511];
    logic [10:0] beidou_g1 [2046];

    task automatic fill_epoch_tables();
        logic [10:0] g;

        g = {1'b0, GPS_G1_EPOCH};
        for (int i = 0; i < 1023; i++) begin
            gps_g1[i] = g;
            g = gps_g1_step(g);
        end

        g = {2'b00, GLONASS_G1_EPOCH};
        for (int i = 0; i < 511; i++) begin
            glonass_g1[i] = g;
            g = glonass_step(g);
        end

        g = BEIDOU_G1_INIT;
        for (int i = 0; i < 2046; i++) begin
            beidou_g1[i] = g;
            g = (g == BEIDOU_G1_LAST) ? BEIDOU_G1_INIT : beidou_g1_step(g);
        end
    endtask

    function automatic logic [10:0] g1_before_epoch(logic [1:0] signal_type, int chips);
        logic [10:0] g;
        case (signal_type)
            TYPE_GLONASS: begin
                g = glonass_g1[(511 - chips) % 511];
                g[10:9] = 2'($urandom());
            end
            TYPE_BEIDOU: g = beidou_g1[(2046 - chips) % 2046];
            default: begin
                g = gps_g1[(1023 - chips) % 1023];
                g[10] = 1'($urandom());
            end
        endcase
        return g;
    endfunction

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------

    // Blocks reach the slice in runs of 64 with at least 8 idle cycles
    // between them, and the lane inputs are formed as the slice forms them:
    // load is run_start (the first block at the port register) and
    // block_valid is that register a cycle later. A reset also stops the
    // block stream, as it stops the top's replay.
    int unsigned cycles = 1000000;
    int unsigned seed;
    int unsigned cycle;
    int unsigned stray_per_mille = 10;
    int unsigned strong_per_mille = 250;
    int unsigned blocks_left;
    int unsigned idle_left;
    int unsigned reset_left;
    int unsigned run_block;
    int unsigned stray_block;
    logic        top_valid;
    logic        valid_q;
    logic [5:0]  block_index;
    logic        select_valid;
    logic        strong_run;
    logic [3:0]  load_history;

    int unsigned errors;
    int unsigned runs;
    int unsigned idle_runs;
    int unsigned continued_runs;
    int unsigned strong_runs;
    int unsigned blocks;
    int unsigned dumps;
    int unsigned peak_blocks;
    int unsigned bubbles;
    int unsigned resets;
    int unsigned stray_runs;
    int unsigned stray_differed;
    logic        parted;
    logic        parted_seen;

    function automatic logic [28:0] random_frequency();
        logic [28:0] frequency;
        frequency = 29'($urandom());
        if (strong_run) begin
            frequency = 29'($signed(frequency[17:0]));
        end else if ($urandom_range(0, 3) == 0) begin
            frequency = 29'($signed(frequency[22:0]));
        end
        return frequency;
    endfunction

    // A quarter of the loads take back the lane's own write-back words, as
    // a slot does that runs again in the next segment.
    task automatic new_state();
        logic [1:0]  signal_type;
        logic [10:0] g1;

        if ($urandom_range(0, 3) == 0) begin
            nco_in   = u_release.nco_out;
            code_in  = u_release.code_out;
            acc_e_in = u_release.acc_e_out;
            acc_p_in = u_release.acc_p_out;
            acc_l_in = u_release.acc_l_out;
            continued_runs++;
            return;
        end

        signal_type = 2'($urandom());
        g1          = 11'($urandom());
        if ($urandom_range(0, 1) == 0) g1 = g1_before_epoch(signal_type, $urandom_range(0, 40));

        nco_in   = {$urandom_range(0, 7) != 0, signal_type, 2'($urandom()), random_frequency(), 30'($urandom())};
        code_in  = {15'($urandom()), 27'($urandom()), 11'($urandom()), g1};
        acc_e_in = {16'($urandom()), $urandom()};
        acc_p_in = {16'($urandom()), $urandom()};
        acc_l_in = {16'($urandom()), $urandom()};
    endtask

    // Strong blocks have full magnitudes and one sign for each plane, which
    // with a slow carrier gives block sums near +-144. Random planes stay
    // near 0 and leave the top bits of the sums unexercised.
    task automatic new_planes();
        logic [15:0] flips;

        planes = {$urandom(), $urandom()};
        if (strong_run && block_valid) begin
            flips  = ($urandom_range(0, 1) == 0) ? '0 : 16'($urandom() & $urandom() & $urandom());
            planes = {16'hFFFF, {16{planes[0]}} ^ flips, 16'hFFFF, {16{planes[1]}}};
        end
    endtask

    task automatic drive();
        logic run_start;

        // occasional reset in mid-traffic
        if (reset_left > 0) begin
            reset_left--;
            rst_n = reset_left == 0;
        end else if ($urandom_range(0, 99999) == 0) begin
            reset_left  = $urandom_range(1, 5);
            rst_n       = 1'b0;
            blocks_left = 0;
            idle_left   = $urandom_range(MIN_IDLE, 40);
            resets++;
        end

        // slice port register, block counter and lane valid
        if (!rst_n) begin
            select_valid = 1'b0;
            block_index  = '0;
            valid_q      = 1'b0;
        end else begin
            select_valid = valid_q;
            block_index  = valid_q ? block_index + 6'd1 : 6'd0;
            valid_q      = top_valid;
        end
        run_start   = valid_q && block_index == 6'd0;
        block_valid = select_valid;

        // block stream of the top
        if (blocks_left > 0) begin
            blocks_left--;
            top_valid = 1'b1;
        end else if (idle_left > 0) begin
            idle_left--;
            top_valid = 1'b0;
        end else begin
            blocks_left = RUN_BLOCKS - 1;
            idle_left   = ($urandom_range(0, 1) == 0) ? MIN_IDLE : $urandom_range(MIN_IDLE + 1, 40);
            if ($urandom_range(0, 99) == 0) idle_left = $urandom_range(100, 2000);
            top_valid = 1'b1;
        end

        // lane load, and a stray one in a block cycle for the known case
        nco_in   = {$urandom(), $urandom()};
        code_in  = {$urandom(), $urandom()};
        acc_e_in = {16'($urandom()), $urandom()};
        acc_p_in = {16'($urandom()), $urandom()};
        acc_l_in = {16'($urandom()), $urandom()};
        load     = run_start;
        if (run_start && block_valid) begin
            errors++;
            $error("cycle %0d: the slice model made a load in a block's cycle", cycle);
        end
        if (run_start) begin
            strong_run  = $urandom_range(0, 999) < strong_per_mille;
            run_block   = 0;
            stray_block = ($urandom_range(0, 999) < stray_per_mille) ? $urandom_range(1, RUN_BLOCKS) : 0;
            new_state();
            runs++;
            idle_runs   += !nco_in[63];
            strong_runs += strong_run;
        end else if (block_valid) begin
            run_block++;
            if (run_block == stray_block) begin
                load = 1'b1;
                new_state();
                stray_runs++;
                parted      = 1'b1;
                parted_seen = 1'b0;
            end
        end
        load_history = {load_history[2:0], load};

        new_planes();
    endtask

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // Every port is compared in every cycle, with one exception. The sums
    // of a cycle without a block are don't-care, and those at stage 4
    // three cycles after a load differ because release 1.0 read the new
    // frequency into that cycle's carrier. They are compared there only
    // when a dump is made.
    task automatic compare();
        ports_t release_masked;
        ports_t retimed_masked;

        release_masked = release_ports;
        retimed_masked = retimed_ports;
        if (load_history[LATENCY] && !release_ports.dump && !retimed_ports.dump) begin
            release_masked.dump_sums = '0;
            retimed_masked.dump_sums = '0;
            bubbles++;
        end

        if (retimed_masked !== release_masked) begin
            if (parted) begin
                parted_seen = 1'b1;
            end else begin
                errors++;
                $error("cycle %0d: difference in %s", cycle, differing(release_masked, retimed_masked));
                $display("    release 1.0  %s", describe(release_ports));
                $display("    retimed      %s", describe(retimed_ports));
                if (errors >= MAX_ERRORS) begin
                    $display("LOCKSTEP FAIL lane seed %0d after %0d cycles, %0d differences", seed, cycle, errors);
                    $finish;
                end
            end
        end

        // the lanes agree again from the load after a stray one
        if (parted && load && !block_valid) begin
            parted = 1'b0;
            stray_differed += parted_seen;
        end

        if (rst_n && !parted) begin
            blocks    += u_release.valid_3;
            dumps     += release_ports.dump;
            peak_blocks += u_release.valid_3 && peak_sum();
        end
    endtask

    function automatic string differing(ports_t one, ports_t other);
        string names;
        names = "";
        if (one.stream !== other.stream)       names = {names, " stream"};
        if (one.nco_out !== other.nco_out)     names = {names, " nco_out"};
        if (one.code_out !== other.code_out)   names = {names, " code_out"};
        if (one.acc_e_out !== other.acc_e_out) names = {names, " acc_e_out"};
        if (one.acc_p_out !== other.acc_p_out) names = {names, " acc_p_out"};
        if (one.acc_l_out !== other.acc_l_out) names = {names, " acc_l_out"};
        if (one.dump !== other.dump)           names = {names, " dump"};
        if (one.dump_sums !== other.dump_sums) names = {names, " dump_sums"};
        return names.substr(1, names.len() - 1);
    endfunction

    function automatic string describe(ports_t ports);
        return $sformatf("stream %0d nco %h code %h acc %h %h %h dump %b sums %h", ports.stream, ports.nco_out,
                         ports.code_out, ports.acc_e_out, ports.acc_p_out, ports.acc_l_out, ports.dump, ports.dump_sums);
    endfunction

    // block sums of 128 or more in size
    function automatic logic peak_sum();
        logic [23:0] sum;
        for (int k = 0; k < 6; k++) begin
            sum = u_release.accumulated[k] - u_release.accumulator[k];
            if ($signed(sum) >= 128 || $signed(sum) <= -128) return 1'b1;
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Inputs change just after the rising edge, as from the slice's
    // registers, and the ports are compared at the falling edge.
    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("stray_per_mille=%d", stray_per_mille));
        void'($value$plusargs("strong_per_mille=%d", strong_per_mille));
        void'($urandom(seed));
        fill_epoch_tables();
        blocks_left  = 0;
        idle_left    = MIN_IDLE;
        reset_left   = 0;
        top_valid    = 1'b0;
        valid_q      = 1'b0;
        block_index  = '0;
        select_valid = 1'b0;
        strong_run   = 1'b0;
        load_history = '0;
        parted       = 1'b0;
        parted_seen  = 1'b0;

        repeat (3) @(posedge clk);
        #0.1 rst_n = 1'b1;

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #0.1 drive();
            @(negedge clk);
            compare();
        end

        $display("FIGURE lockstep_lane_seed %0d", seed);
        $display("FIGURE lockstep_lane_cycles %0d", cycles);
        $display("FIGURE lockstep_lane_runs %0d", runs);
        $display("FIGURE lockstep_lane_idle_runs %0d", idle_runs);
        $display("FIGURE lockstep_lane_continued_runs %0d", continued_runs);
        $display("FIGURE lockstep_lane_strong_runs %0d", strong_runs);
        $display("FIGURE lockstep_lane_blocks %0d", blocks);
        $display("FIGURE lockstep_lane_dumps %0d", dumps);
        $display("FIGURE lockstep_lane_peak_blocks %0d", peak_blocks);
        $display("FIGURE lockstep_lane_bubbles %0d", bubbles);
        $display("FIGURE lockstep_lane_resets %0d", resets);
        $display("FIGURE lockstep_lane_stray_runs %0d", stray_runs);
        $display("FIGURE lockstep_lane_stray_differed %0d", stray_differed);
        $display("known case: %0d runs with a load in a block's cycle, %0d of them differed", stray_runs, stray_differed);
        if (errors == 0) begin
            $display("LOCKSTEP PASS lane seed %0d, %0d runs, %0d blocks, %0d dumps", seed, runs, blocks, dumps);
        end else begin
            $display("LOCKSTEP FAIL lane seed %0d, %0d differences", seed, errors);
        end
        $finish;
    end

endmodule

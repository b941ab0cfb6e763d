// ----------------------------------------------------------------------------
// corr_lane_tb.sv  Lane testbench against the model's block vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_lane_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and lane
    // ------------------------------------------------------------------------

    localparam int MAX_VECTORS = 8192;
    localparam int LATENCY     = 3;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         load = 1'b0;
    logic [63:0]  nco_in = '0;
    logic [63:0]  code_in = '0;
    logic [47:0]  acc_e_in = '0;
    logic [47:0]  acc_p_in = '0;
    logic [47:0]  acc_l_in = '0;
    logic         block_valid = 1'b0;
    logic [63:0]  planes = '0;
    logic [1:0]   stream;
    logic [63:0]  nco_out;
    logic [63:0]  code_out;
    logic [47:0]  acc_e_out;
    logic [47:0]  acc_p_out;
    logic [47:0]  acc_l_out;
    logic         dump;
    logic [143:0] dump_sums;

    always #3.225 clk = ~clk;

    corr_lane dut (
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
        .stream      (stream),
        .nco_out     (nco_out),
        .code_out    (code_out),
        .acc_e_out   (acc_e_out),
        .acc_p_out   (acc_p_out),
        .acc_l_out   (acc_l_out),
        .dump        (dump),
        .dump_sums   (dump_sums)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [511:0] vectors [MAX_VECTORS];
    int           vector_count;
    int           errors;
    int           cycle;
    int           checked_blocks;
    int           checked_dumps;
    int           checked_runs;

    function automatic logic [63:0] vector_nco_in(int v);
        return vectors[v][511:448];
    endfunction

    function automatic logic [63:0] vector_code_in(int v);
        return vectors[v][447:384];
    endfunction

    function automatic logic [63:0] vector_planes(int v);
        return vectors[v][383:320];
    endfunction

    function automatic logic [63:0] vector_nco_out(int v);
        return vectors[v][319:256];
    endfunction

    function automatic logic [63:0] vector_code_out(int v);
        return vectors[v][255:192];
    endfunction

    function automatic logic [23:0] vector_sum(int v, int k);
        logic [15:0] sum;
        sum = vectors[v][96 + 16 * k +: 16];
        return {{8{sum[15]}}, sum};
    endfunction

    function automatic logic vector_epoch(int v);
        return vectors[v][0];
    endfunction

    function automatic logic chained(int v);
        return vector_nco_in(v + 1) == vector_nco_out(v) && vector_code_in(v + 1) == vector_code_out(v);
    endfunction

    always @(posedge clk) cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Dump checker
    // ------------------------------------------------------------------------

    logic [143:0] expected_dump [$];
    int           expected_cycle [$];

    always @(negedge clk) begin
        if (rst_n && dump) begin
            if (expected_dump.size() == 0) begin
                $error("unexpected dump at cycle %0d", cycle);
                errors++;
            end else begin
                if (dump_sums !== expected_dump[0] || cycle != expected_cycle[0]) begin
                    $error("dump at cycle %0d: %h, expected %h at cycle %0d",
                           cycle, dump_sums, expected_dump[0], expected_cycle[0]);
                    errors++;
                end
                checked_dumps++;
                void'(expected_dump.pop_front());
                void'(expected_cycle.pop_front());
            end
        end
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic check_word(string name, int v, logic [63:0] actual, logic [63:0] expected);
        if (actual !== expected) begin
            $error("vector %0d: %s %h, expected %h", v, name, actual, expected);
            errors++;
        end
    endtask

    // Runs vectors first .. last as one run, from the given accumulators.
    task automatic run(int first, int last, logic [143:0] start);
        logic [23:0] acc [6];
        logic        enabled;

        for (int k = 0; k < 6; k++) acc[k] = start[24 * k +: 24];
        enabled = vector_nco_in(first)[63];

        @(negedge clk);
        load     = 1'b1;
        nco_in   = vector_nco_in(first);
        code_in  = vector_code_in(first);
        acc_e_in = start[47:0];
        acc_p_in = start[95:48];
        acc_l_in = start[143:96];

        for (int v = first; v <= last; v++) begin
            @(negedge clk);
            load        = 1'b0;
            block_valid = 1'b1;
            planes      = vector_planes(v);
            if (enabled) begin
                for (int k = 0; k < 6; k++) acc[k] = acc[k] + vector_sum(v, k);
                if (vector_epoch(v)) begin
                    expected_dump.push_back({acc[5], acc[4], acc[3], acc[2], acc[1], acc[0]});
                    expected_cycle.push_back(cycle + LATENCY);
                    for (int k = 0; k < 6; k++) acc[k] = '0;
                end
                checked_blocks++;
            end
        end

        @(negedge clk);
        block_valid = 1'b0;
        planes      = '0;
        repeat (LATENCY + 1) @(negedge clk);

        if (enabled) begin
            check_word("nco", last, nco_out, vector_nco_out(last));
            check_word("code", last, code_out, vector_code_out(last));
        end else begin
            check_word("nco", last, nco_out, vector_nco_in(first));
            check_word("code", last, code_out, vector_code_in(first));
        end
        if ({acc_l_out, acc_p_out, acc_e_out} !== {acc[5], acc[4], acc[3], acc[2], acc[1], acc[0]}) begin
            $error("vectors %0d..%0d: accumulators %h, expected %h", first, last,
                   {acc_l_out, acc_p_out, acc_e_out}, {acc[5], acc[4], acc[3], acc[2], acc[1], acc[0]});
            errors++;
        end
        if (stream !== vector_nco_in(first)[60:59] || dut.active !== enabled) begin
            $error("vectors %0d..%0d: stream %0d active %0b", first, last, stream, dut.active);
            errors++;
        end
        checked_runs++;

        // the rest of the 8 idle cycles
        repeat (2) @(negedge clk);
    endtask

    function automatic logic [143:0] random_accumulators();
        logic [143:0] value;
        for (int k = 0; k < 5; k++) value[32 * k +: 32] = $urandom();
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int file;
        int first;

        errors         = 0;
        cycle          = 0;
        checked_blocks = 0;
        checked_dumps  = 0;
        checked_runs   = 0;

        file = $fopen("tests/cases/lane_vectors.count", "r");
        if (file == 0) $fatal(1, "tests/cases/lane_vectors.count not found");
        if ($fscanf(file, "%d", vector_count) != 1) $fatal(1, "bad vector count");
        $fclose(file);
        if (vector_count < 1 || vector_count > MAX_VECTORS) $fatal(1, "vector count %0d", vector_count);
        $readmemh("tests/cases/lane_vectors.memh", vectors, 0, vector_count - 1);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // every block alone, from random accumulators
        for (int v = 0; v < vector_count; v++) begin
            run(v, v, random_accumulators());
        end

        // chains of blocks as back-to-back runs
        first = 0;
        for (int v = 0; v < vector_count; v++) begin
            if (v == vector_count - 1 || !chained(v)) begin
                run(first, v, '0);
                first = v + 1;
            end
        end

        // a disabled slot neither advances nor sums
        vectors[0][511] = 1'b0;
        run(0, 4, random_accumulators());

        if (expected_dump.size() != 0) begin
            $error("%0d dumps missing", expected_dump.size());
            errors++;
        end

        $display("lane: %0d vectors, %0d blocks, %0d dumps, %0d runs checked, %0d errors",
                 vector_count, checked_blocks, checked_dumps, checked_runs, errors);
        if (errors != 0) begin
            $display("BENCH FAIL");
            $fatal(1, "lane mismatches");
        end
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule

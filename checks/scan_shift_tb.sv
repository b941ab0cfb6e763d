// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift of a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Shift clock and reset
    // ------------------------------------------------------------------------
    localparam real PERIOD  = 40.0;
    localparam int  MARGIN  = 64;
    localparam int  MAX_CHAINS = 16;

    logic                  shift_clock = 1'b0;
    logic                  reset_n     = 1'b0;
    logic [MAX_CHAINS-1:0] scan_in     = '0;
    wire  [MAX_CHAINS-1:0] scan_out;

    always #(PERIOD / 2) shift_clock = ~shift_clock;

    `include "dut.svh"

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------
    // Each chain gets its own run of a 16-bit maximal LFSR, so that a chain
    // shorter or longer by any number of bits, or two chains crossed, shows.
    int chains;
    int length [MAX_CHAINS];
    int longest;
    int errors [MAX_CHAINS];
    int checked[MAX_CHAINS];
    logic stream [MAX_CHAINS][$];

    initial begin
        if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
            $fatal(1, "SCAN SHIFT FAIL: no +chains");
        end
        longest = 0;
        for (int chain = 0; chain < chains; chain++) begin
            string key;
            key = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
                $fatal(1, "SCAN SHIFT FAIL: no +length%0d", chain);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end

        // Reset with scan_mode high reaches every flop from the pin, so it
        // is held for 8 cycles (over the 200 ns minimum) and released before
        // the shift starts.
        repeat (8) @(posedge shift_clock);
        #(PERIOD * 0.75) reset_n = 1'b1;
        repeat (2) @(posedge shift_clock);

        // --------------------------------------------------------------------
        // Shift
        // --------------------------------------------------------------------
        // Inputs change and outputs are read three quarters into each cycle,
        // clear of the rising edge and of the lockup latches' low phase.
        for (int chain = 0; chain < chains; chain++) begin
            logic [15:0] state;
            state = 16'hACE1 ^ (16'(chain) * 16'h3C5);
            for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
                stream[chain].push_back(state[0]);
                state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
            end
        end
        for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
            #(PERIOD * 0.75);
            for (int chain = 0; chain < chains; chain++) begin
                if (cycle >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== stream[chain][cycle - length[chain]]) begin
                        if (errors[chain] == 0) begin
                            $display("chain %0d: cycle %0d gave %b, expected %b (bit %0d of the pattern)",
                                     chain, cycle, scan_out[chain], stream[chain][cycle - length[chain]],
                                     cycle - length[chain]);
                        end
                        errors[chain]++;
                    end
                end
                scan_in[chain] = stream[chain][cycle];
            end
            @(posedge shift_clock);
        end

        // --------------------------------------------------------------------
        // Verdict
        // --------------------------------------------------------------------
        begin
            int failed;
            failed = 0;
            for (int chain = 0; chain < chains; chain++) begin
                if (errors[chain] == 0) begin
                    $display("PASS scan_shift: chain %0d gave %0d bits back after exactly %0d cycles",
                             chain, checked[chain], length[chain]);
                end else begin
                    $display("FAIL scan_shift: chain %0d, %0d of %0d bits wrong after %0d cycles",
                             chain, errors[chain], checked[chain], length[chain]);
                    failed++;
                end
            end
            if (failed) begin
                $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, chains);
            end else begin
                $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles, %0.1f us simulated",
                         chains, longest + MARGIN, $realtime / 1000.0);
            end
            $finish;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// corr_slice_code_rate_tb.sv  GLONASS code rate at the slice ports
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_slice_code_rate_tb;

    localparam int     LANES         = 4;
    localparam int     RUN_BLOCKS    = 64;
    localparam int     RUN_CYCLES    = 72;
    localparam int     ANNOUNCE      = 32;
    localparam int     SEGMENT_RUNS  = 2;
    localparam int     SEGMENTS      = 204;
    localparam int     MIN_PERIODS   = 5;
    localparam int     ACK_TIMEOUT   = 2000;
    localparam int     MAX_ERRORS    = 10;
    localparam real    WATCHDOG_NS   = 1.0e6;
    localparam longint CHIP          = 64'd134217728;
    localparam real    SAMPLE_RATE   = 40.92e6;
    localparam int     BLOCK_SIZE    = 16;

    // GLONASS L1OF: 511 chips at 0.511 Mchip/s. The step is 0.511e6 / 40.92e6
    // chip per sample in units of 2^-27 chip, 1,676,081.6 rounded.
    localparam int          CODE_TYPE   = 1;
    localparam int          CODE_CHIPS  = 511;
    localparam real         CHIP_RATE   = 511.0e3;
    localparam longint      CODE_STEP   = 64'd1676082;
    localparam logic [10:0] EPOCH_STATE = 11'h1ff;

    localparam logic [3:0] KIND_NCO  = 4'd0;
    localparam logic [3:0] KIND_CODE = 4'd1;

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    // One channel on lane 0, 1 and 2 in run 0, at the least offset, the
    // greatest and none. G1 starts a few chips before its epoch state.
    localparam int CHANNELS = 3;

    typedef struct {
        string       name;
        logic [7:0]  slot;
        int          offset;
        int          chips_before_epoch;
        logic [26:0] phase;
        int          rate_sign;
    } channel_t;

    channel_t channels [CHANNELS] = '{
        '{name: "code_rate_least",    slot: 8'd0,   offset: -16384, chips_before_epoch: 5,
          phase: 27'h2a5_5a5a, rate_sign: -1},
        '{name: "code_rate_greatest", slot: 8'd64,  offset: 16383,  chips_before_epoch: 3,
          phase: 27'h13c_0f31, rate_sign: 1},
        '{name: "code_rate_nominal",  slot: 8'd128, offset: 0,      chips_before_epoch: 7,
          phase: 27'h000_0000, rate_sign: 0}
    };

    // ------------------------------------------------------------------------
    // Clock and errors
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    int unsigned cycle;
    int unsigned errors;

    always #3.225 clk = ~clk;

    always @(posedge clk) cycle++;

    // Errors past MAX_ERRORS are counted without a message.
    task automatic error(string what);
        errors++;
        if (errors <= MAX_ERRORS) $error("cycle %0d: %s", cycle, what);
    endtask

    initial begin
        #(WATCHDOG_NS);
        $display("DIRECTED FAIL corr_slice_code_rate_tb, still running at cycle %0d", cycle);
        $fatal(1, "watchdog");
    end

    // ------------------------------------------------------------------------
    // Slice
    // ------------------------------------------------------------------------

    logic         rst_n     = 1'b0;
    logic         blk_valid = 1'b0;
    logic [255:0] blk_data  = '0;
    logic [7:0]   blk_tag   = '0;
    logic         st_req    = 1'b0;
    logic [11:0]  st_addr   = '0;
    logic [63:0]  st_data   = '0;
    logic         res_ready = 1'b0;

    logic         st_ack;
    logic         st_rej;
    logic         res_valid;
    logic [159:0] res_data;
    logic         res_drop;
    logic [3:0]   scan_out;

    corr_slice #(
        .LANES (LANES)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .blk_valid (blk_valid),
        .blk_data  (blk_data),
        .blk_tag   (blk_tag),
        .st_req    (st_req),
        .st_addr   (st_addr),
        .st_data   (st_data),
        .st_ack    (st_ack),
        .st_rej    (st_rej),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .res_drop  (res_drop),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Code generator of type 1
    // ------------------------------------------------------------------------

    // Stages 1 to 9 at bits 0 to 8, taps 5 and 9. Stages 10 and 11 are held.
    function automatic logic [10:0] g1_step(logic [10:0] g1);
        return {g1[10:9], g1[7:0], g1[4] ^ g1[8]};
    endfunction

    function automatic logic [10:0] g1_after(logic [10:0] g1, int steps);
        for (int step = 0; step < steps; step++) g1 = g1_step(g1);
        return g1;
    endfunction

    // ------------------------------------------------------------------------
    // Expected epochs
    // ------------------------------------------------------------------------

    // Epoch blocks of a channel, counted over its own blocks, which are the
    // 64 blocks of run 0 in every segment. The state advances once a block.
    typedef struct {
        int channel;
        int block;
    } epoch_t;

    epoch_t expected_epochs [$];

    function automatic logic [63:0] code_word(int channel);
        logic [10:0] g1;
        g1 = g1_after(EPOCH_STATE, CODE_CHIPS - channels[channel].chips_before_epoch);
        return {15'(channels[channel].offset), channels[channel].phase, 11'h2ab, g1};
    endfunction

    task automatic expect_epochs(int channel);
        logic [63:0] word;
        logic [10:0] state;
        logic [10:0] next;
        longint      phase;
        longint      advance;

        word    = code_word(channel);
        state   = word[10:0];
        phase   = longint'(word[48:22]);
        advance = BLOCK_SIZE * CODE_STEP + longint'(channels[channel].offset);
        for (int block = 0; block < SEGMENTS * RUN_BLOCKS; block++) begin
            phase += advance;
            if (phase >= CHIP) begin
                phase -= CHIP;
                state = g1_step(state);
                next  = g1_step(state);
                if (next[8:0] == EPOCH_STATE[8:0]) expected_epochs.push_back('{channel: channel, block: block});
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // State writes
    // ------------------------------------------------------------------------

    task automatic state_write(logic [3:0] kind, logic [7:0] slot, logic [63:0] data);
        int unsigned waited;

        @(posedge clk);
        #1.0;
        st_addr = {kind, slot};
        st_data = data;
        st_req  = 1'b1;
        waited  = 0;
        while (!st_ack) begin
            @(posedge clk);
            waited++;
            if (waited > ACK_TIMEOUT) begin
                error($sformatf("no st_ack for kind %0d to slot %0d", kind, slot));
                break;
            end
        end
        if (st_rej) error($sformatf("kind %0d to slot %0d refused", kind, slot));
        #1.0;
        st_req = 1'b0;
        while (st_ack) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Block bus
    // ------------------------------------------------------------------------

    int segment_count;

    task automatic bus_cycle(logic valid, logic [1:0] seq, logic [5:0] next_run);
        @(posedge clk);
        #1.0;
        blk_valid = valid;
        blk_tag   = {seq, next_run};
        for (int word = 0; word < 8; word++) blk_data[32 * word +: 32] = $urandom();
    endtask

    // Announce gap, then the runs. After the last run the tag announces
    // run 0 of the next segment.
    task automatic segment();
        logic [1:0] seq;

        seq = 2'(segment_count);
        repeat (ANNOUNCE) bus_cycle(1'b0, seq, 6'd0);
        for (int run = 0; run < SEGMENT_RUNS; run++) begin
            for (int run_cycle = 0; run_cycle < RUN_CYCLES; run_cycle++) begin
                if (run + 1 == SEGMENT_RUNS && run_cycle >= RUN_BLOCKS) break;
                bus_cycle(run_cycle < RUN_BLOCKS, seq, (run + 1 < SEGMENT_RUNS) ? 6'(run + 1) : 6'd0);
            end
        end
        segment_count++;
        bus_cycle(1'b0, 2'(segment_count), 6'd0);
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // res_ready is raised for one cycle while res_valid is high, and not
    // again until the slice has shown its next head.
    epoch_t seen_epochs [$];
    int dumps;

    function automatic int channel_of(logic [7:0] slot);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channels[channel].slot == slot) return channel;
        end
        return -1;
    endfunction

    task automatic take_dump(logic [159:0] dump);
        int channel;
        int segment_index;

        dumps++;
        channel = channel_of(dump[151:144]);
        if (channel < 0) begin
            error($sformatf("dump of slot %0d, which is not enabled", dump[151:144]));
            return;
        end

        // The dump leaves within a few cycles of its block, so its seq names
        // the latest segment with that sequence.
        segment_index = segment_count;
        while (segment_index > 0 && 2'(segment_index) != dump[159:158]) segment_index--;
        seen_epochs.push_back('{channel: channel, block: segment_index * RUN_BLOCKS + int'(dump[157:152])});
    endtask

    initial forever begin
        @(negedge clk);
        if (res_drop) error("res_drop pulsed");
        if (res_valid) begin
            @(posedge clk);
            #1.0;
            res_ready = 1'b1;
            @(negedge clk);
            if (!res_valid) error("res_valid fell before its transfer");
            take_dump(res_data);
            @(posedge clk);
            #1.0;
            res_ready = 1'b0;
            repeat (2) @(posedge clk);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int failed_cases;

    // The epoch blocks must be those of the specification's advance. The
    // rate is measured between the first and the last epoch. Each lies
    // somewhere in its block, so over N blocks the measured rate is within
    // 1/N of the true one.
    task automatic check_channel(int channel);
        int    expected [$];
        int    seen [$];
        int    first;
        int    blocks;
        int    periods;
        int    mismatch;
        real   expected_rate;
        real   measured_rate;
        real   tolerance;
        string verdict;
        string reason;

        foreach (expected_epochs[index]) begin
            if (expected_epochs[index].channel == channel) expected.push_back(expected_epochs[index].block);
        end
        foreach (seen_epochs[index]) begin
            if (seen_epochs[index].channel == channel) seen.push_back(seen_epochs[index].block);
        end

        reason   = "";
        mismatch = -1;
        for (int epoch = 0; epoch < expected.size(); epoch++) begin
            if (epoch >= seen.size() || seen[epoch] != expected[epoch]) begin
                mismatch = epoch;
                break;
            end
        end
        if (mismatch >= 0) begin
            reason = $sformatf("epoch %0d in block %0d, expected block %0d", mismatch,
                               (mismatch < seen.size()) ? seen[mismatch] : -1, expected[mismatch]);
        end else if (seen.size() != expected.size()) begin
            reason = $sformatf("%0d epochs, expected %0d", seen.size(), expected.size());
        end

        expected_rate = (real'(CODE_STEP) + real'(channels[channel].offset) / BLOCK_SIZE) * SAMPLE_RATE / real'(CHIP);
        periods       = seen.size() - 1;
        measured_rate = 0.0;
        tolerance     = 0.0;
        if (periods < MIN_PERIODS) begin
            if (reason == "") begin
                reason = $sformatf("%0d code periods measured, at least %0d needed", periods, MIN_PERIODS);
            end
        end else begin
            first         = seen[0];
            blocks        = seen[periods] - first;
            measured_rate = real'(periods * CODE_CHIPS) * SAMPLE_RATE / real'(blocks * BLOCK_SIZE);
            tolerance     = expected_rate / blocks;
            if (reason == "" && (measured_rate > expected_rate + tolerance || measured_rate < expected_rate - tolerance)) begin
                reason = $sformatf("rate off by more than %0.2f chip/s", tolerance);
            end
            if (reason == "" && channels[channel].rate_sign < 0 && !(measured_rate < CHIP_RATE)) begin
                reason = $sformatf("rate not below %0.0f chip/s", CHIP_RATE);
            end
            if (reason == "" && channels[channel].rate_sign > 0 && !(measured_rate > CHIP_RATE)) begin
                reason = $sformatf("rate not above %0.0f chip/s", CHIP_RATE);
            end
        end

        verdict = (reason == "") ? "PASS" : "FAIL";
        $display("CASE %s %s: offset %0d, %0d periods, %0.2f chip/s, expected %0.2f +- %0.2f%s%s", verdict,
                 channels[channel].name, channels[channel].offset, periods, measured_rate, expected_rate, tolerance,
                 (reason == "") ? "" : ", ", reason);
        if (reason != "") failed_cases++;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int unsigned seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int channel = 0; channel < CHANNELS; channel++) expect_epochs(channel);

        repeat (4) @(posedge clk);
        #1.0 rst_n = 1'b1;

        // The slice acknowledges only after clearing its enable bits.
        for (int channel = 0; channel < CHANNELS; channel++) begin
            state_write(KIND_CODE, channels[channel].slot, code_word(channel));
            state_write(KIND_NCO, channels[channel].slot, {1'b1, 2'(CODE_TYPE), 2'd0, 29'd0, 30'd0});
        end

        repeat (SEGMENTS) segment();
        repeat (2 * RUN_CYCLES) bus_cycle(1'b0, 2'(segment_count), 6'd0);

        for (int channel = 0; channel < CHANNELS; channel++) check_channel(channel);
        $display("FIGURE code_rate_dumps %0d", dumps);
        if (failed_cases == 0 && errors == 0) begin
            $display("DIRECTED PASS corr_slice_code_rate_tb after %0d cycles", cycle);
        end else begin
            $display("DIRECTED FAIL corr_slice_code_rate_tb, %0d cases failed, %0d errors", failed_cases, errors);
            $fatal(1, "code rate cases failed");
        end
        $finish;
    end

endmodule

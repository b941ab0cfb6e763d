// ----------------------------------------------------------------------------
// corr_slice_memory_cases_tb.sv  Directed cases of the slice memory unit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_slice_memory_cases_tb;

    localparam int LANES        = 4;
    localparam int RUN_BLOCKS   = 64;
    localparam int RUN_CYCLES   = 72;
    localparam int ANNOUNCE     = 24;
    localparam int SLOT_RUNS    = 3;
    localparam int SRAM_WORDS   = 16;
    localparam int SRAM_CYCLES  = 4000;
    localparam int ACK_TIMEOUT  = 400;
    localparam int FIRST_OFFSET = -12;
    localparam int LAST_OFFSET  = 14;
    localparam int MAX_ERRORS   = 10;

    localparam logic [3:0] KIND_NCO       = 4'd0;
    localparam logic [3:0] KIND_CODE      = 4'd1;
    localparam logic [3:0] KIND_FREQUENCY = 4'd2;
    localparam logic [3:0] KIND_OFFSET    = 4'd3;
    localparam logic [3:0] KIND_ENABLE    = 4'd4;
    localparam logic [3:0] KIND_CLEAR     = 4'd5;

    // ------------------------------------------------------------------------
    // Clock and error count
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    int unsigned cycle;
    int unsigned errors;
    string       case_name = "all";

    always #3.225 clk = ~clk;

    always @(posedge clk) cycle++;

    task automatic error(string what);
        errors++;
        $error("cycle %0d: %s", cycle, what);
        if (errors >= MAX_ERRORS) begin
            $display("CASES FAIL %s after %0d errors", case_name, errors);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // SRAM wrappers
    // ------------------------------------------------------------------------

    logic        sram_scan = 1'b0;
    logic        sram_enable = 1'b0;
    logic        sram_write = 1'b0;
    logic [7:0]  sram_addr = '0;
    logic [63:0] sram_wdata = '0;
    logic [63:0] sram_wmask = '0;
    logic [63:0] sram_rdata_64;
    logic [47:0] sram_rdata_48;

    corr_sram_256x64 u_sram_64 (
        .clk       (clk),
        .scan_mode (sram_scan),
        .enable    (sram_enable),
        .write     (sram_write),
        .addr      (sram_addr),
        .wdata     (sram_wdata),
        .wmask     (sram_wmask),
        .rdata     (sram_rdata_64)
    );

    corr_sram_256x48 u_sram_48 (
        .clk       (clk),
        .scan_mode (sram_scan),
        .enable    (sram_enable),
        .write     (sram_write),
        .addr      (sram_addr),
        .wdata     (sram_wdata[47:0]),
        .wmask     (sram_wmask[47:0]),
        .rdata     (sram_rdata_48)
    );

    // A read returns its word one cycle later, and the output then holds
    // that word through writes, idle cycles and shift mode until the next
    // read. Reads are compared only after the first, so the output starts
    // unknown.
    task automatic sram_case();
        logic [63:0] words [SRAM_WORDS];
        logic [63:0] last_read;
        logic        have_read;
        logic        read_op;
        logic        write_op;
        int unsigned pick;
        int unsigned reads;
        int unsigned held;

        have_read = 1'b0;
        read_op   = 1'b0;
        write_op  = 1'b0;
        reads     = 0;
        held      = 0;
        for (int step = 0; step <= SRAM_WORDS + SRAM_CYCLES; step++) begin
            @(posedge clk);
            if (read_op) begin
                last_read = words[sram_addr[3:0]];
                have_read = 1'b1;
                reads++;
            end else if (have_read) begin
                held++;
            end
            if (write_op) begin
                words[sram_addr[3:0]] = (words[sram_addr[3:0]] & ~sram_wmask) | (sram_wdata & sram_wmask);
            end

            #0.1;
            sram_scan   = 1'b0;
            sram_enable = 1'b1;
            sram_write  = 1'b0;
            sram_addr   = 8'($urandom_range(0, SRAM_WORDS - 1));
            sram_wdata  = {$urandom(), $urandom()};
            sram_wmask  = '1;
            pick        = $urandom_range(0, 99);
            if (step == SRAM_WORDS + SRAM_CYCLES) begin
                sram_enable = 1'b0;
            end else if (step < SRAM_WORDS) begin
                sram_write = 1'b1;
                sram_addr  = 8'(step);
            end else if (pick < 30) begin
                sram_write = 1'b0;
            end else if (pick < 65) begin
                sram_write = 1'b1;
                case ($urandom_range(0, 3))
                    0:       sram_wmask = {$urandom(), $urandom()};
                    1:       sram_wmask = {5'b0, {29{1'b1}}, 30'b0};
                    2:       sram_wmask = {1'b1, 63'b0};
                    default: sram_wmask = '1;
                endcase
            end else if (pick < 80) begin
                sram_enable = 1'b0;
                sram_write  = 1'($urandom());
            end else begin
                sram_scan  = 1'b1;
                sram_write = 1'($urandom());
            end
            read_op  = sram_enable && !sram_scan && !sram_write;
            write_op = sram_enable && !sram_scan && sram_write;

            @(negedge clk);
            if (have_read && sram_rdata_64 !== last_read) begin
                error($sformatf("u_sram_64.rdata %h, expected %h, the word of the last read", sram_rdata_64, last_read));
            end
            if (have_read && sram_rdata_48 !== last_read[47:0]) begin
                error($sformatf("u_sram_48.rdata %h, expected %h, the word of the last read", sram_rdata_48,
                                last_read[47:0]));
            end
        end
        $display("FIGURE cases_sram_reads %0d", reads);
        $display("FIGURE cases_sram_held %0d", held);
    endtask

    // ------------------------------------------------------------------------
    // Memory unit
    // ------------------------------------------------------------------------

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

    logic [5:0]          run_index;
    logic [LANES*64-1:0] load_nco;
    logic [LANES*64-1:0] load_code;
    logic [LANES*48-1:0] load_acc_e;
    logic [LANES*48-1:0] load_acc_p;
    logic [LANES*48-1:0] load_acc_l;
    logic                st_ack;
    logic                st_rej;

    corr_slice_memory #(
        .LANES (LANES)
    ) u_memory (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .run_start  (run_start),
        .run_end    (run_end),
        .next_run   (next_run),
        .run_index  (run_index),
        .load_nco   (load_nco),
        .load_code  (load_code),
        .load_acc_e (load_acc_e),
        .load_acc_p (load_acc_p),
        .load_acc_l (load_acc_l),
        .lane_nco   (lane_nco),
        .lane_code  (lane_code),
        .lane_acc_e (lane_acc_e),
        .lane_acc_p (lane_acc_p),
        .lane_acc_l (lane_acc_l),
        .st_req     (st_req),
        .st_addr    (st_addr),
        .st_data    (st_data),
        .st_ack     (st_ack),
        .st_rej     (st_rej)
    );

    // ------------------------------------------------------------------------
    // Memory contents as the specification gives them
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [63:0] nco;
        logic [63:0] code;
        logic [47:0] acc_e;
        logic [47:0] acc_p;
        logic [47:0] acc_l;
    } slot_t;

    slot_t model [256];

    function automatic logic refused(logic [3:0] kind, logic [7:0] slot);
        return (kind == KIND_NCO || kind == KIND_CODE || kind == KIND_CLEAR) && model[slot].nco[63];
    endfunction

    task automatic apply_write(logic [3:0] kind, logic [7:0] slot, logic [63:0] data);
        case (kind)
            KIND_NCO:       model[slot].nco = data;
            KIND_CODE:      model[slot].code = data;
            KIND_FREQUENCY: model[slot].nco[58:30] = data[58:30];
            KIND_OFFSET:    model[slot].code[63:49] = data[63:49];
            KIND_ENABLE:    model[slot].nco[63] = data[63];
            default: begin
                model[slot].acc_e = '0;
                model[slot].acc_p = '0;
                model[slot].acc_l = '0;
            end
        endcase
    endtask

    // The write-back covers the running fields only.
    task automatic apply_writeback(int lane, logic [7:0] slot);
        model[slot].nco[29:0]  = lane_nco[64 * lane +: 30];
        model[slot].code[48:0] = lane_code[64 * lane +: 49];
        model[slot].acc_e      = lane_acc_e[48 * lane +: 48];
        model[slot].acc_p      = lane_acc_p[48 * lane +: 48];
        model[slot].acc_l      = lane_acc_l[48 * lane +: 48];
    endtask

    // ------------------------------------------------------------------------
    // Host writes
    // ------------------------------------------------------------------------

    // Four-phase writes, one at a time. A posted write raises st_req in its
    // start cycle, or as soon as the previous write has ended.
    logic        host_posted = 1'b0;
    logic        host_busy = 1'b0;
    logic [3:0]  host_kind;
    logic [7:0]  host_slot;
    logic [63:0] host_data;
    int unsigned host_start;
    int unsigned host_raised;
    int unsigned ack_cycle;
    logic        ack_refused;

    task automatic post_write(logic [3:0] kind, logic [7:0] slot, logic [63:0] data, int unsigned start);
        while (host_posted || host_busy) step();
        host_kind   = kind;
        host_slot   = slot;
        host_data   = data;
        host_start  = start;
        host_posted = 1'b1;
    endtask

    task automatic host_write(logic [3:0] kind, logic [7:0] slot, logic [63:0] data);
        post_write(kind, slot, data, 0);
        while (host_posted || host_busy) step();
    endtask

    task automatic drive_host();
        if (host_posted && !st_req && !st_ack && cycle >= host_start) begin
            st_addr     = {host_kind, host_slot};
            st_data     = host_data;
            st_req      = 1'b1;
            host_raised = cycle;
            host_posted = 1'b0;
            host_busy   = 1'b1;
        end else if (st_req && st_ack) begin
            st_req = 1'b0;
        end
    endtask

    // The model takes a write in the cycle in which st_ack rises.
    logic st_ack_last = 1'b0;

    task automatic watch_host();
        if (st_ack && !st_ack_last) begin
            ack_cycle   = cycle;
            ack_refused = st_rej;
            if (st_rej !== refused(host_kind, host_slot)) begin
                error($sformatf("st_rej %b for kind %0d to slot %0d, expected %b", st_rej, host_kind, host_slot,
                                refused(host_kind, host_slot)));
            end
            if (!st_rej) apply_write(host_kind, host_slot, host_data);
        end
        if (host_busy && !st_req && !st_ack) host_busy = 1'b0;
        if (host_busy && st_req && !st_ack && cycle - host_raised > ACK_TIMEOUT) begin
            error($sformatf("no st_ack %0d cycles after st_req (kind %0d, slot %0d)", ACK_TIMEOUT, host_kind, host_slot));
            st_req = 1'b0;
        end
        st_ack_last = st_ack;
    endtask

    // ------------------------------------------------------------------------
    // Replay and lane loads
    // ------------------------------------------------------------------------

    // Runs are 64 blocks and 8 idle cycles. next_run changes at run_start,
    // to the run that follows, and is 0 outside the runs.
    logic       valid = 1'b0;
    logic       valid_last = 1'b0;
    logic [5:0] tag_next = '0;
    logic [5:0] run_now = '0;

    // A lane takes its load on the edge after run_start. A write that the
    // slice acknowledges by the cycle after run_start (host_write_go in the
    // cycle before run_start) reaches that run, and a later one the next
    // run of its slot, so the loads are compared one cycle late.
    logic                load_due = 1'b0;
    int unsigned         load_cycle;
    logic [5:0]          load_run;
    logic [LANES*64-1:0] taken_nco;
    logic [LANES*64-1:0] taken_code;
    logic [LANES*48-1:0] taken_acc_e;
    logic [LANES*48-1:0] taken_acc_p;
    logic [LANES*48-1:0] taken_acc_l;
    int unsigned         load_count;
    string               load_note = "";

    task automatic compare_field(int lane, logic [7:0] slot, string name, logic [63:0] seen, logic [63:0] expected);
        if (seen !== expected) begin
            error($sformatf("lane %0d load of slot %0d (run_start at cycle %0d): %s %h, expected %h%s", lane, slot,
                            load_cycle, name, seen, expected, load_note));
        end
    endtask

    task automatic check_loads();
        logic [7:0] slot;
        for (int lane = 0; lane < LANES; lane++) begin
            slot = {2'(lane), load_run};
            compare_field(lane, slot, "load_nco", taken_nco[64 * lane +: 64], model[slot].nco);
            compare_field(lane, slot, "load_code", taken_code[64 * lane +: 64], model[slot].code);
            compare_field(lane, slot, "load_acc_e", 64'(taken_acc_e[48 * lane +: 48]), 64'(model[slot].acc_e));
            compare_field(lane, slot, "load_acc_p", 64'(taken_acc_p[48 * lane +: 48]), 64'(model[slot].acc_p));
            compare_field(lane, slot, "load_acc_l", 64'(taken_acc_l[48 * lane +: 48]), 64'(model[slot].acc_l));
            load_count++;
            if (model[slot].nco[63]) apply_writeback(lane, slot);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle
    // ------------------------------------------------------------------------

    // Inputs change just after the rising edge, and the ports are read at
    // the falling edge, once every buffer row is closed.
    task automatic step();
        @(posedge clk);
        #0.1;
        run_start  = valid && !valid_last;
        run_end    = valid_last && !valid;
        valid_last = valid;
        next_run   = tag_next;
        drive_host();
        if (run_start) begin
            for (int word = 0; word < LANES * 2; word++) begin
                lane_nco[32 * word +: 32]  = $urandom();
                lane_code[32 * word +: 32] = $urandom();
            end
            for (int word = 0; word < LANES * 3; word++) begin
                lane_acc_e[16 * word +: 16] = 16'($urandom());
                lane_acc_p[16 * word +: 16] = 16'($urandom());
                lane_acc_l[16 * word +: 16] = 16'($urandom());
            end
        end

        @(negedge clk);
        watch_host();
        if (load_due) begin
            check_loads();
            load_due = 1'b0;
        end
        if (run_start && rst_n) begin
            load_cycle  = cycle;
            load_run    = run_now;
            taken_nco   = load_nco;
            taken_code  = load_code;
            taken_acc_e = load_acc_e;
            taken_acc_p = load_acc_p;
            taken_acc_l = load_acc_l;
            load_due    = 1'b1;
        end
    endtask

    // A segment's announcement, then its runs. The cycle of the first
    // run_start is known before the segment begins.
    function automatic int unsigned first_run_start();
        return cycle + ANNOUNCE + 1;
    endfunction

    task automatic segment(int runs);
        valid    = 1'b0;
        tag_next = '0;
        repeat (ANNOUNCE) step();
        for (int run = 0; run < runs; run++) begin
            for (int run_cycle = 0; run_cycle < RUN_CYCLES; run_cycle++) begin
                valid    = run_cycle < RUN_BLOCKS;
                tag_next = (run + 1 < runs) ? 6'(run + 1) : 6'd0;
                run_now  = 6'(run);
                step();
            end
        end
        valid    = 1'b0;
        tag_next = '0;
        repeat (2) step();
    endtask

    // ------------------------------------------------------------------------
    // Host writes swept around a run start
    // ------------------------------------------------------------------------

    function automatic logic [63:0] write_data(logic [3:0] kind, logic [7:0] slot);
        logic [63:0] data;
        data = {$urandom(), $urandom()};
        if (kind == KIND_ENABLE) data[63] = ~model[slot].nco[63];
        return data;
    endfunction

    // Every slot that the runs load is written whole once after reset, so
    // that the model knows every bit.
    task automatic setup_slots();
        logic [7:0] slot;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int run = 0; run < SLOT_RUNS; run++) begin
                slot = {2'(lane), 6'(run)};
                host_write(KIND_NCO, slot, {1'b0, 63'({$urandom(), $urandom()})});
                host_write(KIND_CODE, slot, {$urandom(), $urandom()});
                host_write(KIND_CLEAR, slot, '0);
            end
        end
    endtask

    int unsigned targets;
    int unsigned target_refused;
    int unsigned target_this_run;
    int unsigned target_next_run;

    // One write of each kind to the slot of a lane in run 0 or run 1, its
    // st_req raised at an offset from the first run_start of a segment. The
    // slot runs in a segment before, so that its running fields and
    // accumulators are not those of the setup. A write to a slot of run 1
    // meets that slot's prefetch, which starts at run 0's run_start.
    task automatic sweep_case();
        logic [7:0]  slot;
        logic [63:0] data;
        logic        enabled;
        int          runs;
        int unsigned start;

        setup_slots();
        for (int kind = 0; kind <= 5; kind++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int target = 0; target < 2; target++) begin
                    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
                        slot = {2'(lane), 6'(target)};

                        host_write(KIND_ENABLE, slot, {1'b1, 63'b0});
                        if ($urandom_range(0, 3) == 0) begin
                            host_write(KIND_ENABLE, {2'($urandom()), 6'($urandom_range(0, SLOT_RUNS - 1))},
                                       {1'($urandom()), 63'b0});
                        end
                        load_note = "";
                        segment(SLOT_RUNS);

                        if (kind == KIND_NCO || kind == KIND_CODE || kind == KIND_CLEAR) begin
                            enabled = $urandom_range(0, 7) == 0;
                        end else begin
                            enabled = 1'($urandom());
                        end
                        host_write(KIND_ENABLE, slot, {enabled, 63'b0});

                        runs  = (target == 0) ? 1 + (offset + 12) % 3 : 2 + (offset + 12) % 2;
                        start = first_run_start() + 72 * target;
                        data  = write_data(4'(kind), slot);
                        load_note = $sformatf(" (kind %0d write to slot %0d, st_req at run_start %0d, %0d runs)",
                                              kind, slot, offset, runs);
                        post_write(4'(kind), slot, data, first_run_start() + offset);
                        segment(runs);
                        while (host_posted || host_busy) step();
                        targets++;
                        if (ack_refused) begin
                            target_refused++;
                        end else if (ack_cycle <= start + 1) begin
                            target_this_run++;
                        end else begin
                            target_next_run++;
                        end
                    end
                end
            end
        end
        load_note = "";
        segment(SLOT_RUNS);

        $display("FIGURE cases_sweep_writes %0d", targets);
        $display("FIGURE cases_sweep_refused %0d", target_refused);
        $display("FIGURE cases_sweep_this_run %0d", target_this_run);
        $display("FIGURE cases_sweep_next_run %0d", target_next_run);
        $display("FIGURE cases_sweep_loads %0d", load_count);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int unsigned seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case=%s", case_name));
        void'($urandom(seed));

        // The slice clears every enable bit after reset and leaves the rest.
        for (int slot = 0; slot < 256; slot++) model[slot].nco[63] = 1'b0;
        repeat (3) @(posedge clk);
        #0.1 rst_n = 1'b1;

        case (case_name)
            "sram":  sram_case();
            "sweep": sweep_case();
            "all": begin
                sram_case();
                sweep_case();
            end
            default: error($sformatf("unknown case %s", case_name));
        endcase

        if (errors == 0) begin
            $display("CASES PASS %s seed %0d after %0d cycles", case_name, seed, cycle);
        end else begin
            $display("CASES FAIL %s seed %0d, %0d errors", case_name, seed, errors);
        end
        $finish;
    end

endmodule

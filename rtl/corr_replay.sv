// ----------------------------------------------------------------------------
// corr_replay.sv  Replay of ring segments as runs of 64 blocks
// ----------------------------------------------------------------------------

module corr_replay (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             enable,
    input  logic [5:0]       runs_m1,

    input  logic [2:0]       segment_count_low,
    input  logic [15:0]      newest_segment,
    input  logic             segment_done,
    input  logic             head_valid,
    input  logic [1:0]       head_slot,
    input  logic             head_first,
    output logic             write_hold,

    output logic             read_valid,
    output logic [7:0]       read_address,
    output logic [7:0]       read_tag,

    output logic [1:0]       seq,
    output logic [3:0][15:0] seq_segment,
    output logic             overrun
);

    localparam int RUN_BLOCKS    = 64;
    localparam int GAP_CYCLES    = 8;
    localparam int ANNOUNCE_GAP  = 24;

    typedef enum logic [2:0] {
        OFF,
        WAIT,
        ANNOUNCE,
        RUN,
        GAP
    } state_t;

    state_t      state;
    logic [15:0] segment;
    logic [5:0]  segment_runs_m1;
    logic [5:0]  run;
    logic [5:0]  block;
    logic [4:0]  count;
    logic        more_runs;
    logic        run_disabled;

    logic        last_run;
    logic        last_block;
    logic [5:0]  next_run;
    logic [2:0]  segments_ahead;
    logic        head_conflict;
    logic        busy;
    logic        overrun_hit;
    logic        start;
    logic        started;
    logic [15:0] start_segment;

    // ------------------------------------------------------------------------
    // Conditions
    // ------------------------------------------------------------------------

    assign last_run   = run == segment_runs_m1;
    assign last_block = block == 6'(RUN_BLOCKS - 1);
    assign next_run   = last_run ? 6'd0 : run + 6'd1;

    // The writer is at most four segments ahead of a segment in replay.
    assign segments_ahead = segment_count_low - segment[2:0];

    // Block 0 waiting for the slot of a segment with runs left is an overrun.
    // With ENABLE low the replay stops after the run instead.
    assign head_conflict = head_valid && head_first && head_slot == segment[1:0];
    assign busy          = state == ANNOUNCE || state == RUN || (state == GAP && more_runs);
    assign overrun_hit   = head_conflict & busy & enable;
    assign write_hold    = overrun_hit;

    // Segment start
    always_comb begin
        start         = 1'b0;
        start_segment = segment;
        case (state)
            OFF: begin
                start         = segment_done & enable;
                start_segment = newest_segment;
            end
            WAIT: begin
                start = enable && segments_ahead != 3'd0;
            end
            ANNOUNCE: begin
                start         = overrun_hit;
                start_segment = newest_segment;
            end
            RUN: begin
                start         = overrun_hit & last_block;
                start_segment = newest_segment;
            end
            GAP: begin
                if (overrun_hit) begin
                    start         = 1'b1;
                    start_segment = newest_segment;
                end else begin
                    start         = count == 5'd0 && !more_runs && enable && segments_ahead >= 3'd2;
                    start_segment = segment + 16'd1;
                end
            end
            default: begin
                start = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= OFF;
            segment         <= '0;
            segment_runs_m1 <= '0;
            run             <= '0;
            block           <= '0;
            count           <= '0;
            more_runs       <= 1'b0;
            run_disabled    <= 1'b0;
            seq             <= 2'd3;
            overrun         <= 1'b0;
        end else begin
            overrun <= start & overrun_hit;
            if (start) begin
                state           <= ANNOUNCE;
                segment         <= start_segment;
                segment_runs_m1 <= runs_m1;
                run             <= '0;
                more_runs       <= 1'b1;
                run_disabled    <= 1'b0;
                count           <= 5'(ANNOUNCE_GAP - 1);
                seq             <= seq + 2'd1;
            end else begin
                case (state)
                    WAIT: begin
                        if (!enable) begin
                            state <= OFF;
                        end
                    end
                    ANNOUNCE: begin
                        if (!enable) begin
                            state <= OFF;
                        end else if (count != 5'd0) begin
                            count <= count - 5'd1;
                        end else begin
                            state <= RUN;
                            block <= '0;
                        end
                    end
                    // ENABLE low at any cycle of a run ends the segment
                    // after that run, even if it is set again before the end.
                    RUN: begin
                        block <= block + 6'd1;
                        if (!enable) begin
                            run_disabled <= 1'b1;
                        end
                        if (last_block) begin
                            state        <= enable && !run_disabled ? GAP : OFF;
                            count        <= 5'(GAP_CYCLES - 1);
                            more_runs    <= !last_run;
                            run          <= next_run;
                            run_disabled <= 1'b0;
                        end
                    end
                    GAP: begin
                        if (!enable) begin
                            state <= OFF;
                        end else if (count != 5'd0) begin
                            count <= count - 5'd1;
                        end else if (more_runs) begin
                            state <= RUN;
                            block <= '0;
                        end else begin
                            state   <= WAIT;
                            segment <= segment + 16'd1;
                        end
                    end
                    default: begin
                        state <= state;
                    end
                endcase
            end
        end
    end

    // Segment numbers by seq, written a cycle after the start to keep the
    // table off the start decision. No dump can carry the new seq by then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started     <= 1'b0;
            seq_segment <= '0;
        end else begin
            started <= start;
            if (started) begin
                seq_segment[seq] <= segment;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring read and block tag
    // ------------------------------------------------------------------------

    assign read_valid   = state == RUN;
    assign read_address = {segment[1:0], block};

    // Stopped or between segments, the tag announces run 0 of the next seq.
    always_comb begin
        case (state)
            RUN:      read_tag = {seq, next_run};
            ANNOUNCE: read_tag = {seq, 6'd0};
            GAP:      read_tag = more_runs ? {seq, run} : {seq + 2'd1, 6'd0};
            default:  read_tag = {seq + 2'd1, 6'd0};
        endcase
    end

endmodule

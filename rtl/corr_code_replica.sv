// ----------------------------------------------------------------------------
// corr_code_replica.sv  Code chips of one block from the code NCO
// ----------------------------------------------------------------------------

module corr_code_replica
    import corr_code_pkg::*;
(
    input  logic [1:0]  signal_type,
    input  logic [26:0] phase,
    input  logic [21:0] lfsr,
    output logic [31:0] chips,
    output logic        epoch_ahead
);

    // ------------------------------------------------------------------------
    // Chips of the window, L0 to step^3(L0)
    // ------------------------------------------------------------------------

    logic [1:0]  run_type;
    logic [21:0] state_1;
    logic [21:0] state_2;
    logic [21:0] state_3;
    logic [3:0]  window;

    assign run_type = (signal_type == 2'd3) ? TYPE_GPS : signal_type;

    assign state_1 = lfsr_step(run_type, lfsr);
    assign state_2 = lfsr_step(run_type, state_1);
    assign state_3 = lfsr_step(run_type, state_2);

    assign window[0] = lfsr_chip(run_type, lfsr);
    assign window[1] = lfsr_chip(run_type, state_1);
    assign window[2] = lfsr_chip(run_type, state_2);
    assign window[3] = lfsr_chip(run_type, state_3);

    // state_2 is the prompt state after a stepping advance
    assign epoch_ahead = is_epoch_state(run_type, state_2[10:0]);

    // ------------------------------------------------------------------------
    // Scaled phase 5*C, split at bit 23
    // ------------------------------------------------------------------------

    logic [29:0] scaled;
    logic [6:0]  coarse;
    logic [22:0] fine;
    logic [80:0] at_least;

    assign scaled = {3'b000, phase} + {1'b0, phase, 2'b00};
    assign coarse = scaled[29:23];
    assign fine   = scaled[22:0];

    assign at_least[0] = 1'b1;

    for (genvar k = 1; k <= 80; k++) begin : g_level
        assign at_least[k] = {1'b0, coarse} >= 8'(k);
    end

    // ------------------------------------------------------------------------
    // Chip index of each sample offset m = -8 .. 23
    // ------------------------------------------------------------------------

    localparam longint SCALED_MAX = 5 * ((longint'(1) << FRACTION_BITS) - 1);
    localparam longint FINE_SPAN  = longint'(1) << 23;

    // Offsets after sample 0 can reach chips 2 and 3, those before it chip 0.
    // Offset 0 is always the prompt chip at block start.
    assign chips[SPACING] = window[1];

    for (genvar m = -SPACING; m < 16 + SPACING; m++) begin : g_offset
        if (m != 0) begin : g_moving
            localparam int LEVELS = (m > 0) ? 2 : 1;
            logic [2:0] reach [LEVELS];

            for (genvar level = 0; level < LEVELS; level++) begin : g_level
                for (genvar t = 0; t < 3; t++) begin : g_type
                    localparam longint THRESHOLD = scaled_threshold(t, m, (m < 0) ? 0 : level + 1);
                    localparam int     COARSE    = int'(THRESHOLD >>> 23);
                    localparam longint FINE      = THRESHOLD % FINE_SPAN;

                    if (THRESHOLD > SCALED_MAX) begin : g_never
                        assign reach[level][t] = 1'b0;
                    end else if (THRESHOLD <= 0) begin : g_always
                        assign reach[level][t] = 1'b1;
                    end else begin : g_compare
                        assign reach[level][t] = at_least[COARSE + 1]
                                               | (at_least[COARSE] & (fine >= 23'(FINE)));
                    end
                end
            end

            logic [LEVELS-1:0] step;

            for (genvar level = 0; level < LEVELS; level++) begin : g_select
                assign step[level] = (run_type == TYPE_BEIDOU)  ? reach[level][2]
                                   : (run_type == TYPE_GLONASS) ? reach[level][1] : reach[level][0];
            end

            if (m < 0) begin : g_before
                assign chips[m + SPACING] = step[0] ? window[1] : window[0];
            end else begin : g_after
                assign chips[m + SPACING] = step[1] ? window[3] : step[0] ? window[2] : window[1];
            end
        end
    end

endmodule

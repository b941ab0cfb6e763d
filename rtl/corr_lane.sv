// ----------------------------------------------------------------------------
// corr_lane.sv  Correlator lane: replicas, wipe-off, accumulators
// ----------------------------------------------------------------------------

module corr_lane
    import corr_code_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,

    input  logic         load,
    input  logic [63:0]  nco_in,
    input  logic [63:0]  code_in,
    input  logic [47:0]  acc_e_in,
    input  logic [47:0]  acc_p_in,
    input  logic [47:0]  acc_l_in,

    input  logic         block_valid,
    input  logic [63:0]  planes,

    output logic [1:0]   stream,
    output logic [63:0]  nco_out,
    output logic [63:0]  code_out,
    output logic [47:0]  acc_e_out,
    output logic [47:0]  acc_p_out,
    output logic [47:0]  acc_l_out,

    output logic         dump,
    output logic [143:0] dump_sums
);

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    logic        load_clk;
    logic [28:0] frequency;
    logic [1:0]  signal_type;
    logic [14:0] offset;
    logic [29:0] phase;
    logic [26:0] code_phase;
    logic [21:0] lfsr;
    logic        active;

    corr_clock_gate u_load_gate (
        .clk       (clk),
        .enable    (load),
        .scan_mode (scan_mode),
        .gclk      (load_clk)
    );

    always_ff @(posedge load_clk) begin
        frequency   <= nco_in[58:30];
        stream      <= nco_in[60:59];
        signal_type <= nco_in[62:61];
        offset      <= code_in[63:49];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (load) begin
            active <= nco_in[63];
        end
    end

    // ------------------------------------------------------------------------
    // Stage S: state advance and code replica
    // ------------------------------------------------------------------------

    logic        valid_s;
    logic [27:0] code_step_16;
    logic [27:0] code_advance;
    logic        code_stepped;
    logic [31:0] chips_s;
    logic        epoch_ahead;

    assign valid_s = block_valid & active;

    always_comb begin
        case (signal_type)
            TYPE_GLONASS: code_step_16 = 28'(16 * STEP_GLONASS);
            TYPE_BEIDOU:  code_step_16 = 28'(16 * STEP_BEIDOU);
            default:      code_step_16 = 28'(16 * STEP_GPS);
        endcase
    end

    assign code_advance = {1'b0, code_phase} + code_step_16 + {{13{offset[14]}}, offset};
    assign code_stepped = code_advance[27];

    always_ff @(posedge clk) begin
        if (load) begin
            phase      <= nco_in[29:0];
            code_phase <= code_in[48:22];
            lfsr       <= code_in[21:0];
        end else if (valid_s) begin
            phase      <= phase + {frequency[25:0], 4'b0000};
            code_phase <= code_advance[26:0];
            if (code_stepped) begin
                lfsr <= lfsr_step(signal_type, lfsr);
            end
        end
    end

    corr_code_replica u_code (
        .signal_type (signal_type),
        .phase       (code_phase),
        .lfsr        (lfsr),
        .chips       (chips_s),
        .epoch_ahead (epoch_ahead)
    );

    // ------------------------------------------------------------------------
    // Stage 1: carrier replica and wipe-off into the lane input register
    // ------------------------------------------------------------------------

    logic [15:0] cos_negative;
    logic [15:0] sin_negative;
    logic [15:0] cos_small;
    logic [15:0] i_big_sign_s;
    logic [15:0] i_small_sign_s;
    logic [15:0] q_big_sign_s;
    logic [15:0] q_small_sign_s;
    logic [15:0] big_magnitude_s;
    logic [15:0] small_magnitude_s;
    logic        valid_1;
    logic        epoch_1;
    logic [31:0] chips_1;
    logic [15:0] i_big_sign;
    logic [15:0] i_small_sign;
    logic [15:0] q_big_sign;
    logic [15:0] q_small_sign;
    logic [15:0] big_magnitude;
    logic [15:0] small_magnitude;

    corr_carrier_replica u_carrier (
        .phase        (phase),
        .frequency    (frequency),
        .cos_negative (cos_negative),
        .sin_negative (sin_negative),
        .cos_small    (cos_small)
    );

    corr_wipeoff u_wipeoff (
        .planes            (planes),
        .cos_negative      (cos_negative),
        .sin_negative      (sin_negative),
        .cos_small         (cos_small),
        .i_big_sign        (i_big_sign_s),
        .i_small_sign      (i_small_sign_s),
        .q_big_sign        (q_big_sign_s),
        .q_small_sign      (q_small_sign_s),
        .i_big_magnitude   (big_magnitude_s),
        .i_small_magnitude (small_magnitude_s)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= valid_s;
        end
    end

    always_ff @(posedge clk) begin
        epoch_1         <= code_stepped & epoch_ahead;
        chips_1         <= chips_s;
        i_big_sign      <= i_big_sign_s;
        i_small_sign    <= i_small_sign_s;
        q_big_sign      <= q_big_sign_s;
        q_small_sign    <= q_small_sign_s;
        big_magnitude   <= big_magnitude_s;
        small_magnitude <= small_magnitude_s;
    end

    // ------------------------------------------------------------------------
    // Stage 2: population counts and block sums
    // ------------------------------------------------------------------------

    // chips_1 holds sample offsets -8 .. 23
    logic [15:0] chips_early;
    logic [15:0] chips_prompt;
    logic [15:0] chips_late;
    logic [7:0]  negative [6];
    logic [7:0]  weight_i;
    logic [7:0]  weight_q;
    logic        valid_2;
    logic        epoch_2;
    logic [7:0]  half_sum_2 [6];

    assign chips_early  = chips_1[31:16];
    assign chips_prompt = chips_1[23:8];
    assign chips_late   = chips_1[15:0];

    for (genvar c = 0; c < 3; c++) begin : g_correlator
        logic [15:0] chips;
        assign chips = (c == 0) ? chips_early : (c == 1) ? chips_prompt : chips_late;

        corr_popcount u_i (
            .big_sign        (i_big_sign),
            .small_sign      (i_small_sign),
            .big_magnitude   (big_magnitude),
            .small_magnitude (small_magnitude),
            .chips           (chips),
            .negative        (negative[2 * c])
        );

        // the magnitudes of Q swap roles with those of I
        corr_popcount u_q (
            .big_sign        (q_big_sign),
            .small_sign      (q_small_sign),
            .big_magnitude   (small_magnitude),
            .small_magnitude (big_magnitude),
            .chips           (chips),
            .negative        (negative[2 * c + 1])
        );
    end

    // total weight of a block: 16 * 3 + 2 * small + 4 * big magnitudes
    logic [4:0] big_count;
    logic [4:0] small_count;

    always_comb begin
        big_count   = '0;
        small_count = '0;
        for (int n = 0; n < 16; n++) begin
            big_count   = big_count + 5'(big_magnitude[n]);
            small_count = small_count + 5'(small_magnitude[n]);
        end
    end

    assign weight_i = 8'd48 + {2'b00, small_count, 1'b0} + {1'b0, big_count, 2'b00};
    assign weight_q = 8'd48 + {2'b00, big_count, 1'b0} + {1'b0, small_count, 2'b00};

    // Block sum = total weight - 2 * negative weight. The total weight is
    // even and the negative weight never exceeds it, so the sum is even and
    // lies in -144 .. 144, and eight bits hold half of it.
    for (genvar k = 0; k < 6; k++) begin : g_block_sum
        logic [7:0] weight;
        logic [9:0] sum;

        assign weight = (k % 2 == 0) ? weight_i : weight_q;
        assign sum    = {2'b00, weight} - {1'b0, negative[k], 1'b0};

        always_ff @(posedge clk) begin
            half_sum_2[k] <= sum[8:1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk) begin
        epoch_2 <= epoch_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: block sums held for the accumulators
    // ------------------------------------------------------------------------

    logic       valid_3;
    logic       epoch_3;
    logic [7:0] half_sum [6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    always_ff @(posedge clk) begin
        epoch_3 <= epoch_2;
    end

    for (genvar k = 0; k < 6; k++) begin : g_half_sum
        always_ff @(posedge clk) begin
            half_sum[k] <= half_sum_2[k];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: accumulators
    // ------------------------------------------------------------------------

    // order IE QE IP QP IL QL
    logic [23:0] accumulator [6];
    logic [23:0] accumulated [6];
    logic [47:0] acc_in [3];

    assign acc_in[0] = acc_e_in;
    assign acc_in[1] = acc_p_in;
    assign acc_in[2] = acc_l_in;

    for (genvar k = 0; k < 6; k++) begin : g_accumulator
        assign accumulated[k] = accumulator[k] + {{15{half_sum[k][7]}}, half_sum[k], 1'b0};

        always_ff @(posedge clk) begin
            if (load) begin
                accumulator[k] <= acc_in[k / 2][24 * (k % 2) +: 24];
            end else if (valid_3) begin
                accumulator[k] <= epoch_3 ? '0 : accumulated[k];
            end
        end
    end

    assign dump      = valid_3 & epoch_3;
    assign dump_sums = {accumulated[5], accumulated[4], accumulated[3],
                        accumulated[2], accumulated[1], accumulated[0]};

    // ------------------------------------------------------------------------
    // Write-back words
    // ------------------------------------------------------------------------

    assign nco_out   = {active, signal_type, stream, frequency, phase};
    assign code_out  = {offset, code_phase, lfsr};
    assign acc_e_out = {accumulator[1], accumulator[0]};
    assign acc_p_out = {accumulator[3], accumulator[2]};
    assign acc_l_out = {accumulator[5], accumulator[4]};

endmodule

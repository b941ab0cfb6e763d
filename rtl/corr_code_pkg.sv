// ----------------------------------------------------------------------------
// corr_code_pkg.sv  Code generator constants and LFSR steps
// ----------------------------------------------------------------------------

package corr_code_pkg;

    // ------------------------------------------------------------------------
    // Signal types and code steps
    // ------------------------------------------------------------------------

    localparam logic [1:0] TYPE_GPS     = 2'd0;
    localparam logic [1:0] TYPE_GLONASS = 2'd1;
    localparam logic [1:0] TYPE_BEIDOU  = 2'd2;

    // code step per sample, 2^-27 chip
    localparam int STEP_GPS     = 3355443;
    localparam int STEP_GLONASS = 1676082;
    localparam int STEP_BEIDOU  = 6710886;

    localparam int FRACTION_BITS = 27;
    localparam int SPACING       = 8;

    // ------------------------------------------------------------------------
    // G1 states
    // ------------------------------------------------------------------------

    localparam logic [9:0]  GPS_G1_EPOCH     = 10'h3FF;
    localparam logic [8:0]  GLONASS_G1_EPOCH = 9'h1FF;
    localparam logic [10:0] BEIDOU_G1_INIT   = 11'h2AA;
    // state 2045 steps after BEIDOU_G1_INIT, the last of the truncated code
    localparam logic [10:0] BEIDOU_G1_LAST   = 11'h6AA;

    // ------------------------------------------------------------------------
    // LFSR steps, stage i at bit i-1
    // ------------------------------------------------------------------------

    function automatic logic [10:0] gps_g1_step(input logic [10:0] g);
        return {g[10], g[8:0], g[2] ^ g[9]};
    endfunction

    function automatic logic [10:0] gps_g2_step(input logic [10:0] g);
        return {g[10], g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
    endfunction

    function automatic logic [10:0] glonass_step(input logic [10:0] g);
        return {g[10:9], g[7:0], g[4] ^ g[8]};
    endfunction

    function automatic logic [10:0] beidou_g1_step(input logic [10:0] g);
        return {g[9:0], g[0] ^ g[6] ^ g[7] ^ g[8] ^ g[9] ^ g[10]};
    endfunction

    function automatic logic [10:0] beidou_g2_step(input logic [10:0] g);
        return {g[9:0], g[0] ^ g[1] ^ g[2] ^ g[3] ^ g[4] ^ g[7] ^ g[8] ^ g[10]};
    endfunction

    // state is {G2, G1}
    function automatic logic [21:0] lfsr_step(input logic [1:0] signal_type, input logic [21:0] state);
        logic [10:0] g1;
        logic [10:0] g2;
        g1 = state[10:0];
        g2 = state[21:11];
        case (signal_type)
            TYPE_GLONASS: return {g2, glonass_step(g1)};
            TYPE_BEIDOU: begin
                // truncation to 2046 chips: restart G1 and skip one G2 chip
                if (g1 == BEIDOU_G1_LAST) begin
                    return {beidou_g2_step(beidou_g2_step(g2)), BEIDOU_G1_INIT};
                end
                return {beidou_g2_step(g2), beidou_g1_step(g1)};
            end
            default: return {gps_g2_step(g2), gps_g1_step(g1)};
        endcase
    endfunction

    // chip = XOR of the output stages of G1 and G2
    function automatic logic lfsr_chip(input logic [1:0] signal_type, input logic [21:0] state);
        logic [21:0] output_stages;
        case (signal_type)
            TYPE_GLONASS: output_stages = 22'h000040;
            TYPE_BEIDOU:  output_stages = 22'h200400;
            default:      output_stages = 22'h100200;
        endcase
        return ^(state & output_stages);
    endfunction

    function automatic logic is_epoch_state(input logic [1:0] signal_type, input logic [10:0] g1);
        case (signal_type)
            TYPE_GLONASS: return g1[8:0] == GLONASS_G1_EPOCH;
            TYPE_BEIDOU:  return g1 == BEIDOU_G1_INIT;
            default:      return g1[9:0] == GPS_G1_EPOCH;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Chip thresholds
    // ------------------------------------------------------------------------

    function automatic longint code_step(input int signal_type);
        case (signal_type)
            1:       return longint'(STEP_GLONASS);
            2:       return longint'(STEP_BEIDOU);
            default: return longint'(STEP_GPS);
        endcase
    endfunction

    // Five times the least code phase C at which sample offset m reaches
    // chip index 1 + level (level 0 for m < 0, levels 1 and 2 for m > 0).
    function automatic longint scaled_threshold(input int signal_type, input int offset, input int level);
        return 5 * ((longint'(level) << FRACTION_BITS) - longint'(offset) * code_step(signal_type));
    endfunction

endpackage

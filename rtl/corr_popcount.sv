// ----------------------------------------------------------------------------
// corr_popcount.sv  Weighted population count of one correlator
// ----------------------------------------------------------------------------

// Counts the negative weight of a block, sum of sigma*w over both terms of
// the 16 samples, where a term of weight w = (1 + 2*magnitude) * carrier
// weight is negative (sigma = 1) after XOR with the chip.
module corr_popcount (
    input  logic [15:0] big_sign,
    input  logic [15:0] small_sign,
    input  logic [15:0] big_magnitude,
    input  logic [15:0] small_magnitude,
    input  logic [15:0] chips,
    output logic [7:0]  negative
);

    logic [15:0] big_negative;
    logic [15:0] small_negative;
    logic [3:0]  sample_weight [16];

    assign big_negative   = big_sign ^ chips;
    assign small_negative = small_sign ^ chips;

    for (genvar n = 0; n < 16; n++) begin : g_sample
        assign sample_weight[n] = {3'b000, small_negative[n]}
                                + {2'b00, small_negative[n] & small_magnitude[n], 1'b0}
                                + {2'b00, big_negative[n], 1'b0}
                                + {1'b0, big_negative[n] & big_magnitude[n], 2'b00};
    end

    // Adder tree
    logic [4:0] level_1 [8];
    logic [5:0] level_2 [4];
    logic [6:0] level_3 [2];

    for (genvar i = 0; i < 8; i++) begin : g_level_1
        assign level_1[i] = {1'b0, sample_weight[2 * i]} + {1'b0, sample_weight[2 * i + 1]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_level_2
        assign level_2[i] = {1'b0, level_1[2 * i]} + {1'b0, level_1[2 * i + 1]};
    end

    for (genvar i = 0; i < 2; i++) begin : g_level_3
        assign level_3[i] = {1'b0, level_2[2 * i]} + {1'b0, level_2[2 * i + 1]};
    end

    assign negative = {1'b0, level_3[0]} + {1'b0, level_3[1]};

endmodule

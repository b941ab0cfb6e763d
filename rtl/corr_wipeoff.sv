// ----------------------------------------------------------------------------
// corr_wipeoff.sv  Carrier wipe-off of the sample sign planes
// ----------------------------------------------------------------------------

// Of the two terms of i_n and q_n, one has carrier weight 2 and the other
// weight 1, so each product is split into a big and a small term.
module corr_wipeoff (
    input  logic [63:0] planes,
    input  logic [15:0] cos_negative,
    input  logic [15:0] sin_negative,
    input  logic [15:0] cos_small,
    output logic [15:0] i_big_sign,
    output logic [15:0] i_small_sign,
    output logic [15:0] q_big_sign,
    output logic [15:0] q_small_sign,
    output logic [15:0] i_big_magnitude,
    output logic [15:0] i_small_magnitude
);

    logic [15:0] x_sign;
    logic [15:0] x_magnitude;
    logic [15:0] y_sign;
    logic [15:0] y_magnitude;

    assign x_sign      = planes[15:0];
    assign x_magnitude = planes[31:16];
    assign y_sign      = planes[47:32];
    assign y_magnitude = planes[63:48];

    for (genvar n = 0; n < 16; n++) begin : g_sample
        logic x_cos;
        logic y_sin;
        logic y_cos;
        logic x_sin;

        // term signs of x*cos, y*sin, y*cos and -x*sin
        assign x_cos = x_sign[n] ^ cos_negative[n];
        assign y_sin = y_sign[n] ^ sin_negative[n];
        assign y_cos = y_sign[n] ^ cos_negative[n];
        assign x_sin = ~(x_sign[n] ^ sin_negative[n]);

        assign i_big_sign[n]        = cos_small[n] ? y_sin : x_cos;
        assign i_small_sign[n]      = cos_small[n] ? x_cos : y_sin;
        assign q_big_sign[n]        = cos_small[n] ? x_sin : y_cos;
        assign q_small_sign[n]      = cos_small[n] ? y_cos : x_sin;
        assign i_big_magnitude[n]   = cos_small[n] ? y_magnitude[n] : x_magnitude[n];
        assign i_small_magnitude[n] = cos_small[n] ? x_magnitude[n] : y_magnitude[n];
    end

endmodule

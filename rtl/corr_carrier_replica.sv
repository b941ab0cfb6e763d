// ----------------------------------------------------------------------------
// corr_carrier_replica.sv  Carrier octants of one block
// ----------------------------------------------------------------------------

module corr_carrier_replica (
    input  logic [29:0] phase,
    input  logic [28:0] frequency,
    output logic [15:0] cos_negative,
    output logic [15:0] sin_negative,
    output logic [15:0] cos_small
);

    // ------------------------------------------------------------------------
    // Phases of samples 0 to 3
    // ------------------------------------------------------------------------

    logic [29:0] step_1;
    logic [29:0] step_2;
    logic [29:0] base [4];

    assign step_1 = {frequency[28], frequency};
    assign step_2 = {frequency, 1'b0};

    assign base[0] = phase;
    assign base[1] = phase + step_1;
    assign base[2] = phase + step_2;
    assign base[3] = phase + step_1 + step_2;

    // ------------------------------------------------------------------------
    // Octants of all 16 samples
    // ------------------------------------------------------------------------

    logic [29:0] stride [4];
    logic [2:0]  octant [16];

    assign stride[0] = '0;
    assign stride[1] = {step_1[27:0], 2'b00};
    assign stride[2] = {step_1[26:0], 3'b000};
    assign stride[3] = {step_1[26:0], 3'b000} + {step_1[27:0], 2'b00};

    for (genvar i = 0; i < 4; i++) begin : g_stride
        for (genvar j = 0; j < 4; j++) begin : g_base
            assign octant[4 * i + j] = 3'((base[j] + stride[i]) >> 27);
        end
    end

    for (genvar n = 0; n < 16; n++) begin : g_sample
        assign cos_negative[n] = octant[n][2] ^ octant[n][1];
        assign sin_negative[n] = octant[n][2];
        assign cos_small[n]    = octant[n][1] ^ octant[n][0];
    end

endmodule

// ----------------------------------------------------------------------------
// corr_cells.sv  Simulation models of the kit's clock-gate and latch cells
// ----------------------------------------------------------------------------

// The kit's own models route every input through the delayed nets of their
// timing checks, which a simulator without timing checks leaves undriven.

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always_latch
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_dllrq_1 (
    output reg  Q,
    input  wire D,
    input  wire GATE_N,
    input  wire RESET_B
);

    always_latch
        if (!RESET_B)
            Q = 1'b0;
        else if (!GATE_N)
            Q = D;

endmodule

// ----------------------------------------------------------------------------
// mutant_proof_cells.v  Kit cell functions for the mutant proofs
// ----------------------------------------------------------------------------

// Clock gate, latch_posedge_precontrol in the Liberty view
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg open;

    always @*
        if (!CLK) open = GATE | SCE;

    assign GCLK = CLK & open;

endmodule

// Latch, open while GATE_N is low, cleared by RESET_B
module sg13g2_dllrq_1 (
    output reg Q,
    input      D,
    input      GATE_N,
    input      RESET_B
);

    always @*
        if (!RESET_B)
            Q = 1'b0;
        else if (!GATE_N)
            Q = D;

endmodule

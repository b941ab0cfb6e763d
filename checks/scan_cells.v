// ----------------------------------------------------------------------------
// scan_cells.v  Clock gate models that Liberty leaves out
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The enable latch is open while CLK is low, and the gated clock is CLK
// ANDed with it. Both are evaluated ahead of the flops' updates.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    input  GATE;
    input  CLK;
    input  SCE;
    output GCLK;
    reg    enable;
    always @*
        if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
    input  GATE;
    input  CLK;
    output GCLK;
    reg    enable;
    always @*
        if (!CLK) enable = GATE;
    assign GCLK = CLK & enable;
endmodule

// ----------------------------------------------------------------------------
// corr_lockup.sv  Scan lockup latch, transparent while clock low
// ----------------------------------------------------------------------------

module corr_lockup (
    input  logic clk,
    input  logic d,
    output logic q
);

    // The cell is open while GATE_N is low, so the clock drives it directly.
    sg13g2_dllrq_1 u_cell (
        .D       (d),
        .GATE_N  (clk),
        .RESET_B (1'b1),
        .Q       (q)
    );

endmodule

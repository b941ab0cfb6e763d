// ----------------------------------------------------------------------------
// corr_latch_row.sv  Row of latches written through its own clock gate
// ----------------------------------------------------------------------------

module corr_latch_row #(
    parameter int WIDTH = 160
) (
    input  logic             clk,
    input  logic             enable,
    input  logic             scan_mode,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gclk;

    corr_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_mode (scan_mode),
        .gclk      (gclk)
    );

    // The row is open while clk is high in the cycle after enable. d must
    // come from registers that hold it until the falling edge, and no
    // register may sample q on the rising edge that opens the row, because
    // the latches pass d as soon as they open. Synthesis maps the row to
    // sg13g2_dlhrq_1 with its reset tied off.
    always_latch begin
        if (gclk) q = d;
    end

endmodule

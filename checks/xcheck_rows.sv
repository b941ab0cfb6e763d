// ----------------------------------------------------------------------------
// xcheck_rows.sv  Known gate enables of the latch rows
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_xcheck_row (
    input logic clk,
    input logic enable
);

    // A row whose gate enable is unknown keeps its contents in simulation,
    // where the silicon may open it. The enable must therefore be known at
    // both clock edges once the four-state bench has released its resets.
    // Each row reports its first miss alone, to keep the log short.
    bit reported = 1'b0;

    initial $display("XCHECK ROW %m");

    always @(posedge clk or negedge clk) begin
        if (corr_top_xcheck_tb.armed && !reported && $isunknown(enable)) begin
            reported = 1'b1;
            $error("%m: latch row gate enable is unknown");
        end
    end

endmodule

bind corr_latch_row corr_xcheck_row u_xcheck_row (
    .clk    (clk),
    .enable (enable)
);

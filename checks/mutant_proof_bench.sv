// ----------------------------------------------------------------------------
// mutant_proof_bench.sv  Resets and comparison for a mutant proof
// ----------------------------------------------------------------------------

module mutant_proof_bench #(
    parameter int RESETS           = 1,
    parameter int RESET_CYCLES     = 1,
    // 1: the resets stay released after the first RESET_CYCLES cycles
    parameter int RESET_ONCE       = 0,
    // 0: the outputs are compared after the first RESET_CYCLES cycles only
    parameter int COMPARE_IN_RESET = 1
);

    // One step is one cycle of clk. Every other input of the miter is left
    // open and takes any value in every step.
    (* anyseq *) wire [RESETS-1:0] resets_n;

    wire       trigger;
    reg  [7:0] cycles = 8'd0;
    wire       reset_phase;

    assign reset_phase = cycles < 8'(RESET_CYCLES);

    always @($global_clock) begin
        if (reset_phase) cycles <= cycles + 8'd1;
    end

    always @* begin
        if (reset_phase) assume (resets_n == '0);
        if (RESET_ONCE != 0 && !reset_phase) assume (resets_n == '1);
        if (COMPARE_IN_RESET != 0 || !reset_phase) assert (!trigger);
    end

    // Assumptions of the proof unit on the miter's pins, if any
`include "bench_assumptions.svh"

    miter u_miter (
`include "bench_ports.svh"
        .trigger (trigger)
    );

endmodule

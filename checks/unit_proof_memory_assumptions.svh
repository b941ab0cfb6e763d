// ----------------------------------------------------------------------------
// unit_proof_memory_assumptions.svh  No host write before a run start
// ----------------------------------------------------------------------------

    // A host write issued in the cycle before run_start reaches the lanes in
    // that run in release 1.1 and in the next run in release 1.0, which the
    // Correlator engine interface, section 8, allows. Such a write is
    // excluded, and nothing else.
    (* anyseq *) wire watch_in_run_start;
    wire              watch_gold_proof_host_write;
    reg               host_write_last = 1'b0;

    always @($global_clock) begin
        host_write_last <= watch_gold_proof_host_write & ~reset_phase;
    end

    always @* begin
        assume (!(host_write_last && watch_in_run_start));
    end

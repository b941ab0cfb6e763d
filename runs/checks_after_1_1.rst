.. ----------------------------------------------------------------------------
.. checks_after_1_1.rst  Checks added after release 1.1
.. ----------------------------------------------------------------------------

#################################
Checks added after release 1.1
#################################

Release 1.1 left four items of verification open: no assertion on the latch
rows' gate enables in the four-state run, five slice mutants that survive
the locked testbench, no finished proof of the changed units against
release 1.0, and two surviving mutants of the subsystem. Three new checks
take up the first three, and a further proof unit looks again at survivor
106 of the subsystem. None of them changes the RTL, the locked testbench, a
layout or a sign-off figure.

1  Gate enables of the latch rows
=================================

The simulation model of a latch row keeps its contents when the gate enable
is unknown, so an enable from an unreset register would pass the four-state
run while the silicon may open the row (design review record, row L11). A
checker is now bound to every ``corr_latch_row`` in the four-state run, and
fails where the row's enable is unknown at either clock edge once the
bench's resets are released. ``make check-xcheck`` also counts the rows
checked, which must be 148 (per slice, nine FIFO rows and seven prefetch
rows in each of four lanes).

The fault case gives the FIFO's row enables an unreset term that holds
itself. The table below gives both runs.

===============================  ==============================  ==============================
run                              without the checker             with the checker
===============================  ==============================  ==============================
RTL                              XCHECK PASS, 6 packets          pass, 148 rows, none unknown
``bad_xcheck_row_enable``        XCHECK PASS, 6 packets          fails, 36 rows unknown
===============================  ==============================  ==============================

2  Directed cases of the memory unit
====================================

The slice's mutant run leaves five survivors against the locked testbench,
all in the memory unit or its SRAM wrappers. ``make unit-mutants`` runs a
new unit testbench of the memory unit with two cases. The ``sram`` case
checks that each SRAM wrapper's output holds the last word read until the
next read (Correlator engine specification, section 4). The ``sweep`` case
writes every kind of host word to each lane's slot of run 0 and of run 1,
with st_req raised from 12 cycles before a segment's first run_start to 14
after, and checks every lane load against a model of the memories'
contents, with the cut-off of the Correlator engine interface, section 8.
Both cases pass on the RTL, and ten runs take 4 s. The survivors end as
the table below gives.

==========================================  ================================================
survivor                                    result
==========================================  ================================================
4, ``corr_slice_memory.sv:629``, offset     caught by ``sweep``: a code word written with
row reopened over a forwarded write         st_req 2 cycles before run_start reaches lane 1
                                            with its old offset
90, ``corr_sram_256x64.sv:21``, read        caught by ``sram``: the output takes the word
enable stuck at 1                           written (cycle 24). No slice output changes,
                                            because nothing reads the output in the cycle
                                            after a write
14, ``corr_slice_memory.sv:579``            passes both cases. It changes only rows written
                                            during the 256-cycle clear after reset, which
                                            the first prefetch landing refills before a lane
                                            reads them (read from the RTL, not proved)
105 and 108, ``corr_slice_memory.sv:410``   pass both cases. Each adds a read of the code or
and ``:406``, memory enables on a host      nco memory in the write's own cycle, which
write                                       changes the unit's rows only in a cycle with the
                                            core reset low, in rows that are refilled before
                                            use (read from the RTL, not proved)
==========================================  ================================================

The lockstep run against release 1.0 (``make unit-lockstep``) had been
listed as catching survivor 4. Run on the mutant, it caught it with 3 of
its 12 seeds, and the target's own fault list does not hold this mutant.

3  Unit proofs against release 1.0
==================================

The equivalence checker gives no answer on the result FIFO and the memory
unit against release 1.0. ``make unit-proofs`` proves them with the open
tools on the single-clock model of the mutant proofs (record "Sign-off and
hand-off of release 1.1", section 4.1), with release 1.0's unit as the
golden and each design powering up in a state of its own. The latch rows
are modelled by the functions of the kit's clock gate and latch.

The FIFO is proved on one bit of its dump word. In both releases no control
signal (pending, the pointers, count, the head's flags, res_valid, res_drop
and the enables of the gates and rows) reads the dump word, and bit j of
the dump registers, the entries and res_data is formed from bit j alone,
so each of the 160 bits is a copy of the narrow FIFO with a free input.
This argument was made by reading the RTL of both releases. At full width
the prover gave no verdict in 31 minutes.

The memory unit is compared as the lanes see it: the load words only in
run_start cycles, and their fields only where the load's valid bit is set,
with no host write issued in the cycle before run_start, the one case in
which release 1.1 is known to differ. All five memories are the kit's
models, starting with the same words in both designs. The table below gives
the cases.

================================  ==========  ============  ========================================
case                              resets      time          result
================================  ==========  ============  ========================================
``fifo_once``                     once        521 s         proved equal
``fifo_free``                     any cycle   599 s         proved equal
``bad_fifo_no_spare_row``         once        122 s         not equal in cycle 11 (res_data)
``memory_once``                   once        2,229 s       no verdict within 2,100 s: fails
``bad_memory_run_index_reset``    once        about 3 min   not equal in cycle 1 (run_index)
================================  ==========  ============  ========================================

The memory unit's model has 217,694 registers. Its bad case is shallow, and
a fault deep in the unit would not be found within the budget. Reading the
RTL, a prover that finished might still report differences that the
assumption does not exclude, such as a write-back forwarded in the cycle
before run_start, or two run starts closer together than a prefetch. These
were not examined further.

The mutant proofs keep their eight cases, and each passed again after the
scripts were generalized, each run alone: survivor 106 with a later reset
was found to change ``load_acc_p`` in cycle 260 after 2,027 s, as before.

4  Survivor 106 as the lanes see it
===================================

Survivor 106 of the subsystem (the enable of ``acc_p`` stuck at 1) changes
the memory unit's ``load_acc_p`` when a reset falls while a forwarded write
opens an accumulator row. A new proof unit (``slice_memory_read_lanes``)
compares the loads as the lanes take them, with the frame of the memory
unit's proof above on the release 1.1 unit alone: the valid bit in run_start
cycles, and the other fields only where it is set. With resets free in
every cycle the prover still found a difference (case
``acc_p_stuck_lanes_later_reset``, 933 s alone and 1,023 s again through
its make target, in the same cycle)::

    step  260  rst_n=0 run_start=1
    step  522  run_start=1
               differs: load_acc_p golden 0x100000000 candidate 0x0

So after the reset in cycle 260, a lane whose buffer is valid takes a
different ``acc_p`` word at cycle 522. In the same trace run_start is high
in most cycles before it, far closer together than the 64 blocks of a run.
Whether the slice can raise run_start so, and whether a reset in that cycle
reaches the subsystem's outputs, was not checked, so survivor 106 stays
listed (row ``eq_mutants``) and its trace stays a test for the next job.

5  Not run or not checked
=========================

* ``make unit-proofs`` fails, on ``memory_once``. It was run end to end with
  the three FIFO cases only (1,244 s). The memory cases were run alone.
  After the commit, ``make unit-proof-fifo_once`` passed again in 450 s and
  ``make unit-proof-bad_fifo_no_spare_row`` found the difference again.
* The new unit testbench was run in the simulator only, not in Verilator.
* No proof covers survivors 14, 105 and 108 of the slice, or survivor 106
  of the subsystem at the subsystem's outputs. The lane is not proved equal
  to release 1.0's under the slice's load rule.
* The locked testbench still lacks a push into a full FIFO at a pop and
  host writes around run_start in the first run of a segment.

.. ----------------------------------------------------------------------------
.. lane_pipeline.rst  Lane pipeline registers at the datapath's narrow points
.. ----------------------------------------------------------------------------

Lane pipeline at its narrow points
==================================

This record covers the second step of the area derivative in the slice,
candidate C3 of the area plan, on top of the latch rows of the record
"Slice storage in latch rows". The lane's three pipeline stages were moved
to the narrowest points of its datapath between the lane input and the
accumulators (specification, sections 3 and 17). The slice is run AS and
the subsystem top 33.

1 What changed
--------------

The table below gives the bits of each pipeline stage of one lane, with the
valid and epoch flags.

=====  ====================================================  ====  ==========================================  ====
stage  release 1.0                                           bits  now                                         bits
=====  ====================================================  ====  ==========================================  ====
1      planes 64, carrier bases 4 x 30 and stride 30,        248   wiped-off terms 6 x 16, chips 32             130
       chips 32
2      wiped-off terms 6 x 16, chips 32                      130   half block sums 6 x 8                        50
3      negative weights 6 x 8, I and Q weights 2 x 8         66    half block sums 6 x 8                        50
all    one lane / one slice                                  444 / 1,776    one lane / one slice                230 / 920
=====  ====================================================  ====  ==========================================  ====

The carrier replica is now combinational and runs with the wipe-off in the
cycle of the lane select register. The popcounts and the subtraction of the
negative weights run between stages 1 and 2, so the accumulate loop holds
only the 24-bit add, which was the lane's synthesis critical path in
release 1.0. The taps, tag depth and write-back cycles are unchanged.

2 Figures
---------

The table below sets the slice of this step beside release 1.0 (run AQ)
and the latch rows alone (run AR). Cells, flip-flops and latches are those
of the synthesized netlist, and the cell area that of the placed database,
after scan and repair, without fill.

============================  ===========  ==============  ==============
figure                        AQ           AR, latch rows  AS, with lanes
============================  ===========  ==============  ==============
synthesized cells             43,979       44,721          44,232
flip-flops                    7,515        5,301           4,445
latches                       0            2,528           2,528
placed cell area um2          862,765      795,480         739,188
slice outline um              1,525.92 x   1,525.92 x      1,525.92 x
                              1,186.92     1,118.88        1,058.40
subsystem outline mm2         9.297        8.864           8.480
============================  ===========  ==============  ==============

The subsystem figure with slice AQ is that of spine 23, whose spine both
later steps keep (release 1.0: 9.586 mm2). Each slice outline is derived at
63% utilization of the core less the memories and their halos from the
placed cell area of its own run.

3 Closure
---------

The first routed run of this slice missed sign-off in four places, each
fixed in the ECO stage or the final DEF, and each fix applies to every
later run of both levels:

* Slew repair of the route stage had strung 47 buffers of one load each
  along the reset of ``u_memory.nco_write``, zigzagging between the channel
  over the nco memory and the rows above the code memory, and recovery
  missed by 2.6 ns. The ECO takes out chains of 8 or more such buffers
  first (``eco_chain_length``), and repair buffers the nets anew.
* A leaf above the code memory clocked a register in the channel below it,
  199 um away but about 800 um by wire, at 164 ps of slew (typical corner).
  A register with a memory between it and its leaf now counts as far and
  gets a buffer of its own.
* ``st_data[32]`` missed its input budget by 0.045 ns behind 0.51 ns of hold
  delay cells, with 0.185 ns of hold slack at fast. The ECO makes such cells
  one step smaller on input paths with less than 0.10 ns of setup slack, and
  hold repair pads again what then misses hold (52 cells).
* Chain 3's first scan flop stands about 1 mm from ``scan_in[3]``, and the
  port buffer, a buf_4 on 199 fF, missed the port's budget in ``func`` by
  0.010 ns. The port buffers are now buf_8.
* The router began the wire of ``_31407_`` on a junction on which a later
  path ended. OpenROAD's DEF reader left the first path unjoined, and
  sign-off's extraction read the net as partly open, although the router's
  own wiring check found no fault. ``flow/def_wires.py`` writes such nets of
  the final DEF again from a plain end, with the geometry unchanged (26,138
  nets of this slice).

The first whole sign-off run of this slice failed its rtl check: 216 of
6,982 registers' next states differed from the RTL, all of them around
``half_sum[2]`` and ``half_sum[5]`` and the accumulators they feed, while
the equivalence checker proved the netlist equal to the RTL. The third
stage was written as one assignment of the whole unpacked array
(``half_sum <= half_sum_2``), which sign-off's register matching did not
pair bit for bit. Written element by element in a generate loop, as the
other stages are, the RTL gives a byte-identical netlist, and the rtl check
passes (7 of 7).

4 Checks
--------

The table below gives the checks of the changed RTL and of runs AS and
top 33.

===========================================  ====================================================
check                                        result
===========================================  ====================================================
make unit-lane, three seeds                  pass
make unit-lockstep, lane                     pass, 3 x 10^8 cycles, 3.3 million runs, 786,878
                                             dumps; the narrow half-sum fault caught at cycle 608
make eq-units                                slice with FIFO, memory unit and lane boxed equal;
                                             lane from reset not equal, as expected
make eq-slice, make eq-top                   equal
whole sign-off, slice AS                     SIGNOFF PASS, 29 passed; mutants 93.3% and 85.0%,
                                             lines 100%, branches 98.96%
strict antenna deck, both levels             no marker
scan shift, floorplan and flow checks        pass
four-state run, corrupted-packet cases       pass, all five caught
===========================================  ====================================================

The slice's setup figure is 0 ns, as for run AR, because writes into the
latch rows borrow time. Its worst output path has 0.189 ns (``scan_out[3]``)
and its worst recovery path 1.780 ns at slow. The lockstep test compares the
lane's ``dump_sums`` only in cycles with ``dump`` high after a load, where
release 1.0 read the new frequency in an idle cycle. The lane is not proved
equal to release 1.0 under the slice's load rule (Design review record,
section 7, row R11).

5 Subsystem
-----------

Top 33 keeps the floorplan of spine 23 about the shorter slice. Its flow
reads +0.098 ns of setup at the ECO stage, +0.046 ns of hold and +0.046 ns
of shift hold. The table below gives its whole sign-off run and the checks
of make signoff that were run on this build, one at a time.

===========================================  ====================================================
check                                        result
===========================================  ====================================================
whole sign-off, subsystem top 33             SIGNOFF PASS, 30 passed (setup 0 ns at the lockup
                                             latches, output setup +0.19 ns and more)
make handoff                                 pass; model arcs within 7.8 ps at slow, 2.6 ps at
                                             fast; manifest names AS and top 33
flat timing, both modes                      pass
port budgets of every instance               pass
IR sum                                       pass, 0.155%
flat clock tree                              fail: skew over the four slices 0.909 ns at slow
                                             (limit 0.70 ns), 0.366 ns at fast
fault cases of the own checks and hand-off   all 22 caught
strict antenna deck, both levels             no marker
===========================================  ====================================================

The flat clock check fails. Each slice's registers now spread over about
0.69 ns of clock arrival at slow (3.382 to 4.074 ns in ``u_slice0``), and
``u_slice1`` is clocked about 0.2 ns earlier than the others, so the spread
over the four slices is 0.909 ns. Run AR with top 32 passed the same check.
The cause inside the slice's tree was not found before this record was
written; the far-clock buffers that the ECO now also puts behind memories,
three of them one level below their leaf, are the first suspect.

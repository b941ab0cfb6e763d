.. ----------------------------------------------------------------------------
.. slice_latch_rows.rst  Slice FIFO and prefetch buffers in latch rows
.. ----------------------------------------------------------------------------

Slice storage in latch rows
===========================

This record covers the first attempt of the area derivative in the slice,
candidates C1 and C2 of the area plan. The result FIFO entries and the
channel-state buffers of the prefetch are held in rows of sg13g2_dlhrq_1
latches behind clock gates of their own (``corr_latch_row``). The slice was
synthesized and placed in the release 1.0 outline. Release 1.0 was
synthesized and placed again from its own commit with the same flow, and its
placed cell area came out at the figure of the record "Area of release 1.0",
862,765 um2.

1 What changed
--------------

A row is open while ``clk`` is high in the cycle after its enable, and is
written from registers that hold the word through that phase. Both stores
write a row one edge before a flip-flop would have taken the word, so no
staging register was added. The result FIFO has 2 x ``LANES`` + 1 rows, two
more than the entries it counts, so that the port register never takes the
row that is being written. No prefetch buffer row opens on the edge after
``run_start``, at which the lanes load, and every run start restarts the
prefetch. The Correlator engine specification, section 17, gives the rules.

The dump registers of the lanes stay flip-flops. A lane's dump sums exist
only in the cycle before the dump edge, so a latch would need a staging
register of the same size. The request copies for forwarding also stay
flip-flops, because they are loaded in every cycle and are the registers
that the buffer rows are written from.

The first version of the row instantiated one sg13g2_dlhrq_1 for each bit.
It synthesized to the same cells, but the testbench took 2.5 times as long in
the simulator (64.6 s against 25.5 s for the twelve runs of release 1.0), and
the sign-off bench 443 s. The row is now an ``always_latch``, which synthesis
maps to sg13g2_dlhrq_1 once that cell is no longer barred. The twelve runs
then take 23 s, and the sign-off bench 70 s.

2 Figures
---------

The table below compares the two builds. Synthesized area is the standard
cells of ``1_synth.v``, and placed area that of ``4_place.def`` after scan
and repair, without fill.

==================================  ===========  ===========  ==========
figure                              release 1.0  latch rows   change
==================================  ===========  ===========  ==========
synthesized cells                        43,979       44,721        +742
flip-flops                                7,515        5,301      -2,214
latches                                       0        2,528      +2,528
clock gates                                  36           46         +10
synthesized area um2                    719,928      682,883     -37,045
placed area um2                         862,765      797,890     -64,875
placed flip-flop area um2               477,485      337,457    -140,028
placed latch area um2                         0       68,802     +68,802
utilization, release outline              62.9%        58.2%
placement WNS ns (flow estimate)         -0.473        0.000
==================================  ===========  ===========  ==========

The saving is 64,875 um2 of placed cells, 7.5%. At 10.4 um of slice height
for each 10,000 um2 this is about 67 um of slice height and 135 um of
subsystem height. The area plan expected about 105,000 um2 from C1 and C2.
The dump registers (40,644 um2 placed) and the request copies (18,797 um2)
stay flip-flops, and the two spare FIFO rows cost 8,700 um2. Two placements
of the same logic differed by 0.3% in area through repair.

The paths into the rows borrow time. The largest borrow is on the buffer
rows, whose data select (``holds`` and ``written``) reaches all 272 bits of
a lane's buffer::

    Startpoint: u_memory.holds[0]$_DFF_PP0_
    Endpoint: u_memory.g_buffer[0].u_phase_row.q[11]$_DLATCH_P_
    max time borrow                         3.056
    actual time borrow                      2.548

The placed setup slack is 0.000 ns, paths through the rows into the lanes
included, against -0.473 ns for release 1.0 in the lanes' accumulate loop.

3 Checks
--------

The table below lists what was run on the final RTL and its netlists.

===========================================  ===========================================
check                                        result
===========================================  ===========================================
sign-off lock, design and bench              pass, 15 of 15, 848 real-time channels
testbench in the simulator, every run        pass
corrupted-packet cases                       all five caught
four-state simulation                        pass
lane unit testbench, three seeds             pass
equivalence of the placed netlist            equal
sign-off rtl and equiv, placed netlist       pass
sign-off structure, placed netlist           pass, 2,528 latches listed
===========================================  ===========================================

The testbench never reaches the cases that the rows are built around. The
FIFO never pushes into a full FIFO in the cycle before a drain, and no
buffer write falls on or just before a lane load. Both stores were therefore
also run against the release 1.0 modules in lockstep, in the trial outside
the repository, with random inputs (now ``make unit-lockstep``, section 4). The FIFO took 10^6 random cycles for each of
three seeds, with about 85,000 such pushes each, and matched in every cycle.
With a single spare row it failed at once. The prefetch was run over twelve
seeds with legal run timing and random state writes. Every port cycle
matched, and every lane load matched except those of a host write requested
two cycles before the run start, which took effect one run earlier. Without
the restart at ``run_start``, or with rows allowed to open on the load edge,
it failed. The testbench itself was also run on both slices in lockstep, and
the ports and lane loads matched in every cycle of every run.

The rows were not routed, so hold into and out of the rows, the clock tree
below their gates and sign-off timing are unchecked. The placed netlist was
named as the final one for the structure, rtl and equiv checks only.

4 Taken onto the main line
--------------------------

The design review (Design review record, section 6) found that the moved
outcome lies inside the Correlator engine interface, section 8, and asked
for the rule in terms of the slice pins, for the lockstep runs as committed
tests, and for the routed timing. The rows were taken with those fixes as
run AR, with the spine of spine 23 as top 32. The slice's outline was
derived at 63% from this trial's placed area (797,890 um2), and its own
placement came to 795,480 um2 in the same 294 rows.

The table below gives the checks of the changed RTL and of runs AR and
top 32.

===========================================  ====================================================
check                                        result
===========================================  ====================================================
sign-off lock, design and bench, both        pass, 15 and 17 runs, 848 real-time channels
sign-off coverage, slice                     lines 100%, branches 98.96%
sign-off mutants, slice                      93.3% of all, 85.0% of control, five survivors
make unit-lockstep                           pass: FIFO 3 x 10^6 cycles, prefetch 12 x 10^6
                                             cycles, 72 loads of the known case counted apart,
                                             both fault cases caught
make eq-units                                slice with both units boxed equal, each unit from
                                             reset without an answer (exit 2), faults caught
whole sign-off, slice AR                     SIGNOFF PASS, 29 passed
whole sign-off, subsystem top 32             SIGNOFF PASS, 30 passed
make handoff                                 pass, model arcs within 7.5 ps
flat port budgets                            fail, u_slice1 scan_out[1] 4.714 ns against 4.70 ns
other own checks run, and every fault case   pass
strict antenna deck                          not run
===========================================  ====================================================

Sign-off reads the setup slack of both levels as 0 ns, because every write
into a row borrows time, as do the top's lockup latches. The slice's worst
output path has 0.219 ns (``scan_out[0]``) and its worst recovery path
1.310 ns at slow. The first routed slice broke the clock fanout limit at one
tree buffer (11 loads against 8), where the ECO had fed four far-register
buffers from one leaf's input, and ``scan_out[0]`` missed its budget by
0.25 ns, because its chain ended 1,020 um from the pin. Both were fixed in
the flow before run AR. One mutant that survived the locked testbench
(``rtl/corr_slice_memory.sv:629``) is a real fault of the prefetch rows, and
``make unit-lockstep`` catches it (fault case
``bad_lockstep_memory_landing_over_write``).


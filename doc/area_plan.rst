.. ----------------------------------------------------------------------------
.. area_plan.rst  Plan of the area derivative, release 1.1
.. ----------------------------------------------------------------------------

####################
Area derivative plan
####################

1  Design
=========

Release 1.1 is an area derivative of the correlator engine. It keeps every
function of release 1.0, four lanes in each slice and 848 real-time
channels, the 24 SRAMs, every target of release 1.0, the 1.0 port budgets,
and the landscape outline with four slices 2x2 about a horizontal spine,
the upper row mirrored. The subsystem outline must come to at most
8.2 mm2, 15% below the 9.59 mm2 of release 1.0. The slice outline is derived
again at 63% utilization when the derivative's RTL is frozen.

The figures below are taken from the run record "Area of release 1.0",
which is written by ``flow/area_report.py`` from the release build.

2  Where the area goes
======================

The table below divides the release 1.0 outline of 3,181.92 by 3,012.66 um.

=============================  ========  ======
part                           area mm2  share
=============================  ========  ======
four slices                       7.245   75.6%
spine                             1.900   19.8%
left corridor and channel         0.266    2.8%
margins                           0.176    1.8%
=============================  ========  ======

2.1  Slice
----------

The slice's area follows from its placed cell area alone, since the
outline is sized to 63% utilization of the core less the five SRAMs and
their halos (422,758 um2), and its width is set by the two SRAM stacks and
the corridor between them (1,521.12 um of core). Each 10,000 um2 of placed
cells is therefore 10.4 um of slice height, and 20.9 um of subsystem height.

Flip-flops are 55% of the placed cell area (477,485 of 862,765 um2), because
scan replaces each 49 um2 flip-flop by a 63.5 um2 scan flip-flop. About 40%
of them only hold data that is written once and read later, with no logic
between write and read.

====================================  ==========  ==========
storage                               flip-flops  placed um2
====================================  ==========  ==========
result FIFO entries                        1,120      71,126
lane dump buffers                            640      40,644
channel-state buffers of the memory        1,116      70,870
request copies for forwarding                296      18,797
all                                        3,172     201,437
====================================  ==========  ==========

The lanes hold 2,864 flip-flops (182,048 um2 placed), of which 1,776 are
pipeline and carrier-replica stages on wide datapaths.

2.2  Spine
----------

The spine is 597.24 um high and 19.0% full of cells. Its height is set by
wires, not by cells: the ring of 255.56 um and two register bands of 190
and 151.68 um. Global route gives a band about 3.9 horizontal tracks for
each micrometre of its height after the layer adjustments. The widest cuts
are given in the table below.

==========  ======  ======================================================
band        wires   by interface
==========  ======  ======================================================
lower       630     result path 232, ring read 136, state writes 113,
                    slice results 69, other 80
upper       475     ring read 222, result path 95, slice results 68,
                    block bus of slice 3 46, other 44
==========  ======  ======================================================

The result path is the slices' results on their way from the result port
registers beside each slice to the take register, packet register and AXI
pins at the spine's west end. Half of the ring's bits pass round the ends of
the ring (220 and 225 wires), since its upper and lower SRAM pairs face
different bands.

3  Candidates
=============

The candidates below are weighed against the area that they save and the
risk that they add. Savings are placed cell area of one slice, or height of
the spine. The figures are those after the design review of this plan
(Design review record, section 4, rows D1 to D8).

===  =================================================  =============  ==========================================
id   candidate                                          saving         risk and cost
===  =================================================  =============  ==========================================
C1   result FIFO entries and the memory unit's          about 72,000   each row opens at the edge of the
     channel-state buffers held in latch rows behind    um2            register that feeds it and may borrow
     a register-file wrapper, written from the dump                    up to the phase, so the flow-through
     registers, SRAM read registers and forward copies                 is timed to the readers; scan leaves
     that exist already                                                latches out of the chains
C3   pipeline stages of the lane moved to its           up to 25,000   at most four stages to the
     narrowest points, at most four stages from the     um2            accumulators, with the end-of-run taps
     lane input to the accumulators                                    and tag depth moved with them
C5   ring bits crossing between the bands on            about 5 um     relieves only the cuts at the ring's
     TopMetal1 over the ring instead of round its ends  of spine       ends
C6   the four ring SRAMs in one row, pins alternating   128 um of      needs about 140 um more die width, or
     down and up                                        spine          TopMetal1 over the SRAMs
C7   the ring bits crossing the centre once, on one     to be          the ring's SRAMs must leave room for
     trunk that both rows of slices tap, with narrower  measured       vertical taps to both bands; results
     result transfers across the spine                                 and state writes cross on the trunk
===  =================================================  =============  ==========================================

The savings above are the plan's estimates. Section 5 gives what was
measured, and how C1 and C3 were built: C1 with two spare FIFO rows and one
moved outcome of a host write, C3 with three stages and no tap moved.

The plan's first draft also weighed the result collection at the spine's
centre (C4), which release 1.0 already has, and latch rows for the dump
buffers and request copies (C2), which would need more staging flip-flops
than they save. Channel state is held twice, in the lanes and in the memory
unit's buffers. That is needed with these memories, because each SRAM takes
one access a cycle and a run's switch has 8 idle cycles for four lanes'
reads and write-backs, so it is kept, and only the way the buffers are built
changes.

4  Floorplan of the derivative
==============================

Every ring bit crosses the die's centre once in each band in release 1.0,
because both columns of slices need it, and one slice's results and the
state writes cross it as well. The widest cuts therefore set the bands'
heights, and only a candidate that removes crossings at the centre (C7)
can bring the spine well below 530 um. The table below gives the outline
for each attempt, with the review's figures.

=======  ===================  ==================  ===========  ===========
attempt  candidates           slice height        spine        outline
=======  ===================  ==================  ===========  ===========
1        C1, C5               about 1,111 um      about 530    8.89 mm2
2        C1, C3, C5           about 1,085 um      about 530    8.72 mm2
3        C1, C3, C7           about 1,085 um      to be        8.2 mm2 at
                                                  measured     a spine of
                                                               about 370
=======  ===================  ==================  ===========  ===========

The slice's width stays 1,525.92 um, since the SRAM stacks set it, and the
outline is 3,181.92 um across in every attempt. The target of 8.2 mm2 is
expected to be missed unless C7 brings the spine to about 370 um. Each
attempt is judged at the spine's global route and the slice's placement,
and recorded in runs/.

5  Results so far
=================

The table below gives what has been measured. The spine floorplan (run
spine 23, run record "Subsystem spine height study") keeps the RTL and is
the subsystem's layout from this point. The latch rows of C1 hold the result
FIFO entries and the prefetch buffers (run AR, run record "Slice storage in
latch rows"). The FIFO has two spare rows (8,700 um2), and one host write
issued in the cycle before a run starts now takes effect in that run, which
the Correlator engine interface, section 8, allows (Design review record,
section 6, rows L2 and L12). C3 keeps three stages and moves no tap, and
saves about 57,000 um2 of placed cells, more than twice the estimate above
(run AS, run record "Lane pipeline at its narrow points", Design review
record, section 7, row R12).

=========================  ===============  ===========  ===================
step                       slice placed     spine        outline
                           cell area
=========================  ===============  ===========  ===================
release 1.0                862,765 um2      597.24 um    9.586 mm2
spine 22 and 23, measured  862,765 um2      510.30 um    9.297 mm2
C1, run AR and top 32      795,480 um2      510.30 um    8.864 mm2
C1 and C3, AS and top 33   739,188 um2      510.30 um    8.480 mm2
release 1.1, AT, top 34    739,188 um2      510.30 um    8.480 mm2
=========================  ===============  ===========  ===================

Three attempts have now been measured: the spine's floorplan, the latch
rows and the lane pipeline. Each was taken and signed off at both levels.
The third left the flat clock skew over the slices at 0.909 ns, which the
clock trees of buf_8 and buf_16 of runs AT and top 34 brought to 0.446 ns
on the same floorplans (record "Clock trees of strong buffers"). The best
outline, 8.480 mm2 in release 1.1, is 3.4% above the target of 8.2 mm2. Two things limit it. The
spine's 510 um is set by the ring's bits, which take 145 to 165 of the about
370 wires across each band's widest cut, because every ring bit crosses the
die's centre once in each band. The die's width of 3,181.92 um is set by
the slices' two memory stacks and the corridor between them. Of the slice's
739,188 um2 of placed cells, 282,000 um2 are still scan flip-flops and
69,000 um2 latch rows. The target needs the ring's bits to cross the centre
once (C7), which was not attempted.

6  Verification of the changes
==============================

The locked testbench, coverage and mutants must pass on the changed RTL.
Every unit that is meant to be unchanged is proved equal to release 1.0 by
the equivalence checker. A latch row is written only while its gated clock
is high, from a staging register that holds its data through that phase,
and is read only once it is closed, which the testbench's ordering and
drop checks cover at the ports. The changes are reviewed as the
architecture was, and the review's findings are kept in the design review
record.

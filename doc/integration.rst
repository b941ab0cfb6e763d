.. ----------------------------------------------------------------------------
.. integration.rst  Correlator engine integration notes
.. ----------------------------------------------------------------------------

####################################
Correlator engine integration notes
####################################

1  Design
=========

The correlator engine is delivered as one hard macro, the subsystem
``corr_top``, in IHP SG13G2 at 155 MHz. It contains four placed instances of
the hardened slice ``corr_slice``, four ring SRAMs and the five SRAMs of each
slice. The chip supplies three asynchronous clocks with their resets, the
front-end samples, an APB host and an AXI4-Stream receiver, and joins the
supply straps of the subsystem on TopMetal2. The function is given in the
Correlator engine specification, and the ports, registers and transfers in the
Correlator engine interface.

Release 1.1 is the area derivative of release 1.0 (Area derivative plan).
It keeps the function, the ports and their budgets in a smaller outline.
The slices hold their result FIFO entries and prefetch buffers in latch
rows, and each lane has its pipeline registers at the narrow points of its
datapath.

Release 1.2 repairs three faults of release 1.1's RTL. The GLONASS L1OF
code step is 1,676,082 with exact chip comparators, the APB bridge raises a
request only while the core side is idle, and the bridge's held access and
answer have no reset. The ports and their budgets are those of release 1.1
(run record "Release 1.2: code step and APB bridge").

The figures below are those of release 1.2 (slice run AU, top 36). Both
levels were rebuilt to GDS by ``make signoff`` from a clean clone of commit
f397adc, and the sign-off figures are those of its whole sign-off runs. The
whole sign-off run of each level ended in SIGNOFF PASS, with 29 groups of
checks passed for the slice and 30 for the subsystem. DRC found no
violation, and LVS and the antenna check passed, at both levels. The same
run then wrote the hand-off views and ran the project's own checks on them
(section 10). One fault case of those checks was not caught, so ``make
signoff`` ended with a failure (section 10). Each table or sentence names
the check that measured its figures.

Run AU and top 36 lay out the repaired RTL with the scripts of release 1.1
(slice run AT, top 34). Two ECO steps were added. The slice's ECO stage also
trims delay cells on paths that end at an output port, and the subsystem's
ECO stage makes sg13g2_buf_8 of each buffer before an output port whose
routed output slew is above 0.50 ns (85 in top 36). Top 36 keeps the
outline, slice positions and supply straps of top 34. The ring SRAMs and
most placement regions are placed from the slices' pins, which moved in run
AU, so these moved against top 34 (section 2).

2  Outline and pins
===================

2.1  Outline
------------

The subsystem is delivered in orientation R0 with its origin at the lower-left
corner. The clock pin is at that corner, and the sample port is on the left
edge, so the left edge faces the front end. The outline of release 1.2, from
the subsystem's final DEF, is given below.

====================  =======================================
item                  value
====================  =======================================
die                   3,181.92 x 2,664.90 um (8.48 mm2)
core                  2.40 um inside across, 3.78 um inside up
rows                  CoreSite, 0.48 x 3.78 um
====================  =======================================

The macros inside are placed as listed below (lower-left corners in um,
release 1.2). The upper slices and the upper ring SRAMs are mirrored about the
horizontal axis. The ring is centred between the block-bus pins of the two
columns of slices, which moved in run AU, and lies 6.24 um further east than
in top 34.

================================  =========================  ===========
instance                          lower-left corner          orientation
================================  =========================  ===========
``u_slice0``                      (80.16, 18.90)             R0
``u_slice1``                      (1,635.84, 18.90)          R0
``u_slice2``                      (80.16, 1,587.60)          MX
``u_slice3``                      (1,635.84, 1,587.60)       MX
``u_ring.g_ram[0]``, ``[1]``      (569.76, 1,209.30),        R0
                                  (1,753.92, 1,209.30)
``u_ring.g_ram[2]``, ``[3]``      (569.76, 1,338.08),        MX
                                  (1,753.92, 1,338.08)
================================  =========================  ===========

2.2  Signal pins
----------------

All 181 signal pins lie on the left and bottom edges, and the top and right
edges carry none. Each pin is a shape on the die edge, 0.20 by 0.72 um on the
bottom edge and 0.72 by 0.20 um on the left edge, centred on a routing track
(0.48 um pitch across and 0.42 um pitch up, counted from the origin). The
table below gives the pins of release 1.2 by group, measured from the
subsystem's final DEF, with their span along the edge from the lower-left
corner. Every pin has the same shape as in release 1.0.

=======================================  ======  ======================  ==============  =====
pins                                     edge    span (um)               layers          count
=======================================  ======  ======================  ==============  =====
``clk``                                  left    y = 9.98 to 10.18       Metal3          1
``fe_*``                                 left    y = 1,512.32 to         Metal3, and     19
                                                 1,560.82                Metal5 for 6
``apb_*``                                bottom  x = 9.50 to 37.06       Metal2, Metal4  83
``axis_*``                               bottom  x = 51.74 to 67.78      Metal2, Metal4  67
``rst_n``, ``scan_*``                    bottom  x = 75.26 to 77.86      Metal2, Metal4  11
=======================================  ======  ======================  ==============  =====

The clock pins are ``clk`` at y = 10.08 um and ``fe_clk`` at y = 1,538.88 um
on the left edge, both on Metal3, and ``apb_pclk`` at x = 21.12 um on the
bottom edge, on Metal4. ``rst_n`` is at x = 77.76 um on Metal4 and
``apb_presetn`` at x = 24.00 um on Metal2, both on the bottom edge, and
``fe_rst_n`` is at y = 1,512.42 um on the left edge, on Metal3. All
bottom-edge pins lie below the left corridor of 80 um, which carries their
wires to the spine.

The layout fixes the edge and span of each group, and the router's pin placer
sets the order of the pins inside it. A layout that is built again can
therefore move pins within their group, as it did between top 25 and top 26
for the sample and APB pins, between top 33 and top 34 for 120 pins of the
sample, APB and AXI4-Stream groups, and between top 34 and top 36 for 111
pins of the sample, APB, AXI4-Stream and scan groups. The chip must take the
pin positions from the subsystem's abstract of the run that it integrates
(section 8).

2.3  Blockages and routing layers
---------------------------------

The subsystem uses all routing layers inside its outline. Signals are routed
on Metal2 to TopMetal1, the standard-cell rails are on Metal1, and TopMetal2
carries only the supply straps of section 3. In release 1.2 the signal
wiring comes to 3,170 mm, of which 96 mm lies on TopMetal1 and none on
TopMetal2, as summed from the routed segments of the final DEF and as
reported by sign-off. The slices block Metal1 to TopMetal1 over their
outlines, and the SRAMs block Metal1 to Metal4.

The final DEF of release 1.2 holds no blockage and sixteen placement regions:
four for the ring read registers, four for the spine registers, one for the
result collection, one for the AXI4-Stream output register, two for the result
port registers of ``u_slice1`` and ``u_slice3``, and four for the state-write
port registers and the acknowledge registers of the other slices. The result
collection region fills the corridor between the ring SRAM pairs from
(1,358.24, 1,205.30) to (1,749.92, 1,460.86) um, and also holds the result
port registers of ``u_slice0`` and ``u_slice2``. The regions act inside the
subsystem only. The subsystem's abstract obstructs every routing layer, Metal1
to TopMetal2, over the whole outline, so no chip wire may cross the subsystem.
No keep-out outside the outline was set or checked.

3  Power
========

3.1  Supply pins and grid
-------------------------

The subsystem has one supply net, ``VDD``, and one ground net, ``VSS``. The
SRAMs' array supply is joined to ``VDD`` inside both levels. The supply pins
are horizontal TopMetal2 straps across the whole core, and the chip's grid
joins them there. The straps of release 1.2, measured from the final DEF,
are given below (y is the centre of a strap, counted from the origin).

=======================  ===================================  ===================================
item                     ``VDD``                              ``VSS``
=======================  ===================================  ===================================
layer and direction      TopMetal2, horizontal                TopMetal2, horizontal
width                    4.00 um                              4.00 um
pitch                    60.00 um                             60.00 um
first strap              y = 43.78 um                         y = 13.78 um
last full strap          y = 2,623.78 um                      y = 2,653.78 um
full straps              44                                   45
extent                   x = 2.40 to 3,179.52 um              x = 2.40 to 3,179.52 um
strap at the top edge    none                                 none
=======================  ===================================  ===================================

The grid is therefore one strap every 30.00 um, alternating ``VSS`` and
``VDD``, with the first ``VSS`` strap 10.00 um above the core's lower edge.
The straps end 2.40 um inside the left and right edges, so a chip strap that
joins one at an edge must lie on the same line and reach at least 2.40 um into
the outline. Below TopMetal2 the subsystem has TopMetal1 straps of 3.20 um at
a pitch of 45.60 um for each net in the spine and corridors, and joins the
slices' TopMetal1 supply pins. The ring SRAMs carry TopMetal1 straps of
their own, one every 91.20 um with the nets alternating, and the spine's
straps stop at them.

3.2  IR drop and power
----------------------

The specification's static IR drop of 3% on each rail is shared equally
between the slice and the grid of the subsystem, 1.5% each, and counts from
the TopMetal2 straps. No share of it is left for the chip. The drop in the
chip's grid up to the straps adds to that of the engine and must come out of
the chip's budget. Sign-off holds every TopMetal2 strap shape at the ideal
supply (44 shapes on ``VDD`` and 45 on ``VSS``), so its figures hold only for
a chip grid that keeps all straps at the supply.

The supply is timed from 1.08 V at 125 C to 1.32 V at -40 C, with 1.20 V at
25 C as the typical corner. The whole sign-off runs of release 1.2 give the
worst static drop of each level and rail below, at the typical corner with
the activity of the testbench's workload, against the supply of 1.20 V.

==========  ======  ==========  ===============  ======
level       rail    worst drop  share of supply  budget
==========  ======  ==========  ===============  ======
slice       VDD     0.794 mV    0.066%           1.5%
slice       VSS     0.697 mV    0.058%           1.5%
subsystem   VDD     1.119 mV    0.093%           1.5%
subsystem   VSS     0.964 mV    0.080%           1.5%
==========  ======  ==========  ===============  ======

The IR sum check of release 1.2 adds the worst rail of each level, 0.066%
and 0.093%, to 0.159% against the specification's 3%. The slice's figures
count from its TopMetal1 supply pins, each held at the ideal supply.

The same runs give the power of the workload at the typical corner as
38.59 mW for one slice and 187.63 mW for the whole subsystem. The
subsystem's figure counts each slice at the 38.59 mW of the slice's own run,
so 154.37 mW of it is in the four slices. Both the IR drop and the power are
estimates (section 10).

4  Clocks
=========

The chip must provide the three clocks below, which are asynchronous to each
other in ``func`` mode. The table gives the mean clock arrival at the
registers of the subsystem, against which the port budgets count (section 6),
and the latest register arrival, both measured from the edge at the clock pin
(ns).

============  =========  ============  ================  ================
clock         frequency  pin           mean, slow/fast   latest, slow/fast
============  =========  ============  ================  ================
``clk``       155 MHz    left edge     3.299 / 1.476     3.952 / 1.747
``fe_clk``    40.92 MHz  left edge     3.015 / 1.258     3.231 / 1.343
``apb_pclk``  50 MHz     bottom edge   2.924 / 1.239     3.097 / 1.311
============  =========  ============  ================  ================

The mean arrivals are those of the whole sign-off run of release 1.2. The
latest arrival of ``clk`` is the insertion delay from the corner pin over the
registers of the subsystem and of all four slices, from the flat clock check
of release 1.2, against the specification's 5.1 ns. The latest arrivals of
``fe_clk`` and ``apb_pclk`` are the latest register arrivals in the timing
tables of the same sign-off run, with its late derate of 5%.

The same flat clock check gives the skew over the registers of all four slices
as 0.593 ns at slow and 0.302 ns at fast, against the specification's 0.7 ns.
The slices' registers are clocked 2.948 to 3.541 ns after the ``clk`` pin at
slow, and the other registers of the subsystem 2.523 to 3.764 ns (means of
early and late arrival). The tree builder of each level uses sg13g2_buf_8
and sg13g2_buf_16 alone. The buffers that set the clock pins of the slices,
delay the trees of ``fe_clk`` and ``apb_pclk`` for ``shift`` mode, or feed
far registers inside a slice are smaller.

The slices are clocked ahead of the top's own registers, as the Correlator
engine specification, section 9.1, states. Buffers in front of each slice's
clock pin place the mean of the slice's registers 0.20 ns before the mean of
the top's registers at slow, within about one buffer (0.13 ns), on the
layout's own extraction. Release 1.0 placed it 0.30 ns before. Read with
sign-off's extraction in the flat checks of release 1.2, the slices' means
lie 0.199 to 0.257 ns before the top's mean at slow (3.043 to 3.101 ns
against 3.300 ns) and 0.097 to 0.135 ns before it at fast (1.341 to
1.379 ns against 1.476 ns). The relation lies inside the subsystem and asks
nothing of the chip.

The constraints time each clock with 0.20 ns of setup and 0.05 ns of hold
uncertainty, and each input, clock pins included, as driven by an
sg13g2_buf_4. In ``shift`` mode all three clock pins must be driven by one
tester clock at 25 MHz, in phase, because the scan chains pass between the
clock domains (section 7).

5  Resets
=========

The subsystem has one reset for each clock domain, each active low, asserted
asynchronously and released through a two-flop synchronizer in its domain. A
reset must be held low for at least 200 ns, and the three can be released at
any time and in any order. The raw ``rst_n`` is buffered to the four slices,
each with a synchronizer of its own, so the slices may leave reset a cycle
apart without effect on the function. What a reset of one domain alone does is
summarized below. The Correlator engine specification, section 8.2, and the
Correlator engine interface, section 7, give the full behaviour and the
transfers around each reset.

===============  ============  ==========================================================
reset            domain        effect of this reset alone
===============  ============  ==========================================================
``rst_n``        ``clk``       All core logic resets, slices, ring, replay and result
                               path included. ``axis_tvalid`` falls and a packet in
                               progress is cut. The sample FIFO is cleared. Every channel
                               slot is disabled, so the host must set up its channels
                               again.
``fe_rst_n``     ``fe_clk``    The sample FIFO is cleared and the partial segment
                               discarded. Replay, slices and results go on.
``apb_presetn``  ``apb_pclk``  The APB side of the bridge resets and a transfer in
                               progress is abandoned. The registers keep their values.
===============  ============  ==========================================================

No reset needs timing against a clock at the pin. Inside the subsystem each
raw reset is bounded from its pin to its synchronizers by one period of its
domain (6.45 ns for ``rst_n`` and ``fe_rst_n``, 20 ns for ``apb_presetn``),
with no hold check. In the sign-off run of release 1.2 the worst of these
paths, from ``rst_n`` to the pin of ``u_slice3``, has +1.177 ns of slack at
slow. In ``shift`` mode the reset pins reach the flops directly, are bounded
by one period with no hold check, and the tester must hold them high while it
shifts.

6  Port timing
==============

6.1  Budgets and slack
----------------------

Each input is timed as driven by an sg13g2_buf_4 and each output as loaded
with 20 fF. The chip must drive each input at least as strongly and load each
output with no more. The external delays count from the mean clock arrival at
the subsystem's registers of section 4, not from the clock pin. The table
below gives the budgets of ``func`` mode and the worst slack of the paths
through each interface of release 1.2 (ns). The slack was taken from the
timing tables of the whole sign-off run. Those tables keep only the worst
path into each endpoint, so they can leave out a tighter hold path from
``axis_tready``, as they did in release 1.0 for the one that ends at
``axis_tlast``. In release 1.2 they leave out the same path again. OpenSTA,
run on the hand-off views, gives it +1.063 ns of hold slack at slow and
+0.378 ns at fast.

===============  =================================  ==========  ==========  ===========  ==========  ==========
interface        ports                              clock       delay,      setup slack  hold slack  hold slack
                                                                max / min   slow         slow        fast
===============  =================================  ==========  ==========  ===========  ==========  ==========
samples in       ``fe_valid``, ``fe_data``          fe_clk      10.0 / 0    +11.449      +0.184      +0.037
APB in           ``apb_psel``, ``apb_penable``,     apb_pclk    10.0 / 0    +6.052       +0.429      +0.115
                 ``apb_pwrite``, ``apb_paddr``,
                 ``apb_pwdata``
APB out          ``apb_prdata``, ``apb_pready``,    apb_pclk    10.0 / 0    +7.595       +0.823      +0.335
                 ``apb_pslverr``
AXI4-Stream in   ``axis_tready``                    clk         3.2 / 0     +0.184       +1.142      +0.407
AXI4-Stream out  ``axis_tdata``, ``axis_tvalid``,   clk         3.2 / 0     +1.179       +0.931      +0.359
                 ``axis_tlast``
===============  =================================  ==========  ==========  ===========  ==========  ==========

6.2  Windows at the pins
------------------------

Because the budgets count from the subsystem's mean register arrival, which
lies 2.9 to 3.3 ns after the clock pin at slow and 1.2 to 1.5 ns at fast
(section 4), the registers of the chip at each interface must be clocked at
about the same insertion, or the difference must be taken out of the budget.
The two tables below give the same paths as windows at the pins, the inputs
first and then the outputs, counted from the rising edge at the clock pin of
the interface (ns). An input must arrive no later than its latest arrival
after the launching edge, and must not change before its hold time after the
capturing edge. For an output, the first change is the earliest time at which
it can change after the launching edge, and the last change the time by which
it is valid.

===============  ======================  ======================
interface        latest arrival,         hold time,
                 slow / fast             slow / fast
===============  ======================  ======================
samples in       24.619 / 24.490         2.761 / 1.187
APB in           19.142 / 19.635         2.373 / 1.068
AXI4-Stream in   6.865 / 6.567           2.065 / 1.024
===============  ======================  ======================

===============  ======================  ======================
interface        first change,           last change,
                 slow / fast             slow / fast
===============  ======================  ======================
APB out          3.662 / 1.563           5.288 / 2.082
AXI4-Stream out  4.116 / 1.812           5.335 / 2.392
===============  ======================  ======================

The windows were taken from the path reports and timing tables of the whole
sign-off run of release 1.2. An input's window is its arrival at the pin
plus its setup slack, or less its hold slack, and an output's is its arrival
at the pin. Sign-off's path reports hold no hold path from ``axis_tready``,
so the hold time of AXI4-Stream in is that of the model check on the
hand-off netlist (section 8.5), which times every path from the pin. The
outputs' windows were counted from their slack and reference registers, and
OpenSTA on the hand-off views gives the same arrivals at the pins. The worst
output at slow, ``axis_tdata[2]``, arrives at 5.335 ns, with the +1.179 ns
of setup slack that sign-off reports for it. The worst setup path into a
flip-flop or clock gate of the subsystem, +0.184 ns at slow, runs from
``axis_tready`` to the enable of the packet clock gate
(``u_result.u_packet_gate``).

6.3  Behaviour at the ports
---------------------------

The sample port has no back-pressure. A sample is taken at each rising edge of
``fe_clk`` with ``fe_valid`` high, and one that finds the sample FIFO full is
lost (Correlator engine specification, section 2.1). APB transfers have a
number of wait states that is not fixed, because each crosses into the core
clock domain and back (Correlator engine interface, section 6). A state
write issued in the cycle before a run of its slot starts takes effect in
that run from release 1.1 on, and in the next run in release 1.0. The
Correlator engine interface, section 8, allows either, and the Correlator
engine specification, section 5.1, gives the cycle at the slice pins that
divides the two.

The AXI4-Stream port sends each dump as a packet of three beats. Its
handshake and the packet format are given in the Correlator engine interface,
section 5. The subsystem registers each slice's result outputs in a result
port register (``u_result_port0`` to ``u_result_port3``), which adds one
cycle between a dump and its packet. Those of ``u_slice0`` and ``u_slice2``
are placed in the corridor between the ring SRAM pairs beside the take
register, and those of ``u_slice1`` and ``u_slice3`` at the ring's height
beyond its east end. The latency from a slice's dump to beat 0 of its
packet, and the rate at which the top takes dumps, are given in the
Correlator engine specification, section 6. Release 1.2 contains these
registers.

6.4  Timing of the whole subsystem
----------------------------------

Sign-off times the subsystem with each slice as its Liberty view, and the
project's flat timing check times it with the netlists and sign-off's
extracted parasitics of both levels, read through the hand-off views. The
table below gives the worst slack of each scene of release 1.2 (ns), from
the whole sign-off run and from the flat timing check of the same build.

===========  ==============  =============  ===========  ==========
scene        sign-off setup  sign-off hold  flat setup   flat hold
===========  ==============  =============  ===========  ==========
func, slow   0.000           +0.184         0.000        +0.172
func, fast   +1.734          +0.037         0.000        +0.037
shift, slow  +16.491         +0.184         0.000        +0.183
shift, fast  +18.371         +0.013         0.000        +0.011
===========  ==============  =============  ===========  ==========

The flat setup slack is 0 ns in every scene, because flat timing includes
the slices' latch rows, into which every write borrows time. Sign-off of the
subsystem times each slice by its Liberty view and so does not reach them.
Its 0 ns in ``func`` at slow comes from a lockup latch of the subsystem
(below).

Each scan chain passes from a slice's scan output through a lockup latch that
opens on the falling edge of ``clk``. The setup repair in the ECO stage times
these latches without time borrowing, as it has since top 31 of release 1.0.
The ECO stage of top 36 also puts an sg13g2_buf_4 beside each slice output
whose net reaches a load more than 100 um away (662 outputs of the four
slices), because the slice's budgets are stated for 10 fF at each output. In
the sign-off run of release 1.2 the path from ``scan_out[1]`` of
``u_slice1`` into its lockup latch (``g_lockup[2].g_chain[1]``) borrows
0.284 ns at slow, so sign-off reads 0 ns of setup slack in ``func`` at slow.
Every other path into the lockup latches has at least +0.212 ns of setup
slack at slow and borrows no time, and the worst setup path into a flip-flop
or clock gate is the input ``axis_tready`` (section 6.2).

On the same build the port budget check finds every port of every instance
inside the slice's budgets, read with sign-off's extraction of both levels.
The least margin is 34 ps, on the early figure of the result outputs of
``u_slice0`` at fast, which leave -0.066 ns of external delay against their
budget of -0.10 ns. The least late margin is 178 ps, on the scan outputs of
``u_slice1`` at slow (4.522 ns against the budget of 4.70 ns). The budgets
themselves are derived in the run record "Slice port budgets". The slice
alone, in its whole sign-off run of release 1.2, reads 0 ns of setup slack,
because every write into a latch row borrows time. Its worst setup path into a
flip-flop has +0.151 ns at slow, its worst path into an output port
+0.044 ns, and its hold slack is +0.045 ns.

7  Test and scan
================

The test pins are ``scan_en``, ``scan_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]``. In ``func`` mode ``scan_en`` and ``scan_mode`` must be held
low. In ``shift`` mode both are high and all three clock pins are driven at 25
MHz (40 ns). ``scan_mode`` then holds the clock gates open, bypasses the reset
synchronizers and holds the SRAMs disabled. The SRAMs' BIST inputs are tied
off, so the memories are not tested through these pins. The latch rows of each
slice (2,528 sg13g2_dlhrq_1) are not in the chains and are not tested either.
Only the shift is constrained, and no test patterns beyond a flush of every
chain have been generated.

The subsystem has four chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Each runs through chain i of ``u_slice0``, ``u_slice1``, ``u_slice2`` and
``u_slice3`` in that order, and then through the flops of the subsystem by
clock domain, ``fe_clk`` first, then ``apb_pclk`` and last ``clk``, whose last
flop drives ``scan_out[i]``. Each chain holds six lockup latches
(sg13g2_dllrq_1, transparent while its clock is low), 24 in all:

* one on ``clk`` after each of the four slices,
* one on ``fe_clk`` after the ``fe_clk`` flops,
* one on ``apb_pclk`` after the ``apb_pclk`` flops.

The chains of release 1.2, traced through the final DEFs of both levels,
are given below.

=====  ============  =================  ====================================  ==============
chain  shift cycles  flops of each      flops of the subsystem,               lockup latches
                     slice              ``fe_clk`` / ``apb_pclk`` / ``clk``
=====  ============  =================  ====================================  ==============
0      5,442         1,111              37 / 22 / 939                         6
1      5,442         1,111              37 / 22 / 939                         6
2      5,442         1,111              37 / 22 / 939                         6
3      5,448         1,112              37 / 23 / 940                         6
=====  ============  =================  ====================================  ==============

The scan shift check shifts a pattern through every chain in the simulator,
on the final netlists of both levels, with their clock trees, hold buffers
and lockup latches, and without cell delays. In release 1.2 it got the
pattern back after 5,442 cycles on chains 0 to 2 and 5,448 on chain 3, the
lengths of the table, and after 1,111 and 1,112 cycles on the slice's own
chains. The four chains shift in parallel, so a full load takes 5,448
cycles, 217.9 us at 25 MHz.

Each scan port has 16 ns each way in ``shift`` mode, 40% of the period,
counted from the mean register arrival. In the sign-off run of release 1.2
the scan inputs have +21.076 ns of setup slack at slow and +0.531 ns of hold
slack at fast, and the scan outputs +20.276 ns and +0.529 ns. In ``func``
mode the test pins are held or unused and get a tenth of the period.

8  Hand-off views
=================

8.1  Views
----------

``make handoff`` writes the views below into ``handoff/`` under the build
folder (``build/handoff/``), one folder for each level, ``corr_slice/`` and
``corr_top/``, with ``manifest.tsv`` beside them. The corners are ``slow``
(1.08 V, 125 C, maximum RC), ``typ`` (1.20 V, 25 C, nominal RC) and ``fast``
(1.32 V, -40 C, minimum RC), and the modes ``func`` and ``shift``. The table
below lists the files of each folder.

===========  =========================  ========================  ======================================
view         ``corr_slice/``            ``corr_top/``             contents
===========  =========================  ========================  ======================================
layout       ``corr_slice.gds``         ``corr_top.gds``          The subsystem's holds its four slices
                                                                  and all SRAMs.
abstract     ``corr_slice.lef``         ``corr_top.lef``          The slice's has its TopMetal1 straps
                                                                  as its only supply pins, and the
                                                                  subsystem's is the one for the chip.
timing       ``corr_slice_slow.lib``,   ``corr_top_slow.lib``,    one view for each corner
             ``corr_slice_typ.lib``,    ``corr_top_typ.lib``,
             ``corr_slice_fast.lib``    ``corr_top_fast.lib``
stub         ``corr_slice_stub.v``                                Verilog stub of the slice, ports only
netlist      ``corr_slice.v``           ``corr_top.v``            final netlist without supply pins
netlist      ``corr_slice.pg.v``        ``corr_top.pg.v``         final netlist with supply pins
parasitics   ``corr_slice_slow.spef``,  ``corr_top_slow.spef``,   one file for each corner
             ``corr_slice_typ.spef``,   ``corr_top_typ.spef``,
             ``corr_slice_fast.spef``   ``corr_top_fast.spef``
constraints  ``corr_slice.<mode>_``     ``corr_top.<mode>_``      one file for each mode and corner,
             ``<corner>.sdc``           ``<corner>.sdc``          in plain SDC
exceptions                              ``corr_top_model_``       what the subsystem's Liberty cannot
                                        ``exceptions.txt``        carry (section 8.5)
===========  =========================  ========================  ======================================

Beside the two folders, ``manifest.tsv`` lists every file (section 8.2) and
``libraries.tsv`` the kit's Liberty files that the hand-off timing check read,
with their digests. The timing of every view holds with those files only. The
kit's own copy of the cells' Liberty on this machine is a later revision
(0.1.4) than the copy that the layout flow and sign-off read (0.1.3). With it
the subsystem of release 1.0 read 132 ps less setup slack at slow and 56 ps
less hold slack at fast, and the comparison was not repeated on releases 1.1
and 1.2.

The budget record of the slice ports, with the slack of each instance before
and after the rebudget, is the run record "Slice port budgets".

The slice's Liberty times the subsystem with each slice as a black box and so
leaves out the paths inside it. It carries no timing checks on ``scan_en``
and ``scan_mode``, which are constant in each mode and are timed inside the
slice at its own sign-off. The subsystem's Liberty is its boundary model for
the chip. The paths inside each level are closed at the sign-off of that
level, and the flat timing check times the subsystem with the netlists and
parasitics of both levels (section 6.4).

8.2  Manifest
-------------

The manifest is a tab-separated table with one row for each file of the
hand-off, 34 in all. It is written only after every check of section 9 has
passed. Its columns are listed below.

==================  ===================================================================
column              contents
==================  ===================================================================
``file``            path inside the hand-off folder
``level``           ``corr_slice`` or ``corr_top``
``view``            ``gds``, ``lef``, ``liberty``, ``stub``, ``netlist``, ``netlist with
                    supplies``, ``spef`` or ``sdc``
``corner_or_mode``  corner of a timing view or parasitics, mode and corner of
                    constraints, else ``-``
``bytes``           size of the file
``sha256``          SHA-256 digest of the file
``commit``          commit of the checkout that wrote the hand-off
``tree``            ``clean``, or ``modified`` with the number of paths changed in the
                    working tree
``stage``           final stage of the level (``9_eco`` for the slice, ``10_hold`` for
                    the subsystem)
``run``             run whose final DEF has the digest of the level's final DEF, from
                    the run record's list of layouts (``runs/layouts.tsv``)
``signoff_run``     sign-off run whose report read the same final DEF, with its verdict
``made_by``         script or copy that wrote the file
==================  ===================================================================

The manifest of release 1.2 lists the 34 files of section 8.1 at the
stages ``9_eco`` and ``10_hold``, with run AU for the slice and run top 36
for the subsystem, each found from its final DEF's digest, and the sign-off
runs ``build/signoff/corr_slice`` and ``build/signoff/corr_top``, each
``SIGNOFF PASS``. It was written from a clean clone of commit f397adc. Its
``tree`` column reads ``modified (1 paths)``, because the whole sign-off
runs had already written their figures to the run table
``runs/signoff.csv`` of that clone. A run that no row of
``runs/layouts.tsv`` names stops the manifest, so a hand-off is written only
from a recorded layout.

8.3  Rebuilding the views
-------------------------

The views are written from the final databases of both levels. From a clean
checkout these are rebuilt to GDS by ``make slice-gds slice-views top-gds``,
and ``make handoff`` then writes the folder of section 8.1 and runs its
checks. ``make signoff`` rebuilds the same databases, runs sign-off on both
levels, then ``make handoff``, and then the project's own checks on the
hand-off views. The checks compare the views with the report of the
subsystem's whole sign-off run (``TOP_REPORT``, by default that of ``make
signoff``).

8.4  Slice
----------

The slice is 1,525.92 by 1,058.40 um. All its signal pins are on its north
edge on Metal2 and Metal4, as drawn for the lower row, with ``clk`` at x =
763.20 um on Metal4. Its supply pins are vertical TopMetal1 straps 3.20 um
wide at a pitch of 45.60 um for each net (33 for ``VDD``, 34 for ``VSS``), and
its abstract obstructs Metal1 to TopMetal1. These figures come from the final
DEF and abstract of the slice in release 1.2 (run AU). Against release 1.1
(run AT), 474 of the 519 signal pins have moved along the north edge or
changed layer, and ``clk`` has stayed in place. In release 1.1, 477 of them
had moved against release 1.0 (run AQ). The mean clock latency of the
slice's registers below its clock pin is 1.491 ns at slow and 0.631 ns at
fast (views of release 1.2).

8.5  Subsystem timing model
---------------------------

The subsystem's Liberty views are written from its final DEF and the
hand-off SPEF of each corner, which is sign-off's extraction, one corner in
each session and from constraints without port drivers. ``scan_en`` and
``scan_mode`` are left free, so one view carries the arcs of both modes.

The model check times a small harness twice at slow and at fast in OpenSTA:
once with the model as one cell, and once with the hand-off netlist, its
SPEF and the slice's views. Both get the same clocks, derates and loads, and
a slew of 0.15 ns at every input. Every input's setup and hold and every
output's early and late clock-to-output delay must agree within 10 ps, and a
port or arc present in one and missing in the other fails. On the views of
release 1.2 the 363 arcs agree within 5.8 ps at slow, the worst being the
late arc of ``scan_out[2]``, and within 1.8 ps at fast, the worst being the
late arc of ``scan_out[3]``.

The model is written with the inputs of a gate that carry one signal timed
one by one, as OpenSTA and sign-off time them. A timer that treats such
inputs as switching together gives shorter early delays through those
gates. Written that way on release 1.1 (top 34), the model asked 22.4 ps
more hold time of ``apb_penable`` against ``apb_pclk`` at slow than flat
timing in OpenSTA (-1.6657 against -1.6433 ns), through one
``sg13g2_a22oi_1`` in front of ``u_apb_bridge.held_wdata[13]``. This was
measured on release 1.1 only and was not repeated on release 1.2, whose
bridge registers have changed. A chip that is timed with such a timer
should therefore allow about 25 ps more on the subsystem's input hold at
slow. A timer that puts more delay on the wire behind an input port driven
by a slew alone reads the inputs' setup tighter than the model does, by up
to 19.9 ps on ``fe_data`` with the layout tool's timer on spine 23.

The model's clock-to-output arcs are written without the 5% OCV derate,
which its setup and hold arcs include. The chip must set the same derate on
the model's instance. The model cannot carry the exceptions below, which
``corr_top_model_exceptions.txt`` lists with what each does to the arcs.

=====================================  ===================================================
exception                              effect on the model, and what the chip must do
=====================================  ===================================================
``set_max_delay`` from ``rst_n`` and   The model's arcs from the resets are ordinary
``fe_rst_n`` (6.45 ns) and             synchronous arcs that count the clock latency. The
``apb_presetn`` (20 ns), 40 ns each    chip must set the bound again, which on the model's
in ``shift``                           pins is looser by the clock latency (up to 3.71 ns
                                       at slow).
``set_false_path -hold`` from the      The model has no hold arcs from them.
three resets
``set_case_analysis`` on ``scan_en``   The model carries the arcs of both modes, and the
and ``scan_mode``                      chip must hold the pins itself.
max delays and hold false paths        They act only inside the subsystem and change no
between clocks                         arc.
port budgets                           They count from reference registers inside the
                                       subsystem, so the chip sets its own port delays.
=====================================  ===================================================

9  Which checks read which view
===============================

Sign-off of the subsystem reads the abstract of the slice, its Liberty at the
slow, typical and fast corners and its GDS, as the sign-off configuration of
the subsystem (``signoff/corr_top.toml``) names them. The layout flow of the
subsystem reads the same abstract and the slow Liberty, with the fast Liberty
from the clock tree on, and merges the slice's GDS into its own. The table
below gives, for each file of the hand-off, what reads it and how it is made.

=======================================  ==============================================  ==============================================
file                                     read by                                         made by
=======================================  ==============================================  ==============================================
``corr_slice/corr_slice.gds``            the chip, and the hand-off check that it        copy of the slice's final GDS
                                         equals the GDS that the subsystem's sign-off
                                         configuration names for the slice
``corr_top/corr_top.gds``                the chip, and the hand-off check against the    copy of the subsystem's final GDS, which
                                         files of the subsystem's sign-off run           holds the four slices
``corr_slice/corr_slice.lef``            the subsystem's flow and sign-off, and the      copy of the slice's abstract
                                         hand-off checks of the macro and of the views
                                         that the subsystem was built on
``corr_top/corr_top.lef``                the chip floorplan, and its own pin check       written from the subsystem's final database
                                         when it is written
``corr_slice/corr_slice_<corner>.lib``   the subsystem's flow (slow, fast) and           copies of the slice's views, each corner
                                         sign-off (all three), and the hand-off          written in a session of its own
                                         timing check (slow, fast)
``corr_top/corr_top_<corner>.lib``       the chip, with the subsystem as a black box,    written from the subsystem's final DEF and
                                         and the model check (slow, fast), which         its hand-off SPEF of the corner, one corner
                                         compares every port arc with flat timing        in each session
``corr_slice/corr_slice_stub.v``         the chip's RTL and simulation                   copy of the slice's stub
``<level>/<level>.v`` and ``.pg.v``      the chip's netlist and LVS. The flat clock,     written from each final DEF, with the fill
                                         flat timing and port budget checks read the     cells left out
                                         ``.v`` of both levels.
``<level>/<level>_<corner>.spef``        the chip's flat timing, the flat checks (slow,  extracted as sign-off extracts, with the
                                         fast), and the hand-off timing check, which     kit's rules and cut resistances and wire
                                         reads the subsystem's                           capacitance times 1.12 at slow and 0.88 at
                                                                                         fast
``<level>/<level>.<mode>_<corner>.sdc``  the chip, and the hand-off timing check, which  written by the timer from the constraints as
                                         reads the subsystem's at slow and fast in both  sign-off reads them, on the level's layout
                                         modes                                           and SPEF of the corner
``corr_top/corr_top_model_``             integration                                     written by the model check from the
``exceptions.txt``                                                                       subsystem's resolved constraints
``manifest.tsv``, ``libraries.tsv``      integration                                     written once every check has passed
=======================================  ==============================================  ==============================================

The constraints are plain SDC and source no file. Each port budget counts
from a register clock pin (``-reference_pin``), the register whose clock
arrival at that corner lies nearest the mean of its clock's registers, as
sign-off picks it. Each file's header gives the corner, the parasitics that
the reference was found on, and the mean and reference register of each
clock. A file therefore serves only with the netlist and SPEF of its own
corner, and may be read before or after the parasitics.

The hand-off timing check copies the hand-off folder to a new temporary
folder and times the subsystem from that copy in OpenSTA (``sta``), with the
kit's Liberty files of ``libraries.tsv`` and nothing else: the subsystem's
netlist and SPEF, the slice's Liberty of the corner and the resolved
constraints. It must reproduce the worst setup and hold slack of the
subsystem's sign-off run within 1 ps in both modes at slow and fast, and
the worst slack of each path group within 1 ps of the first path of that
group in sign-off's path report, which gives slack to 0.1 ps, and
every port delay of the resolved files must equal the one that sign-off
timed. On release 1.2 it reproduced the worst slack of every scene within
0.001 ps and that of every path group within 0.05 ps, and the 350 port
delays of each of the six resolved files equal those that sign-off timed.

10  Estimates and figures not measured
======================================

The figures below rest on a model rather than on the layout alone, and are
estimates for the reasons given.

=============================  ==================================================================
figure                         reason
=============================  ==================================================================
static IR drop, both levels    The SRAMs are represented by their abstracts and Liberty power,
                               the activity comes from a simulation without cell delays, and
                               each supply strap is held at the ideal supply.
power                          Each slice counts with the figure of its own run, and glitch power
                               is left out, because the activity comes from a simulation without
                               cell delays.
SRAM timing at fast            The kit has no SRAM view at -40 C, so the memories are timed with
                               their -55 C view beside the cells' -40 C view.
slow and fast parasitics       The kit's extraction rules are nominal only. Sign-off takes the
                               maximum and minimum RC as the nominal capacitance times 1.12 and
                               0.88.
slice port paths at sign-off   Sign-off times the subsystem by the slice's Liberty. The flat
                               timing check with both levels' parasitics covers these paths.
subsystem timing views         Each port arc agrees with flat timing of the hand-off netlist and
                               SPEF within 5.8 ps at slow and 1.8 ps at fast (section 8.5). The
                               typical view and the clock pins' own arcs are not compared, and
                               the exceptions of section 8.5 are not in the model.
=============================  ==================================================================

After the whole sign-off runs, ``make signoff`` wrote the hand-off views and
ran the project's own checks on release 1.2. They are listed below with the
figures that these notes use. All passed.

========================  ===============================================  ========
check                     result                                           section
========================  ===============================================  ========
hand-off views            files equal to those that sign-off read, and     8
                          worst slack equal to sign-off's in every
                          scene, 0.001 ps apart or less; model arcs
                          within 5.8 ps of flat timing; manifest
                          written
floorplan and flow gates  passed at both levels                            2
scan shift                four chains at each level, 5,442 to 5,448        7
                          cycles at the subsystem
flat clock tree           insertion 3.952 / 1.747 ns, skew 0.593 /         4
                          0.302 ns (slow / fast)
flat timing               every mode and corner passed                     6.4
port budgets              every port of every instance inside, least       6.4
                          margin 34 ps
IR sum                    0.159% against 3%                                3.2
four-state simulation     passed                                           5
strict antenna deck       no gate marker on either level's GDS             1
========================  ===============================================  ========

The fault cases of the own checks, of the floorplan and flow gates, of the
four-state simulation, of the hand-off, of the model check and of the
testbench were run on release 1.2. Of the 44 cases, 43 were caught. The
own check's case that sets the AXI4-Stream outputs 0.5 ns beyond their
budget was not caught, because top 36 leaves those outputs +1.179 ns of
setup slack at slow, and ``make signoff`` therefore ended with a failure.
The case was then set 1.5 ns beyond the budget, and the nine fault cases of
the own checks were run again on the same build, and all nine were caught.

Sign-off's DRC did not check metal density at either level. It checked the
SRAMs as black boxes, and the subsystem's run checked each slice as a black
box that had passed in the slice's own run. Sign-off's equivalence check of
the slice is not a full proof for 172 of its 17,282 compare points, among them
the lanes' half sums, which rest on 20,000 random cycles.

The scan shift check simulates the final netlists without cell delays, so it
shows that every chain is connected through the clock trees, hold buffers
and lockup latches. The timing of the shift is that of sign-off's ``shift``
mode (section 7).

The windows of section 6.2 have not been compared with the arcs of the
subsystem's Liberty. Chip wiring over the subsystem, the chip's IR drop up to
the TopMetal2 straps and any keep-out outside the outline were not studied.

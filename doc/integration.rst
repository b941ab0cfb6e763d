.. ----------------------------------------------------------------------------
.. integration.rst  Correlator engine integration notes
.. ----------------------------------------------------------------------------

####################################
Correlator engine integration notes
####################################

1  Design
=========

The correlator engine is delivered as one hard subsystem, ``corr_top``, of
about 3.18 by 3.01 mm in IHP SG13G2. It contains four placed instances of the
hardened slice ``corr_slice`` and 24 SRAMs of the kit. The chip supplies three
asynchronous clocks and their resets, the front-end samples, an APB host and
an AXI4-Stream receiver, and it connects the subsystem's power on TopMetal2.
Ports and registers are given in the Correlator engine interface, and the
function, floorplan and budgets in the Correlator engine specification.

2  Hand-off views
=================

The Makefile builds the views below from the routed databases of both
levels.

=============  ============================  ==================================================
view           levels                        contents
=============  ============================  ==================================================
GDS            ``corr_top``, ``corr_slice``  the subsystem with its four slices merged, and the
                                             slice alone
abstract LEF   ``corr_slice``                outline, signal pins on Metal2 and Metal4 at the
                                             north edge, obstructions on Metal1 to Metal5, and
                                             the TopMetal1 straps as the only supply pins
Liberty        ``corr_slice``                slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
                                             fast (1.32 V, -40 C), each written in a session
                                             with that corner alone
Verilog stub   ``corr_slice``                ports only, for use as a black box
netlist        ``corr_top``, ``corr_slice``  final netlist of each level
SPEF           ``corr_top``, ``corr_slice``  slow with maximum RC, typical, fast with minimum
                                             RC
SDC            ``corr_top``, ``corr_slice``  one file for each of the modes ``func`` and
                                             ``shift``
budget record  ``corr_slice``                port budgets of the slice, and the slack of every
                                             instance before and after the rebudget
=============  ============================  ==================================================

The slice's Liberty times the top with the slice as a black box, and so leaves
out the paths inside it. The subsystem is signed off in flat timing with
the parasitics of both levels, and the chip should time it from its own
netlist and SPEF in the same way.

3  Clocks and resets
====================

The chip must provide the clocks below. They are asynchronous to each other
in ``func`` mode.

============  ==========  ==========================  =============================================
clock         frequency   pin                         note
============  ==========  ==========================  =============================================
``clk``       155 MHz     left edge, lower-left       the subsystem's clock tree starts here, and
                          corner                      its insertion is part of the engine's budget
``fe_clk``    40.92 MHz   left edge, at the spine     the clock on which the front end launches
                                                      ``fe_valid`` and ``fe_data``
``apb_pclk``  50 MHz      bottom edge                 the APB clock of the host
============  ==========  ==========================  =============================================

In ``shift`` mode all three clock pins must be driven by one tester clock at
25 MHz, in phase, because the scan chains pass between the clock domains.

Each reset is active low and is asserted asynchronously. It must be held low
for at least 200 ns, and can be released at any time
and in any order, because every reset is synchronized inside. In ``shift``
mode the reset pins reach the flops directly, and the tester holds them high
while it shifts.

4  Software sequences
=====================

4.1  Reset and start
--------------------

The host brings the engine up as follows.

1. Hold ``rst_n``, ``fe_rst_n`` and ``apb_presetn`` low for at least 200 ns
   and release them.
2. Wait at least 8 ``apb_pclk`` cycles after ``rst_n`` rises before the first
   APB transfer. A transfer in that window may complete with ``apb_pslverr``
   and no effect, and can then be repeated.
3. Set up every channel as in section 4.2. The first write to ``ST_CMD``
   completes only after the slices have cleared their enable bits, which
   takes 256 ``clk`` cycles or more after reset.
4. Write ``CTRL`` with ``RUNS_M1`` and ``ENABLE`` set. The first runs start
   with the first segment completed after this write.

After a core reset every slot is disabled, so the host must set up its
channels again after every reset of ``rst_n``, but not after a reset of
``fe_rst_n`` or ``apb_presetn`` alone.

4.2  Channel start
------------------

A channel is started in a slot that is disabled. Each state write is made by
writing ``ST_DATA_LO`` and ``ST_DATA_HI`` (not needed for a clear) and then
``ST_CMD`` with the slice, slot and kind. The transfer of ``ST_CMD``
completes once the write is applied, with ``apb_pslverr`` set if it was
refused.

1. Clear the accumulators (kind 5).
2. Write the code word (kind 1) with the G1 and G2 state, the code phase
   fraction and the code rate offset.
3. Write the nco word (kind 0) with the carrier phase and frequency, the
   stream, the signal type and the enable bit set.

The slot 64l + r is processed by lane l in run r of every segment, so l must
be below ``LANES`` and r below the number of runs. The engine keeps real time
with at most 53 runs for each segment. The channel runs from the next run of
its slot, or from the run that starts while the nco word is written.

4.3  Tracking and stop
----------------------

A tracking channel is steered with the carrier frequency (kind 2) and the code
rate offset (kind 3) alone, which leave the running phases and LFSR state
untouched. Each update takes effect from the next run of the slot, or from
the run that starts while it is written.

A channel is stopped by writing the enable bit alone (kind 4) with bit 63 of
the data at 0. A run in progress finishes, and its dump can still arrive. Once
the stop has completed, the slot accepts whole words and clears again, so a
new channel can be started in it as in section 4.2.

4.4  Results
------------

Each packet gives the slice, slot, segment number and block of an epoch. With
b = 64 x segment + block, the epoch fell within samples 16b to 16b + 15,
counted over the completed segments since the core reset (the segment number
is kept modulo 2^16). A
packet with its drop flag set follows a lost dump of the same slice, and
``DROPS`` counts them. ``STATUS.OVERRUN`` shows that the replay skipped
segments, which the segment numbers of the following dumps show as well.

5  Power
========

The subsystem takes its supply on its TopMetal2 grid, which the chip's grid
must join. TopMetal2 carries nothing else, and the subsystem's signals use
Metal1 to TopMetal1. The SRAMs' array supply is joined to ``VDD`` inside, so
the subsystem has one supply net ``VDD`` and one ground net ``VSS``. The
engine's static IR drop of 3% on each rail counts from its TopMetal2 grid,
and the chip's drop up to that grid is the chip's own.

6  Pins
=======

The pins of the subsystem are on two edges, as the table below shows.

===========  =================================================================================
edge         pins
===========  =================================================================================
left         ``clk`` and ``rst_n`` at the lower-left corner, ``fe_*`` at the spine
bottom       ``apb_*``, ``axis_*`` and ``scan_*``, below the left corridor
===========  =================================================================================

Every input is timed as driven by sg13g2_buf_4 and every output as loaded with
20 fF. The chip must drive each input at least as strongly and load each
output with no more. The external delays are 10 ns on
the sample port and on APB, counted on their own clocks, and 3.2 ns on the
AXI4-Stream port, all counted from the mean clock arrival at the subsystem's
registers.

7  Scan
=======

The subsystem has four scan chains, from ``scan_in[3:0]`` to
``scan_out[3:0]``. Each chain runs through all four slices and then
through the top's own flops, with lockup latches between the slices, after
``u_slice3`` and between clock domains. In ``shift`` mode ``scan_en`` and ``scan_mode`` are high, the
clock gates are open, the reset synchronizers are bypassed and the SRAMs are
disabled. The SRAMs' BIST inputs are tied off, so the memories are not tested
through these ports. In ``func`` mode ``scan_en`` and ``scan_mode`` must be
held low.

8  Figures
==========

The figures of the layout (area, timing, clock insertion and skew, IR drop
and cell counts) come from the run table in runs/, and these notes give
none. Figures that rest on an abstract or a typical-only SRAM model, such as
the static IR drop near the SRAMs, which uses the macros' abstracts and
Liberty power, are estimates.

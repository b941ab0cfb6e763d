.. ----------------------------------------------------------------------------
.. top_fixes.rst  Subsystem scan order, antennas, clock slew and shift hold
.. ----------------------------------------------------------------------------

###########################################################
Subsystem scan order, antennas, clock slew and shift hold
###########################################################

Runs top 16 to top 23 take the subsystem from the sign-off of top 15 to a
layout whose timing, electrical, clock and antenna checks pass. Runs top 16
to top 19 used the slice views of run AD, top 20 and top 21 those of run AG,
and top 22 and top 23 those of run AH.

1  Sign-off items of top 15
===========================

Top 15 left five faults at sign-off. The layout's scan chains ran from
``scan_in`` through the top's own flops into ``u_slice0``, while the RTL
feeds ``u_slice0`` from ``scan_in`` (equiv and rtl on 4 of 2,532 macro
inputs). Thirteen nets into slice inputs broke the antenna ratio, up to 414
against 200, because the slice's abstract carries no gate area. One leaf of
the clock tree in the lower band also drove ``u_ring.g_entry[1].data[238]``
300 um away in the upper band, routed round the ring memories (160 ps of
slew at the typical corner against 150 ps). Setup missed by 0.225 ns on the
state-write bus into ``u_slice3``.

2  Fixes
========

The fixes of each run are listed in the table below.

========  ===================================================================
run       change
========  ===================================================================
top 16    The chains start at ``u_slice3``'s scan outputs behind a lockup
          latch on the slice's clock and end at ``scan_out``. An
          ``sg13g2_antennanp`` goes beside every slice input driven from the
          top and every top gate that a slice drives, before global route.
          Leaf clusters of the tree span at most 60 um.
top 17    The core clock's flops come last in each chain, because a chain
          that ended on an APB flop made a crossing into ``scan_out``.
top 18    The RTL's lockup latches into each slice join that slice's spine
          region. One placed midway between two slices missed setup by
          0.084 ns.
top 19    The diode step runs again after the tree's repair, which had moved
          8 slice inputs onto new nets.
top 20    Slice views of run AG. The ECO reads the wires at sign-off's
          capacitance scale, and its setup margin falls from 0.40 to
          0.10 ns.
top 21    A new stage repairs hold in shift mode on the routed database
          (``flow/10_hold.tcl``). The scan enable's port net is left to
          repair. A memory's clock pin moves up the tree only to a net with
          room under the fanout limit.
top 22    Slice views of run AH.
top 23    RTL of the replay that stops a segment when ``ENABLE`` falls at
          any cycle of a run.
========  ===================================================================

Top 20's sign-off failed three items that the earlier runs had not shown::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst scan_en_2_5/A 3.529 ns
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_16_9_0_clk/X 9
    fail hold/shift/fast_1p32V_m40C: -0.010863 ns, u_sample_fifo.lost_toggle
         to u_sample_fifo.u_lost_sync.meta; 2 of 8095 endpoints miss

The scan enable's top level spans the die on one 3.5 mm net from the port,
which the flow held from repair. Two ring memories' clock pins had moved up
to a tree buffer that already drove seven. Shift mode drives every clock
pin from one tester clock, so hold between the three clock domains is timed
in that mode alone, which the flow's functional constraints call
asynchronous. The flow read the two ends 6 ps worse than sign-off did, and
the new stage mended them with a margin of 0.02 ns.

3  Results
==========

The table below gives sign-off's figures for the runs that were signed off
in part. Top 20's figures come from its whole sign-off run, which was
stopped in DRC to free memory for the slice's run, so its DRC was not
finished.

==============================  ==========  ==========  ==========  ==========
check or figure                 top 15      top 19      top 21      top 23
==============================  ==========  ==========  ==========  ==========
setup, func, slow (ns)          -0.225      +0.158      +0.027      +0.085
hold, worst (ns)                +0.008      +0.038      +0.047      +0.027
clock slew, typical (ps)        160         67          pass        pass
antenna nets over the ratio     13          0           0           0
equiv and rtl, macros           4 inputs    pass        --          --
electrical                      pass        pass        pass        pass
cell area (um2)                 311,877     318,830     320,410     318,190
==============================  ==========  ==========  ==========  ==========

Top 20's whole run passed structure, crossings, placement, grid, parasitics,
equivalence of the macros, bench, gate-level simulation (24 items), power,
coverage, routing and IR drop, besides the three failures above. Its LVS
passed every item but the slice's inside, since the slice was not yet
signed off. The figures of top 23 come from ``--only timing,electrical,
clocks,antenna``. The whole run of the subsystem on top 23 is given in the
README.

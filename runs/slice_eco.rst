.. ----------------------------------------------------------------------------
.. slice_eco.rst  Slice ECO on sign-off's extraction, run AG
.. ----------------------------------------------------------------------------

###########################################
Slice ECO on sign-off's extraction, run AG
###########################################

Run AG takes the final database of run AD through a new ECO stage
(``flow/9_eco.tcl``), which is now the slice's last stage and the source of
its views. Nothing before the ECO was rebuilt, so placement, the clock tree
and the routes of run AD are kept.

1  Cause
========

Run AD met setup in the flow by 0.138 ns and missed it at sign-off by
0.203 ns on 6 ends in the chip window of lane 3. Run AF found the cause
(record "Slice port buffers and wire capacitance by corner"): sign-off reads
every wire with 12% more capacitance at the slow corner and 12% less at the
fast one, and gives each cut the kit's resistance, while the flow timed
nominal wires. Run AF also buffered every port before placement, and its
result was worse on both counts, so the two changes are taken apart here.

2  Fix
======

The ECO extracts the routed wires with the kit's cut resistances, and each
corner reads a copy of the parasitics whose capacitance unit carries that
corner's scale (``extract_corners`` in ``flow/load.tcl``). Wires that repair
adds or changes are estimated with the platform's values at the same scale.
Only the 23 ports wired straight to a register get a buffer
(``sg13g2_buf_4``), placed below the pin and legalised with the repair
cells. The port keeps its net name and the new net and cell take plain names
without brackets. A first attempt named them after the bus bit, and
sign-off then found 39 nets without parasitics, because the netlist and the
parasitics file escape such names differently.

The ECO log shows the flow and sign-off agreeing before repair::

    eco: wns -0.236 ns, hold 0.057 ns before repair
    eco: 23 register ports buffered: blk_tag[0] blk_tag[1] blk_tag[4] ...
    [INFO RSZ-0094] Found 18 endpoints with setup violations.
    [INFO RSZ-0051] Resized 12 instances: 11 up, 0 up match, 1 down, 0 VT

The detailed route of the changed nets took under a minute and ended with no
violation.

3  Results
==========

The table below compares sign-off of the two runs. The figures of run AG
come from its whole sign-off run, which was stopped after the gate-level
simulation, so DRC, LVS and the mutation check were not run on it. Every
other check passed. Run AG was then replaced by run AH, which is built the
same way on the rebudgeted slice constraints (record "Slice port
budgets").

==============================  ============  ============
check or figure                 run AD        run AG
==============================  ============  ============
setup, func, slow (ns)          -0.203        +0.127
ends that miss setup            6             0
hold, func, slow (ns)           +0.144        +0.144
hold, func, fast (ns)           +0.052        +0.052
ports without a buffer          23            0
parasitics                      pass          pass
electrical                      fail          pass
cell area (um2)                 908,795       909,156
flow setup at the stage (ns)    +0.138        +0.062
==============================  ============  ============

The flow's figure of run AG is read at sign-off's capacitance and is now
within 0.07 ns of sign-off, against 0.34 ns for run AD. The worst setup path
runs from ``g_lane[1].u_lane.signal_type[0]`` into ``chips_1[28]``, the same
fanout of the signal type into the chip windows that limited run AD.

4  Clock slew, runs AI to AM
============================

The whole sign-off run of run AH (section 3) failed clock slew at the
typical corner::

    fail slew/func/typ_1p20V_25C: 215.57 ps (at most 150),
         u_memory.nco_wdata[6]$_DFF_P_/CLK; 12 of 7515 pins over

The leaf ``clkbuf_leaf_472_clk`` at (178, 348) um, above the ``code``
memory, also served five ``nco_wdata`` registers in the channel below that
memory (about 300 um away), and another leaf served seven ``acc_p_read``
registers across the ``acc_p`` channel. Their wires run round the memories.
The runs that followed are listed below, each from the same RTL and
budgets.

======  ===================================================  ================================
run     change                                               result
======  ===================================================  ================================
AI      leaf clusters of at most 60 um, as at the top        slew passes; sign-off setup
                                                             -0.004 ns at one end of lane 2's
                                                             accumulate loop
AJ      AI with a second ECO round on the routed wires       the second round changed nothing
                                                             ("further steps gained less than
                                                             they cost"), -0.039 ns in the flow
AK      AJ with repair allowed 20% of area for 1% of the     -0.217 ns in the flow, 950,615 um2;
        period                                               stopped
AL      AH to the fill stage, then the ECO with a buffer     sign-off setup and slew pass; one
        beside each register more than 250 um from its leaf  repaired net at 317.5 fF against
        (22 pins)                                            300 fF
AM      AL with 15% of slew and load in hand in the ECO      sign-off setup +0.079 ns, hold
                                                             +0.016 ns, clocks and electrical
                                                             pass
======  ===================================================  ================================

The runs AJ and AK did not converge and were undone. Run AM is the slice's
state. Its far registers are clocked about 0.2 ns after their neighbours,
which takes the skew over the registers of all four slices to 0.825 ns at
slow in the flat clock check, against the specification's 0.7 ns (0.634 ns
on run AH). Feeding the new buffers from the level above their leaf would
keep them in step, and was not tried.

5  Congestion of the routed slice
=================================

Review row R7 asked for the congestion of the routed slice in the corridor
between the memory stacks and in the channels between the memories. The
table below gives the overflow of the slice's global route by region, at
placement (``5_groute``) and at the route stage after the tree and its
repair (``7_route``), in the database that runs AH to AM share up to the
fill stage. It was made with ``make slice-congestion``.

==============  =======================  =======================
region          placement, gcells and    route stage, gcells and
                tracks over              tracks over
==============  =======================  =======================
corridor        1, 1                     4, 4
channels        52, 57                   256, 705
over memories   22, 25                   62, 166
lane region     1, 1                     0, 0
==============  =======================  =======================

The corridor stays nearly free. The overflow of the route stage lies in
the channels, where the tree and the hold cells of the memories' inputs are
added, and on Metal5 over the memories. Detailed routing absorbed all of it,
with no violation in any run from AH on.

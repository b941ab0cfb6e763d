.. ----------------------------------------------------------------------------
.. first_signoff.rst  First sign-off runs of the slice and the subsystem
.. ----------------------------------------------------------------------------

##################################################
First sign-off runs of the slice and the subsystem
##################################################

The sign-off command was run whole on the slice's run AD (``signoff run
signoff/corr_slice.toml -j 6``, 52 minutes), and in parts on the subsystem's
run top 15 (timing, and the layout, logic and LVS checks). The whole
subsystem run, with its DRC, gate-level simulation, power and IR drop, was
not made, because its gate-level simulation of four routed slices does not
fit the time that was left.

1  Slice, run AD
================

The whole run ended in SIGNOFF FAIL. The lines below are from its log.

::

    PASS  size         2 of 2 items passed
    ERROR rtl          0 of 1 items passed
            error run: yosys exited with 1: .../layout/final.v:224083: ERROR:
            Failed to detect width for identifier \acc_e_tie_40!
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 23 ports meet logic with no buffer or pad between
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1107 of 52498 loaded nets have no or partial
            parasitics (unrouted or open?): acc_e_tie_39, acc_e_tie_40, ...
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.20333 ns (at least 0),
            g_lane[3].u_lane.signal_type[1]$_DFF_P_/Q to
            g_lane[3].u_lane.chips_1[4]$_DFF_P_/D; 6 of 15497 endpoints miss
    PASS  coverage     3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3097 s

The structure, equivalence, crossings, gate-level simulation, power and IR
checks stopped with the same error as the RTL check. The final netlist had
1,174 nets named like the tie cells that drive them, which a Verilog reader
refuses, and the same names kept the parasitics from matching. The flow now
renames such nets in a step of its own after the last stage and extracts the
parasitics again (``flow/net_names.tcl``). The record check asks for
``runs/signoff.csv``, which is written only once a run is to be recorded.

The figures of the run are given below.

==========================  ==============
figure                      value
==========================  ==============
setup slack                 -0.203 ns
hold slack                  +0.052 ns
clock latency (mean)        1.478 ns
clock skew                  0.667 ns
port skew                   0.092 ns
clock slew (typical)        86 ps
placed cells                51,947
cell area                   908,795 um2
utilisation (with macros)   72.9%
router and DRC violations   0 and 0
==========================  ==============

1.1  Slice after renaming
-------------------------

The checks that had stopped were run again on the renamed final database of
the same run (``--only rtl,structure,equiv,crossings,parasitics,power,ir,
gatesim,slack,electrical``, 14 minutes). Renaming changed no geometry, so DRC
and LVS were not repeated.

::

    PASS  structure    6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    FAIL  electrical   18 of 19 items passed (port_buffers, as before)
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        38 of 39 items passed (-0.20333 ns, as before)
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 401 of 23927 compare points rest on 20000
            random cycles (g_lane[0].u_lane.accumulator[0][18], ...)
    figures: power_mw=43.181 ir_drop_pct=0.0514

The power comes from the testbench's workload on the final netlist, and the
drop is fed from the slice's TopMetal1 straps, as the top feeds them.

2  Subsystem, run top 15
========================

The timing checks (``--only slack,electrical,clocks,sdc,constrained,
exceptions``) gave the lines below.

::

    FAIL  slack   setup/func/slow_1p08V_125C -0.22471 ns (at least 0),
                  u_state_write.st_data[63]$_DFFE_PP0P_/Q to u_slice3/st_data[63];
                  3 of 8403 endpoints miss
    FAIL  clocks  slew/func/typ_1p20V_25C 160.41 ps (at most 150),
                  u_ring.g_entry[1].data[238]$_DFF_PP0_/CLK; 1 of 3369 pins over
    PASS  electrical, sdc, constrained, exceptions

The layout and logic checks gave the lines below.

::

    PASS  size, placement, grid, macros, routing
    FAIL  structure  fail latch: 24 latches not listed under [[allow]]
    FAIL  crossings  fail unlisted/func: 234 crossings with no [[crossing]] entry
    FAIL  antenna    fail nets: 13 nets break an antenna rule: net2474 on Metal3
                     at u_slice1/st_data[12] (ratio 414.01, at most 200.00), ...
    FAIL  equiv      fail macros: 4 of 2532 macro inputs differ from the
                     synthesised netlist: u_slice0/scan_in[0] to [3]
    FAIL  rtl        the same four inputs

The latches are the scan lockup latches, and the crossings were not yet
listed in the configuration. Both now are. The antenna faults sit on wires
that end at slice inputs, whose abstract carries no antenna figures, so the
top needs a diode beside each such input (the closing notes of the sign-off
command describe it). The four scan inputs of ``u_slice0`` are driven by the
end of the top's own chains in the layout and by the ``scan_in`` ports in the
RTL. With ``scan_en`` low the slice ignores them, which the slice's own
equivalence proof shows, but the configuration does not yet say so.

3  Not run
==========

DRC, gate-level simulation, power and IR drop of the subsystem.

.. ----------------------------------------------------------------------------
.. final_signoff.rst  Whole sign-off runs of run AM and top 25
.. ----------------------------------------------------------------------------

#########################################
Whole sign-off runs of run AM and top 25
#########################################

The sign-off command was run whole, with ``--record``, on the slice's run
AM and then on the subsystem's run top 25, both built at commit 03979a5.
A clean checkout of that commit rebuilt both final DEFs exactly through
``make ci`` (29 minutes, empty home folder).

1  Slice, run AM
================

``signoff run signoff/corr_slice.toml --record -j 6`` took 49 minutes and
ended as follows.

::

    PASS  equiv        6 of 6 items passed, 462 s
    PASS  bench        15 of 15 items passed, 545 s
    PASS  electrical   19 of 19 items passed, 922 s
    PASS  slack        39 of 39 items passed, 928 s
    PASS  lvs          11 of 11 items passed, 1033 s
    PASS  clocks       10 of 10 items passed, 1211 s
    PASS  power        3 of 3 items passed, 2061 s
    PASS  ir           2 of 2 items passed, 2224 s
    PASS  gatesim      24 of 24 items passed, 2264 s
    PASS  rtl          7 of 7 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 2458 s
    PASS  drc          3 of 3 items passed, 2962 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corr_slice: 28 passed; not applicable: frozen, rebuilt,
          levels, goals, faults, record

The main figures of the run are given below.

==========================  ==================================
figure                      value
==========================  ==================================
setup slack                 +0.079 ns
hold slack                  +0.016 ns
clock latency (mean, slow)  1.490 ns
clock skew                  0.784 ns
port skew (slow)            0.084 ns
clock slew (typical)        106 ps
power (test=workload, typ)  43.1 mW, of which 12.4 mW clock
static IR drop              VDD 0.049%, VSS 0.073%
DRC                         0 violations of 862 rules
coverage                    100% of lines, 99.1% of branches
mutants                     30 of 30 and 20 of 20
cell area                   913,667 um2
==========================  ==================================

2  Subsystem, top 25
====================

``signoff run signoff/corr_top.toml --record -j 6`` took 56 minutes, after
the slice's run, and ended as follows.

::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  electrical   19 of 19 items passed, 378 s
    PASS  slack        45 of 45 items passed, 379 s
    PASS  bench        17 of 17 items passed, 617 s
    PASS  clocks       22 of 22 items passed, 646 s
    PASS  power        5 of 5 items passed, 655 s
    PASS  ir           2 of 2 items passed, 832 s
    PASS  gatesim      24 of 24 items passed, 1050 s
    PASS  lvs          11 of 11 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 2333 s
    PASS  drc          3 of 3 items passed, 3038 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt,
          faults, record

The main figures of the run are given below. The power includes the four
slices by their own figure and the ring memories.

==========================  ==================================
figure                      value
==========================  ==================================
setup slack                 +0.109 ns (``u_result.axis_tdata[49]``)
hold slack                  +0.011 ns (ring memory ``A_DIN[37]``)
clock latency (mean, slow)  3.319 ns
clock skew (top registers)  0.507 ns
port skew (slow)            0.075 ns
clock slew (typical)        59 ps
power (test=workload, typ)  196 mW, of which 176 mW in macros
static IR drop              VDD 0.058%, VSS 0.064%
DRC                         0 violations of 862 rules
coverage                    98.7% of lines, 97.9% of branches
mutants                     30 of 30 and 19 of 20
cell area                   318,770 um2
==========================  ==================================

3  Own checks on the same layouts
=================================

The project's own checks were run on the same two layouts. Their results
are listed below.

======================  ==========================================================
check                   result
======================  ==========================================================
flat timing             all scenes pass, worst setup +0.099 ns, hold +0.009 ns
clock tree              insertion 3.643 ns passes, skew 0.825 ns at slow fails
                        against 0.7 ns, 0.329 ns at fast passes
port budgets            two result outputs outside the slice budgets (record
                        "Slice port budgets", section 4)
IR sum                  0.137% against 3%
strict antenna          no marker on either GDS (23.5 and 39.6 minutes)
scan shift              every chain of both levels
four-state simulation   passes
floorplan and flow      pass, the flow gate with its listed SDC warning
======================  ==========================================================

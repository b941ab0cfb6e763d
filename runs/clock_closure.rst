.. ----------------------------------------------------------------------------
.. clock_closure.rst  Skew across the slices and the top's clock relation
.. ----------------------------------------------------------------------------

####################################################
Skew across the slices and the top's clock relation
####################################################

Run AM and top 25 left two clock faults. The skew over the registers of all
four slices was 0.806 ns at slow against the specification's 0.7 ns, and
the top's own registers were clocked about 0.7 ns after the slices' at slow,
which every slice port budget had to carry. This record covers the slice
runs AN to AQ and the subsystem runs top 26 to top 31 that closed both.

1  Skew inside the slice
========================

1.1  Cause
----------

The 22 registers that run AM put on a buffer of their own all lie in the
memory channels: ``acc_e_read``, ``acc_e_wdata`` and ``acc_e_addr`` above
``acc_e``, ``nco_read`` and ``nco_wdata`` above ``nco``, and ``acc_p_read``
and ``acc_p_wdata`` above ``acc_p``. The tree builder placed the leaves of
these registers outside their channel, beyond the next memory up. A probe
of the tree stage of run AN printed, for example::

    leaf clknet_leaf_612_clk group nco_cells driver (24,348) sinks centre (16,130) 226 um
    leaf clknet_leaf_1118_clk group acc_p_cells driver (1115,529) sinks centre (1144,320) 238 um

The nco channel lies between y = 126 and 189 um, and the leaf sits above the
code memory. The same probe with the channel regions made soft during the
tree gave the same 118 leaves at the same places, so the fences are not the
cause. The stage then joins every tree cell whose loads lie in one strip to
that strip, and legalisation pulled these leaves into the channel at its end
nearest the corridor, up to 330 um from their registers. Their wires ran
along the channel, with 216 ps of slew at the registers in run AH. Run AM's
ECO gave the registers beyond 250 um a buffer beside them, fed from the
leaf, which fixed the slew and clocked them about 0.2 ns late.

1.2  Runs
---------

Each run below starts from the placement of run AM. The table gives the
flow's figures after the ECO stage.

======  ================================================  ========  ======  ==========  ===================
run     change                                            setup     hold    cell area   far registers
======  ================================================  ========  ======  ==========  ===================
AM      leaves as built, far registers on a buffer fed    +0.016    +0.016  913,667     22, 0.2 ns late
        from their leaf
AN      leaf clusters of at most 60 um                    -0.057    +0.067  925,758     27
AO      AN, each strip leaf moved to the middle of its    -0.327    -0.041  926,188     none
        registers after the tree
AP      AO, wires over 600 um buffered at the tree        -0.001    +0.067  930,802     none
        stage
AQ      AM's tree, the far registers' buffer fed from     +0.016    +0.052  913,681     22, one level deep
        the leaf's own input
======  ================================================  ========  ======  ==========  ===================

Bounding the clusters (run AN) did not move the leaves, since the builder
still placed them beyond the memory. Moving the leaves among their
registers (run AO) removed every far register, but the tree stage's repair
left a lane register driving 1,078 um of wire straight into lane 2's
accumulate loop, which the ECO brought only to -0.327 ns. Run AP buffered
that wire, and met setup in the flow within 1 ps, but the moved leaves left
their parents driving wires of up to 0.24 pF around the memory, with 0.75 ns
of slew. Eight channel registers were then clocked at 2.43 ns against a
mean of 1.58 ns, and the spread inside the slice grew to 1.0 ns. Run AQ
keeps the tree of run AM and feeds each far buffer from the leaf's own
input, so that the far registers see one tree level like their neighbours.
The parent drives the long wire to the far buffer, whose input slew no
register sees.

Run AQ at sign-off, timing group only::

    PASS  clocks       10 of 10 items passed, 478 s
    figures: period_ns=6.45 setup_slack_ns=0.078792 hold_slack_ns=0.051103 timed_endpoints=31504

Its registers are clocked 1.475 to 2.108 ns below the slice's clock pin at
slow, where the latest register of run AM was clocked at 2.305 ns. The ECO change that repairs load
limits after chain links are put back (section 2.2) left the slice's ECO
database byte for byte as in run AQ.

2  Clock relation between the top and the slices
================================================

2.1  Relation
-------------

The slice's views now include the mean clock latency of its registers below
its clock pin, at slow and fast, each written in a session of its own
(``flow/clock_latency.tcl``, 1.571 ns and 0.653 ns for run AQ). In the top,
after the tree is built and again on the routed wires, buffers are put in
front of each slice's clock pin until that pin reaches the mean of the top's
own registers, less the slice's latency and an offset, and no pin is more
than the tolerance before the latest (``flow/block_clocks.tcl``). One buffer
adds about 0.13 ns, which bounds how closely the four pins agree.

2.2  Runs
---------

Top 26 clocked the slices at the top's mean (no offset). Every own check
passed but the port budgets, with three groups outside::

    FAIL budget/fast/u_slice3/blk_in: blk_data[249] at -0.015 ns, outside [0.0, 2.58] ns
    u_slice1  blk   in       3.132    0.872  blk_data[214]        1.317   -0.045  blk_data[115]       0.0   2.58  FAIL
    u_slice1  scan  out      3.132    4.867  scan_out[0]          1.317    0.473  scan_out[3]       -0.20   4.70  FAIL

The slices were clocked a little after the top at fast, which brought the
block bus's hold figure below 0, and the late slices took time from the
scan outputs' path through the lockup latches. The input budgets had 0.5 ns
or more in hand, so top 27 clocks the slices 0.30 ns before the top's mean
at slow. Every port budget was then met on the top's own extraction.
Sign-off's timing group on top 27 failed one electrical item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_slice1/scan_out[1] 479 fF (at most 300)

Putting the scan chain links back on their launching cells in the ECO had
removed the repair cells on that link, and no repair followed, so
``u_slice1`` drove 2,378 um of wire to its lockup latch. Top 28 repairs the
limits once more after the chain links are put back, as the route stage
already did, and the link is now 244 um, to a ``sg13g2_buf_2``. Sign-off's
timing group then passes (hold +0.015 ns). Read with sign-off's extraction
of both levels through the hand-off views, top 28 failed two own checks::

    FAIL skew/slow: 0.707 ns over the four slices (limit 0.70 ns)
    FAIL budget/slow/u_slice1/scan_out: scan_out[1] at 4.757 ns, outside [-0.20, 4.70] ns
    FAIL budget/fast/u_slice2/res_out: res_data[143] at -0.121 ns, outside [-0.10, 4.50] ns

Each balancing buffer adds about 0.13 ns, so the four slice clock pins lay
up to 0.09 ns apart, with ``u_slice2`` the earliest. Top 29 added a
``sg13g2_buf_1`` to a pin that lay further below the latest, which also
added about 0.13 ns, so none was kept and top 29 equals top 28. Top 30
makes the buffers in front of such a pin weaker instead, one at a time from
the pin back, first ``sg13g2_buf_2`` and then ``sg13g2_buf_1``, as long as
the pin stays within 0.02 ns of the latest. On sign-off's extraction the
skew is 0.656 ns, ``u_slice2``'s result outputs are inside their budget, and
one figure remains outside::

    FAIL budget/slow/u_slice1/scan_out: scan_out[0] at 4.825 ns, outside [-0.20, 4.70] ns

That path runs from ``u_slice1``'s scan output through one
``sg13g2_buf_2`` and 2,120 um of wire to the lockup latch beside
``u_slice2``'s scan inputs, which opens on the falling edge, and on through
the open latch into ``u_slice2``. The latch borrowed the time, so the top's
setup repair saw positive slack and left the link alone. Clocking
``u_slice1`` earlier alone would have taken the skew past 0.7 ns. Top 31
keeps top 30 up to the fill stage and lets the ECO's setup repair time the
lockup latches without borrowing, giving them back the half period after
it. The repair then found 21 ends below its margin, and upsized 16 cells,
the buffer on that link among them (now ``sg13g2_buf_4``). On sign-off's
extraction every port budget is met, ``u_slice1``'s scan output at
4.582 ns against 4.70, and sign-off's timing group gives setup +0.102 ns,
where the borrowing latches had left it at 0, and hold +0.038 ns::

    port budgets: all passed
    figures: period_ns=6.45 setup_slack_ns=0.10163 hold_slack_ns=0.037629 timed_endpoints=27284

3  Figures before and after
===========================

The table below gives the figures of the flat clock check (``make
check-clock-tree``), before on run AM with top 25 and after on run AQ with
top 31, both read with sign-off's extraction of both levels. Each
register's figure is the mean of its early and late arrival from the corner
pin. The spread inside one slice is that of ``u_slice0``, and the other
slices lie within 1 ps of it.

================================  ============  ============  ============  ============
figure                            before, slow  after, slow   before, fast  after, fast
================================  ============  ============  ============  ============
spread inside one slice           0.785         0.591         0.297         0.256
skew over the four slices         0.806         0.656         0.348         0.321
slices' earliest registers apart  0.022         0.065         0.051         0.065
insertion, latest register        3.660         3.605         1.510         1.554
top's registers, least to most    2.817-3.485   2.626-3.268   1.212-1.438   1.122-1.389
================================  ============  ============  ============  ============

In top 31 the mean of the top's registers is 3.120 ns at slow and 1.327 ns
at fast (flat timing check), and the four slices' means lie at 2.866 to
2.931 ns and 1.223 to 1.288 ns, so the slices are clocked 0.19 to 0.25 ns
before the top at slow and 0.04 to 0.10 ns before it at fast. The flow
balances on its own extraction, whose clock nets read heavier than
sign-off's, so the 0.30 ns of the setting appears a little smaller here.

4  Not run or left open
=======================

Runs AN to AQ and top 26 to top 31 were judged by the flow, the own checks
and sign-off's timing group. The whole sign-off of run AQ and top 31, built
again from a clean checkout, is in the record "Sign-off and hand-off of
release 1.0". The setup
slack of the top at sign-off was 0 in top 27 to top 30, because the lockup
latches after the slices' scan outputs borrowed time.

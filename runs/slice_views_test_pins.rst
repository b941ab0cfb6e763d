.. ----------------------------------------------------------------------------
.. slice_views_test_pins.rst  Test pins in the slice's timing views
.. ----------------------------------------------------------------------------

#######################################
Test pins in the slice's timing views
#######################################

The slice's timing views of run AM held checks on the test pins that the
subsystem cannot time. This record covers the cause, the views written
again without those checks, and their effect on top 25.

1  Cause
========

The views of run AM were written with ``scan_en`` and ``scan_mode`` free,
that is, held by no case analysis, because every stage reads the slice's
functional constraints with the scan pins free. Each view therefore held
setup and hold checks from both pins to ``clk``. The subsystem holds both
pins constant in each mode, so the layout tool's timer disabled those
checks when it read the top's constraints over the views, and warned that
the constant could not be followed into the model. The flow gate reported
the warning under ``flow_top_sdc``, which stood in ``signoff/pending``.

2  Arcs that depend on the test pins
====================================

Views of run AM were written three times, with the test pins free, held
low and held high, each corner in a session of its own, and compared point
by point. The table below gives each kind of group as the free view less
the held view, at slow, typical and fast.

========================================  ======  ===========================  ===========================
groups                                    count   free less held low           free less held high
========================================  ======  ===========================  ===========================
``scan_en`` and ``scan_mode`` checks      4       only in the free view        only in the free view
``rst_n`` setup                           1       +4.991, +3.056, +1.935 ns    +0.019, +0.018, +0.012 ns
clock to the 168 outputs                  336     within 0.43, 0.71, 0.06 ps   within 0.43, 0.78, 0.05 ps
every other input check                   694     equal                        equal
``clk`` pulse width, period and latency   4       within 0.05 ps               within 0.05 ps
========================================  ======  ===========================  ===========================

``scan_mode`` bypasses the reset synchronizer, so in the free view the
``rst_n`` check reaches every flop, as in shift mode. Held low, the check
ends at the synchronizer and asks 4.991 ns less at slow. The scan flops'
input checks carry no condition, so ``scan_in`` is checked in every view
and the other input checks agree exactly. At slow and fast the free view
takes the later of the two output arcs for late timing and the earlier for
early timing. At typical a held view is up to 0.71 ps later, on load
breakpoints that differ between the views.

3  Fix
======

Sign-off reads one Liberty view per corner for both modes, so one view
must serve both. The views are still written with the test pins free, and
the checks that start at ``scan_en`` and ``scan_mode`` are cut by a false
path in ``flow/timing_view.tcl``. Both pins are constant in each mode, so
no mode times these checks. Views held low would have timed ``rst_n`` in
shift mode without the bypass, 4.99 ns short at slow.

4  Results
==========

The views of run AM were written again with the change and read with the
constraints of both modes on the final database of top 25. The table below
compares them with the views before the change.

=============================================  ===========================  ===========================
figure                                         before                       after
=============================================  ===========================  ===========================
groups in each view                            1,039                        1,035
timer warnings, func and shift constraints     1 each                       none
checks at the slice pins in each scene         2,780 into, 478 from         equal, slack for slack
sign-off setup and hold slack                  +0.109, +0.011 ns            +0.109, +0.011 ns
worst setup with the scan pins free, slow      -4.056 ns, ``u_slice3``      -1.785 ns, the top's
                                               ``scan_mode``                reset bypass
=============================================  ===========================  ===========================

The checks at the slice pins were compared in func and shift mode at slow
and fast. The sign-off figures before are those of the whole run on top 25,
and after are those of its timing and electrical checks on the new views.
With the scan pins free, paths of both modes are timed together, which no
mode does. The last row therefore shows only that the worst such path moved
from the slice's test pins to the top's own reset bypass, which only shift
mode uses.

The flow gate on the new views then reported::

    FAIL flow_top_sdc: passes (corr_top.func.sdc read without warnings), so its row in signoff/pending must go

The row was removed from ``signoff/pending``.

5  Not run
==========

The whole sign-off was not run on these views of run AM. The views no
longer state setup and hold for ``scan_en`` and ``scan_mode``, which a
capture mode would need. The subsystem was then rebuilt on the views of
run AQ, written with the change (top 26 to top 30), and the flow gate
passes on them.

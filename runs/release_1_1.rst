.. ----------------------------------------------------------------------------
.. release_1_1.rst  Sign-off and hand-off of release 1.1
.. ----------------------------------------------------------------------------

#######################################
Sign-off and hand-off of release 1.1
#######################################

Release 1.1 is the area derivative of release 1.0, with the slice's FIFO
entries and prefetch buffers in latch rows, the lane pipeline at its narrow
points and the spine lowered to 510.30 um, on the clock trees of the record
"Clock trees of strong buffers". Commit da06682 was cloned into a folder of
its own, with an empty build folder, and ``make signoff`` was run there. The
target rebuilt both levels to GDS in 7 minutes, ran the sign-off command on
each with ``--record``, wrote the hand-off views and ran every own check.
The whole target took 104 minutes and ended with exit status 2, because
the hand-off failed (section 2). The sign-off command was then run with
``--release`` at each level on the same build, each with a folder of its
own. The layouts are slice run AT and subsystem run top 34, whose
final DEFs have the digests that ``runs/layouts.tsv`` records for them.

1  Sign-off
===========

The table below gives the verdict of each run and its main figures.

===========  ====================  ====================  ==========  ==========  ===========
level        run                   verdict               setup ns    hold ns     time
===========  ====================  ====================  ==========  ==========  ===========
corr_slice   whole, ``--record``   SIGNOFF PASS, 29      0.0000      +0.0417     32 min
                                   passed
corr_top     whole, ``--record``   SIGNOFF PASS, 30      +0.1562     +0.0405     24 min
                                   passed
corr_slice   ``--release``         SIGNOFF PASS, 30      0.0000      +0.0417     26 min
                                   passed
corr_top     ``--release``         SIGNOFF PASS, 31      +0.1562     +0.0405     16 min
                                   passed
===========  ====================  ====================  ==========  ==========  ===========

The whole runs ended as below::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``--release`` runs named no release bar that failed. At a release of
over 10,000 cells the DRC leaves out the kit's extra rules, which the whole
runs had checked::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

The slice's setup figure is 0 because the writes into its latch rows borrow
time from the latches' open phase, which the timer reports as zero slack
(Correlator engine specification, section 17). Its worst setup slack at an
edge-triggered endpoint is not a figure of the run.

The slack of each level in each mode and corner, at the clock period of
6.45 ns (``shift`` at 40 ns), is given below (ns).

=========  ========  ===============  ==============  ===============  ==============
mode       corner    slice setup      slice hold      top setup        top hold
=========  ========  ===============  ==============  ===============  ==============
``func``   slow      0.000            +0.119          +0.156           +0.192
``func``   typical   0.000            +0.075          +1.289           +0.099
``func``   fast      0.000            +0.042          +1.864           +0.041
``shift``  slow      0.000            +0.295          +14.842          +0.192
``shift``  typical   0.000            +0.163          +16.935          +0.099
``shift``  fast      0.000            +0.081          +18.140          +0.041
=========  ========  ===============  ==============  ===============  ==============

The other figures of the whole runs are given below, beside those of
release 1.0 (record "Sign-off and hand-off of release 1.0").

=================================  ==============  ==============  ==============  ==============
figure                             slice 1.0       slice 1.1       top 1.0         top 1.1
=================================  ==============  ==============  ==============  ==============
outline, um                        1,525.92 x      1,525.92 x      3,181.92 x      3,181.92 x
                                   1,186.92        1,058.40        3,012.66        2,664.90
area, mm2                          1.811           1.615           9.586           8.480
cells from synthesis               43,979          44,232          7,609           7,619
flip-flops from synthesis          7,515           4,445           4,003           4,003
latches from synthesis             0               2,528           --              --
placed cells of the level          52,264          52,278          16,105          17,992
standard-cell area, um2            913,681         802,311         360,953         390,878
power from the workload, mW        43.06           39.13           202.11          189.93
clock slew at typical, ps          96              94              58              39
static IR drop, worst rail         0.074%          0.050%          0.087%          0.086%
coverage, lines and branches       100% / 99.06%   100% / 98.96%   98.69% /        98.67% /
                                                                   97.89%          97.78%
mutants, all and control           100% / 100%     93.3% / 85.0%   96.7% / 95.0%   96.7% / 95.0%
real-time channels                 848             848             848             848
DRC and router violations          0               0               0               0
=================================  ==============  ==============  ==============  ==============

The subsystem's flip-flops include its 12 lockup latches, as in release
1.0. Its power is that of all levels, and falls with the slices' flip-flops.
The slice's mutants below 100% are the survivors that ``signoff/pending``
lists (row ``slice_mutants``), above the limits of 26 of 30 and 14 of 20.

2  Hand-off and own checks
==========================

The table below gives the project's own checks of the same ``make signoff``.

===========================================  ====================================================
check                                        result
===========================================  ====================================================
make handoff                                 fail: one model arc of 363 at slow beyond the 10 ps
                                             tolerance (below); constraints, views, port budgets
                                             and the slack of the hand-off timing check pass
flat clock tree                              pass: insertion 3.178 ns slow, 1.417 ns fast; skew
                                             over the four slices 0.446 ns slow, 0.229 ns fast
flat timing, both modes and corners          pass: setup 0.000 ns (latch rows), hold +0.040 ns
port budgets of every instance               pass, least margin 6 ps (``u_slice1``'s
                                             ``scan_out[1]``, late at slow)
IR sum                                       pass, 0.136%
four-state run                               pass
floorplan and flow gates, both levels        pass
scan shift of the final netlists             pass, 4 chains at each level
strict antenna deck                          pass, no marker at either level
fault cases of the own checks                18 caught (own checks 9, port budgets 2,
                                             antenna 4, scan shift 2, model check 1)
fault cases of the hand-off                  not run: they need the manifest, which
                                             make handoff writes only once its checks pass
testbench on the bad result port             5 faults caught
===========================================  ====================================================

The hand-off model check failed on one arc::

    FAIL arcs/slow: apb_penable hold against apb_pclk is -1.6657 ns on the model and -1.6433 ns flat (-0.0224)
    arcs/slow: 363 arcs compared, 1 beyond 0.01 ns, 5 cut by false paths, 0 missing, worst -0.0224 ns (apb_penable hold against apb_pclk)
    arcs/fast: 363 arcs compared, 0 beyond 0.01 ns, 5 cut by false paths, 0 missing, worst -0.0023 ns (apb_pwdata[22] hold against apb_pclk)

The model asks for 22.4 ps more hold than the flat netlist, so it errs on
the safe side, but it is outside the check's tolerance and the item stays
open (``signoff/pending``, row ``handoff_model``). ``make handoff`` writes
the manifest only once every check has passed, so the hand-off folder of
this build holds every view and resolved constraint but no manifest, and
the hand-off's fault cases, which compare with the manifest, did not run.
The router's timer,
which writes the model, times the handed-over netlist with the same
parasitics at -1.6657 ns, the model's own figure, so the table of the model
is not at fault. Its worst path runs to ``u_apb_bridge.held_wdata[13]``,
where it times the a22oi_1 in front of the register at 0.097 ns and
OpenSTA at 0.130 ns, while every cell before it agrees within 0.1 ps. The
cause of that difference was not found. A model written by OpenSTA from the same files
was tried and read up to 0.43 ns away from flat timing (``scan_mode`` setup
against ``clk``), so it was not taken. The arcs at slow table points
(0.0966 and 0.174 ns of slew) show the same 22 ps, so the harness's slew of
0.15 ns between them is not the cause either.

3  Not run or not checked
=========================

* ``make ci`` from a clean clone of commit da06682, with an empty home
  folder, failed after 36 minutes at ``eq-slice``: the proof of the slice's
  ECO netlist against the RTL gave no answer within its budget of 600 s
  (13,145 compare points undecided, the hard ones in the lanes' phase
  adders). Run AS's netlist had been proved in 390 s. With a budget of
  1,800 s (commit 0df52bb) the proof ends EQUIVALENT after 1,108 s on the
  working build, whose final DEFs are the release's. The steps of
  ``make ci`` after ``eq-slice`` did not run in that clone. ``make ci`` from
  a clean clone of commit 0df52bb, with an empty home folder, passed in 44
  minutes, equivalence proofs and their fault case included.
* Sign-off's DRC did not check metal density, and checked the SRAMs (and at
  the subsystem the slices) as black boxes, as in release 1.0.

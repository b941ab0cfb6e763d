.. ----------------------------------------------------------------------------
.. release_1_0.rst  Sign-off and hand-off of release 1.0
.. ----------------------------------------------------------------------------

#######################################
Sign-off and hand-off of release 1.0
#######################################

Release 1.0 is commit 814017d. Commit 713b707 was checked out clean into a
folder of its own, with an empty build folder, and ``make signoff`` was run
there. Commit 814017d differs from it only in one test input of the port
budget fault check (section 2). The
target rebuilt both levels to GDS, ran the sign-off command on each with
``--record``, wrote the hand-off views (``make handoff``) and ran every own
check. The sign-off command was then run with ``--release`` at each level on
the same build. The layouts are slice run AQ and subsystem run top 31, and
their final DEFs are byte for byte those of the working build. The build
of both levels took 8 minutes and the whole ``make signoff`` 163 minutes.

1  Sign-off
===========

The table below gives the verdict of each whole run and its main figures.

===========  ====================  ====================  ==========  ==========  ===========
level        run                   verdict               setup ns    hold ns     time
===========  ====================  ====================  ==========  ==========  ===========
corr_slice   whole, ``--record``   SIGNOFF PASS, 29      +0.0788     +0.0511     44 min
                                   passed
corr_top     whole, ``--record``   SIGNOFF PASS, 30      +0.1016     +0.0376     46 min
                                   passed
corr_slice   ``--release``         SIGNOFF PASS, 30      +0.0788     +0.0511     28 min
                                   passed
corr_top     ``--release``         SIGNOFF PASS, 31      +0.1016     +0.0376     23 min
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

The slack of each level in each mode and corner, at the clock period of
6.45 ns (``shift`` at 40 ns), is given below (ns).

=========  ========  ===============  ==============  ===============  ==============
mode       corner    slice setup      slice hold      top setup        top hold
=========  ========  ===============  ==============  ===============  ==============
``func``   slow      +0.079           +0.125          +0.102           +0.208
``func``   typical   +0.451           +0.113          +1.235           +0.102
``func``   fast      +0.665           +0.051          +1.827           +0.041
``shift``  slow      +14.845          +0.125          +16.058          +0.208
``shift``  typical   +15.232          +0.113          +17.601          +0.102
``shift``  fast      +15.437          +0.051          +18.507          +0.038
=========  ========  ===============  ==============  ===============  ==============

The flat slack through every slice port of every instance is given in the
record "Slice port budgets", section 5.5, and the clock figures in the
record "Skew across the slices and the top's clock relation", section 3.

The other figures of the whole runs are given below.

=================================  ==============  ==============
figure                             corr_slice      corr_top
=================================  ==============  ==============
setup, slow, ``func``              +0.0788 ns      +0.1016 ns
hold, fast, ``func``               +0.0511 ns      +0.0411 ns
hold, fast, ``shift``              +0.0511 ns      +0.0376 ns
clock slew at typical              96 ps           58 ps
DRC violations                     0               0
router violations                  0               0
static IR drop, worst rail         0.074%          0.087%
power from the workload            43.06 mW        202.11 mW
coverage, lines and branches       100% / 99.06%   98.69% / 97.89%
mutants, all and control           100% / 100%     96.7% / 95.0%
real-time channels                 848             848
logic cells of the level           42,433          7,220
logic cells of all levels          42,433          176,952
placed cells of the level          52,264          16,105
outline                            1,525.92 x      3,181.92 x
                                   1,186.92 um     3,012.66 um
=================================  ==============  ==============

The subsystem's count of all levels is its own 7,220 cells and four slices
of 42,433.

Two mutants of the subsystem survive. ``u_result_port2.port_drop is never
reset`` cannot be seen at the ports, because the register loads the slice's
reset value of 0 at the first clock edge in reset, and the drop counters
leave reset later. ``corr_slice_memory.sv:401`` stuck at 1 survived in the
earlier runs as well, and is listed in the README as unobservable.

2  Own checks
=============

The table below gives the project's own checks as ``make signoff`` ran them
on the same build.

=========================  =====================================================  ========
check                      result                                                 verdict
=========================  =====================================================  ========
hand-off views             files equal to those that sign-off read and that the   pass
                           subsystem was built on
hand-off slack             0.000 ps from sign-off at both corners of ``func``     pass
floorplan, slice           utilization 62.9%, keep-outs, pins, memories, four     pass
                           chains of 1,878 to 1,879 flops, layers
floorplan, subsystem       channels 29.76 um, pins, slices and ring oriented,     pass
                           four chains of 997 to 998 flops and 24 lockup
                           latches, layers
flow gates                 both levels, the top's constraints read without a      pass
                           warning
scan shift                 every chain shifted through at both levels, 8,509      pass
                           and 8,514 cycles at the subsystem
clock tree                 insertion 3.605 / 1.554 ns, skew 0.656 / 0.321 ns      pass
                           (slow / fast)
flat timing                every mode and corner, worst setup +0.102 ns, hold     pass
                           +0.038 ns
port budgets               every port of every instance inside, least margin      pass
                           24 ps
IR sum                     0.161% against 3%                                      pass
four-state simulation      no control output unknown after reset                  pass
strict antenna deck        no gate marker on either level's GDS                   pass
own faults                 nine bad inputs, each caught                           pass
port budget faults         two bad inputs; the tight case missed, then caught     fail,
                           at 814017d                                             then
                                                                                  pass
antenna faults             every bad case caught, the clean one passed            pass
hand-off faults            four bad inputs, each caught                           pass
corrupted packets          five cases, each caught                                pass
=========================  =====================================================  ========

Every own check but one passed, so ``make signoff`` exited with status 2::

    MISSED bad_budget_tight: no new FAIL budget/slow/u_slice3/blk_in (exit 1)
    signoff: check-port-budget-faults failed

The case cut the block bus budget to 1.5 ns and expected ``u_slice3`` to
fail it. On the release layouts it failed in ``u_slice2`` (1.959 ns) and no
longer in ``u_slice3`` (1.261 ns), because the clock relation moved every
instance's figures. Commit 814017d cuts the budget to 1.0 ns, which fails in
every instance, and the check was run again at that commit on the same
build::

    caught bad_budget_tight: FAIL budget/slow/u_slice3/blk_in: blk_data[183] at 1.261 ns, outside [0.0, 1.0] ns
    caught bad_budget_missing: FAIL budget/u_slice0/res_out: no output budget applies

The strict antenna deck ran 15.8 minutes on the slice and 41.9 minutes on
the subsystem.

3  Hand-off
===========

``make handoff`` wrote 25 views and the manifest into ``build/handoff/``.
Both of its checks passed: the slice's GDS, abstract and Liberty are the
files that the subsystem's sign-off read and that it was built on, and the
subsystem timed on the handed-over views gives sign-off's slack, 0.000 ps
apart at both corners::

    handoff views: all passed
    handoff slack: all passed

The manifest names the subsystem's run as top 30, because it takes the
last row of the run table, which at commit 713b707 ended at top 30. The
views are those of top 31, and the manifest's sign-off column ties them to
the run by the checksum of the final DEF.

4  Not run or left open
=======================

The subsystem meets every target that the specification sets, and
``signoff/pending`` is empty. The points below were not checked, or stand
as weaknesses.

* The customer's estimate of about 6.2 mm2 for the subsystem is not
  reached. The outline is 9.59 mm2, the goal locked at RTL freeze
  (specification, sections 9 and 16).
* ``make signoff`` was not run again in full at 814017d. Its only change is
  the fault case above, which no stage of the flow reads.
* Sign-off's DRC did not check metal density, and checked the SRAMs (and at
  the subsystem the slices) as black boxes. The ``--release`` runs left out
  the kit's extra DRC rules, which the whole runs checked.
* The scan shift check simulates the placed netlists. The chains of the
  final databases were traced through their DEFs and not shifted.
* The least port budget margin is 24 ps, on ``u_slice2``'s result outputs
  taken back early at fast.
* The hand-off constraints source the sign-off command's own SDC procedures
  by their installed path, the subsystem's timing views are extracted by
  the layout tool, whose clock nets read heavier than sign-off's, and the
  manifest names top 30 as the subsystem's run (section 3).
* Two mutants of the subsystem survive (section 1). The bench's runs take
  46 s in all, over the 40 s that the sign-off command notes.

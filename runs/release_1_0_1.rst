.. ----------------------------------------------------------------------------
.. release_1_0_1.rst  Release 1.0.1: hand-off repairs
.. ----------------------------------------------------------------------------

################################
Release 1.0.1: hand-off repairs
################################

Release 1.0.1 repairs the hand-off of release 1.0. Its layouts are those of
release 1.0 (slice run AQ, subsystem run top 31), and so are its sign-off
figures. The RTL, constraints and layout scripts are unchanged. The changes
are in the hand-off views, their checks and the scan shift check:

* The constraints of each level, mode and corner are plain SDC, with every
  port budget's reference resolved to a register pin, and no longer source
  the sign-off command's procedures.
* The hand-off timing check times the subsystem in OpenSTA from a fresh copy
  of the hand-off folder and the kit's Liberty alone.
* The subsystem's Liberty views are written from sign-off's parasitics, the
  exceptions that they cannot carry are listed, and every port arc is
  compared with flat timing.
* The manifest names the run from the digest of the final DEF that the views
  came from.
* The scan shift check shifts every chain of the final netlists of both
  levels.
* The two mutants of the subsystem that survive are put to a sequential
  equivalence proof (section 4).

1  Build and sign-off
=====================

Commit 21cf975 was rebuilt on a new machine with an empty build folder
(``make slice-gds slice-views top-gds``, 6 minutes). Both final DEFs were
recorded in ``runs/layouts.tsv`` as those of AQ and top 31, and the whole
sign-off runs below confirm them: every figure that release 1.0 recorded in
``runs/signoff.csv`` was met again (the ``record`` check, 18 of 18 items at
each level).

===========  ====================  ==========  ==========  ============  ========
level        verdict               setup ns    hold ns     power mW      time
===========  ====================  ==========  ==========  ============  ========
corr_slice   SIGNOFF PASS, 30      +0.0788     +0.0511     43.06         41 min
             passed
corr_top     SIGNOFF PASS, 31      +0.1016     +0.0376     202.11        40 min
             passed
===========  ====================  ==========  ==========  ============  ========

A first run of the subsystem, started before the slice's, failed: its
``lvs`` and ``levels`` checks found no passing run of the slice, its power
counted the top alone (29.89 mW), and its DRC was stopped when the machine
ran out of memory with other jobs beside it::

    error inside/corr_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    error run: klayout exited with -9: no output

Run again after the slice, alone, it passed::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

2  Hand-off
===========

``make handoff`` wrote 34 files and passed every check in 264 s. The table
below gives the subsystem's worst slack as the hand-off timing check read it
from a copy of the folder, against the sign-off run (ns).

=========  ========  ===============  ===============  ==========
mode       corner    hand-off setup   hand-off hold    difference
=========  ========  ===============  ===============  ==========
``func``   slow      +0.101633        +0.208465        0
``func``   fast      +1.826904        +0.041125        0
``shift``  slow      +16.057787       +0.208465        0.001 ps
``shift``  fast      +18.506692       +0.037629        0.001 ps
=========  ========  ===============  ===============  ==========

Every one of the 350 port delays in each of the subsystem's six resolved
constraint files equals the one that sign-off timed. The model check
compared 363 arcs at each corner and found the worst difference from flat
timing at 9.2 ps (slow) and 7.6 ps (fast), both on the setup of
``fe_data[0]``, within the 10 ps tolerance. The manifest names run AQ and
run top 31, each with its passing sign-off run.

The timing holds only with the kit's Liberty files that ``libraries.tsv``
lists. The layout flow and sign-off read the copy of the cells' Liberty
that the flow's platform carries (revision 0.1.3). The kit's own copy on
this machine is revision 0.1.4, and with it the subsystem read -0.030 ns of
setup at slow and -0.015 ns of hold at fast.

3  Own checks
=============

Every own check of ``make signoff`` passed on this build. The table below
gives the new and changed ones.

==========================  ======  ======  ===============================================
check                       result  time    figures
==========================  ======  ======  ===============================================
``scan-shift-slice``        pass    2 s     4 chains of 1,878 to 1,879 flops, final netlist
``scan-shift-top``          pass    39 s    4 chains of 8,509 to 8,514, with 24 lockup
                                            latches and the four final slices
``scan-shift-faults``       pass    7 s     chain cut and enable fault caught on their chain
``handoff-faults``          pass    17 s    8 of 8 cases caught
``handoff-model-faults``    pass    4 s     model from the layout tool's extraction caught
                                            (320 of 363 arcs beyond 10 ps)
``check-antenna-strict``    pass    39 min  no gate marker
==========================  ======  ======  ===============================================

The scan shift runs without cell delays, so it shows that every chain is
connected through the final clock tree, hold buffers and lockup latches,
and not that they meet timing, which the sign-off runs check in ``shift``
mode. Its fault cases damage the slice only.

4  Surviving mutants
====================

Sign-off's mutation check leaves two mutants of the subsystem alive, as in
release 1.0: ``u_result_port2.port_drop`` without its reset (survivor 12),
and the enable of ``acc_p`` in ``corr_slice_memory.sv:401`` stuck at 1
(survivor 106, which reads the memory in every idle cycle). ``make
eq-mutants`` puts each to a sequential equivalence proof against the
original RTL, from reset with every reset input low and one edge of each
clock, with the test pins held low. The whole subsystem ended with no
answer after 869 and 1,016 s, so each proof runs on the smallest unit that
holds the mutant: the subsystem with slices 0, 1 and 3 as black boxes for
survivor 12, and the slice's memory unit with the ``acc_p`` SRAM model for
survivor 106. A black box is the same in both designs and its pins are
compared, so no output outside the unit can differ where the unit's
outputs do not.

The table below gives the runs (budget 1,800 s each, 4 threads).

============================  ====  =======  ==============================================
case                          exit  time     result
============================  ====  =======  ==============================================
result path against itself    0     2 s      equal
survivor 12                   2     713 s    no answer: no relation between the registers
                                             found
``port_drop`` reset to 1      1     9 s      not equal at ``u_registers.drop_count[16]``
memory unit against itself    0     25 s     equal
survivor 106                  2     1,664 s  no answer within the budget
``acc_p`` enable stuck at 0   1     76 s     not equal at ``load_acc_p[14]``
============================  ====  =======  ==============================================

Neither survivor is proved unobservable, so both stay listed, and
``eq-mutants`` fails and is left out of ``make signoff``'s own checks
(``signoff/pending``, row ``eq_mutants``). Survivor 12 needs the fact that
the core's reset synchronizer and that of ``u_slice2`` hold the same value,
which holds in the RTL, where both synchronize ``rst_n`` on ``clk``, but
not if the slice left reset a cycle apart, as the specification allows.
Survivor 106 needs relations that hold only while a prefetch is in flight,
and the checker's induction went no deeper than one cycle. A proof by
another method (k-induction on the same units) was not tried.

5  Defect found after the release
=================================

The model check's list of fault cases was named ``MODEL_CASES``, which the
Makefile also uses for the reference model's cases. The later definition
won, so ``make model`` compared the reference model's output with the fault
case and failed, and ``make ci`` with it. The release's hand-off, sign-off
runs and own checks do not read that list. The name was corrected after the
release, and ``make ci`` was not run on the release commit.

.. ----------------------------------------------------------------------------
.. rebuild_1_1.rst  Release 1.1 rebuilt on a new machine
.. ----------------------------------------------------------------------------

#######################################
Release 1.1 rebuilt on a new machine
#######################################

The project moved to a new machine with the same tool versions (``tools/``
README, section 1) and an empty cache. Commit 5d10caa, whose layouts and
flow are those of release 1.1, was cloned into a folder of its own with an
empty build folder, and ``make signoff`` was run there. The target rebuilt
both levels to GDS in 7 minutes, ran the sign-off command on each with
``--record``, wrote the hand-off views and ran every own check. It took 113
minutes and ended with exit status 0. The sign-off command was then run
with ``--release`` at each level on the same build, each with a folder of
its own.

1  Sign-off
===========

The table below gives the verdict of each run and its main figures.

===========  ====================  ====================  ==========  ==========  ===========
level        run                   verdict               setup ns    hold ns     time
===========  ====================  ====================  ==========  ==========  ===========
corr_slice   whole, ``--record``   SIGNOFF PASS, 29      0.0000      +0.0417     31 min
                                   passed
corr_top     whole, ``--record``   SIGNOFF PASS, 30      +0.1562     +0.0405     26 min
                                   passed
corr_slice   ``--release``         SIGNOFF PASS, 30      0.0000      +0.0417     20 min
                                   passed
corr_top     ``--release``         SIGNOFF PASS, 31      +0.1562     +0.0405     14 min
                                   passed
===========  ====================  ====================  ==========  ==========  ===========

The ``--release`` runs named no release bar that failed::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole runs wrote the same figures to ``runs/signoff.csv`` as release
1.1's, digit for digit, so the file was left unchanged. The manifest found
the final DEFs of both levels under the digests that ``runs/layouts.tsv``
records for runs AT and top 34::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    manifest: corr_slice at 9_eco, run AT, sign-off build/signoff/corr_slice (SIGNOFF PASS)
    manifest: corr_top at 10_hold, run top 34, sign-off build/signoff/corr_top (SIGNOFF PASS)

2  Hand-off and own checks
==========================

Every own check and fault case of ``make signoff`` passed with release
1.1's figures, as the table below gives.

===========================================  ====================================================
check                                        result
===========================================  ====================================================
make handoff                                 pass, model arcs within 5.6 ps at slow and 1.7 ps
                                             at fast
flat clock tree                              pass: insertion 3.178 ns slow, 1.417 ns fast; skew
                                             over the four slices 0.446 ns slow, 0.229 ns fast
port budgets of every instance               pass
IR sum                                       pass, 0.136%
scan shift of the final netlists             pass, 4 chains at each level
strict antenna deck                          pass, no marker at either level (deck 11.3 min
                                             on the slice, 22.8 min on the subsystem)
fault cases                                  own checks 9, port budgets 2, antenna 4, hand-off
                                             8, scan shift 2, testbench 5, all caught
===========================================  ====================================================

The strict antenna deck ran longer than on the earlier machine (9.8 and
16.7 min), beside the sign-off runs of the other level.

3  Not run
==========

The four-state check of this build is the one of commit 5d10caa, before
the latch rows' checker was added. The checks added after it, and their
runs, are in the record "Checks added after release 1.1".

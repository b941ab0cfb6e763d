.. ----------------------------------------------------------------------------
.. release_1_1.rst  Sign-off and hand-off of release 1.1
.. ----------------------------------------------------------------------------

#######################################
Sign-off and hand-off of release 1.1
#######################################

Release 1.1 is the area derivative of release 1.0, with the slice's FIFO
entries and prefetch buffers in latch rows, the lane pipeline at its narrow
points and the spine lowered to 510.30 um, on the clock trees of the record
"Clock trees of strong buffers". Commit 8b563b0 was cloned into a folder of
its own, with an empty build folder, and ``make signoff`` was run there. The
target rebuilt both levels to GDS in 6 minutes, ran the sign-off command on
each with ``--record``, wrote the hand-off views and ran every own check.
The whole target took 90 minutes and ended with exit status 0. The
sign-off command was then run with ``--release`` at each level on the same
build, each with a folder of its own. The layouts are slice run AT and
subsystem run top 34, whose final DEFs have the digests that
``runs/layouts.tsv`` records for them.

An earlier clean build of commit da06682 gave the same layouts and sign-off
figures, but its hand-off model check failed on one arc (section 3). Commit
8b563b0 changes only how the subsystem's timing model is written, which no
stage of the flow and no sign-off run reads.

1  Sign-off
===========

The table below gives the verdict of each run and its main figures.

===========  ====================  ====================  ==========  ==========  ===========
level        run                   verdict               setup ns    hold ns     time
===========  ====================  ====================  ==========  ==========  ===========
corr_slice   whole, ``--record``   SIGNOFF PASS, 29      0.0000      +0.0417     25 min
                                   passed
corr_top     whole, ``--record``   SIGNOFF PASS, 30      +0.1562     +0.0405     19 min
                                   passed
corr_slice   ``--release``         SIGNOFF PASS, 30      0.0000      +0.0417     13 min
                                   passed
corr_top     ``--release``         SIGNOFF PASS, 31      +0.1562     +0.0405     11 min
                                   passed
===========  ====================  ====================  ==========  ==========  ===========

The slice's ``--release`` run shared the machine with the own checks of
``make signoff``, and the subsystem's with ``make ci``, so their times are
longer than the machine alone would give.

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
make handoff                                 pass: constraints, views, port budgets, the slack
                                             of the hand-off timing check, the model check and
                                             the manifest
flat clock tree                              pass: insertion 3.178 ns slow, 1.417 ns fast; skew
                                             over the four slices 0.446 ns slow, 0.229 ns fast
flat timing, both modes and corners          pass: setup 0.000 ns (latch rows), hold +0.040 ns
port budgets of every instance               pass, least margin 6 ps (``u_slice1``'s
                                             ``scan_out[1]``, late at slow)
IR sum                                       pass, 0.136%
four-state run                               pass
floorplan and flow gates, both levels        pass
scan shift of the final netlists             pass, 4 chains at each level
strict antenna deck                          pass, no marker at either level (deck 9.8 min
                                             on the slice, 16.7 min on the subsystem)
fault cases of the own checks                18 caught (own checks 9, port budgets 2,
                                             antenna 4, scan shift 2, model check 1)
fault cases of the hand-off                  8 caught
testbench on the bad result port             5 faults caught
===========================================  ====================================================

The model check and the manifest ended as below::

    arcs/slow: 363 arcs compared, 0 beyond 0.01 ns, 5 cut by false paths, 0 missing, worst +0.0056 ns (axis_tdata[57] late against clk)
    arcs/fast: 363 arcs compared, 0 beyond 0.01 ns, 5 cut by false paths, 0 missing, worst +0.0017 ns (axis_tdata[12] late against clk)
    manifest: 34 files, commit 8b563b09ce44 (clean)
    manifest: corr_slice at 9_eco, run AT, sign-off build/signoff/corr_slice (SIGNOFF PASS)
    manifest: corr_top at 10_hold, run top 34, sign-off build/signoff/corr_top (SIGNOFF PASS)

3  Model check of the earlier build
===================================

The clean build of commit da06682 failed the model check on one arc::

    FAIL arcs/slow: apb_penable hold against apb_pclk is -1.6657 ns on the model and -1.6433 ns flat (-0.0224)
    arcs/fast: 363 arcs compared, 0 beyond 0.01 ns, 5 cut by false paths, 0 missing, worst -0.0023 ns (apb_pwdata[22] hold against apb_pclk)

The model asked 22.4 ps more hold than the flat netlist. The router's timer,
which writes the model, timed the flat netlist with the same parasitics at
-1.6657 ns as well. Its worst path runs to ``u_apb_bridge.held_wdata[13]``,
and every cell agrees with OpenSTA within 0.1 ps but the ``sg13g2_a22oi_1``
in front of the register, which the router's timer reads at 0.097 ns and
OpenSTA at 0.130 ns. The router's delay report shows why::

    B2 v -> Y ^
    Table value = 0.1351
    Inputs that switch together: delay -0.0349, slew -0.0242

The router's timer treats the inputs of a gate that carry one signal as
switching together, which shortens the early delay, while OpenSTA, the timer
of the model check and of sign-off, times them one by one. Commit 8b563b0
writes the model with such inputs timed one by one (the router's setting is
in ``tools/``, whose README gives it). Written so from the hand-off of the
da06682 build, the slow model agreed with flat timing on all 363 arcs within
5.6 ps, and ``make handoff`` wrote the manifest and its fault cases passed
on that build before the clean build of 8b563b0 repeated it.

The layout stages, the slice's timing views and the flat checks keep the
router's default, which is the more pessimistic for hold. A chip that is
timed with a timer that counts such inputs as switching together should
allow about 25 ps more on the subsystem's input hold at slow (integration
notes, section 8.5).

4  Surviving mutants of the subsystem
=====================================

Survivor 12 (``u_result_port2.port_drop`` without its reset) and survivor
106 (the enable of ``acc_p`` stuck at 1) were put to the equivalence checker
again, on the units of ``make eq-mutants``, with a reset held for 32 cycles
of ``clk``, the 200 ns that the Correlator engine specification, section
8.2, requires. The job file was changed for these runs only, outside the
repository. Neither ended with an answer.

Because the checker was seen to fail there, the open tools stand in:
``make mutant-proofs`` (``checks/mutant_proof.sh``) builds a miter of the
result path unit and its mutant in Yosys and proves it with ABC. Every input
and every output of a black box is one free input that both designs share,
and the inputs of the boxes are compared with the outputs. The model takes
one step for each cycle of ``clk``: clock gates become enables, latch rows
become open-or-hold multiplexers, and the few registers on ``fe_clk`` and
``apb_pclk`` are stepped with ``clk``. Both designs start from one arbitrary
power-up state, and an x of the RTL reads 0 in both. The proof is therefore
one of a single-clock model, and the row stays open.

The table below gives the runs.

=====================================  =============  =========  ==================================
case                                   tool           time       result
=====================================  =============  =========  ==================================
survivor 12, reset of 32 cycles        checker        1,030 s    no answer (exit 2)
survivor 106, reset of 32 cycles       checker        1,194 s    no answer (exit 2)
result path unit against itself        open tools     124 s      equivalent
survivor 12                            open tools     303 s      equivalent
``port_drop`` reset to 1               open tools     0 s        not equal in cycle 4, with trace
memory unit against itself             open tools     > 7 min    not finished, stopped
survivor 106                           open tools     --         an earlier run of the script
                                                                 reported a difference in cycle
                                                                 260 of a reduced miter; the trace
                                                                 was not replayed
=====================================  =============  =========  ==================================

At the release the memory unit was left out of ``make mutant-proofs``,
since the prover did not finish on it against itself, and whether survivor
106 can be seen at the outputs, as the trace of cycle 260 suggested, was not
known. Section 4.1 gives what a later commit found.

4.1  Survivor 106 on a model of the memory's read port
------------------------------------------------------

This section was added after the release; no layout, sign-off run or
figure of this record changes with it.

The memory unit did not finish against itself because the kit's functional
model of the ``acc_p`` memory brings its whole array into the miter. The
proof unit ``slice_memory_read`` replaces that memory by a model of its
read port (``tests/cases/mutant_proof_read_model.patch``): an enabled read
loads a free word that both designs share in that cycle, and the output
holds otherwise, also on a write, as in the kit's model, whose read enable
is the complement of the write enable. The address, the write strobe and
the written word are outputs of the unit and are compared. With equal
writes, both memories hold the same words, so a read of one address in
one cycle gives both designs one word: the model admits every behaviour of
the real memory, and a proof on it holds for the memory. The other four
memories are black boxes, as before.

The survivor-106 mutation (``tests/cases/mutant_acc_p_enable_stuck.patch``)
adds reads only. The bench was given a second mode (``PROOF_RESET_ONCE``):
the resets are held low in the first cycle and then either left free in
every later cycle, as in every earlier proof, or held released, which is
the claim "from reset". ``make mutant-proofs`` then had seven cases, which
ran side by side (``make -j7`` of the case targets, budget 2,700 s each).
The bad case with resets held released found no difference within its
budget, so that mode was given a shallower bad case (``acc_p``'s address
flipped in bit 0), the deep one was moved to free resets, the budget was
raised to 3,600 s, and both bad cases ran again side by side
(``make -j2``):

=====================================  ========  =========  ==================================
case                                   resets    time       result
=====================================  ========  =========  ==================================
result path unit against itself        free      128 s      equivalent
survivor 12                            free      234 s      equivalent
``port_drop`` reset to 1               free      0 s        not equal in cycle 4, with trace
memory unit against itself             free      121 s      equivalent
survivor 106                           once      168 s      equivalent
survivor 106                           free      2,153 s    not equal in cycle 260, with trace
``acc_p`` enable stuck at 0            once      2,520 s    no verdict (first run, stopped at
                                                            its budget)
``acc_p`` enable stuck at 0            free      2,216 s    not equal in cycle 259, with trace
``acc_p`` address bit 0 flipped        once      0 s        not equal in cycle 1, with trace
=====================================  ========  =========  ==================================

Single runs of the memory cases before, one to three side by side with the
same proof script, ended alike: the unit against itself equivalent in 121 s
(with either reset mode), survivor 106 equivalent in 164 s with resets held
released and not equal in cycle 260 after 1,543 s with free resets, and
the ``acc_p`` enable stuck at 0 not equal in cycle 259 after 1,805 s with
free resets.

The trace of survivor 106 with free resets (the single run of 1,543 s) was
replayed once, by commands not kept in the repository, in Yosys's simulator:
the prover's counterexample was converted to a witness of the same AIGER
model, rebuilt byte for byte with a witness map. The replay fails the
bench's assertion in the last cycle, 260. The waves show, in that cycle,
the reset ``rst_n`` asserted, the gate of lane 0's accumulator row open in
both designs, and bit 25 of ``load_acc_p`` (lane 0) different; the other
outputs agree. The waves do not hold the unit's pipeline registers, so the
cause below is read from the RTL, not seen: the row was opened for a
forwarded write, the reset clears the registers that select the forwarded
word, and the row then takes the ``acc_p`` memory's output register, which
in the mutant holds the word of a later extra read. The original design
also fills the row with a stale word in this case, and the rows hold
arbitrary words after power-up; the difference reaches the subsystem's
outputs only if a lane uses such a row before it is reloaded after the
reset, which was not checked.

So survivor 106 changes no output of the memory unit from reset when no
later reset occurs, on the single-clock model with the read-port model,
and it does change an output of the unit when a reset falls in such a
cycle. The equivalence checker itself gave no answer, so row
``eq_mutants`` stays open.

5  Not run or not checked
=========================

* ``make ci`` from a clean clone of commit da06682, with an empty home
  folder, failed after 36 minutes at ``eq-slice``: the proof of the slice's
  ECO netlist against the RTL gave no answer within its budget of 600 s
  (13,145 compare points undecided, the hard ones in the lanes' phase
  adders). With a budget of 1,800 s (commit 0df52bb) ``make ci`` from a
  clean clone with an empty home folder passed in 44 minutes, equivalence
  proofs and their fault case included. ``make ci`` from a clean clone of commit
  8b563b0, with an empty home folder, passed in 48 minutes; the slice's
  proof took 1,108 s of its 1,800 s here.
* After the release, continuous integration of commit 1203261 failed after
  52 minutes at ``eq-slice``: the slice's proof gave no answer within
  1,800 s (exit 2, 13,145 compare points undecided). Commit e2d2913
  splits each level's proof into two links, the RTL against the
  synthesized netlist and that netlist against the layout, each of mode
  replace, which is transitive. On a clean clone of e2d2913 with an empty
  home folder ``make ci`` passed in 25 minutes: slice links 137 s and 6 s,
  subsystem links 1 s and 0 s, the damaged copy found not equal at the
  layout link (30 s) and at the synthesis link (71 s). The layouts and
  figures of this record are unchanged.
* Sign-off's DRC did not check metal density, and checked the SRAMs (and at
  the subsystem the slices) as black boxes, as in release 1.0.

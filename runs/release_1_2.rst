.. ----------------------------------------------------------------------------
.. release_1_2.rst  Release 1.2: code step and APB bridge
.. ----------------------------------------------------------------------------

#######################################
Release 1.2: code step and APB bridge
#######################################

Release 1.2 repairs three faults of release 1.1's RTL that were seen at the
ports of ``corr_top`` and ``corr_slice``. It changes the RTL once, and both
levels were laid out again from it on the floorplans, settings and clock
structure of release 1.1, as slice run AU and subsystem run top 36.

1  Faults and repairs
=====================

1.1  GLONASS L1OF code step
---------------------------

The code step of signal type 1 was 1,677,722 in units of 2^-27 chip a
sample, which is 511,500 chip/s. The GLONASS ranging code runs at 0.511
Mchip/s, so S = 0.511e6 / 40.92e6 x 2^27 = 1,676,081.6, rounded 1,676,082.
With the old step a type-1 channel ran at least 180 chip/s fast, even at the
least code rate offset, and could never lock. The RTL package, the model,
its self-test and the table of specification section 3.2 carried the old
figure.

The chip-index comparators of the code replica compared the scaled phase 5*C
with each threshold on the rule that 5*S lies within 64 of a multiple of
2^23. That holds for GPS (2^24 - 1) and BeiDou (2^25 - 2), but 5 x 1,676,082
is 8,198 below 2^23, so the new step alone gave wrong chips. Each threshold
now compares the whole fraction below bit 23 with its constant. The old
comparators with the new step fail the lane's unit bench and the
testbench run ``vectors`` (a packet of slice 3, slot 192, block 36 with
wrong sums).

The directed case ``code_rate`` of ``make unit-directed`` runs a slice with
three GLONASS channels for five code periods and checks every epoch block
against the specification's code advance in exact integers. The rates
below are measured over five periods.

==================  ======================  ======================  ======================
offset              expected, chip/s        release 1.1 RTL         release 1.2 RTL
==================  ======================  ======================  ======================
-16384 (least)      510,687.93 +- 39.95     511,179.89 (fails)      510,700.47
+16383 (greatest)   511,312.30 +- 40.05     511,820.51 (fails)      511,339.89
0                   511,000.12 +- 40.00     511,500.00 (fails)      511,019.98
==================  ======================  ======================  ======================

Synthesis of the slice gave 44,712 cells against 44,237 before the change,
and 3,627 um2 more area.

1.2  APB reset while a transfer waits in the core
-------------------------------------------------

After an APB reset the APB side of the bridge raised the next request as
soon as the synchronized acknowledge read 0. An access abandoned by the
reset could still be running in the core, for example an ``ST_CMD`` write
waiting for the slice to clear its enable bits, or for a lane's write-back.
When it ended, its acknowledge answered the new request. The first transfer
after the reset then completed with the old answer and was never made: a
``CTRL`` write was lost, and a ``CTRL`` read returned 0.

The core side now holds an ``engaged`` register from the start of an access
until its acknowledge falls, and the APB side raises a request only when the
synchronized ``engaged`` and acknowledge both read 0. Both synchronizers
reset to 1 on the APB side, so the first transfer after an APB reset waits
until the core side is seen idle.

1.3  Held access and answer cleared by the other domain's reset
---------------------------------------------------------------

The answer of an access (``result_rdata``, ``result_error``) was cleared by
the core reset after its acknowledge had crossed, so a read met by ``rst_n``
in that window completed normally with 0. The held access (``held_write``,
``held_address``, ``held_wdata``) was cleared by the APB reset while the
core's request synchronizer could still show the old request. Neither has a
reset now, and the handshake qualifies both. The subsystem's crossing list
gives that as its reason, and names the new synchronizer of ``engaged``.

The directed cases of ``make unit-directed`` on ``corr_top`` gave the
results below. No case covers the held access alone: with every held field
reset to 0 the core made a read of ``CTRL``, which has no effect at the
ports.

===================  ========================================  ==================  ==================
case                 input                                     release 1.1 RTL     release 1.2 RTL
===================  ========================================  ==================  ==================
presetn_write        APB reset 150 to 390 ns into a waiting    14 of 14 fail       14 pass
                     ``ST_CMD``, then a ``CTRL`` write
presetn_read         the same, then a ``CTRL`` read            14 of 14 fail       14 pass
presetn_running      the ``ST_CMD`` waits for a write-back     8 of 10 fail        10 pass
core_reset_read      ``rst_n`` falls -20 to +200 ns into a     20 of 111 fail      111 pass
                     ``CTRL`` read, every 2 ns
===================  ========================================  ==================  ==================

Three fault patches in ``tests/cases`` put each repair back on a copy of the
RTL, and ``make unit-directed`` requires each to fail its case.

2  Layout runs
==============

The slice and the subsystem were laid out from the repaired RTL with the
flow of release 1.1. The runs that decided something are listed below,
with sign-off's figures where a sign-off run was made.

=======  ==========  ================================================  ===============================================
run      level       result                                            next step
=======  ==========  ================================================  ===============================================
pre AU   corr_slice  ECO stage setup -0.006 ns; sign-off output        delay cells of output paths trimmed like those
                     setup -0.0246 ns, 15 of 168 ``res_data``          of input paths
                     outputs behind two sg13g2_dlygate4sd3_1
AU       corr_slice  696 delay cells trimmed; sign-off setup 0         the slice of the release
                     (latch rows), hold +0.045 ns
top 35   corr_top    10_hold setup -0.000 ns, hold +0.053 ns, shift    engaged flag listed; buffers before outputs
                     hold +0.036 ns; whole run failed crossings,       strengthened
                     hand-off model check failed one arc
top 36   corr_top    85 buffers made sg13g2_buf_8; 10_hold figures     the subsystem of the release
                     as top 35; whole run and hand-off pass
=======  ==========  ================================================  ===============================================

A first subsystem run on the slice views of pre AU reached its ECO stage
only, at -0.107 ns of recovery into the spine's registers. It was not
signed off, and the views of AU replaced those it read.

Pre AU missed the slice's output budget of ``res_data[132]`` by 0.0246 ns,
behind 1.45 ns of hold delay cells that the route stage had put there for
the output hold budget::

    fail output_setup/func/slow_1p08V_125C: -0.0246 ns (at least 0), u_results.res_data[132]$_DFF_PP0_/Q to res_data[132]; 15 of 168 endpoints miss, by 0.1765 ns in all

The ECO stage made such cells one step smaller on input paths with less
than 0.10 ns of setup slack. It now does so on output paths too, and its
hold repair pads again what then misses hold.

A clean build of commit eb0e464 (AU, top 35) signed off the slice (SIGNOFF
PASS, 29 passed) but failed the subsystem's crossings check on the new
synchronizer, which had no entry::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_bridge.engaged (clk) to u_apb_bridge.u_engaged_sync.meta (apb_pclk)

Its hand-off model check failed one arc::

    FAIL arcs/slow: axis_tdata[48] late against clk is 5.8070 ns on the model and 5.7968 ns flat (+0.0102)

On that path ``rebuffer4185`` (sg13g2_buf_2) drove 0.369 pF at 1.13 ns of
slew. The layout tool's timer, which writes the model, read its delay as
0.7288 ns and OpenSTA as 0.7228 ns, and the model's arc stood 5 ps above the
layout tool's own flat figure. A model written in OpenROAD instead was no
help: its setup arcs from the resets read up to 0.5 ns apart. The
subsystem's ECO stage now gives sg13g2_buf_8 to every buffer before an
output port whose routed slew exceeds 0.50 ns, which in top 36 were 85. The
AXI4-Stream outputs' setup slack rose from 0.38 to 1.18 ns at slow.

3  Sign-off
===========

Commit f397adc was cloned into a folder of its own with an empty build
folder, and ``make signoff`` was run there. It rebuilt both levels to GDS
in about 9 minutes, ran the whole sign-off run of each with ``--record``,
wrote the hand-off views and ran every own check, in 112 minutes. It ended
with exit status 1, because one fault case of the flat timing check was
not caught (section 4). The sign-off command was then run with
``--release`` at each level on the same build, each with a folder of its
own.

===========  ====================  ====================  ==========  ==========  ===========
level        run                   verdict               setup ns    hold ns     time
===========  ====================  ====================  ==========  ==========  ===========
corr_slice   whole, ``--record``   SIGNOFF PASS, 29      0.0000      +0.0449     31 min
                                   passed
corr_top     whole, ``--record``   SIGNOFF PASS, 30      0.0000      +0.0126     24 min
                                   passed
corr_slice   ``--release``         SIGNOFF PASS, 30      0.0000      +0.0449     21 min
                                   passed
corr_top     ``--release``         SIGNOFF PASS, 31      0.0000      +0.0126     16 min
                                   passed
===========  ====================  ====================  ==========  ==========  ===========

The ``--release`` runs named no release bar that failed. At a release of
over 10,000 cells the DRC leaves out the kit's extra rules, which the whole
runs had checked::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole runs ended as below, and the manifest named both layouts::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    manifest: corr_slice at 9_eco, run AU, sign-off build/signoff/corr_slice (SIGNOFF PASS)
    manifest: corr_top at 10_hold, run top 36, sign-off build/signoff/corr_top (SIGNOFF PASS)

The subsystem's setup figure is 0 because the lockup latch after
``u_slice1``'s ``scan_out[1]`` borrows 0.2835 ns of its 2.8638 ns at slow in
``func`` mode. Its worst hold, +0.0126 ns, is a shift-mode path at fast
from ``u_apb_bridge.held_wdata[29]`` to ``access_wdata[29]``, where one
tester clock drives both domains.

The table below sets the main figures beside release 1.1's.

================================  ======================  ======================
figure                            release 1.1             release 1.2
================================  ======================  ======================
slice cells from synthesis        44,232                  44,707
slice standard-cell area          802,311 um2             802,275 um2
subsystem's own cells             7,619                   7,632
subsystem standard-cell area      390,878 um2             395,572 um2
setup, slice and subsystem        0.000, +0.156 ns        0.000, 0.000 ns
hold, slice and subsystem         +0.042, +0.041 ns       +0.045, +0.013 ns
IR drop, worst rail               0.050%, 0.086%          0.066%, 0.093%
power from the workload           39.13, 189.93 mW        38.59, 187.63 mW
================================  ======================  ======================

4  Hand-off and own checks
==========================

The table below gives the own checks of ``make signoff`` on the release
build.

===========================================  ====================================================
check                                        result
===========================================  ====================================================
make handoff                                 pass; model arcs within 5.8 ps at slow
                                             (``scan_out[2]``) and 1.8 ps at fast
flat timing, both modes and corners          pass; setup 0.000 ns (latch borrow), hold
                                             +0.011 ns (shift, fast)
flat clock tree                              pass: insertion 3.952 ns slow, 1.747 ns fast;
                                             skew over the four slices 0.593 ns slow, 0.302
                                             ns fast
port budgets of every instance               pass, least margin 34 ps (``u_slice0``'s
                                             ``res_data[33]``, early at fast)
IR sum                                       pass, 0.159%
scan shift of the final netlists             pass, 4 chains at each level
four-state run                               pass, 148 latch rows checked
strict antenna deck                          pass, no marker at either level (11.1 and
                                             24.8 min)
floorplan and flow gates                     pass; slice utilization 63.0% placed, 10_hold
                                             setup -0.000 ns and hold +0.053 ns
fault cases                                  all caught after the correction below
===========================================  ====================================================

One fault case was missed. ``bad_own_output_budget`` gave the AXI4-Stream
outputs 3.7 ns of output delay in place of 3.2, and with 1.18 ns of slack
on those outputs the flat timing check still passed::

    MISSED bad_own_output_budget: no new FAIL setup/func/slow (exit 0)

Commit c446bce sets 4.7 ns, and ``make check-own-faults`` on the same build
then caught every case::

    caught bad_own_output_budget: FAIL setup/func/slow: -0.321 ns

The clock insertion and the skew over the four slices grew from 3.178 and
0.446 ns at slow in release 1.1. Both stay inside the specification's 5.1
and 0.7 ns, and the cause was not studied.

5  Not run
==========

The equivalence checker's proofs of the changed units against release 1.0,
the open tools' unit and mutant proofs (``make unit-proofs``, ``make
mutant-proofs``) and the lockstep runs (``make unit-lockstep``) were not run
again in full. The result FIFO, the slice memory unit and the result port
that they cover are unchanged. The lane, whose lockstep run reads the
changed code replica, was run against release 1.0 for one seed of 2,000,000
cycles in place of three of 100,000,000, and passed (22,005 runs, 5,290
dumps)::

    lane    seed 1      1.6 s  LOCKSTEP PASS lane seed 1, 22005 runs, 1228385 blocks, 5290 dumps

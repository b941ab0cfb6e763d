Subsystem global route
======================

The subsystem was placed and globally routed at full size for the first
time, with four instances of the placed slice from its abstract and slow
timing view. The outline is 3,181.92 by 2,766.96 um, derived from the slice of
1,525.92 by 1,186.92 um as the Correlator engine specification, section 9.1,
states. All runs use the slow corner, ideal clocks and the functional
constraints with the scan pins free.

1 Runs
------

The table below gives the three runs. Slack at global route is taken with the
router's parasitics, for top 2 with the scan pins free and for the others in
the functional view.

=====  =======================================  ========  ========  ========  ========  ===========
Run    Change                                   WNS ns    WNS ns    Overflow  Die >     Area um2
                                                placed    groute              100%
=====  =======================================  ========  ========  ========  ========  ===========
top 2  slice of run J, scan_en tree of buffers  --        -0.819    48,925    7.3%      284,768
top 3  slice of run R, repair on routes         --        -2.231    654,967   55.9%     725,430
top 4  slice of run U, no repair on routes      -0.048    -0.766    47,265    7.1%      286,058
=====  =======================================  ========  ========  ========  ========  ===========

In top 3 the repair on routes that serves the slice ran on routes that
detour around the spine's overflow, and added 41,504 buffers in 33,580 nets.
The new route then overflowed by 654,967 tracks. The repair on routes is now
a setting of each level, and it is off at the top while the spine overflows.

2 Cause
-------

The overflow of top 4 lies in the spine. The table below gives it by region.

===============================  ========
Region                           Overflow
===============================  ========
over the ring memories           21,641
spine beside the ring memories   20,814
over the slices                  3,954
channel between the slices       855
===============================  ========

The nets named most often in the overflowing gcells are the spine registers
of each slice (``u_broadcast.g_spine.spine_data``, 8,895 gcells) and the
ring's read register (``u_broadcast.read_register``, 7,838 gcells). The ring
memories are 248 um high in a spine of 350 um, so the two register bands
beside them are about 51 um each, and the 256-bit word and its four spine
copies must cross between the bands over the memories, where only Metal5 and
TopMetal1 run, or through the 11 um gap between the pairs. The tightest gcell
is in that gap, at (1,627, 1,267) um, at 602% of what detailed routing can
fill. Lines from the router's report of top 4::

    Metal2          184171         53700           29.16%             0 /  6 / 7131
    Metal3          240925         92848           38.54%             8 /  0 / 15130
    Metal4          263378         81299           30.87%             0 /  5 / 7122
    Metal5          365639        154313           42.20%             5 /  0 / 10221
    TopMetal1        18228         15340           84.16%             0 /  4 / 7661

The overflow over the slices is on TopMetal1, which the slices' abstracts
close over their whole area.

The pictures ``runs/images/corr_top_4_place.png`` (placed cells) and
``runs/images/corr_top_5_groute_congestion.png`` (overflow) show top 4.

3 Checks
--------

The floorplan check passes every item on top 4, ``scan_chains`` and
``scan_enable`` included. The flow gate passes the constraints, macros and
supplies. Its first run listed the slices' ``rst_n`` pins as unconstrained,
although the top's ``set_max_delay`` from ``rst_n`` bounds them (2.39 ns of
slack), so the gate now counts an end that has a constrained path as
constrained.

4 Not run
---------

The spine was not changed, so no fix of the overflow was tried. No clock
tree, detailed route, hold analysis or fast corner was run at the top.

.. ----------------------------------------------------------------------------
.. budget_record.rst  Slice port budgets and flat slack by instance
.. ----------------------------------------------------------------------------

####################################
Slice port budgets
####################################

One slice constraint set serves all four instances of ``corr_slice``. Every
slice port is registered beside its pin, and every port group has the same
budget each way, counted from the mean clock arrival at the slice's
registers. The budgets are set once more from the first flat run of the
subsystem with extracted parasitics at both levels. This record holds the
budgets and the slack of every instance before and after that change.

1  Budgets
==========

The budgets of the functional mode are listed below (6.45 ns period, 40% each
way, minimum 0).

==========  ===============================================  ==========  ==========
group       ports                                            input       output
==========  ===============================================  ==========  ==========
``blk_*``   ``blk_valid``, ``blk_tag``, ``blk_data``         2.58 ns     none
``st_*``    ``st_req``, ``st_addr``, ``st_data``;            2.58 ns     2.58 ns
            ``st_ack``, ``st_rej``
``res_*``   ``res_ready``; ``res_valid``, ``res_drop``,      2.58 ns     2.58 ns
            ``res_data``
``scan_*``  ``scan_en``, ``scan_mode``, ``scan_in``;         2.58 ns     2.58 ns
            ``scan_out``
==========  ===============================================  ==========  ==========

2  Slack before rebudgeting
===========================

2.1  Placement, estimated parasitics
------------------------------------

This is a preliminary measurement, not the record that the rebudgeting rests
on. Both levels were timed flat from their placed databases after global
routing (``5_groute``), with wires estimated from placement and clocks ideal,
because neither level had a clock tree. The same estimate serves both
corners. The check was ``make check-flat-timing``, which times the func and
shift modes at the slow and fast corners.

The worst slack of each scene is given below.

==========  ==========  ==========
scene       setup       hold
==========  ==========  ==========
func slow   -0.314 ns   -0.698 ns
func fast   1.791 ns    -0.293 ns
shift slow  16.807 ns   0.229 ns
shift fast  18.441 ns   0.063 ns
==========  ==========  ==========

The failing setup path is the accumulate loop of ``g_lane[2]`` inside every
slice, not a port path. The negative hold slack comes before hold repair,
which the flow does after the clock tree. Neither bears on the budgets.

The table below gives the slack at the slice's port registers for each
instance and group, the worst of the four scenes. Input slack ends at a
slice register behind an input pin, and output slack starts at a slice
register in front of an output pin.

==========  ==========  ========  =========  ========  =========
instance    group       setup in  setup out  hold in   hold out
==========  ==========  ========  =========  ========  =========
u_slice0    ``blk_*``   5.137     none       0.170     none
u_slice0    ``st_*``    4.133     4.130      0.221     0.240
u_slice0    ``res_*``   4.080     1.932      0.690     0.205
u_slice0    ``scan_*``  2.050     2.609      3.369     0.114
u_slice1    ``blk_*``   5.173     none       0.171     none
u_slice1    ``st_*``    2.980     3.473      0.658     0.537
u_slice1    ``res_*``   0.750     1.910      1.690     0.451
u_slice1    ``scan_*``  0.968     1.739      3.749     0.438
u_slice2    ``blk_*``   5.191     none       0.171     none
u_slice2    ``st_*``    4.475     4.130      0.226     0.240
u_slice2    ``res_*``   4.604     1.698      0.485     0.170
u_slice2    ``scan_*``  1.255     2.044      3.552     0.338
u_slice3    ``blk_*``   5.051     none       0.171     none
u_slice3    ``st_*``    2.980     2.635      0.658     0.653
u_slice3    ``res_*``   1.780     1.262      1.353     0.170
u_slice3    ``scan_*``  1.592     2.137      3.556     1.205
==========  ==========  ========  =========  ========  =========

Every port path meets setup and hold in every instance at placement. The
margins differ by instance, and ``u_slice1`` and ``u_slice3`` have the least
at ``res_*`` and ``st_*``, which reach the far end of the spine. Ideal clocks
hide the clock arrival that differs by instance, so these figures cannot yet
set the budgets.

2.2  First flat run with extracted parasitics
---------------------------------------------

The first flat run with extracted parasitics at both levels was made on
run top 20 with the slice of run AG, both routed and with propagated
clocks. Each level's wires came from its flow's own extraction, which is
nominal, so the slow and fast corners share one set of wires. Two own
checks read the same netlists and wires: ``make check-flat-timing`` (slack
through the slice ports, each mode and corner in a session of its own) and
``make check-port-budgets`` (the figures that the budgets must cover).

The budget check counts each figure from the mean clock arrival at the
registers of that instance, as the budgets do. An input's figure is the
data arrival at the slice pin. An output's figure is the external delay
that the top takes after the pin, stated as an output delay. Late figures
are taken at the slow corner and early ones at the fast corner. The table
below gives the worst instance of each group against the budgets of
section 1.

==========  =====  ==================  ==================  ==========  =======
group       dir    late (instance)     early (instance)    budget      verdict
==========  =====  ==================  ==================  ==========  =======
``blk_*``   in     2.234 (u_slice3)    0.380 (u_slice0)    0 to 2.58   meets
``st_*``    in     4.977 (u_slice3)    0.416 (u_slice0)    0 to 2.58   late
``st_*``    out    1.851 (u_slice1)    -0.058 (u_slice2)   0 to 2.58   early
``res_*``   in     4.739 (u_slice1)    0.530 (u_slice0)    0 to 2.58   late
``res_*``   out    4.276 (u_slice3)    0.033 (u_slice0)    0 to 2.58   late
``scan_*``  in     4.967 (u_slice3)    0.744 (u_slice0)    0 to 2.58   late
``scan_*``  out    4.494 (u_slice2)    -0.058 (u_slice0)   0 to 2.58   both
==========  =====  ==================  ==================  ==========  =======

The flat slack through the slice ports was positive everywhere, so the
layout worked, but the budgets did not describe it. The paths show four
causes. The top's own registers are clocked about 0.9 ns after the slices'
mean at slow (for example ``u_state_write.st_data[63]`` at 3.561 ns against
2.632 ns for ``u_slice1``) and about 0.4 ns after at fast. The state-write
data pass four ``sg13g2_buf_2`` repair buffers on their way down the spine
(3.3 ns). ``res_valid`` is not registered beside its pin in the top, where
it feeds about ten levels of logic into ``u_result.drop_count``. The scan
inputs come from the top's lockup latches, which open on the falling edge.

The flat slack through the slice ports before rebudgeting, the worst of
the four scenes, is given below (ns).

==========  ==========  ========  =========  ========  =========
instance    group       setup in  setup out  hold in   hold out
==========  ==========  ========  =========  ========  =========
u_slice0    ``blk_*``   3.421     none       0.559     none
u_slice0    ``st_*``    1.796     4.101      0.614     0.363
u_slice0    ``res_*``   3.523     1.980      0.792     0.302
u_slice0    ``scan_*``  1.756     1.034      0.872     0.296
u_slice1    ``blk_*``   3.402     none       0.580     none
u_slice1    ``st_*``    0.676     2.407      1.073     0.401
u_slice1    ``res_*``   0.360     1.251      1.903     0.405
u_slice1    ``scan_*``  0.536     0.749      3.801     0.434
u_slice2    ``blk_*``   3.373     none       0.609     none
u_slice2    ``st_*``    2.180     3.797      0.709     0.395
u_slice2    ``res_*``   1.672     1.564      1.477     0.369
u_slice2    ``scan_*``  0.626     0.639      3.751     0.455
u_slice3    ``blk_*``   3.271     none       0.598     none
u_slice3    ``st_*``    0.560     3.647      1.174     0.500
u_slice3    ``res_*``   0.825     1.270      1.709     0.374
u_slice3    ``scan_*``  0.476     0.916      3.795     0.418
==========  ==========  ========  =========  ========  =========

3  Rebudgeting
==============

Each group's budget was set to its worst figure over the four instances,
plus 0.20 ns late (the setup uncertainty, about one ``buf_2`` stage of
rerouting) and 0.10 ns early (twice the hold uncertainty), rounded outward
to 0.05 ns. The block bus and the test pins keep their budgets. The new
budgets are given below (ns) and stand in the slice's constraints and in
its sign-off configuration, and in section 11 of the specification.

==========  =====  ==============  ==============
group       dir    before          after
==========  =====  ==============  ==============
``blk_*``   in     0 to 2.58       0 to 2.58
``st_*``    in     0 to 2.58       0 to 5.20
``st_*``    out    0 to 2.58       -0.20 to 2.58
``res_*``   in     0 to 2.58       0 to 4.95
``res_*``   out    0 to 2.58       -0.10 to 4.50
``scan_*``  in     0 to 2.58       0 to 5.20
``scan_*``  out    0 to 2.58       -0.20 to 4.70
==========  =====  ==============  ==============

A 5.20 ns input budget leaves about 0.73 ns inside the slice for the wire
and port buffer in front of the port register, and a 4.70 ns output budget
leaves about 1.55 ns from the clock to the pin. In shift mode the scan
inputs get 24.0 ns, half the 40 ns period and the top's late clock, and the
outputs keep the early budgets above. Balancing the top's own registers to
the slices' clock arrival and registering ``res_valid`` beside its pin in
the top would have let most groups keep 40%, and were not done.

4  Slack after rebudgeting
==========================

The slice was laid out again on the new budgets (run AH, and run AM, which
adds a buffer beside registers far from their clock leaf), and the
subsystem on its views (top 22 to top 25). The checks below were made on
top 25 with run AM, with sign-off's extraction of the slice and the top's
own extraction, both scaled to each corner.

Every scene meets setup and hold flat (``make check-flat-timing``, all
passed). The worst slack of each scene is given below (ns).

==========  ==========  ==========
scene       setup       hold
==========  ==========  ==========
func slow   0.099       0.131
func fast   1.948       0.016
shift slow  17.142      0.150
shift fast  18.838      0.009
==========  ==========  ==========

The func/slow setup figure is an output of the top (``axis_tdata[35]``),
which the flat timer reads up to 0.13 ns more pessimistically than
sign-off. The flat slack through the slice ports after rebudgeting is
given below (ns).

==========  ==========  ========  =========  ========  =========
instance    group       setup in  setup out  hold in   hold out
==========  ==========  ========  =========  ========  =========
u_slice0    ``blk_*``   3.407     none       0.532     none
u_slice0    ``st_*``    1.954     4.333      0.607     0.372
u_slice0    ``res_*``   2.363     1.358      1.099     0.348
u_slice0    ``scan_*``  1.409     0.367      0.737     0.431
u_slice1    ``blk_*``   3.353     none       0.540     none
u_slice1    ``st_*``    0.340     3.189      0.886     0.625
u_slice1    ``res_*``   0.904     0.924      1.456     0.401
u_slice1    ``scan_*``  0.556     0.488      3.728     0.573
u_slice2    ``blk_*``   3.454     none       0.551     none
u_slice2    ``st_*``    2.039     4.247      0.684     0.361
u_slice2    ``res_*``   1.555     1.035      1.339     0.348
u_slice2    ``scan_*``  0.706     0.993      3.732     0.375
u_slice3    ``blk_*``   3.219     none       0.544     none
u_slice3    ``st_*``    0.329     2.240      1.025     0.630
u_slice3    ``res_*``   0.894     0.309      1.483     0.397
u_slice3    ``scan_*``  0.566     1.339      3.721     0.378
==========  ==========  ========  =========  ========  =========

The budget check (``make check-port-budgets``) fails on two figures, both
of the result outputs, listed below (ns). ``res_valid`` of ``u_slice3``
feeds about ten levels of the top's logic before a register, and the top's
tree was rebuilt around the new slice views after the first flat run. The
flat slack through both ports is positive, so the layout works, but the
slice's constraints do not cover these instances exactly. The budgets were
set once, as planned, and are not set again. On top 24 with run AH the same
check had found five figures outside, by 12 to 90 ps.

==========  ==========  =================  =======  ==============
instance    group       figure             corner   budget
==========  ==========  =================  =======  ==============
u_slice0    res out     -0.137 (early)     fast     -0.10 to 4.50
u_slice3    res out     4.958 (late)       slow     -0.10 to 4.50
==========  ==========  =================  =======  ==============

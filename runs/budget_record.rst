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

5  After closure
================

The budgets of section 3 were not set again. They stand as in the
specification, section 11, and the layouts were changed instead to meet
them in every instance, in slice runs AN to AQ and subsystem runs top 26 to
top 31 (record "Skew across the slices and the top's clock relation"). The
figures below are those of top 31 with run AQ in the working build. The
record "Sign-off and hand-off of release 1.0" gives the same checks on the clean build of the
release commit.

5.1  Changes
------------

The changes that bear on the budgets are listed in the table below.

==========  ===========================================================  ===================
runs        change                                                       specification
==========  ===========================================================  ===================
top 26 on   Each slice's result outputs are registered beside its pins   sections 6 and 17
            in the top.
top 27 on   The slices are clocked 0.30 ns before the mean of the top's  section 9.1
            registers at slow.
top 30 on   The four slice clock pins are trimmed together by making     section 9.1
            their buffers weaker.
top 31      The ECO's setup repair times the lockup latches without      section 9.1
            time borrowing.
==========  ===========================================================  ===================

The flat checks were changed as well, and now count the reference mean and
the output delays as sign-off does (section 5.2). Figures read before and
after that change are not compared directly. The before figures of this
section are therefore those of the changed checks on the layouts of
section 4, top 25 with run AM. Before and after are both read with
sign-off's extraction of both levels through the hand-off views, where
section 4 used the top's own extraction.

5.2  Flat timing against sign-off
---------------------------------

The flat timer read the top's outputs up to 0.13 ns more pessimistically
than sign-off. Once both levels were read with sign-off's extraction, the
data arrivals of the two agreed to 1 ps, so the gap lay in how an output
delay is counted from its reference register. The flat timer took that
register's early arrival for setup and its late arrival for hold, with
reconvergence credit. Sign-off takes the late arrival for setup and the
early one for hold, without credit. The flat timer's mean also left out
the top's lockup latches and took in the ring memories, which put the
``fe_clk`` reference 4 to 11 ps late and the ``apb_pclk`` reference 9 to
21 ps late. The flat checks now pick the reference register as sign-off
does, and state each port delay against the clock edge with that
register's arrival added. Each slice's mean leaves out its memories and
covers 7,515 registers. On the copy of run AM and top 25, the worst
func/slow setup went from 0.051 ns at ``axis_tdata[12]`` to 0.108 ns, on
the path that sign-off reports as its worst (``u_result.beat[1]`` to
``u_result.axis_tdata[49]``, 0.109 ns). ``axis_tdata[12]`` now reads
0.138 ns, as at sign-off. The port budget figures moved by at most 0.3 ps.

5.3  Reference means
--------------------

The port budget figures count from the mean clock arrival at each
instance's registers. The table below gives these means from the corner
pin, with the mean of the top's ``clk`` registers above them (ns).

==============  ===========  ==========  ===========  ==========
level           slow before  slow after  fast before  fast after
==============  ===========  ==========  ===========  ==========
corr_top        3.319        3.120       1.385        1.327
u_slice0        2.393        2.879       1.022        1.224
u_slice1        2.371        2.902       1.056        1.271
u_slice2        2.382        2.866       1.007        1.223
u_slice3        2.371        2.931       1.057        1.288
==============  ===========  ==========  ===========  ==========

On top 25 the slices were clocked 0.93 to 0.95 ns before the top's mean at
slow, and on top 31 they are clocked 0.19 to 0.25 ns before it. The flow
sets the 0.30 ns on its own extraction, whose clock nets read heavier than
sign-off's. The top's mean covers 3,127 registers on top 25 and 3,772 on
top 31, whose count includes the result port registers.

5.4  Port budget figures
------------------------

The table below gives each instance's figures by group, before and after
(ns). The late figure is taken at slow and the early one at fast, as in
section 2.2.

==========  ==========  =====  ===========  ==========  ============  ===========  =============
instance    group       dir    late before  late after  early before  early after  budget
==========  ==========  =====  ===========  ==========  ============  ===========  =============
u_slice0    ``blk_*``   in     1.927        1.201       0.396         0.163        0 to 2.58
u_slice0    ``st_*``    in     3.162        2.495       0.468         0.226        0 to 5.20
u_slice0    ``st_*``    out    0.386        0.387       -0.159        -0.089       -0.20 to 2.58
u_slice0    ``res_*``   in     2.990        1.247       0.890         0.279        0 to 4.95
u_slice0    ``res_*``   out    3.556        0.568       -0.175        -0.069       -0.10 to 4.50
u_slice0    ``scan_*``  in     4.077        2.877       0.640         0.477        0 to 5.20
u_slice0    ``scan_*``  out    4.046        4.036       -0.057        0.099        -0.20 to 4.70
u_slice1    ``blk_*``   in     1.974        1.137       0.402         0.121        0 to 2.58
u_slice1    ``st_*``    in     5.049        4.793       0.826         0.654        0 to 5.20
u_slice1    ``st_*``    out    0.900        1.646       0.016         0.275        -0.20 to 2.58
u_slice1    ``res_*``   in     4.406        2.716       1.239         0.639        0 to 4.95
u_slice1    ``res_*``   out    3.936        0.633       -0.050        -0.033       -0.10 to 4.50
u_slice1    ``scan_*``  in     5.051        4.386       3.614         3.334        0 to 5.20
u_slice1    ``scan_*``  out    4.217        4.582       0.112         0.411        -0.20 to 4.70
u_slice2    ``blk_*``   in     1.895        1.959       0.421         0.159        0 to 2.58
u_slice2    ``st_*``    in     3.588        2.617       0.593         0.253        0 to 5.20
u_slice2    ``st_*``    out    0.247        0.586       -0.208        -0.033       -0.20 to 2.58
u_slice2    ``res_*``   in     3.939        1.442       1.186         0.361        0 to 4.95
u_slice2    ``res_*``   out    4.133        0.503       -0.086        -0.076       -0.10 to 4.50
u_slice2    ``scan_*``  in     4.902        4.442       3.627         3.375        0 to 5.20
u_slice2    ``scan_*``  out    3.635        3.926       -0.127        0.057        -0.20 to 4.70
u_slice3    ``blk_*``   in     2.085        1.261       0.398         0.117        0 to 2.58
u_slice3    ``st_*``    in     5.139        4.917       0.864         0.770        0 to 5.20
u_slice3    ``st_*``    out    1.665        1.486       0.020         0.233        -0.20 to 2.58
u_slice3    ``res_*``   in     4.469        3.860       1.286         0.930        0 to 4.95
u_slice3    ``res_*``   out    5.028        0.637       -0.098        -0.032       -0.10 to 4.50
u_slice3    ``scan_*``  in     5.091        4.335       3.602         3.324        0 to 5.20
u_slice3    ``scan_*``  out    3.540        4.001       -0.088        -0.048       -0.20 to 4.70
==========  ==========  =====  ===========  ==========  ============  ===========  =============

The result outputs now end at a register beside the slice's pins, so
their late figures fell from 3.6 to 5.0 ns to 0.5 to 0.6 ns. Clocking the
slices closer to the top's registers shifted the other figures against each
slice's mean. Every late input figure but one is lower, every early output
figure is higher, and the late figures of the scan outputs rose in three
instances, by up to 0.46 ns in ``u_slice3``.

The figures outside their budgets are listed below (ns). On sign-off's
extraction top 25 had three, one more than section 4 found on the top's
own extraction. Top 30 had one, and top 31 has none.

========  ==========  ==========  ===============  ==================  =======  ==============
layouts   instance    group       figure           pin                 corner   budget
========  ==========  ==========  ===============  ==================  =======  ==============
top 25    u_slice0    res out     -0.175 (early)   ``res_data[49]``    fast     -0.10 to 4.50
top 25    u_slice2    st out      -0.208 (early)   ``st_ack``          fast     -0.20 to 2.58
top 25    u_slice3    res out     5.028 (late)     ``res_valid``       slow     -0.10 to 4.50
top 30    u_slice1    scan out    4.825 (late)     ``scan_out[0]``     slow     -0.20 to 4.70
top 31    none
========  ==========  ==========  ===============  ==================  =======  ==============

5.5  Flat slack
---------------

The flat slack through the slice ports, the worst of the four scenes, is
given below, before and after (ns).

==========  ==========  ========  ========  =========  =========  ========  ========  =========  =========
instance    group       setup in  setup in  setup out  setup out  hold in   hold in   hold out   hold out
                        before    after     before     after      before    after     before     after
==========  ==========  ========  ========  =========  =========  ========  ========  =========  =========
u_slice0    ``blk_*``   3.422     4.247     none       none       0.562     0.322     none       none
u_slice0    ``st_*``    1.978     2.906     4.332      4.175      0.638     0.381     0.338      0.359
u_slice0    ``res_*``   2.351     4.065     1.407      4.465      1.141     0.516     0.306      0.239
u_slice0    ``scan_*``  1.363     2.325     0.351      0.183      0.802     0.573     0.422      0.562
u_slice1    ``blk_*``   3.333     4.182     none       none       0.560     0.276     none       none
u_slice1    ``st_*``    0.318     0.597     3.138      2.613      0.916     0.743     0.632      0.827
u_slice1    ``res_*``   0.906     2.636     0.917      4.381      1.487     0.867     0.393      0.261
u_slice1    ``scan_*``  0.559     1.163     0.436      0.196      3.749     3.462     0.574      0.848
u_slice2    ``blk_*``   3.433     3.527     none       none       0.582     0.318     none       none
u_slice2    ``st_*``    2.039     2.575     4.236      3.647      0.720     0.457     0.324      0.511
u_slice2    ``res_*``   1.524     3.870     1.087      4.476      1.384     0.626     0.314      0.248
u_slice2    ``scan_*``  0.700     1.124     0.989      0.562      3.762     3.515     0.368      0.534
u_slice3    ``blk_*``   3.203     4.010     none       none       0.557     0.270     none       none
u_slice3    ``st_*``    0.287     0.503     2.205      2.586      1.077     0.954     0.621      0.780
u_slice3    ``res_*``   0.867     1.474     0.238      4.303      1.524     1.160     0.378      0.285
u_slice3    ``scan_*``  0.579     1.211     1.326      0.831      3.736     3.461     0.353      0.374
==========  ==========  ========  ========  =========  =========  ========  ========  =========  =========

Every port path meets setup and hold in every instance. The worst slack
of each scene is given below (ns).

==========  ============  ===========  ===========  ==========
scene       setup before  setup after  hold before  hold after
==========  ============  ===========  ===========  ==========
func slow   0.108         0.102        0.126        0.124
func fast   1.879         1.833        0.012        0.041
shift slow  17.126        16.058       0.150        0.124
shift fast  18.827        18.507       0.016        0.038
==========  ============  ===========  ===========  ==========

The flat clock check gives 0.656 ns of skew over the four slices at slow
(0.806 ns before) and 0.321 ns at fast (0.347 ns before), with the latest
register 3.605 ns from the corner pin.

5.6  Scan outputs through the lockup latches
---------------------------------------------

Top 30 left one figure outside its budget::

    FAIL budget/slow/u_slice1/scan_out: scan_out[0] at 4.825 ns, outside [-0.20, 4.70] ns

The path ran from ``u_slice1``'s scan output through one ``sg13g2_buf_2``
and 2,120 um of wire to the lockup latch beside ``u_slice2``'s scan inputs.
The latch opens on the falling edge and borrowed time, so the path met
timing through the open latch and the top's setup repair saw nothing to
mend. The slices' later clock against the top took this time from the
path, where top 25 had 4.217 ns at ``scan_out[2]``. Top 31 lets the ECO's
setup repair time the lockup latches without borrowing, which upsized that
buffer to ``sg13g2_buf_4``, and the figure is 4.582 ns. Every figure of
every instance is then inside its budget::

    port budgets: all passed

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

Not yet run. Neither level is routed, so no extracted SPEF exists.

3  Rebudgeting
==============

Not yet done. It follows from section 2.2.

4  Slack after rebudgeting
==========================

Not yet run.

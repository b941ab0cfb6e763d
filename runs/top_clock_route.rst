Subsystem clock tree, route and final database
==============================================

The subsystem was rebuilt from synthesis on the views of the routed and
filled slice (abstract with only its TopMetal1 straps as supply pins, and
Liberty at the slow, typical and fast corners, each written in a session of
its own), on the spine floorplan of the record "Subsystem spine floorplan".
It was then taken through the clock tree (``6_cts``), the global and
detailed route with antenna repair (``7_route``), fill (``8_final``) and a
timing ECO on the final database (``9_eco``), which is the subsystem's
final stage. Top 10 and top 11 use the views of the slice's run AA, and
top 12 to top 15 those of its run AD, whose final DEF also has its
extracted SPEF beside it.

From the tree on, every stage is timed at the slow and the fast corner in
one session, with the slice's slow and fast views. Slack below is that of
the functional view, setup at the slow corner and hold at the worse of the
two, on extracted wires from the route on.

1 Clock tree
------------

The core clock enters at the lower-left corner and is built by the tree
builder with a skew bound of 0.20 ns and leaves of 8 registers. The slices'
clock pins are sinks whose insertion delay the builder takes from the
views' clock tree paths, so the trunk runs up the left corridor and the
slices' pins are reached about 2 ns before the top's own registers, which
get their own branch in the spine. In top 10, on extracted wires at the slow
corner, the four slice pins lie within 0.03 ns of each other and the top's
registers sit 2.62 to 2.99 ns after the corner pin.

The ring SRAMs' clock pins are moved two levels up the tree (early), because
their read path into the read registers had only +0.07 ns in top 10, while
setup into their inputs has several nanoseconds to spare. The stage script
now moves only SRAM pins, so that a slice's clock pin stays on its leaf.

In shift mode all three clock pins carry the same waveform, and the paths
between the domains are timed for hold. In top 11 the front-end and APB
trees were 0.4 to 0.8 ns long against 2.9 ns for the core clock, and sign-off
reported::

    fail hold/shift/slow_1p08V_125C: -2.0949 ns (at least 0),
        u_apb_bridge.request$_DFFE_PP0P_/Q to
        u_apb_bridge.u_request_sync.meta$_DFF_PP1_/D; 67 of 8095 endpoints miss

The tree stage now puts ``sg13g2_buf_4`` cells at the ``fe_clk`` and
``apb_pclk`` pins until their registers are clocked as late as the core
clock's. Matched exactly (top 12), the derates still left five
synchronizer inputs from ``fe_clk`` 31 ps short at the fast corner, so the
two clocks are now aimed 50 ps after the core clock (top 13: 17 and 20
buffers, 3.001 and 3.051 ns against 2.906 ns).

2 Route and ECO
---------------

The layer adjustment on Metal3 was lowered from 0.30 to 0.20, which took the
global-route overflow of the placed database from 18 tracks to 4 (top 11).
It depends on the placement, and was 13 tracks from top 12 on. No run left
a router violation or an antenna violation. The second global route of the
route stage, after repair, reports 7 to 103 tracks, and detailed route
cleared each time.

In top 10, setup on extracted wires failed at the final database::

    Startpoint: u_replay.seq[0]$_DFFE_PP1P_
    Endpoint: u_result.drop_count[18]$_DFF_PP0_
     6    0.13    0.84    0.94    3.82 ^ u_replay.seq[0]$_DFFE_PP1P_/Q (sg13g2_sdfrbpq_1)
     3    0.17    1.60    1.39    6.01 v _05195_/Y (sg13g2_nand2b_1)
                                 -0.32   slack (VIOLATED)

From top 11 on, repair on the global routes keeps 20% of the slew and load
limits in hand. Top 11 to top 13 also repaired setup there 0.25 ns beyond
zero, which the shared route stage no longer does from top 14 on.

Sign-off's extraction reads 10 to 15% more wire capacitance than the
flow's. On the register file's read paths of top 12 it read 0.32 ns less
setup slack, and on the 2 mm state-write nets to ``u_slice3`` of top 13
0.54 ns less (flow +0.40 ns, sign-off -0.14 ns). The subsystem's final stage
is therefore the ECO stage, which repairs setup 0.40 ns beyond zero on the
extracted wires (top 13). A margin of 0.60 ns resized 7 cells and moved no
figure, because repair stops on the ring read registers, whose slack does
not improve, and was taken back. In top 14 repair had buffered only some
ports, and sign-off found 59 ports without a buffer and one driver at
307.6 fF against 300 fF. Top 15 puts a buffer on every port in the ECO stage
and keeps 20% of the slew and load limits in hand there too.

The pictures ``runs/images/corr_top_4_place.png`` (placed cells),
``runs/images/corr_top_5_groute_congestion.png`` (overflow) and
``runs/images/corr_top_9_eco.png`` (final database) show top 15.

3 Runs
------

The table below gives the runs. Sign-off is ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions``. The flat figures are
from the clock tree check on the final databases of both levels with their
extracted parasitics, except top 10, which was measured on its tree stage
with estimated wires. Top 14 and top 15 are built with the shared stage
scripts as the slice's run AD left them.

======  ==================================  ========  ========  ========  ========  ==========  ========
Run     Change                              Overflow  WNS ns    Hold ns   Sign-off  Insertion   Skew ns
                                            groute    final     final     WNS ns    ns (flat)   (flat)
======  ==================================  ========  ========  ========  ========  ==========  ========
top 10  first tree and route                18        -0.323    +0.064    --        3.964       0.837
top 11  Metal3 adjustment 0.20, ring        4         +0.025    +0.056    -0.080    3.137       1.065
        clocks early, route margins
top 12  slice run AD, matched clock         13        +0.181    +0.082    -0.140    3.270       1.067
        latencies
top 13  latencies 50 ps later, ECO stage    13        +0.253    +0.085    -0.142    --          --
        with 0.40 ns margin, scan_in
        buffers
top 14  shared route stage without its      13        +0.204    +0.057    -0.225    3.179       1.097
        setup margin
top 15  every port buffered, slew and       13        +0.204    +0.057    -0.225    3.179       1.097   
        load margins in the ECO
======  ==================================  ========  ========  ========  ========  ==========  ========

Top 11 was signed off with the slice's views of run AD, which had replaced
those it was built on, so its sign-off figures are only indicative. They
showed the shift hold misses above, 78 ports without a buffer, one clock
pin at 163 ps of slew at the typical corner and two setup misses. Top 12,
on matching views, left 12 setup ends on the register file's read paths,
the five shift hold ends and the four ``scan_in`` ports. Top 13 left one
end::

    fail setup/func/slow_1p08V_125C: -0.14225 ns (at least 0),
        u_state_write.st_addr[4]$_DFFE_PP0P_/Q to u_slice3/st_addr[4]
    figures: setup_slack_ns=-0.14225 hold_slack_ns=0.038741

That net runs about 2 mm from the state-write unit to the upper right slice
through ``sg13g2_inv_4`` and ``sg13g2_buf_2`` stages that drive 0.2 to
0.46 pF. Top 14 failed setup by -0.225 ns on three such ends
(``st_data[63]`` to ``u_slice3``), the port buffers, one load limit and the
clock slew at one register (160.4 ps at the typical corner against
150 ps). Top 15 leaves the three setup ends and that clock pin::

    fail setup/func/slow_1p08V_125C: -0.22471 ns (at least 0),
        u_state_write.st_data[63]$_DFFE_PP0P_/Q to u_slice3/st_data[63]
    fail slew/func/typ_1p20V_25C: 160.41 ps (at most 150),
        u_ring.g_entry[1].data[238]$_DFF_PP0_/CLK
    figures: setup_slack_ns=-0.22471 hold_slack_ns=0.008405

Electrical, sdc, constrained and exceptions pass. The state-write nets
reach all four slices from one register each, so each spans the spine, and
repair leaves ``sg13g2_inv_1`` to ``sg13g2_inv_4`` stages on 0.19 to 0.47 pF
of it.

4 Clock tree and flat timing
----------------------------

On top 15 the flow gate passes every item but ``flow_top_sdc``, which is
pending: reading the functional constraints warns (STA-3793) that the case
analysis on the slices' ``scan_en`` and ``scan_mode`` pins does not reach
inside the slice's timing model. The warning first appears with the routed
slice's views. The floorplan check passes every item.

The flat clock check gives the insertion from the corner pin within the
5.1 ns of the specification in every run (3.179 ns at the slow corner in top
15, at a spine read register, and 1.425 ns at the fast corner). Skew over
the four slices passes at the fast corner (0.494 ns) and fails at the slow
one (1.097 ns).
The four slice pins arrive within 0.05 ns, but the check counts the slices'
SRAM clock pins as registers, and the slice clocks them about 1 ns before
its flops on purpose. In top 15 the least mean arrival in each slice is that
of an SRAM (1.61 to 1.66 ns) and the most that of a flop (2.66 to 2.71 ns).
Over the flops alone the slices span about 0.3 ns. The SRAMs' Liberty has no
``is_macro_cell``, so the check's filter on macros does not apply to them in
the flat netlist.

The following lines are from the check on top 15 at the slow corner.

======  ==========  =========  =========  =========
corner  level       least ns   most ns    latest ns
======  ==========  =========  =========  =========
slow    u_slice0    1.629      2.675      2.808
slow    u_slice1    1.621      2.667      2.800
slow    u_slice2    1.663      2.708      2.843
slow    u_slice3    1.611      2.656      2.789
slow    corr_top    2.421      3.027      3.179
======  ==========  =========  =========  =========

The flat timing check on top 15 fails setup by -2.51 ns and hold by
-2.51 ns at the slow corner and -1.10 ns at the fast corner. In top 12,
whose worst paths were read, these are the subsystem's own ports: the
``axis_tdata`` outputs for setup and the ``fe_data`` and ``apb_*`` inputs
for hold. In those paths the external delay counts from time 0, not from
the registers' mean arrival, which sign-off applies and under which these
ports pass. The check also fails setup at the ``scan_out`` group of
``u_slice3`` (-0.450 ns in top 15), which the views do not show.

5 Not run
---------

DRC, LVS, antenna, IR drop and the other sign-off groups were not run on
the subsystem, and the worst flat paths of top 15 were not read. Setup at
the state-write port of ``u_slice3`` and the clock slew at one ring
register are not closed.

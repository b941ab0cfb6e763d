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
top 12 and top 13 those of its run AD, whose final DEF also has its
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
get their own branch in the spine. In top 13, on extracted wires at the slow
corner, the four slice pins lie within 0.02 ns of each other and the top's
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
It depends on the placement, and was 13 tracks in top 12 and top 13. No
run left a router violation or an antenna violation. The second global route
of the route stage, after repair, reports 7 to 103 tracks, and detailed route
cleared each time.

In top 10, setup on extracted wires failed at the final database::

    Startpoint: u_replay.seq[0]$_DFFE_PP1P_
    Endpoint: u_result.drop_count[18]$_DFF_PP0_
     6    0.13    0.84    0.94    3.82 ^ u_replay.seq[0]$_DFFE_PP1P_/Q (sg13g2_sdfrbpq_1)
     3    0.17    1.60    1.39    6.01 v _05195_/Y (sg13g2_nand2b_1)
                                 -0.32   slack (VIOLATED)

Repair on the global routes now keeps a margin of 20% on slew and load and
0.25 ns on setup, and the ECO stage repairs setup 0.40 ns beyond zero on the
extracted wires, because sign-off's extraction read 0.32 ns less slack than
the flow's on the register file's read paths of top 12. A margin of 0.60 ns
was also tried on top 13. It resized 7 cells and moved no figure, because
repair stops on the ring read registers, whose slack does not improve, and
was taken back. The ECO also puts a buffer on each ``scan_in`` port, which
stitching had joined straight to a flop (sign-off's ``port_buffers``).

3 Runs
------

The table below gives the runs. Sign-off is ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions``. The flat figures are
from the clock tree check on the final databases of both levels with their
extracted parasitics, except top 10, which was measured on its tree stage
with estimated wires.

======  ==================================  ========  ========  ========  ========  ==========  ========
Run     Change                              Overflow  WNS ns    Hold ns   Sign-off  Insertion   Skew ns
                                            groute    final     final     WNS ns    ns (flat)   (flat)
======  ==================================  ========  ========  ========  ========  ==========  ========
top 10  first tree and route                18        -0.323    +0.064    --        3.964       0.837
top 11  Metal3 adjustment 0.20, ring        4         +0.025    +0.056    -0.080    3.137       1.065
        clocks early, route margins
top 12  new slice views, matched clock      13        +0.181    +0.082    -0.140    3.270       1.067
        latencies
top 13  latencies 50 ps later, ECO stage    13        +0.253    +0.085    -0.142    see 4       see 4
        with 0.40 ns margin, scan_in
        buffers
======  ==================================  ========  ========  ========  ========  ==========  ========

Top 11 was signed off with the slice's new views, which had replaced those
it was built on, so its sign-off figures are only indicative. They showed
the shift hold misses above, 78 ports without a buffer, one clock pin at
163 ps of slew at the typical corner and two setup misses. Top 12, on
matching views, left 12 setup ends on the register file's read paths, the
five shift hold ends and the four ``scan_in`` ports. Top 13 leaves one
end::

    fail setup/func/slow_1p08V_125C: -0.14225 ns (at least 0),
        u_state_write.st_addr[4]$_DFFE_PP0P_/Q to u_slice3/st_addr[4]
    figures: setup_slack_ns=-0.14225 hold_slack_ns=0.038741

That net runs about 2 mm from the state-write unit to the upper right slice
through ``sg13g2_inv_4`` and ``sg13g2_buf_2`` stages that drive 0.2 to
0.46 pF. The flow reads +0.40 ns on it, and sign-off, with 10 to 15% more
capacitance on each stage, -0.14 ns. Electrical, clocks, sdc, constrained
and exceptions pass.

4 Clock tree and flat timing
----------------------------

The flat clock check gives the insertion from the corner pin within the
5.1 ns of the specification in every run (3.27 ns at the slow corner in top
12, at a spine read register). Skew over the four slices fails. The four
slice pins arrive within 0.02 ns, but the check counts the slices' SRAM
clock pins as registers, and the slice clocks them about 1 ns before its
flops on purpose. In top 12 the least mean arrival in each slice is that of
an SRAM (1.61 to 1.63 ns) and the most that of a flop (2.66 to 2.68 ns).
Over the flops alone the slices span about 0.3 ns. The SRAMs' Liberty has no
``is_macro_cell``, so the check's filter on macros does not apply to them in
the flat netlist.

The flat timing check on top 12 fails on the subsystem's own ports:
``axis_tdata`` outputs by -2.40 ns of setup and ``fe_data`` and ``apb_*``
inputs by -2.31 ns of hold at the slow corner. In those paths the external
delay counts from time 0, not from the registers' mean arrival, which
sign-off applies and under which these ports pass. It also reports hold
misses of -0.005 to -0.162 ns at the slices' ``scan_out`` and one
``st_out`` group, which the views do not show.

5 Not run
---------

DRC, LVS, antenna, IR drop and the other sign-off groups were not run on
the subsystem. Setup at the state-write port of ``u_slice3`` is not closed.

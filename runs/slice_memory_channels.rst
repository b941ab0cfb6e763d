Slice memory channels and the slice outline
===========================================

The slice was placed and globally routed at full size after the record
"Slice placement and the memory basin", whose run H left 3,717 tracks of
overflow at the mouths of the memory channels. All runs below use the slow
corner, ideal clocks and the functional constraints with the scan pins free.
Slack is given for the functional view (``scan_en`` and ``scan_mode`` held
low), at placement with placement parasitics and at global route with the
router's parasitics.

1 Nets that leave the channels
------------------------------

Before any setting was changed, every net with pins both inside and outside
a channel was listed from the database of run H and named by the registers
at either end (``flow/channel_nets.tcl``). The table below groups them. The
write-data register of each memory held its word until the next write, so
its output ran out to the selection in the lane region and its input came
back, and the same output fed the four prefetch buffers for forwarding. Each
bit of write data thus left its channel twice. One address register at the
``nco`` pins drove all five memories, across the corridor, and ``scan_en``
entered each channel through many branches of the tree that repair had built.

=========================================  =====  =====  =====  =====  =====  =====
source of the nets that leave              nco H  nco U  acc_e  acc_e  acc_p  acc_p
                                                         H      U      H      U
=========================================  =====  =====  =====  =====  =====  =====
read register out to the prefetch buffers     73     71     55     52     57     55
write data in, from the lane selection        63     64     48     48     48     48
write data out (hold loop, forwarding)        65      4     48      5     52      8
address and controls                          43     15     15     14     10     16
``scan_en`` tree                              16      8     11      6     12      7
scan chain links                               0      7      0      4      0     13
mask, ties and others                         29     42     17     24     16     23
all                                          289    211    194    153    194    170
=========================================  =====  =====  =====  =====  =====  =====

A chain link whose only loads are scan inputs counts as a link, and other
links count with the logic on their net. The line of the report that called
for the RTL change was, for ``nco`` in run H::

    56  write data nco_wdata  -> prefetch buffer lane 0, prefetch buffer lane 1,
        prefetch buffer lane 2, prefetch buffer lane 3, write data nco_wdata

2 Fixes
-------

``corr_slice_memory`` now gives every memory its own address, enable and
write registers, and its write-data register loads the selected word in
every cycle instead of holding it. A copy of that register, loaded from the
same selection, feeds the prefetch buffers, so the register at the pins
drives the pins alone. The value of a write-data register outside a write
cycle was never used, because a memory writes and a buffer forwards only in
the cycle after a request, so the behaviour at the ports is unchanged. The
testbench passed all 12 runs (``make -f tools/sim.mk sim-bench``, BENCH PASS
each) and the lane unit bench passed (``make -f tools/unit.mk unit-lane``).

The flow now builds the ``scan_en`` tree itself, of buffers alone, right
after the chains are stitched (``flow/scan_tree.tcl``). Leaves serve 8 scan
flops each, within the fanout limit, and a leaf serves one placement group
and stands in it, so a channel takes a single branch. The tree's nets and
buffers are left alone by repair. Setup repair had moved 64 to 71 scan inputs
behind inverter pairs on critical flop outputs. After each repair these
inputs return to the net of the cell that launches their link. Both floorplan
checks, ``scan_chains`` and ``scan_enable``, now pass.

The outline is sized from the placed cell area of run I (860,287 um2, after
scan swap and repair) instead of the synthesized area, which gives a core of
1,521.12 by 1,179.36 um and 62.7% utilization. The Correlator engine
specification, sections 9.1 and 9.2, derives both outlines from it.

With one copy of each word, the channels still overflowed at their mouths,
where every net that leaves runs along the channel to the corridor on Metal3
and Metal5. The channels were raised from 50, 50 and 40 um to 70, 70 and
64 um after the overflow that runs J, K and Q left at each mouth.

Placement parasitics take the wires into the channels as straight lines over
the memories, while the routes run around them through the corridor, so a
write-data input 1.6 mm from its selection showed up only at global route
(``_67183_/Y (sg13g2_o21ai_1)`` driving 0.257 pF at 3.8 ns of slew in run K).
Global route is now followed by ``repair_design`` and ``repair_timing``, and
by a new route of the whole level. Ties, buffers and inverters that repair
adds join a memory's strip only where all their nets stay between the memory
and its strip, so repeaters between a strip and the lane region stay out.

In run R the worst path at global route was the read of ``acc_e`` bit 30,
whose capture register the placer had drawn towards the corridor::

    5.526 ^ u_memory.u_acc_e.u_macro/A_DOUT[30] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    5.906 ^ rebuffer1318/X (sg13g2_buf_1)
    6.163 v rebuffer7822/Y (sg13g2_inv_8)
    6.337 ^ rebuffer7821/Y (sg13g2_inv_16)
    6.384 ^ u_memory.acc_e_read[30]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                    -0.498   slack (VIOLATED)

The buffer on that output stood 396 um from the pin, and the median capture
register of ``acc_e`` stood 97 um from its pin. Every read register is now
fixed before global placement in the first rows of its strip, above its
output pin, and the wire between them is kept free of repair buffers
(``place_read_registers``).

3 Runs
------

Each run below changed what the one before had shown. Overflow and the share
of the die above 100% are those of the last route of the run. Run T repeated
run R from a clean build and gave the same figures.

===  =========================================  ========  ========  ======  ========  ========
Run  Change                                     WNS ns    WNS ns    Util.   Overflow  Die >
                                                placed    groute    placed            100%
===  =========================================  ========  ========  ======  ========  ========
H    the memory basin record's last run         -0.146    -1.411    75.1%   3,717     2.8%
I    own registers at every memory's pins       -0.367    -2.450    75.0%   2,237     1.7%
J    scan_en tree of buffers, chain links       -0.382    -2.242    62.6%   1,571     1.0%
     restored, outline from run I
K    channels 70, 70 and 56 um                  -0.440    -1.984    62.7%   640       0.5%
L    repair on routes, incremental route        -0.440    -0.621    62.7%   5,161     3.2%
M    repair on routes, whole new route          -0.440    -0.645    62.7%   4,993     3.2%
N    K with the tree's supply pins joined       -0.440    -1.984    62.7%   640       0.5%
O    inverters join the strips too              failed    --        --      --        --
P    leaves of 8, cells joined by net           -1.205    -2.691    62.9%   792       0.7%
Q    only cells between memory and strip join   -0.533    -1.278    62.9%   139       0.1%
R    channel above acc_p 64 um                  -0.364    -0.498    62.8%   130       0.1%
S    upright layers blocked beside the stacks   -0.364    -0.581    62.8%   155       0.4%
U    R with read registers fixed at their pins  -0.259    -0.037    62.9%   31        0.4%
===  =========================================  ========  ========  ======  ========  ========

Run L and M show why the strips matter: repair put its buffers on the
memories' pin nets outside the fences, in the corridor, and the nets leaving
the channels rose to 333, 300 and 300 with 2,070 tracks of overflow in the
corridor. Run O joined every inverter on a strip's nets, 1,116 cells among
them the lanes' own logic, and was stopped at 6.8 ns of negative slack. In
run P a repeater on a write-data wire joined the strip with its register,
which left the wire unbuffered (-1.205 ns at placement). Run S blocked Metal2
and Metal4 in the 2.4 um between the stacks and the die edge, which eight
nets took northwards from the west end of the ``nco`` channel. They moved to
the channel mouths instead and the overflow rose, so S was undone.

The flow gate (``make check-flow-slice``) found in run K that the 552 buffers
of the new tree had no supply connection, 1,078 pins. The tree is now joined
to the supply rules of the grid, and run N gives the same route as K.

4 Result
--------

Run U is the flow's state. The table below compares it with run H.

===============================  ===========  ===========
figure                           run H        run U
===============================  ===========  ===========
overflow, tracks                 3,717        31
die above 100%                   2.8%         0.4%
tightest gcell                   163%         106%
nets leaving nco, acc_e, acc_p   289, 194,    211, 153,
                                 194          170
placed WNS, TNS (ns)             -0.146,      -0.259,
                                 -0.168       -0.865
global-route WNS, TNS (ns)       -1.411,      -0.037,
                                 -16.530      -0.037
utilization, placed              75.1%        62.9%
standard-cell area, placed       844,494 um2  862,344 um2
die                              1,525.92 x   1,525.92 x
                                 1,031.94 um  1,186.92 um
===============================  ===========  ===========

Lines from the router's report of run U, after the repair and the new
route::

    Metal2          221165         67144           30.36%             0 /  2 /  4
    Metal3          297617        101697           34.17%             1 /  0 / 10
    Metal4          264811        124537           47.03%             0 /  1 /  8
    Metal5          434152        127284           29.32%             1 /  0 /  9
    Total          1217745        420662           34.54%             2 /  3 / 31

The 31 tracks left lie at the mouths of the channels above ``nco`` and
``acc_e`` (20 tracks, one or two a gcell), in the 2.4 um between the stacks
and the die edge (9) and in the lane region (2). The tightest gcell is in
the lane region near the pin edge, at (547, 1094) um, where the router
counts pin access. The picture ``runs/images/corr_slice_5_groute_basin.png``
shows the basin of run U, with overflow in yellow (1 to 3 tracks), and
``runs/images/corr_slice_5_groute_congestion.png`` the whole slice. The
routed slice is shown in the record "Slice clock tree, route and final
database".

The worst placed path is in the lanes' carrier replica
(``g_lane[2].u_lane.frequency[1]`` to ``u_carrier.stride_12[29]``,
-0.259 ns, 4.0% of the period). At global route one endpoint misses, an
accumulator of lane 2 (-0.037 ns).

The router's Metal4 capacity is 51,000 tracks lower in runs S and U than in
run R. The cause was not found.

5 Not run
---------

No clock tree, detailed route, hold analysis or fast corner was run, because
31 tracks of overflow remain at global route. Placed timing is within 5% of
the period. The repair on routes changes cells after placement, so the
abstract and timing views of the slice are still written from the placed
database, and the subsystem was placed with them.

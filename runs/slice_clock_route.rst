Slice clock tree, route and final database
==========================================

The slice was taken from run U of the record "Slice memory channels and the
slice outline" (placed and globally routed, 31 tracks of overflow) through
four new stages: the clock tree with setup and hold repair (``6_cts``), the
global and detailed route with antenna repair (``7_route``), fill and the
final database (``8_final``), and a timing ECO on the final database
(``9_eco``). The GDS is merged from the final DEF and the kit's GDS by
KLayout, and the abstract, the Verilog stub and the timing views at the
slow, typical and fast corners are written from the final database.

From the tree on, every stage is timed at the slow corner
(``sg13g2_stdcell_slow_1p08V_125C``) and the fast corner in one session. The
memories have no fast view at -40 C, so the fast corner pairs the cells'
``fast_1p32V_m40C`` with the memories' ``fast_1p32V_m55C``, the nearest that
the kit gives. Setup is repaired in the functional view (``scan_en`` and
``scan_mode`` held low), because shift paths have the 40 ns of the shift
mode, and hold with the scan pins free, with a margin of 0.10 ns. Slack
below is that of the functional view, setup at the slow corner and hold at
the worse of the two, on extracted wires once the slice is routed.

1 Clock tree
------------

The tree is built from the clock pin at the centre of the north edge with
leaves of at most 8 registers, the Liberty fanout limit, and a skew bound
of 0.20 ns. Each memory's clock pin is then moved two levels up the tree,
so that the memories are clocked ahead of the registers around them. The
read path, whose budget is 0.33 ns (Correlator engine specification,
section 11), gains that time, and hold into the memories' inputs needs
fewer delay cells, while setup into their inputs pays for it.

In run V the memories' pins sat where the tree builder had put them, 1.04 to
1.12 ns after the clock pin against 1.10 to 1.41 ns at the registers, and
setup repair ran with the scan pins free. It stopped on a shift path from
``scan_mode`` to a reset pin, timed at the functional period::

    [INFO LPN-0116] The worst path runs from scan_mode to
    u_memory.nco_write$_DFF_PP0_/RESET_B, with slack -1.480.
    [INFO RSZ-9962] The miss is over 4 % of the period, so it was not
    closed at higher prices or in the clock tree.

and left the carrier replica's paths at -0.255 ns. Run W repaired setup in
the functional view and moved the memory clocks up the tree. The reset
path to ``nco_write`` then missed recovery by 2.170 ns, through 46 repair
buffers strung along one wire (``load_slew9940`` to ``load_slew9994``, most
of them driving 0.02 to 0.03 pF). From run X on, the repair buffers on the
50 worst failing paths are removed once and the nets repaired afresh
(``flow/repair_chains.tcl``), and setup is repaired once more after hold
repair, whose cells move their neighbours. The tree stage then met setup
with +0.327 ns and hold with +0.101 ns.

2 Global route
--------------

Run X stopped at global route with 14,242 tracks of overflow (GRT-0116),
against 31 in run U. The router named the nets into the basin::

    [WARNING GRT-1285] 741 nets must cross the edge of the area from
    (0.0, 0.0) to (1525.9, 302.4) um, but at these settings the router
    counts 417 tracks across it, so the route can't finish.

Two kinds of cells had been placed outside the fenced channels. The 838
hold cells (``sg13g2_dlygate4sd*``) at the memories' inputs did not join
the strips, because the joining rule knew only buffers and inverters, and
only 10 of them stood inside a channel. After they joined (run Y, 851
cells, one link of each chain at a time) the overflow fell to 7,858. The
rest came from the tree: the 110 leaf buffers of the ``nco`` strip stood at
y = 348 to 367 um, above the ``code`` memory, so that every leaf net ran
round the west stack and through the mouth of the ``nco`` channel. Run Z
opens the fences while the tree is built and lets every tree buffer whose
loads all lie in one strip join that strip. Global route then passed with
2,999 tracks of overflow, which detailed routing cleared.

3 Detailed route and timing
---------------------------

Run Z routed with no violation and no antenna fault, but missed setup by
1.154 ns on extracted wires. The tree stage repairs on straight wires,
which cross the memories, and had taken out buffers that the routes around
the stacks need: a write-data selection drove 0.315 pF from a ``nand3_1``
at 4.2 ns of slew into ``u_memory.nco_forward[3]``. Run AA repairs setup and
hold again on the first global routes and routes the level anew, as the
global route stage does. It met the flow's own timing within 0.213 ns, but
sign-off missed setup by 0.980 ns into the ``nco`` memory::

    fail setup/func/slow_1p08V_125C: -0.97961 ns (at least 0),
    u_memory.nco_mask_select[1]$_DFFE_PP_/Q to u_memory.u_nco.u_macro/A_BM[27];
    37 of 15497 endpoints miss, by 8.659 ns in all
    fail slew/func/slow_1p08V_125C: 25 pins over; worst
    u_memory.acc_p_wdata[45]$_DFF_P_/D 3.39 ns (at most 2.507)

The path ran through 13 repair buffers that stood north of the ``code``
memory, at (161, 348) um for the last of them, so that the wire went round
the west stack twice. Repair cannot place a cell in a fenced channel, and
a chain of two or more such cells never joined its strip, since the rule
let a cell join only once every cell on its nets was in the strip. Run AD
joins each chain whose ends all lie in one strip as a whole
(``hold_memory_chains``), repairs slew and load on the global routes with
20% margins, and repairs the limits once more after the chain links are
put back, because a link put back on its flop's output gave that flop a
fanout of 9. Run AD is the flow's state.

The table below compares the routed runs on the flow's extraction.

==============================  ==========  ==========  ==========
figure                          run Z       run AA      run AD
==============================  ==========  ==========  ==========
global-route overflow, tracks   2,999       2,205       784
router violations               0           0           0
antenna violations              0           0           0
setup WNS, slow (ns)            -1.154      -0.213      +0.138
setup TNS, slow (ns)            -4.566      -0.395      0.000
hold WNS, fast (ns)             -0.005      +0.050      +0.061
hold WNS, slow (ns)             -0.067      +0.134      +0.131
standard-cell area (um2)        906,808     913,461     908,795
utilization                     66.1%       66.6%       66.3%
detailed route, 4 threads       267 s       214 s       57 s
==============================  ==========  ==========  ==========

Detailed routing of run AD fell from 2,099 violations in its first
iteration to 268, 213, 166 and 131, and reached 0. The final database holds
51,952 cells besides 52,177 fillers (``sg13g2_fill_1`` to ``_8``, no decap
cells), among them 953 hold delay cells. The picture
``runs/images/corr_slice_8_final.png`` shows the final database of run AD
without its supply layers.

At the slow corner the memories are clocked 0.83 to 0.87 ns after the
slice pin, and the registers 1.35 to 2.01 ns with a mean of 1.46 ns, the
latest being the ``nco`` read registers, whose branch runs round the west stack into the channel.
At the fast corner the memories are clocked at 0.37 to 0.39 ns and the
registers up to 0.89 ns.

4 ECO on the final database
---------------------------

Two ECOs were run on the final database of run AA (``flow/9_eco.tcl``):
extraction, repair, detailed placement of the changed cells, incremental
global route, detailed route, antennas and fill. Both routed clean and both
made setup worse. Run AB added ``repair_design`` and hold repair to the
0.10 ns margin, which padded 887 narrow ends, many of them at the ``nco``
memory's inputs, and missed setup into ``u_memory.u_nco.u_macro`` by
0.775 ns. Run AC mended only hold ends that missed, and still missed by
0.413 ns, through a chain of 25 repair buffers that ``repair_design`` had
laid on ``nco_wdata[24]``, the fault that run AD then cured in the route
stage. The ECO stage is not part of the hand-off (``FINAL_STAGE`` is
``8_final``), and was not run on run AD.

5 Sign-off
----------

The sign-off command's timing and electrical checks were run on the final
DEF and GDS of runs AA and AD (``--only
slack,electrical,clocks,sdc,constrained,exceptions``), and its layout checks
on run AD (``--only placement,macros,grid,routing,antenna``). The table
below gives their results.

===============================  ===============  ===============
check or figure                  run AA           run AD
===============================  ===============  ===============
slack                            fail             fail
setup, func, slow (ns)           -0.980           -0.203
ends that miss setup             37               6
hold, func, fast (ns)            +0.029           +0.052
hold, func, slow (ns)            +0.164           +0.144
hold, shift, fast (ns)           +0.070           +0.068
electrical                       fail (17 items)  fail (1 item)
clocks                           fail             pass
clock latency, mean, slow (ns)   1.487            1.478
clock skew (ns)                  0.829            0.667
clock slew, typical (ps)         191              86
port skew (ns)                   0.084            0.092
sdc, constrained, exceptions     pass             pass
placement, grid, antenna         --               pass
===============================  ===============  ===============

The layout checks of run AD counted 3.25 m of signal wire and 416,976
vias, no router violation, and 72.9% utilization by their own measure
(cells and memories over the core).

In run AA the electrical check failed on the slew into the ``nco``
memory's inputs (1.03 ns against 0.60 ns at ``A_DIN[7]``, slow corner), on
the load of two repair buffers (360.5 fF against 300 fF) and on the fanout
of two ``code_phase`` flops (9 against 8). The clocks check failed on 5
clock pins of the ``acc_p`` strip at 191 ps of slew at the typical corner.
Run AD cured all of these. What remains in run AD is::

    fail port_buffers: 23 ports meet logic with no buffer or pad between:
    blk_tag[0], blk_tag[1], blk_tag[4], res_data[119], res_valid and 18 more
    fail setup/func/slow_1p08V_125C: -0.20333 ns (at least 0),
    g_lane[3].u_lane.signal_type[1]$_DFF_P_/Q to
    g_lane[3].u_lane.chips_1[4]$_DFF_P_/D; 6 of 15497 endpoints miss

The setup miss lies in the code replica of lane 3, where ``inv_1`` and
``buf_1`` repair cells drive 137 fF each (``rebuffer3206``,
``rebuffer4845``). Sign-off's extraction reads this path 0.34 ns slower
than the flow's, which gave run AD +0.138 ns. No stage buffers the ports,
and 23 of them reach logic directly.

Run AE tried both fixes at once: ``buffer_ports`` at the tree stage (349
input and 168 output buffers) and a setup margin of 0.25 ns in the repair
on global routes. The port buffer item then passed, but the buffers along
the north edge raised the overflow to 1,426 tracks, and setup became
worse, -0.309 ns on the flow's extraction and -0.503 ns at sign-off, over
38 ends in the lanes' accumulators, with one repair buffer at 304 fF
against 300 fF. Run AE was undone and run AD restored.

6 Not run or open
-----------------

The flow's setup and hold pass at the final stage of run AD, but sign-off's
setup misses by 0.203 ns and its port buffer item fails. The tree's
insertion at the slow corner reaches 2.01 ns at the ``nco`` read
registers, slightly over the 2.0 ns that the specification allows the slice
tree. The sign-off command's rule decks (``drc``, ``lvs``), power and IR
drop were not run, nor was the top with the new views.

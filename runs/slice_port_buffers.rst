Slice port buffers and wire capacitance by corner
=================================================

Run AF was made from the RTL of run AD with two changes to the layout flow.
Every slice port that switches is buffered before placement, and the slow
and fast corners are timed with the wire capacitance that sign-off
extracts them with. It was built in a folder of its own and is not the
slice's state, which remains run AD.

1 Cause of the setup miss
-------------------------

Sign-off missed setup in run AD by 0.203 ns into the chip window of lane 3,
where the flow read +0.138 ns on the same database::

    fail setup/func/slow_1p08V_125C: -0.20333 ns (at least 0),
    g_lane[3].u_lane.signal_type[1]$_DFF_P_/Q to
    g_lane[3].u_lane.chips_1[4]$_DFF_P_/D; 6 of 15497 endpoints miss

The path passes two weak repair cells on long wires, ``rebuffer3206``
(``inv_1``, 137 fF, 1.03 ns) and ``rebuffer4845`` (``buf_1``, 137 fF,
0.72 ns). Sign-off extracts with the kit's rules, as the flow does, but
writes the slow corner's file with a capacitance unit of 1.12 pF and the
fast corner's with 0.88 pF, and gives every via the kit's resistance
(20 ohm on ``Via1`` to ``Via4``). The flow timed both corners at nominal
capacitance and with the platform's via values. The final database of run
AD was timed again with each difference in turn, with the results in the
table below.

=============================================  ================
flow extraction of run AD                      setup, slow (ns)
=============================================  ================
as in the flow                                 +0.138
with the kit's via resistance                  +0.131
and 12% more capacitance at the slow corner    -0.236
sign-off                                       -0.203
=============================================  ================

The capacitance scale accounts for the gap. Repair had sized every stage
for 12% less load than sign-off reads, which on heavily loaded ``_1``
cells costs about 0.1 ns a stage. The fanout of ``signal_type`` into the
chip windows of the 32 offsets makes these nets long, but the cause is the
flow's reading of them, so the RTL was left as it is.

2 Port buffers
--------------

Sign-off also failed run AD on 23 ports that meet a register or a scan
flop without a buffer::

    fail port_buffers: 23 ports meet logic with no buffer or pad between:
    blk_tag[0], blk_tag[1], blk_tag[4], res_data[119], res_valid and 18 more

The other 496 ports had a buffer only because hold or load repair had put
one there. Run AE had buffered the ports at the tree stage, after
placement, which crowded the north edge.

3 Changes
---------

The changes of run AF are listed in the table below.

====================================================================  ==================================================
file                                                                  change
====================================================================  ==================================================
``flow/settings/corr_slice.tcl``                                      ``wire_cap_scale`` (slow 1.12, typ 1.00, fast 0.88), ``port_buffers``, ``port_buffer_cell`` (``sg13g2_buf_4``)
``flow/settings/kit.tcl``                                             ``via_resistances``, the kit's resistance of one cut
``flow/load.tcl``                                                     ``corner_wire_rc`` scales the platform's wire values by corner, ``extract_corners`` extracts once and reads a scaled copy of the file at each corner
``flow/7_route.tcl``, ``flow/8_final.tcl``, ``flow/timing_view.tcl``  extraction through ``extract_corners``
``flow/2_scan.tcl``                                                   ``buffer_ports`` after the scan swap, with ``scan_en`` and ``scan_mode`` held, buffers left unplaced for global placement
``flow/scan_stitch.tcl``                                              a buffer at each chain's ``scan_in`` and ``scan_out`` port once the chains are stitched
``Makefile``                                                          ``final_slow.spef`` and ``final_fast.spef`` beside ``final.spef``
``tools/eq_level.sh``, ``tools/eq.mk``                                the build folder from ``BUILD``, and the stages from ``6_cts`` to ``9_eco``
====================================================================  ==================================================

A level without ``wire_cap_scale`` or ``port_buffers`` in its settings is
laid out as before. ``buffer_ports`` placed its buffers on the pins, off
the rails, and the grid's check failed (PSM-0069), so the buffers are
unplaced after insertion.

4 Results
---------

``buffer_ports`` put 344 input and 164 output buffers (``sg13g2_buf_4``)
on the ports. The flow at the final stage then read setup at -0.503 ns,
against -0.456 ns at sign-off, so the two now agree within 0.05 ns. The
table below compares the sign-off results of runs AD and AF.

===============================  ===============  ===============
check or figure                  run AD           run AF
===============================  ===============  ===============
setup, func, slow (ns)           -0.203           -0.456
ends that miss setup             6                82
hold, func, slow (ns)            +0.144           -0.062
hold, func, fast (ns)            +0.052           -0.005
electrical                       fail (1 item)    fail (1 item)
ports without a buffer           23               2
clocks                           pass             fail
clock slew, typical (ps)         86               162
placement, grid, antenna         pass             pass
routing                          pass             pass
flow overflow, tracks            784              898
standard-cell area (um2)         908,795          917,620
===============================  ===============  ===============

The ``signal_type`` paths no longer fail. The worst paths now run from
``g_lane[1].u_lane.frequency[1]`` into the carrier replica, where the flop
(``sdfrbpq_1``) drives 96 fF at 0.61 ns of slew, and from ``block_index[1]``
into the accumulators of lane 3. Repair on the global routes stopped at
-0.620 ns in the flow, so the routed layout reaches sign-off's reading
without enough repair on its real wires.

5 Open
------

Run AF fails sign-off and cannot replace run AD. The following remain:

* Setup misses by 0.456 ns over 82 ends, because the route stage repairs
  only on global routes. Repair on extracted wires with the corner scale
  is the next step.
* Hold misses by 0.062 ns at the slow corner from ``u_memory.code_read[0]``
  to the scan input of ``code_read[2]``, and by 0.005 ns at the fast
  corner.
* ``scan_in[0]`` and ``scan_in[3]`` meet a scan flop again, because a
  later step took their buffers off the chain links.
* One clock pin of the ``acc_p`` strip has 162 ps of slew at the typical
  corner, against 150 ps.
* The testbench, the lane bench and the equivalence proof were not run,
  since the RTL is unchanged. The sign-off rule decks (``drc``, ``lvs``),
  power and IR drop were not run on run AF.

The flow changes of run AF (corner capacitance factors, via resistances,
the scaled extraction step, port buffers after the scan swap and on the
chain ports) were taken back out of the flow after this run, so the
committed flow builds run AD. They are described above for the next
attempt.

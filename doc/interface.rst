.. ----------------------------------------------------------------------------
.. interface.rst  Correlator engine interface
.. ----------------------------------------------------------------------------

###########################
Correlator engine interface
###########################

1  Ports of corr_top
====================

The subsystem ``corr_top`` takes samples from the front end, is controlled by
the host over APB and sends its results on AXI4-Stream. Its ports are listed
below, with the clock that times each. All resets are active low, asserted
asynchronously and released through a synchronizer of their own domain.

================  ===  =====  ========  ====================================================
port              dir  width  timing    meaning
================  ===  =====  ========  ====================================================
``clk``           in   1      none      core clock, 155 MHz
``rst_n``         in   1      async     core reset
``fe_clk``        in   1      none      front-end clock, 40.92 MHz
``fe_rst_n``      in   1      async     front-end reset
``fe_valid``      in   1      fe_clk    ``fe_data`` holds a sample
``fe_data``       in   16     fe_clk    one sample (Correlator engine specification,
                                        section 2.1)
``apb_pclk``      in   1      none      APB clock, 50 MHz
``apb_presetn``   in   1      async     APB reset
``apb_psel``      in   1      apb_pclk  APB select
``apb_penable``   in   1      apb_pclk  APB access phase
``apb_pwrite``    in   1      apb_pclk  APB write
``apb_paddr``     in   12     apb_pclk  APB byte address
``apb_pwdata``    in   32     apb_pclk  APB write data
``apb_prdata``    out  32     apb_pclk  APB read data
``apb_pready``    out  1      apb_pclk  APB transfer complete
``apb_pslverr``   out  1      apb_pclk  APB transfer refused
``axis_tdata``    out  64     clk       result beat
``axis_tvalid``   out  1      clk       ``axis_tdata`` holds a beat
``axis_tready``   in   1      clk       the receiver takes the beat
``axis_tlast``    out  1      clk       third beat of a packet
``scan_en``       in   1      static    scan shift enable
``scan_mode``     in   1      static    test mode: clock gates open, reset synchronizers
                                        bypassed, SRAMs disabled
``scan_in``       in   4      shift     chain inputs, on every clock in shift mode
``scan_out``      out  4      shift     chain outputs, on every clock in shift mode
================  ===  =====  ========  ====================================================

In ``func`` mode ``scan_en`` and ``scan_mode`` must be low. In the RTL
``scan_out`` is tied to 0, because the chains are stitched in the layout.

Every output of ``corr_top`` is 0 after reset. ``axis_tdata`` and
``axis_tlast`` have meaning only while ``axis_tvalid`` is high, and
``apb_prdata`` and ``apb_pslverr`` only in the cycle in which ``apb_pready``
is high.

2  Ports of corr_slice
======================

The slice ``corr_slice`` has one parameter, ``LANES`` (2 to 4, default 4). All
its ports are on ``clk``, and every input and output is registered beside its
pin with no logic between pin and register. Its ports are listed below.

===============  ===  =====  ===================================================
port             dir  width  meaning
===============  ===  =====  ===================================================
``clk``          in   1      core clock
``rst_n``        in   1      raw core reset, synchronized inside the slice
``blk_valid``    in   1      ``blk_data`` holds a block of a run
``blk_data``     in   256    block (Correlator engine specification, section 2.1)
``blk_tag``      in   8      {seq[1:0], next_run[5:0]}
``st_req``       in   1      state write request, four-phase
``st_addr``      in   12     {kind[3:0], slot[7:0]}
``st_data``      in   64     state write data
``st_ack``       out  1      state write acknowledge, four-phase
``st_rej``       out  1      high with ``st_ack`` when the write was refused
``res_valid``    out  1      ``res_data`` holds a dump
``res_ready``    in   1      the top takes the dump
``res_data``     out  160    dump
``res_drop``     out  1      a dump found the result FIFO full and was discarded
``scan_en``      in   1      scan shift enable
``scan_mode``    in   1      test mode, as at the top
``scan_in``      in   4      chain inputs
``scan_out``     out  4      chain outputs, tied to 0 in the RTL
===============  ===  =====  ===================================================

Every output of ``corr_slice`` is 0 after reset, and ``res_data`` has meaning
only while ``res_valid`` is high.

2.1  Block bus
--------------

The block bus has no handshake. The slice takes every block, and counts the
blocks of a run from ``blk_valid``. ``blk_valid`` is high for exactly 64
consecutive cycles for each run and then low for at least 8 cycles. A longer
burst is outside this interface, and the slice's outcome is then undefined.
``blk_tag`` is meaningful in every cycle, with ``blk_valid`` high or
low, and its rules are given in the Correlator engine specification, section
2.4. All four slices receive the same block and tag in the same cycle. A slice
in reset ignores the bus. The bus may start in any cycle after the reset. A
run that starts before the slice has cleared its enable bits processes no
slot.

2.2  State-write handshake
--------------------------

A state write uses a four-phase handshake. The top drives ``st_addr`` and
``st_data`` and raises ``st_req`` of the addressed slice only. It holds
``st_addr`` and ``st_data`` until ``st_req`` has fallen. The slice performs
the write, or refuses it, and then raises ``st_ack``, with ``st_rej`` valid
for as long as ``st_ack`` is high. The top then lowers ``st_req``, and the
slice lowers ``st_ack`` and ``st_rej``. The top raises ``st_req`` again only
after it has seen ``st_ack`` low. The slice performs every request exactly
once. It acknowledges a write only once the write is applied, which can take
until the end of a run for a running slot, and after a core reset only once
its enable bits are cleared.

2.3  Result handshake
---------------------

A dump is transferred at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it stays high and
``res_data`` is held until the dump is transferred. The top never holds
``res_ready`` high at two consecutive edges, because the slice sees
``res_ready`` through its port register. After a transfer, the slice changes
``res_valid`` and ``res_data`` at the next edge, to the next dump or to
``res_valid`` low.

The top registers ``res_valid``, ``res_data`` and ``res_drop`` beside the
slice's pins, with no logic between pin and register, and decides from these
copies alone. It raises ``res_ready`` of a slice only while that slice's
``res_valid`` is high, so every cycle with ``res_ready`` high transfers a
dump. ``res_ready`` is high for at most one slice in a cycle, and for a given
slice at most once in any four consecutive cycles.

``res_drop`` is high for one cycle for every dump that is discarded, so
several drops give pulses in consecutive cycles. The top counts every cycle
in which it is high.

The fields of ``res_data`` are given below.

=========  =====  =================================================================
bits       field  meaning
=========  =====  =================================================================
23:0       IE     early in-phase accumulator, two's complement
47:24      QE     early quadrature accumulator
71:48      IP     prompt in-phase accumulator
95:72      QP     prompt quadrature accumulator
119:96     IL     late in-phase accumulator
143:120    QL     late quadrature accumulator
151:144    slot   channel slot, 64l + r
157:152    block  index of the epoch block within the run, 0 to 63
159:158    seq    segment sequence from the tag of the epoch block
=========  =====  =================================================================

3  Registers
============

The register file is reached over APB3 at the byte addresses of
``apb_paddr``. Registers are 32 bits wide. An address that is not listed,
including one off a word boundary, reads 0, ignores writes and completes with
``apb_pslverr`` low. Bits that are not listed read 0 and ignore writes. The
access types are RW (read and write), RO (read only, writes ignored), W1C
(writing 1 clears the bit) and WC (any write clears the register). The
registers are listed below.

=====  ==============  ======  ===========  =================================================
addr   name            access  reset        fields
=====  ==============  ======  ===========  =================================================
0x000  ``CTRL``        RW      0x0000_3400  [0] ``ENABLE``, [13:8] ``RUNS_M1``
0x004  ``STATUS``      W1C     0x0000_0000  [0] ``OVERRUN``, [1] ``SAMPLE_GAP``
0x008  ``SEGMENT``     RO      0x0000_0000  [15:0] segments completed
0x00C  ``DROPS``       RO, WC  0x0000_0000  [8i+7:8i] dumps of slice i discarded
0x010  ``ST_DATA_LO``  RW      0x0000_0000  [31:0] ``st_data[31:0]``
0x014  ``ST_DATA_HI``  RW      0x0000_0000  [31:0] ``st_data[63:32]``
0x018  ``ST_CMD``      RW      0x0000_0000  [7:0] slot, [9:8] slice, [15:12] kind
=====  ==============  ======  ===========  =================================================

``ENABLE`` lets the replay start runs. ``RUNS_M1`` is the number of runs for
each segment less one (52 after reset), and is taken when the replay of a
segment starts, at the beginning of its announce gap.

``OVERRUN`` is set by a ring overrun and ``SAMPLE_GAP`` by a lost sample or a
partial segment discarded after a front-end reset, except as the Correlator
engine specification, section 8.2, states. Both are sticky. When an event
and a clearing write meet in one cycle, the bit stays set.

``SEGMENT`` counts the segments completed since the core reset, modulo 2^16.

``DROPS`` holds one counter for each slice, which saturates at 255. It counts
dumps discarded because the slice's result FIFO was full and dumps that the
top discarded by the age rule. A write of any value clears all four counters,
and a drop in the cycle of the clearing write is counted after the clear.

A write to ``ST_CMD`` sends a state write to the slice that it names, with
kind and slot in ``st_addr`` and ``{ST_DATA_HI, ST_DATA_LO}`` in ``st_data``.
Slice i is ``u_slice`` i, as in the slice field of a packet. The APB
transfer completes when the slice acknowledges, with ``apb_pslverr`` equal to
``st_rej``. A read of ``ST_CMD`` returns the last value written and sends
nothing.

4  State writes
===============

The kinds of state write, the masks they apply and the cases in which they
are refused are given below. Field positions are those of the memory words in
the Correlator engine specification, section 4.

====  ==================  ==========================================  ===================
kind  action              bits written                                refused when
====  ==================  ==========================================  ===================
0     whole nco word      ``nco[63:0]``                               the slot is enabled
1     whole code word     ``code[63:0]``                              the slot is enabled
2     carrier frequency   ``nco[58:30]`` from ``st_data[58:30]``      never
3     code rate offset    ``code[63:49]`` from ``st_data[63:49]``     never
4     enable              ``nco[63]`` from ``st_data[63]``            never
5     clear accumulators  ``acc_e``, ``acc_p``, ``acc_l`` set to 0    the slot is enabled
6-15  reserved            nothing                                     always
====  ==================  ==========================================  ===================

A slot is enabled when the enable bit of its ``nco`` word in memory is 1. A
refused write has no effect. Kind 0 may set the enable bit of a disabled slot
in the same write, which starts the channel.

A write to a slot that is running waits until the slot's write-back is done
and is then applied before the next run of the slot starts. The Correlator
engine specification, section 5.2, gives the only writes and refusals near a
run start that are acknowledged sooner. A slot is running from the run start
at which a lane loaded it enabled until the lane's write-back of all five
words is done. Every applied write also updates any prefetch buffer that holds
the slot. The write-back covers only the running fields (``nco[29:0]``,
``code[48:0]`` and the accumulator words), through the SRAM bit mask.

5  Packets
==========

The top stamps each dump with its segment number and slice and sends it as a
192-bit packet P in three beats on ``axis_tdata``. The fields of P are given
below. Bits 191:48 of P equal bits 143:0 of the slice's ``res_data``.

=========  ========  ================================================================
bits       field     meaning
=========  ========  ================================================================
7:0        slot      channel slot
9:8        slice     slice number, 0 to 3
15:10      block     index of the epoch block within the run
31:16      segment   number of the segment of the epoch block, modulo 2^16
32         drop      a dump of this slice was discarded since its previous packet
47:33      zero      0
71:48      IE        early in-phase accumulator
95:72      QE        early quadrature accumulator
119:96     IP        prompt in-phase accumulator
143:120    QP        prompt quadrature accumulator
167:144    IL        late in-phase accumulator
191:168    QL        late quadrature accumulator
=========  ========  ================================================================

The beats carry P as follows, and ``axis_tlast`` is high with the third.

====  ===========  ===================================================================
beat  P bits       ``axis_tdata``
====  ===========  ===================================================================
0     63:0         [7:0] slot, [9:8] slice, [15:10] block, [31:16] segment,
                   [32] drop, [47:33] zero, [63:48] IE[15:0]
1     127:64       [7:0] IE[23:16], [31:8] QE, [55:32] IP, [63:56] QP[7:0]
2     191:128      [15:0] QP[23:8], [39:16] IL, [63:40] QL
====  ===========  ===================================================================

A beat is transferred at a rising edge of ``clk`` at which ``axis_tvalid``
and ``axis_tready`` are both high. ``axis_tvalid``, ``axis_tdata`` and
``axis_tlast`` are held until the beat is transferred. ``axis_tvalid`` may be
low between the beats of a packet and between packets.

The drop flag of a slice is set when a dump of that slice is discarded. It is
copied into the packet and cleared when the top takes the next dump of that
slice that it sends.

The latency from a slice's ``res_valid`` to beat 0 of the packet, and the
rate at which the top takes dumps, are given in the Correlator engine
specification, section 6.

6  APB transfers
================

A transfer has the usual setup phase and an access phase that lasts until
``apb_pready`` is high. Every transfer crosses into the core clock domain and
back, so ``apb_pready`` stays low for several cycles of ``apb_pclk``, and the
number of wait states is not fixed. ``apb_pready`` is high only in the last
cycle of an access phase. A write to ``ST_CMD`` holds the access phase until
the slice has acknowledged its state write (section 2.2).

``apb_pslverr`` is high in the completing cycle of a refused state write and
of any transfer that meets the core in reset. It is low in the completing
cycle of every other transfer.

7  Transfers around resets
==========================

No port accepts a transfer while the logic behind it is in reset. The table
below gives what each port does during and just after each reset.

+--------------------------------------+----------------------------------------------------------+
| case                                 | outcome                                                  |
+======================================+==========================================================+
| APB transfer while ``rst_n`` is low  | Completes with ``apb_pslverr`` high, ``apb_prdata`` 0    |
|                                      | and no effect.                                           |
+--------------------------------------+----------------------------------------------------------+
| APB transfer in progress when        | Completes with ``apb_pslverr`` high, or normally if the  |
| ``rst_n`` falls                      | core had answered less than 2 ``apb_pclk`` cycles        |
|                                      | before. Whether it took effect is not defined, and a     |
|                                      | state write that reached the SRAM stays there (the reset |
|                                      | disables its slot).                                      |
+--------------------------------------+----------------------------------------------------------+
| APB transfer that begins within 8    | May complete with ``apb_pslverr`` high and no effect.    |
| ``apb_pclk`` cycles after ``rst_n``  | Later transfers work normally.                           |
| rises                                |                                                          |
+--------------------------------------+----------------------------------------------------------+
| ``ST_CMD`` write after ``rst_n``     | Waits until the slice has cleared its enable bits, 256   |
| rises                                | ``clk`` cycles or more after the slice's reset ends.     |
+--------------------------------------+----------------------------------------------------------+
| APB while ``apb_presetn`` is low     | ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are   |
|                                      | 0, and no transfer completes.                            |
+--------------------------------------+----------------------------------------------------------+
| APB transfer in progress when        | Abandoned, and may or may not take effect.               |
| ``apb_presetn`` falls                |                                                          |
+--------------------------------------+----------------------------------------------------------+
| first APB transfer after             | Works normally, possibly with more wait states.          |
| ``apb_presetn`` rises                |                                                          |
+--------------------------------------+----------------------------------------------------------+
| APB around ``fe_rst_n``              | Not affected.                                            |
+--------------------------------------+----------------------------------------------------------+
| samples while ``rst_n`` or           | Discarded.                                               |
| ``fe_rst_n`` is low                  |                                                          |
+--------------------------------------+----------------------------------------------------------+
| samples in the first 2 ``fe_clk``    | Discarded.                                               |
| cycles after ``fe_rst_n`` or         |                                                          |
| ``rst_n`` rises                      |                                                          |
+--------------------------------------+----------------------------------------------------------+
| ``axis_*`` while ``rst_n`` is low    | ``axis_tvalid`` is low, and a packet in progress is cut  |
|                                      | without its last beat.                                   |
+--------------------------------------+----------------------------------------------------------+
| first packet after ``rst_n`` rises   | Comes only after the host has set up channels and        |
|                                      | ``ENABLE`` again.                                        |
+--------------------------------------+----------------------------------------------------------+
| ``st_*`` and ``res_*`` while a slice | ``st_ack`` and ``res_valid`` are low, and a request      |
| is in reset                          | waits.                                                   |
+--------------------------------------+----------------------------------------------------------+

8  Requests that meet
=====================

The table below states the outcome wherever two requests can meet on one
address or resource, or that the order is free.

+--------------------------------------+----------------------------------------------------------+
| requests                             | outcome                                                  |
+======================================+==========================================================+
| host write to a slot that a lane is  | The write is applied to the memory and to the prefetch   |
| prefetching                          | buffer, and the coming run uses it.                      |
+--------------------------------------+----------------------------------------------------------+
| host write to a running slot         | The write waits for the slot's write-back and is then    |
|                                      | applied to the memory and to any prefetch buffer, before |
|                                      | the next run of the slot starts. The host's fields win   |
|                                      | over the write-back. Section 4 gives the exceptions near |
|                                      | a run start.                                             |
+--------------------------------------+----------------------------------------------------------+
| prefetch of a slot still waiting for | The prefetch buffer ends with the written-back value.    |
| its write-back                       |                                                          |
+--------------------------------------+----------------------------------------------------------+
| state write of any kind near the     | Takes effect either in that run or in the next, and the  |
| start of a slot's run                | order is free. A write applied at least one run away     |
|                                      | from the slot's run takes effect from the slot's next    |
|                                      | run. The Correlator engine specification, section 5.1,   |
|                                      | gives the cycle at the slice pins that divides the two.  |
+--------------------------------------+----------------------------------------------------------+
| two APB writes to ``ST_DATA_LO`` or  | The second wins. A state write uses the values held when |
| to ``ST_DATA_HI``                    | ``ST_CMD`` is written.                                   |
+--------------------------------------+----------------------------------------------------------+
| two ``ST_CMD`` writes                | Serialized, because the first holds the bus until the    |
|                                      | slice acknowledges. State writes are applied in the      |
|                                      | order written.                                           |
+--------------------------------------+----------------------------------------------------------+
| dumps of several lanes in one cycle  | They enter the result FIFO lowest lane first, one a      |
|                                      | cycle. Each that finds the FIFO full is discarded with a |
|                                      | ``res_drop`` pulse.                                      |
+--------------------------------------+----------------------------------------------------------+
| dumps waiting in several slices      | The top takes them in round-robin order, the slice after |
|                                      | the one last served first.                               |
+--------------------------------------+----------------------------------------------------------+
| ring write against a replay read     | The read has priority. The write waits in the 2-entry    |
|                                      | block buffer, and no block is lost in normal operation.  |
+--------------------------------------+----------------------------------------------------------+
| ``RUNS_M1`` written mid-segment      | A write during the runs of a segment takes effect with   |
|                                      | the next segment. A write between two segments takes     |
|                                      | effect with the next segment or the one after, and the   |
|                                      | order is free.                                           |
+--------------------------------------+----------------------------------------------------------+
| ``ENABLE`` cleared mid-segment       | The run in progress finishes with its write-back. No     |
|                                      | further run of the segment is made.                      |
+--------------------------------------+----------------------------------------------------------+
| ``ENABLE`` set                       | The replay starts with the first segment that completes  |
|                                      | after the write.                                         |
+--------------------------------------+----------------------------------------------------------+
| ``STATUS`` clear against a new event | The bit stays set.                                       |
+--------------------------------------+----------------------------------------------------------+
| ``DROPS`` clear against a drop       | The drop is counted after the clear.                     |
+--------------------------------------+----------------------------------------------------------+

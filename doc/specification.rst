.. ----------------------------------------------------------------------------
.. specification.rst  Correlator engine specification
.. ----------------------------------------------------------------------------

###############################
Correlator engine specification
###############################

1  Design
=========

The correlator engine is the tracking core of a multi-GNSS baseband
processor, built in IHP SG13G2 for 155 MHz. The subsystem ``corr_top``
corner-turns the samples of four front-end streams into bit-plane blocks,
keeps them in a sample ring and broadcasts one block per cycle to four
instances of one hardened slice, ``corr_slice``. Every slice runs ``LANES``
correlator lanes over 256 channel slots. A lane keeps one channel for a run of
64 blocks, wipes the carrier and code replicas off the samples and accumulates
early, prompt and late correlations. At each code epoch the six sums leave as
a dump, and the top sends every dump as a packet on a 64-bit AXI4-Stream port.
The host sets up the channels and reads the status over a 32-bit APB port.

The names below are used unchanged by the RTL, the constraints, the flow and
the sign-off configuration.

=======================  =====================================================
item                     name
=======================  =====================================================
levels                   ``corr_top``, ``corr_slice``
modes                    ``func`` (functional), ``shift`` (scan shift)
clocks                   ``clk`` (core), ``fe_clk`` (front end), ``apb_pclk``
resets, active low       ``rst_n``, ``fe_rst_n``, ``apb_presetn``
top port prefixes        ``fe_`` samples, ``apb_`` host, ``axis_`` results,
                         ``scan_`` test
slice port prefixes      ``blk_`` block bus, ``st_`` state writes, ``res_``
                         results, ``scan_`` test
slice instances          ``u_slice0`` lower left, ``u_slice1`` lower right,
                         ``u_slice2`` upper left, ``u_slice3`` upper right
sizing parameter         ``LANES`` of ``corr_slice``, 2 to 4 (section 16)
=======================  =====================================================

The planned size is 28,000 cells for each slice and 22,000 for the top's own
logic, about 134,000 in all, with 24 SRAMs (4 in the ring, 5 in each slice).
The requirement's estimate for the subsystem is about 6.2 mm2. The outline
derived in section 9.1 is 9.59 mm2, because the slice placed at four lanes
takes 1.81 mm2 and the spine that the ring needs runs the whole width.

Every port and register is listed in the Correlator engine interface, which
also states the outcome wherever two requests meet on one resource.

2  Data flow
============

2.1  Samples and blocks
-----------------------

A sample is the 16 bits of ``fe_data``, taken at a rising edge of ``fe_clk``
while ``fe_valid`` is high, at 40.92 Msps. It carries the I and Q parts of four
streams as sign and magnitude bits. For stream s (0 to 3), bit 4s is the I
sign, 4s+1 the I magnitude, 4s+2 the Q sign and 4s+3 the Q magnitude. The
value of a part is (sign ? -1 : +1) x (magnitude ? 3 : 1).

Samples cross into ``clk`` through an asynchronous FIFO of 8 entries with Gray
pointers. A sample that finds the FIFO full is lost. The transpose unit
gathers 16 consecutive samples, n = 0 (oldest) to 15, into a block of 256
bits in which plane p holds bit p of every sample, so ``blk_data[16*p + n]``
is bit p of sample n. Plane numbers therefore follow the bit numbers of a
sample (plane 4s is the I sign of stream s).

A segment is 64 consecutive blocks (1,024 samples). Segment 0 is formed by
the first 1,024 samples kept after a core reset, and the segments that follow
are numbered in order. The register ``SEGMENT`` counts the segments
completed, modulo 2^16.

2.2  Sample ring
----------------

The ring holds four segments in four RM_IHPSG13_1P_256x64_c2_bm_bist side by
side, which form one 256-bit word. A block is written at the word address
{ring slot[1:0], block[5:0]}, where the ring slot is the segment number
modulo 4. The ring is single-port. Replay reads have priority, and a block
waits in a 2-entry block buffer until a cycle without a read is free. Reads
occupy only the 64 block cycles of a run, so the buffer drains in the idle
cycles that follow, and no block is lost in normal operation.

A front-end reset, or a lost sample, discards the partial segment. The
writer then restarts at block 0 of the same ring slot with the same segment
number, and ``STATUS.SAMPLE_GAP`` is set (at a front-end reset, as section
8.2 states).

2.3  Runs
---------

The replay unit reads one complete segment from the ring as a run, 64
consecutive blocks with ``blk_valid`` high, followed by at least 8 cycles with
``blk_valid`` low. The runs of one segment start exactly 72 cycles apart. The
number of runs for each segment is ``RUNS = CTRL.RUNS_M1 + 1``, from 1 to 64
(53 after reset). It is sampled when the replay of a segment starts, so a
change takes effect with a later segment. In run r, lane l of every slice
processes channel slot 64l + r. Each lane therefore owns 64 slots of
its slice's memories, and with fewer than four lanes the upper slots are
unused.

The replay works through the segments in order. While ``CTRL.ENABLE`` is 0
no run starts, and a run in progress finishes with its write-back. The
remaining runs of that segment are not made. When ``ENABLE`` is set, the
replay starts with the first segment that completes after it was set. After
the last run of a segment, the replay moves to the next segment as soon as
that segment is complete.

A segment's replay starts with its announce gap (section 2.4), which begins
once the segment is complete. The replay keeps a 2-bit segment sequence
``seq``, which counts the segments whose replay has started. The first segment replayed after a core reset has ``seq`` 0, and
``seq`` steps by exactly one for every segment replayed, whatever segment
number it has. The top records the segment number of each of the last four
replayed segments, indexed by ``seq``, and stamps dumps from that table
(section 6).

2.4  Broadcast and tag
----------------------

The block bus carries ``blk_valid``, ``blk_data[255:0]`` and
``blk_tag[7:0] = {seq[1:0], next_run[5:0]}``. The tag is meaningful in every
cycle, and the slices learn from it which slots to prefetch.

* During the blocks of run r, ``seq`` is that of the run and ``next_run`` is
  r + 1, or 0 when r is the last run of the segment.
* While ``blk_valid`` is low, the tag holds the ``seq`` and index of the run
  that comes next. After the last run of a segment, and once the replay stops
  or abandons its segment, that is run 0 with ``seq`` + 1, which may follow
  the old tag after any number of cycles. After a core reset the tag is 0.

A slice counts the blocks of a run from ``blk_valid`` alone, because a run is
always 64 consecutive blocks.

Before run 0 of every segment, the announce gap holds ``blk_valid`` low with
the tag announcing that run ({seq, 0}) for at least 24 consecutive cycles.
The gap gives the slices time to prefetch again after the announcement has
changed (section 5.1).

The bus is registered at fixed points, and the latency from the ring read to
the lane input is 5 cycles in every slice. The table below gives the register
that holds a block in each cycle after its ring address.

=====  ===============================================  =============================
cycle  register                                         placed
=====  ===============================================  =============================
0      ring SRAM address                                spine centre
1      ring read register, at the SRAM pins             spine centre
2      spine register, one copy for each slice          spine, beside the slice pins
3      slice port register                              slice, beside its pins
4      lane select register (the lane's stream planes)  slice, at the lane
5      lane input register (96 wiped-off terms)         lane
=====  ===============================================  =============================

The tag follows the same path, so every slice sees a block and its tag in the
same cycle.

2.5  Ring overrun
-----------------

An overrun occurs when the writer is about to write block 0 of segment k + 4
into the ring slot of segment k while segment k still has runs to make, or
one in progress. The writer never stops. Its block waits in the block buffer
until the run in progress ends. The replay then abandons segment k, sets the
sticky ``STATUS.OVERRUN`` and continues with the newest complete segment,
k + 3, starting with its announce gap. Segments k + 1 and k + 2 are skipped.
The channels lose those segments, which the host sees from the segment
numbers of their dumps.

While ``ENABLE`` is 0 the replay holds no segment, so no overrun occurs. A
run that is in progress when ``ENABLE`` is cleared finishes, and the writer's
block 0 of segment k + 4 then finds no segment to overrun and sets no flag.
``OVERRUN`` is set only if ``ENABLE`` is still set when the run in progress
ends, also when the block was already waiting.

The replay keeps real time only up to 53 runs for each segment (section 12).
At 64 runs a segment's replay takes 24 + 64 x 72 = 4,632 cycles, 754 more
than a segment lasts. The replay of segment 10 is the first to be overrun,
when the writer starts segment 14, 13 segment periods after segment 0 was
complete.

3  Lane
=======

A lane loads the state of its slot at the first block of a run. If the
enable bit of the loaded ``nco`` word is 0, the lane does nothing in that run.
It makes no sums, advances no state, makes no dump and writes nothing back.
Otherwise it processes the 64 blocks as below and then writes back the
running fields through the SRAM bit mask: the carrier phase (``nco[29:0]``),
the LFSR state and code phase (``code[48:0]``) and the three accumulator
words. The host's fields (frequency, stream, type, enable and code rate
offset) are never written by the lane, so a field write that meets a
write-back is not lost. The accumulators go on from the loaded words, so one
epoch spans many runs of the slot.

The lane pipeline, from the lane input register to the accumulators, has
three stages. The carrier replica and the wipe-off of a block are made in the
cycle in which the block stands in the lane select register, with that
cycle's phase and frequency, so the lane input register holds the 96
wiped-off terms (six products of 16 samples). The second and third stages
hold half of each of the six block sums. A block sum is always even, because
each of its 16 products is odd, and it lies within -144 to 144, so its half
fits 8 bits exactly, and the accumulate loop holds only the 24-bit add. A
lane loads its slot in the cycle in which the run's first block stands in
the slice port register, so no block is then at the lane's input. The write-backs come straight from the lane registers on a
fixed schedule in the idle cycles, lane l in the cycle 68 + l of the run
(block 0 in cycle 0), so the last one ends a cycle before the next run can
start after the minimum gap of 8 cycles. A deeper pipeline would need
buffers for the write-back. The carrier
phase, the code phase, the LFSR state and the accumulators are one-cycle
loops, each stepped once a block.

3.1  Carrier replica
--------------------

The carrier NCO holds the phase P (30 bits, in units of 2^-30 cycle) and the
signed frequency F (29 bits, in units of 2^-30 cycle per sample, 0.0381 Hz).
For sample n of a block (0 to 15) the phase is
p_n = (P + n*F) mod 2^30, with F sign-extended, and k = p_n[29:27] selects
the replica values of the table below.

=====  ====  ====  ====  ====  ====  ====  ====  ====
k      0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
cos_k  +2    +1    -1    -2    -2    -1    +1    +2
sin_k  +1    +2    +2    +1    -1    -2    -2    -1
=====  ====  ====  ====  ====  ====  ====  ====  ====

3.2  Code generators
--------------------

Each signal type has a nominal code step S for each sample, in units of
2^-27 chip. The code generators are Fibonacci LFSRs with stages 1 to N. A
step shifts stage i into stage i + 1 and loads stage 1 with the XOR of the
tap stages. A chip bit of 0 has the value +1 and a bit of 1 the value -1. The
types are listed below.

===  ===================  ======  =============  =========  ====================  ==========================  ===============  ===================
t    signal               chips   rate           S          G1 stages: taps       G2 stages: taps             chip bit         G1 epoch state
===  ===================  ======  =============  =========  ====================  ==========================  ===============  ===================
0    GPS, SBAS, QZSS C/A  1,023   1.023 Mchip/s  3,355,443  10: 3, 10             10: 2, 3, 6, 8, 9, 10       G1[10] ^ G2[10]  all ones (0x3FF)
1    GLONASS L1OF         511     0.511 Mchip/s  1,676,082  9: 5, 9               not used, held              G1[7]            all ones (0x1FF)
2    BeiDou B1I           2,046   2.046 Mchip/s  6,710,886  11: 1, 7, 8, 9, 10,   11: 1, 2, 3, 4, 5, 8, 9,    G1[11] ^ G2[11]  01010101010 (0x2AA)
                                                            11                    11
3    reserved             1,023   as type 0      as type 0  as type 0             as type 0                   as type 0        as type 0
===  ===================  ======  =============  =========  ====================  ==========================  ===============  ===================

The epoch states are written for stages 1 to 11 from left to right, and as
the value of the G1 field (section 4). Stages above N are not used, and a step
keeps them as they were. The epoch test compares the N used stages of G1
alone, so a held stage never hides an epoch.

G2 is held as the state whose last stage gives the PRN's phase-selected
sequence, so one generator serves every PRN. The host computes that state.
The B1I code is the 2,047-chip sequence truncated to 2,046 chips. When G1
equals the state 2,045 steps after its epoch state (G1_LAST), a step loads G1
with the epoch state and steps G2 twice, so both registers return to the
phase of chip 0.

The values of S are rounded. The nominal rate is therefore 0.061 chip/s low
for type 0, 0.122 chip/s high for type 1 and 0.122 chip/s low for type 2, and
the host includes this in the code rate offset.

3.3  Chips of a block
---------------------

The stored LFSR state L0 is the state of the chip one before the prompt chip
at the start of the block. Chip j (0 to 3) is the chip bit of step^j(L0),
where step includes the B1I truncation. With the code phase fraction C (27
bits, in units of 2^-27 chip), the chip for offset m is chip j(m), with

    q = C + m*S (an integer, negative for some m)

    j(m) = 1 + floor(q / 2^27)

The early-late spacing is D = 8 samples. For sample n, the prompt chip is at
m = n, the early chip at m = n + D and the late chip at m = n - D. This puts
early and late 0.2 chip from prompt for GPS C/A. For every type, j(m) lies in
0 to 3, so four chips of the LFSR serve a block.

3.4  Wipe-off and accumulation
------------------------------

Let x be the I value and y the Q value of sample n on the channel's stream s,
and e_n, p_n, l_n the values of its early, prompt and late chips. The carrier
wipe-off gives

    i_n = x*cos_k + y*sin_k

    q_n = y*cos_k - x*sin_k

and a block adds the following sums over its 16 samples to the accumulators:

    IE += sum(e_n*i_n)    QE += sum(e_n*q_n)

    IP += sum(p_n*i_n)    QP += sum(p_n*q_n)

    IL += sum(l_n*i_n)    QL += sum(l_n*q_n)

The hardware forms these products by XOR of the sign planes and sums them in
six weighted population-count trees. The accumulators are 24-bit two's
complement and wrap. The magnitude of i_n and q_n is at most 9, and an epoch
ends on a block boundary, so it spans at most 2,559 blocks. An epoch
therefore sums to at most 368,496 (2,559 x 16 x 9), well inside 24 bits.

3.5  State advance and epoch
----------------------------

At the end of every block the state advances as follows.

    P <- (P + 16*F) mod 2^30

    A = C + 16*S + O, with the code rate offset O sign-extended

    if A >= 2^27 then L0 <- step(L0) and C <- A - 2^27, else C <- A

L0 steps at most once a block for every type. Let L0' be the value of L0
after the advance. The block holds an epoch when L0 stepped in this advance
and the G1 part of step(L0') equals the epoch state of the type, which means
that chip 0 of the code began within the block. The six accumulators, this block's
sums included, are then dumped, and they restart from zero at the next block.
The dump carries the index of the block within the run (0 to 63) and the
``seq`` of that block's tag.

4  Memories
===========

Each slice holds five single-port SRAMs, one word for each channel slot. The
table below names them.

======  ===============================  =============================================
memory  macro                            contents of a word
======  ===============================  =============================================
nco     RM_IHPSG13_1P_256x64_c2_bm_bist  carrier phase and frequency, stream, type, enable
code    RM_IHPSG13_1P_256x64_c2_bm_bist  LFSR state, code phase, code rate offset
acc_e   RM_IHPSG13_1P_256x48_c2_bm_bist  early accumulators
acc_p   RM_IHPSG13_1P_256x48_c2_bm_bist  prompt accumulators
acc_l   RM_IHPSG13_1P_256x48_c2_bm_bist  late accumulators
======  ===============================  =============================================

The ``nco`` word holds the fields below.

=====  ======  ==================================================================
bits   field   meaning
=====  ======  ==================================================================
29:0   P       carrier phase, 2^-30 cycle
58:30  F       carrier frequency, two's complement, 2^-30 cycle per sample
60:59  s       stream select
62:61  t       signal type (section 3.2)
63     enable  the slot takes part in runs
=====  ======  ==================================================================

The ``code`` word holds the fields below.

=====  ======  ==================================================================
bits   field   meaning
=====  ======  ==================================================================
10:0   G1      G1 register of L0, stage i at bit i-1
21:11  G2      G2 register of L0, stage i at bit 10+i
48:22  C       code phase fraction, 2^-27 chip
63:49  O       code rate offset, two's complement, 2^-27 chip per block
                (0.0191 chip/s, range +-312 chip/s)
=====  ======  ==================================================================

The accumulator words of ``acc_e``, ``acc_p`` and ``acc_l`` hold I in bits
23:0 and Q in bits 47:24, both two's complement.

The SRAMs stand behind wrapper modules, which tie the BIST inputs off and
hold the memories disabled in shift mode. A read returns its word one cycle
later, and the output holds the last word read until the next read. At the
slow corner the read access is 5.15 to 5.6 ns of the 6.45 ns period, the
256x48 being the slower, so every SRAM output is captured by a register
beside the pins with no logic between. The SRAM inputs need up to 1.2 ns of
hold at the slow corner. Section 11 gives the budgets that follow from both.

5  Slice controller
===================

5.1  Prefetch and forwarding
----------------------------

Each lane has a prefetch buffer, which holds the five words of one slot and
the slot's number. The controller watches ``next_run`` in every cycle. When
it differs from the run index held in the buffers, or the buffers are empty,
the controller reads slot 64l + next_run for every lane l into the buffers.
At the first block of a run, the lanes take their buffers.

Every write to a slot's memory words, write-back or host write, is also
applied with the same mask to a prefetch buffer that holds that slot. A
prefetch of a slot still waiting for its write-back (at one run for each
segment, for example) thus ends with the written-back value, and a host write
to a prefetched slot takes effect in the coming run. When a prefetch read is
in flight at the time of a write, the buffer still ends with the value that
the memory holds after the write. A host write takes effect in the slot's
coming run when the slice raises ``st_ack`` no later than the second cycle
after ``blk_valid`` of that run's first block at its pins, and from the
slot's next run otherwise. In release 1.0 the limit was the first cycle.

Each memory sees two accesses for each lane in a run, one read and one write,
which are 8 of the 72 cycles at four lanes. Host writes take the free cycles.

5.2  Running slots and state writes
-----------------------------------

A slot is running from the run start at which a lane loaded it with the
enable bit set until that lane's write-back of all five words of the slot is
done. Only a running slot delays a host write. A write to a running slot
waits until the write-back is done. Only a write acknowledged in the third
cycle after ``blk_valid`` of the run's first block at the slice pins, which
takes effect from the slot's next run, and a refusal acknowledged by the
fifth come sooner. The controller then gives a waiting write priority,
so it is applied to the memory and to any prefetch buffer holding the slot
before the next run of the slot starts. The slice acknowledges a write only
once it is applied. A field write therefore takes effect from the next run
of the slot that starts after the write is applied, and the host's fields
always win over the lane's write-back.

A state write names a kind and a slot. The kinds are a whole ``nco`` word, a
whole ``code`` word, the carrier frequency alone, the code rate offset alone,
the enable bit alone and a clear of the three accumulator words. Field writes
use the SRAM bit mask, so the running phases and LFSR state are never
disturbed. Whole words and clears are refused while the slot's enable bit in
memory is set. A refused write has no effect and is answered with
``st_rej``. The Correlator engine interface, section 4, gives the encoding
and masks.

5.3  After a core reset
-----------------------

No reset clears an SRAM. After every core reset, each slice first clears the
enable bit of all 256 ``nco`` words with masked writes, one a cycle, and only
then prefetches or acknowledges a state write. Every slot is then disabled,
and the other contents of the memories are left as they were.

6  Results
==========

Each lane has a dump register. Dumps enter the slice's result FIFO of
2 x ``LANES`` entries of 160 bits, one a cycle, the lowest lane first when
several lanes dump in one cycle. The slice's ``res_data`` port register is
the head entry and counts among the 2 x ``LANES``. The lanes never stall. A dump that finds the
FIFO full is discarded, and ``res_drop`` pulses for one cycle.

The top registers ``res_valid``, ``res_data`` and ``res_drop`` of each slice
in a result port register (``u_result_port0`` to ``u_result_port3``), with
no logic between pin and register. The registers are placed where section
9.1 gives. The rest of the result path reads only these copies, so it sees the
slice pins one cycle late. ``res_ready`` is driven from a register of the
result path.

The top takes dumps from the four slices in round-robin order, in which the
slice after the one last served has the highest priority (slice 0 first after
reset). For a dump with sequence q, the age is (current seq - q) mod 4,
where the current seq is that of the segment whose replay started most
recently. A dump of age
2 or more is discarded. Otherwise the top stamps it with the segment number
recorded for q, adds the slice number and sends it as a packet of three beats.
The packet is laid out in the Correlator engine interface, section 5.

A grant raises ``res_ready`` of one slice for one cycle, and no grant follows
another in the next cycle. The grant is made only on a registered view that
shows a dump not yet transferred, so a slice is granted at most once in four
cycles, and every grant transfers a dump. The take register captures the
dump from the result port register in the cycle after the transfer. A grant
is therefore made only when no other dump is on its way and the take register
is empty or is emptied in the same cycle. The table below follows one dump
through the result path with the top idle, counting the edges from the one at
which the slice raises ``res_valid``.

=====  =====================================================================
edge   event
=====  =====================================================================
0      The slice raises ``res_valid``, with the dump in its port register.
1      The result port register shows the dump, and the grant is made.
2      ``res_ready`` rises.
3      The dump is transferred at the slice pins.
4      The take register holds the dump. The slice shows its next head, or
       ``res_valid`` low.
5      The packet register holds the stamped packet. The result port
       register shows the slice's next head.
6      Beat 0 of the packet is on ``axis_tdata``.
=====  =====================================================================

With ``axis_tready`` high, the top takes a dump every three cycles, the
length of a packet, while two or more slices hold dumps, and a dump every
four cycles from a single slice.

Besides the copy in a result port register between a transfer and the take
register, the top holds at most three dumps of its own: the packet whose beats
are on ``axis_tdata``, the next packet, stamped as soon as the last beat of
the one before it is shown and sent however long the output stalls, and one in
the take register. While ``axis_tready`` is low, the top still takes and
discards every dump of age 2 or more at the head of a slice and in its take
register, so no dump is stamped after its sequence comes round again. Such a
head is taken by a grant of its own, which is made only after three
consecutive cycles with ``res_ready`` low at every slice, so that the result
port register shows the slice's current head.

The top counts every discarded dump of a slice, from its registered
``res_drop`` or from the age rule, in that slice's field of ``DROPS``, and
sets the drop flag of the slice's next packet.

7  Control and status
=====================

The register file is in the ``clk`` domain. APB transfers cross into it
through a four-phase request and acknowledge handshake with held data, so
``apb_pready`` stays low until the core side answers. The APB side raises a
request only when it sees the core side idle, with no access running and no
acknowledge standing, so that an access abandoned by an APB reset ends
before the next one starts and its answer is never taken for another. The
held access and the answer have no reset, so a reset of either domain
leaves them stable while the other side may still read them. The registers are
control (``ENABLE``, ``RUNS_M1``), status (sticky overrun and sample gap),
the segment counter, the dropped dumps of each slice and the state-write
staging registers. A write to ``ST_CMD`` sends a state write to the addressed
slice, and the transfer completes when the slice acknowledges, with
``apb_pslverr`` set if the write was refused. The map is in the Correlator
engine interface, section 3.

8  Clocks, resets and modes
===========================

8.1  Clocks
-----------

The engine has three clocks, asynchronous to each other.

==========  ===========  =========  ============================  ==============================
clock       frequency    period     pin                           crossings
==========  ===========  =========  ============================  ==============================
clk         155 MHz      6.45 ns    lower-left corner             none, feeds all four slices
fe_clk      40.92 MHz    24.43 ns   left edge, at the spine       sample FIFO, Gray pointers
apb_pclk    50 MHz       20.0 ns    bottom edge                   four-phase handshake, held data
==========  ===========  =========  ============================  ==============================

The period of ``fe_clk`` is constrained as 24.43 ns, slightly shorter than
the 24.438 ns of 40.92 MHz.

8.2  Resets
-----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The top buffers the raw ``rst_n`` to the four
slices, and every slice holds its own synchronizer. The slices may leave reset
a cycle apart, which does no harm, because the lanes follow ``blk_valid`` and
``blk_tag`` alone and the first block arrives a segment after reset. In shift
mode ``scan_mode`` bypasses every synchronizer, so that every flop's reset is
driven from a pin. A reset must be held low for at least 200 ns.

No port accepts a transfer while the logic behind it is in reset. An APB
transfer that meets the core in reset completes with ``apb_pslverr`` set and
no effect, and while ``apb_presetn`` is low no transfer completes. Samples
are discarded, and ``axis_tvalid``, ``st_ack`` and ``res_valid`` stay low. The
table below states what a reset of one domain alone does in mid-traffic.

===============  ==============================================================
reset alone      effect
===============  ==============================================================
``rst_n``        All core logic returns to its reset state, the ring, replay,
                 slices and result path included. ``axis_tvalid`` falls, and a
                 packet in progress is cut. The sample FIFO is cleared, and
                 samples arriving while the core is in reset or in the first
                 2 ``fe_clk`` cycles after ``rst_n`` rises are discarded.
                 ``SEGMENT`` restarts and counts from the first segment
                 completed after the reset. The slices clear every enable
                 bit (section 5.3), so the host must set up its channels
                 again.
``fe_rst_n``     The sample FIFO is cleared. No sample is taken while
                 ``fe_rst_n`` is low or in the first 2 ``fe_clk`` cycles after
                 it rises. The partial segment is discarded (section 2.2), and
                 ``SAMPLE_GAP`` is set if any of its samples had been taken,
                 unless all of them were taken in the last 2 ``fe_clk``
                 cycles before the fall, when it may stay clear.
                 Replay, slices and results go on, and the replay waits for
                 the next complete segment.
``apb_presetn``  The APB side of the bridge resets, and a transfer in progress
                 is abandoned and may or may not take effect. The registers,
                 which are on the core side, keep their values, and the first
                 transfer after the reset works normally.
===============  ==============================================================

The timing of APB transfers around each reset is given in the Correlator
engine interface, section 7.

8.3  Modes
----------

In ``func`` mode ``scan_en`` and ``scan_mode`` are low. In ``shift`` mode all
three clock pins are driven at 25 MHz from one tester clock, in phase, and
``scan_en`` and ``scan_mode`` are high. ``scan_mode`` holds the clock gates
open, bypasses the reset synchronizers and holds the SRAMs disabled.

Each level has four scan chains. The top's ``scan_in`` feeds the chains of
``u_slice0``, and each next slice is fed from the previous slice's
``scan_out`` through a lockup latch. The top's own flops follow ``u_slice3``
behind a lockup latch on the slice's clock, by clock domain in the order
``fe_clk``, ``apb_pclk``, ``clk``, and the last ``clk`` flop drives the top's
``scan_out``. A chain that passes from one clock domain to another also gets a
lockup latch. The chains are stitched in the layout, and in the RTL
``scan_out`` is tied to 0.

The slice's latch rows (section 17) are not in the chains. ``scan_mode``
holds their clock gates open, so every row is transparent while ``clk`` is
high, in shift and in capture. Capture therefore reads through the rows
(``res_data`` and the lanes' load registers, for example), and the result is
set by the state shifted in. The rows' storage and the enables of their
clock gates are not covered by scan. No ATPG is run, so the coverage lost is
not measured.

Clock gates (sg13g2_slgcp_1), synchronizers, lockup latches (sg13g2_dllrq_1),
latch rows (sg13g2_dlhrq_1) and SRAMs stand behind wrapper modules.

9  Floorplan
============

9.1  Subsystem
--------------

The outline is landscape, and is derived from the slice outline of section
9.2. The slices sit 2x2 about a horizontal spine that holds the top's logic
and the sample ring, with plain channels of at most 30 um between them. The
lower slices are placed R0. The upper slices are mirrored about the
horizontal axis (MX), so that their pin edges face the spine as those of the
lower slices do. The table below derives the outline from the slice of
1,525.92 by 1,186.92 um. Each sum is rounded up to a whole number of sites
(0.48 um) across and rows (3.78 um) up.

==========  ==============================================  ===========
direction   parts                                           size
==========  ==============================================  ===========
across      left corridor 80 um, slice 1,525.92 um,          3,181.92 um
            channel 30 um, slice 1,525.92 um, margin 20 um
up          margin 20 um, slice 1,186.92 um, spine           2,921.94 um
            508.10 um, slice 1,186.92 um, margin 20 um
area                                                        9.30 mm2
==========  ==============================================  ===========

Release 1.0 had a spine of 595.56 um and an outline of 3,181.92 by
3,012.66 um (9.59 mm2), which the area derivative cut by the floorplan
below (run record "Subsystem spine height study"). The planned outline was
3,170 by 2,050 um (6.50 mm2), from a planned slice of
1,520 by 820 um and a spine of 370 um. The slice grew with the cell count of
section 16 and with the area that scan and repair add, and the spine grew to
carry the block bus, as derived below. The requirement's 6.2 mm2 cannot be
met with this floorplan. The spine runs the whole width, because the ring's
256-bit word must reach both rows of slices from the centre.

The four ring SRAMs form two pairs, each an R0 SRAM with its pins facing
down and an MX SRAM above it with its pins facing up. The pairs are centred
between the block-bus pins of the two columns, with a 400 um corridor
between them. Every slice needs every bit of the word, so each bit's net
joins four spine registers and crosses the die's centre once in each band.
Global route has about 25 horizontal tracks in each 7.2 um row of a band,
so the spine is sized from the widest cut of each band, as measured in the
run record "Subsystem spine height study".

===========  =========  ===============================================
part         height     content
===========  =========  ===============================================
lower band   128 um     up to about 370 wires across a cut, 145 to 165
                        of them ring bits, and the lower slices'
                        block-bus copies
ring         255.56 um  two SRAMs of 118.78 um, 10 um between them and
                        4 um halos outside
upper band   124 um     up to about 370 wires, the state-write bus
                        among them
===========  =========  ===============================================

The upper row of slices is rounded to whole rows, so the upper band is
126.74 um as built and the spine 510.30 um. The registers of the spine are
placed by region as given below, so that the result path and the state
writes leave the bands that carry the ring's bits.

=================================  ==============================================================
registers                          place
=================================  ==============================================================
ring read registers                the four rows along each SRAM's pins
spine registers of each slice      a region 60 um deep beside that slice's block-bus pins
take and packet registers, and     the corridor between the ring pairs
the selection in front of them
result port registers of           the corridor
``u_slice0`` and ``u_slice2``
result port registers of           at the ring's height beyond its east end, as wide as the
``u_slice1`` and ``u_slice3``      slice's result pins, so that their results reach the
                                   corridor over the SRAMs on Metal5
AXI output register and its        at the ring's height, 30 um west of the ring, so that the
clock gate                         beats run over the SRAMs and down the left corridor
state-write port registers         beside the state pins of ``u_slice2``, so that the shared
                                   bus runs east along the upper band
acknowledge and reject capture     beside each slice's own state pins
of each slice
=================================  ==============================================================

The sample FIFO, transpose unit, APB bridge and register file sit at the
left end of the spine, near their pins.

The pins of the subsystem are placed as follows.

===================  =================================================================
pins                 place
===================  =================================================================
``clk``              left edge, at the lower-left corner
``rst_n``            bottom edge, beside the scan pins
``fe_*``             left edge, at the spine
``apb_*``            bottom edge, below the left corridor
``axis_*``           bottom edge, below the left corridor
``scan_*``           bottom edge, below the left corridor
===================  =================================================================

The left corridor carries the bottom-edge signals and the clock trunk up to
the spine.

The tree of ``clk`` is built from the corner pin with a skew bound of
0.20 ns, of buf_8 and buf_16 cells alone at both levels, because smaller
tree cells, whose delay grows with the routed wire, spread the slice's
registers over 0.69 ns in one slice (record "Clock trees of strong
buffers"). The tree alone clocked the top's own registers about 0.7 ns after
the slices' registers at slow, which every slice port budget had to carry.
The slices' registers are therefore clocked 0.20 ns before the mean of the
top's own registers at slow. Each slice's views give the mean latency of
its registers below its clock pin, and buffers are added in front of each
slice's clock pin, after the tree is built and again on the routed wires,
until that pin reaches the mean of the top's registers less the slice's
latency and the 0.20 ns, and are then sized so that the four pins lie
within 0.02 ns of the latest. The offset keeps the block bus's hold at fast
and the scan outputs' setup at slow inside their budgets, which the inputs'
late budgets can spare. Release 1.0 used 0.30 ns. Each slice output whose
net in the top reaches a load more than 100 um away is buffered beside its
pin, because the slice's output budgets are stated for a load of 10 fF. The
ring SRAMs are clocked two tree levels ahead of their read registers, which
widens their read path at the cost of setup into their inputs. In shift
mode the three clock pins carry one waveform, so the trees of ``fe_clk`` and
``apb_pclk`` are delayed by buffers at their pins to 50 ps after the
register latency of ``clk``, and the paths between the domains meet hold.
The run record "Subsystem clock tree, route and final database" gives the
measured latencies of the tree.

The table below gives the clock figures of release 1.2 (slice run AU in
subsystem run top 36) and of release 1.0 (slice run AQ in subsystem run
top 31), from the flat clock check on sign-off's extraction of both levels.
Each register's figure is the mean of its early and late arrival from the
corner pin.

====================================  ===========  ===========  ===========  ===========
figure                                1.2 slow     1.2 fast     1.0 slow     1.0 fast
====================================  ===========  ===========  ===========  ===========
insertion, latest register            3.952 ns     1.747 ns     3.605 ns     1.554 ns
skew over the four slices             0.593 ns     0.302 ns     0.656 ns     0.321 ns
spread inside one slice               0.536 ns     0.264 ns     0.591 ns     0.256 ns
mean of the top's ``clk`` registers   3.300 ns     1.476 ns     3.120 ns     1.327 ns
====================================  ===========  ===========  ===========  ===========

In release 1.2 the slices' registers lie between 2.948 and 3.541 ns at slow
and between 1.309 and 1.611 ns at fast. In release 1.0 the slices were
clocked 0.19 to 0.25 ns before the top at slow, where the flow's own
extraction, whose clock nets read heavier, gave the 0.30 ns of the setting.
On the derivative's spine (run spine 23) the latest register is at
4.099 ns at slow and 1.724 ns at fast, and the skew over the four slices is
0.683 ns at slow and 0.310 ns at fast (run record "Subsystem spine height
study", section 6).

9.2  Slice
----------

The slice is drawn as it is placed in the lower row, with its pin edge at the
north, and is 1,525.92 by 1,186.92 um. All signal pins are on the north edge
on Metal2 and Metal4, grouped by interface. The block bus lies across the
middle, with the clock pin at the centre of the edge, the state-write port at
the west end and the result port at the east end. ``rst_n`` and the scan
pins sit between the two halves of the block bus, beside the clock pin.

The SRAMs block Metal1 to Metal4 over their whole area, and Metal5 runs
horizontally, so no wire can cross a strip northwards. The five strips
therefore lie in two stacks along the south edge, each with its pins facing
north.

=====  ===============================  =================================================
stack  strips, from the south edge      channels
=====  ===============================  =================================================
west   ``nco``, ``code``                70 um channel above ``nco``
east   ``acc_e``, ``acc_p``, ``acc_l``  70 um channel above ``acc_e``, 64 um above ``acc_p``
=====  ===============================  =================================================

A channel holds only the registers at its SRAM's pins: the address, control
and write-data registers and the read register. Each SRAM has its own, so
that exactly one copy of each word runs between a channel and the lane
region, where the selection of the write data and the prefetch buffers are
placed. The read registers are fixed in the first rows above their output
pins. The channels above ``nco`` and ``acc_e`` reach the lanes through a
140 um corridor between the stacks, and the channel above ``acc_p`` opens
into the same corridor. Every net that leaves a channel runs along it to the
corridor on Metal3 and Metal5, so the channel heights follow the overflow
that global route left at each mouth. In run U of the run record "Slice
memory channels and the slice outline" 211, 153 and 170 nets leave the channels above ``nco``, ``acc_e`` and ``acc_p``, and 564
nets run through the corridor. ``code`` and ``acc_l`` face the lanes
directly.

The width is the two stacks and the corridor, 784 + 140 + 596 um, rounded to
1,521.12 um of core. The height is sized so that the standard cells, as
placed with scan flops and repair, use 63% of the core less the SRAMs and
their halos. The table below derives it from the cell area placed in run I
of that record, whose outline was still sized from the synthesized area.

===========================  ===================  ====================================
quantity                     figure               derivation
===========================  ===================  ====================================
placed cell area             860,287 um2          run I, after scan swap and repair
SRAMs and halos in the core  422,758 um2          five SRAMs, 4 um halos inside the core
core height                  1,179.36 um          (860,287 / 0.63 + 422,758) / 1,521.12
                                                  = 1,175.6 um, up to 312 rows
die                          1,525.92 x 1,186.92  core and margins of 2.40 um across
                             um                   and 3.78 um up
utilization                  62.7%                860,287 / (1,521.12 x 1,179.36
                                                  - 422,758)
===========================  ===================  ====================================

The planned slice was about 1.52 by 0.82 mm, sized at 63% from the
synthesized cell area, which placed at 75.1% once scan and repair had added
their cells.

The outline was derived again at RTL freeze (section 17) from the cell area
of run AH, whose RTL and constraints are the frozen ones. The table below
gives the arithmetic. It yields the same 312 rows, so the slice outline of
1,525.92 by 1,186.92 um and the subsystem outline of section 9.1 stand.

===========================  ===================  ====================================
quantity                     figure               derivation
===========================  ===================  ====================================
placed cell area             862,765 um2          run AH, after scan swap and repair
core height                  1,179.36 um          (862,765 / 0.63 + 422,758) / 1,521.12
                                                  = 1,178.2 um, up to 312 rows
utilization, placed          62.9%                862,765 / (1,521.12 x 1,179.36
                                                  - 422,758)
utilization, routed          66.6%                913,532 um2 after the tree, repair
                                                  and the ECO of run AH
===========================  ===================  ====================================

10  Power
=========

The slice's grid is on Metal5 and TopMetal1, with standard-cell rails on
Metal1. Metal5 straps run across the SRAMs' Metal4 supply pins and connect to
them. The slice's supply pins are its TopMetal1 straps, and its abstract shows
only these as supply pins.

The top's grid is on TopMetal2 over the whole outline, joined to the
TopMetal1 straps of every slice. The spine has its own Metal5 and TopMetal1
grid below it. Its TopMetal1 straps stop at the ring SRAMs, which have
TopMetal1 straps of their own at a quarter of that density, so that signal
wires can cross the ring between the spine's bands. Slice signals use Metal1 to
Metal5 and top signals Metal1 to TopMetal1, so TopMetal2 carries power only.

The SRAMs' ``VDDARRAY!`` pins are joined to ``VDD`` in both levels, so the
engine has one supply rail and one ground rail. The static IR drop of each
rail is shared between the levels because their drops add (section 11). The
slice's share counts from its TopMetal1 pins, and the top's from its
TopMetal2 grid to those pins.

11  Budgets
===========

The budgets below are derived from the targets of section 14.

===================  ================  ============================================================
budget               figure            derivation
===================  ================  ============================================================
SRAM read            0.33 ns slack     6.45 ns period, less the 256x48's access of 5.35 ns with 5%
                                       derate (5.62 ns), 0.30 ns setup and 0.20 ns uncertainty.
                                       The SRAM clocks are early, which widens it.
SRAM clock           early             each SRAM clock pin hangs two levels up the slice tree, at
                                       0.83 to 0.87 ns at the slow corner against a mean of
                                       1.46 ns at the registers (run AD of the record "Slice
                                       clock tree, route and final database"). Setup into the
                                       SRAM inputs pays for it.
SRAM input hold      up to 1.2 ns      met by the early SRAM clock and hold delay cells, 953 in
                                       the slice (run AD)
clock insertion      at most 5.1 ns    from the corner pin, made of 2.8 ns of top tree to the slice
                                       clock pin, at most 2.0 ns of slice tree and 0.3 ns margin
clock skew           at most 0.7 ns    over the registers of all four slices, measured flat
slice port budgets   see below         counted from the mean clock arrival at the slice's
                                       registers. Set first at 40% of the period each way,
                                       minimum 0, and set once more from the first flat run of
                                       the subsystem, as listed below.
static IR drop       1.5% per level    3% per rail, shared equally between slice and top
slice utilization    63%               standard-cell area over the core area less the SRAMs and
                                       their halos (the 0.399 mm2 of SRAM is outside it). The
                                       placed slice must lie within 62% to 64%. One point each
                                       way takes up the rounding of the core to whole rows
                                       (about 0.3 points a row) and lets the placed cell area
                                       move by about 1.6% before the outline is derived again.
cells                28,000, 22,000    slice and top's own logic, counted without synthesis
                                       buffers. The locked sign-off figures are twice these
                                       (56,000 and 44,000), and its size check allows 1.5
                                       times those.
===================  ================  ============================================================

The slice's port budgets were set once more from the first flat run of the
subsystem with extracted parasitics (run top 20 with slice run AG, record
"Slice port budgets" in runs/). For each group, the latest input arrival
and the most external delay left after an output were taken from the worst
of the four instances at the slow corner, and the earliest at the fast
corner, all counted from that instance's own reference. The budget adds
0.20 ns late (the setup uncertainty) and 0.10 ns early (twice the hold
uncertainty), rounded outward to 0.05 ns. The table below lists the budgets
of the functional mode. The top's own registers were then clocked up to
0.9 ns after the slices' registers, its state-write data pass a chain of
repair buffers, ``res_valid`` then fed about ten levels of logic in the top
(section 17), and the scan inputs come from lockup latches that open half a
period late. These are why four groups need more than 40%. The budgets were
not set again. The clock relation of section 9.1 and the result port
registers of section 6 were added to meet them in every instance.

==================  ===================================  ==================  ==================
group               ports                                input (ns)          output (ns)
==================  ===================================  ==================  ==================
block bus           ``blk_valid``, ``blk_tag``,          0 to 2.58           none
                    ``blk_data``
state writes        ``st_req``, ``st_addr``,             0 to 5.20           -0.20 to 2.58
                    ``st_data``; ``st_ack``, ``st_rej``
results             ``res_ready``; ``res_valid``,        0 to 4.95           -0.10 to 4.50
                    ``res_drop``, ``res_data``
scan                ``scan_in``; ``scan_out``            0 to 5.20           -0.20 to 4.70
test pins           ``scan_en``, ``scan_mode``           0 to 2.58           none
==================  ===================================  ==================  ==================

In shift mode (40 ns) every budget is 40% of the period with minimum 0,
except the scan inputs (0 to 24.0 ns, half the period and the late top
clock) and the early output budgets, which are those of the functional mode.

In release 1.0 (slice run AQ in subsystem run top 31) every figure of every
instance lies inside these budgets on sign-off's extraction of both levels.
The least margin is 24 ps, on the early figure of ``u_slice2``'s result
outputs at fast (-0.076 ns against -0.10 ns). The record "Slice port
budgets" gives each instance's figures before and after the closure.

12  Sizes
=========

The main sizes of the engine are derived in the table below.

==========================  ================  ===================================================
size                        figure            derivation
==========================  ================  ===================================================
block period                391.0 ns          16 samples at 40.92 Msps, 60.6 ``clk`` cycles
segment                     3,878 cycles      64 blocks, 25.02 us, full cycles at 155 MHz
run                         72 cycles         64 blocks and 8 idle cycles
runs in real time           53                53 x 72 + 24 = 3,840 cycles fit in a segment,
                                              54 x 72 + 24 = 3,912 do not
real-time channels          848               53 runs x 4 lanes x 4 slices (required: about 850)
code step for each block    0.4 chip          16 samples at 0.025 chip, GPS C/A
slice result FIFO           2 x ``LANES``     every lane can dump in block 63 of one run and in
                                              block 0 of the next, 9 cycles apart, and the top
                                              takes only 3 dumps in that time
block buffer                2 blocks          at most 2 blocks complete during the 64 read cycles
                                              of a run (64 < 2 x 60.6)
sample FIFO                 8 samples         a sample every 3.8 ``clk`` cycles, and at most
                                              about 4 samples waiting while the Gray pointers
                                              cross, so 8 leave a margin
accumulator                 24 bits           368,496 at most in one epoch, below 2^23
memory traffic              8 of 72 cycles    one read and one write for each lane in a run
==========================  ================  ===================================================

13  Port drivers and loads
==========================

Every input is timed with a driving cell and every output with a load, chosen
from the neighbours that the ports have at each level. The table below gives
them.

======================  =======================  ==============================================
ports                   driver or load           reason
======================  =======================  ==============================================
``corr_top`` inputs     sg13g2_buf_4             the output buffer of a neighbouring block in
                                                 the chip, clock pins included
``corr_top`` outputs    20 fF                    a neighbouring block's input and about 300 um
                                                 of wire
``corr_slice`` inputs   sg13g2_buf_2             a register in the spine, or a buffer of the
                                                 top's clock tree for ``clk``
``corr_slice`` outputs  10 fF                    a spine register and about 100 um of wire
======================  =======================  ==============================================

14  Timing targets
==================

The subsystem must meet setup at the slow corner (1.08 V, 125 C, maximum RC)
and hold at both the slow and the fast corner (1.32 V, -40 C, minimum RC), in
both modes, with 5% OCV on cells and nets, early and late. The clock
uncertainty is 200 ps for setup and 50 ps for hold. The periods are those of
section 8.1, and in ``shift`` mode every clock has 40 ns (25 MHz).

The external delays of the top's ports are given below. They count from the
mean clock arrival at the top's registers, with a minimum of 0.

==============================  ============  ===========  ============  ======
ports                           clock         input delay  output delay  mode
==============================  ============  ===========  ============  ======
``fe_valid``, ``fe_data``       fe_clk        10 ns        none          func
``apb_*``                       apb_pclk      10 ns        10 ns         func
``axis_*``                      clk           3.2 ns       3.2 ns        func
``scan_*``                      clk           0.645 ns     0.645 ns      func
every port                      its clock     16 ns        16 ns         shift
==============================  ============  ===========  ============  ======

The scan pins are held or unused in ``func`` mode and get a tenth of the
period. In ``shift`` mode every port gets 40% of the 40 ns period. The reset
pins are asynchronous in ``func`` mode, each bounded by a maximum delay of one
period of its domain to its synchronizer. In ``shift`` mode they reach the
flops directly, are held high while the chains shift, and are bounded by a
maximum delay of one period with no hold check. ``scan_en`` and ``scan_mode``
are constant in each mode.

The AXI4-Stream outputs have 3.2 ns of a 6.45 ns period outside the
subsystem, so their registers are placed beside their pins.

15  Verification
================

A bit-exact reference model of the data flow, lane and result path is
written from this specification before the RTL. The self-checking testbench
of ``corr_top`` is written from this specification and the interface by
another author than the RTL's. It compares every packet with its own model of
this specification and tests the slices where they stand. On every packet of
every run it also checks that each slice's dumps leave in the order in which
they entered its FIFO, that the slices are served in the round-robin order of
section 6 wherever no dump may be dropped, and that every discard flags the
slice's next packet and every flag follows a discard. Its runs are listed
below.

=======================  ========================================================================
run                      case
=======================  ========================================================================
test=workload            all 848 real-time slots enabled, samples at 40.92 Msps. Each channel's
                         code phase puts an epoch within its run, so every enabled channel must
                         deliver a checked dump. Runs 0 to 31 of every lane drift the code
                         phase across the chip boundaries of each signal type. The run prints
                         ``FIGURE realtime_channels N``, the channels whose dumps all arrived
                         correct with no overrun or drop, which must be at least 848, and gives
                         the activity for power.
test=reset_core          ``rst_n`` alone in mid-traffic, and APB and AXI4-Stream transfers in
                         the first cycle after it ends. A second core reset falls with the
                         slices' result FIFOs full and a packet cut after its first beat.
                         ``axis_tvalid`` must stay low until the engine is set up again, and
                         slice 0 is then served first.
test=reset_fe            ``fe_rst_n`` alone in mid-traffic, also with ``fe_clk`` stopped, and
                         a sample in the first cycle after it ends. A slowed ``clk`` overflows
                         the sample FIFO, which must set ``SAMPLE_GAP``.
test=reset_apb           ``apb_presetn`` alone in mid-traffic, and an APB transfer in the first
                         cycle after it ends
test=field_writes        frequency and rate writes to tracking channels, with code Doppler near
                         both ends of the offset range, and one slot of every lane stopped and
                         started again
test=run_count           a change of the run count, with run 0 of every segment checked, and a
                         disable and clear of running slots that must wait for the write-back.
                         It also clears ``ENABLE`` and sets it again within run 35 of segment 4,
                         which must finish with its write-back, while no later run of that
                         segment may be made and the replay must start again with segment 5.
test=backpressure        ``axis_tready`` low across segment boundaries, released just before a
                         segment completes, with ``DROPS`` checked exactly. It is then held low
                         across five replay starts, in which every dump two or more replays
                         old must be discarded and counted while the output stalls. A last
                         stall lasts until the heads of all four slices are two segments
                         old, and ``DROPS`` must be exact during and after it.
test=dump_burst          epochs in block 63 of one run and block 0 of the next on every lane,
                         then bursts from several slices in one cycle while ``axis_tready``
                         has random gaps and gaps every second, third or fourth cycle. No
                         dump may be dropped.
test=short_segments      one and two runs for each segment, with gaps in ``fe_valid``
test=overrun             64 runs for each segment, with and without back-pressure, and
                         ``ENABLE`` cleared in the run that the writer's block 0 of a later
                         segment meets, which must set no flag
test=hold_write          writes to slots that are prefetched or running, with the engine stopped
                         and at one run for each segment
test=vectors             the reference model's scenario of eight channels over four segments,
                         whose packets must equal the model's
=======================  ========================================================================

The sign-off command runs these on the RTL and the netlists, measures line
and branch coverage and grades the testbench with mutants. Five
corrupted-packet cases (``tests/cases/bad_result_port.txt``, run by
``make sim-bad-cases``) show that the order, round-robin and drop-flag
checks and the quiet output after a core reset each fail when the packets
are wrong.

The project's own checks cover what the sign-off command does not measure.

* Flat timing of ``corr_top`` with four slices and their extracted parasitics
  at the slow and fast corners, in both modes.
* The slice's port budgets against the arrivals measured flat in every
  instance.
* Clock insertion and skew over the registers of all four slices.
* Slice utilization and the channels between the slices.
* A scan shift simulation through every chain of both levels.
* A short four-state simulation in which no control output and no latch
  row's gate enable is unknown after reset.
* The sum of the two levels' static IR drops against the 3% of each rail.
  The sign-off command holds each level to its own 1.5%.

The figures of these checks are recorded in runs/.

16  Trial synthesis and LANES
=============================

``LANES`` is set once from the first synthesis of the slice. It takes the
value from 2 to 4 whose cell count, without synthesis buffers, comes nearest
the planned 28,000, on the condition that the slice outline at 63% still fits
the subsystem. The figures of that synthesis (``LANES``, slice cells, top
cells and the run) are recorded in the run table.

The first synthesis gave the counts below, at the slow corner with the
registers kept and without synthesis buffers. The top was counted with the
slices as black boxes.

=======  ===========  =========  =====================  =========================
LANES    slice cells  top cells  real-time channels     run
=======  ===========  =========  =====================  =========================
2        22,836       6,456      424                    s01-synth (runs/)
3        33,596       6,456      636                    s01-synth (runs/)
4        43,678       6,456      848                    s01-synth (runs/)
=======  ===========  =========  =====================  =========================

By the rule above ``LANES`` would be 2, which is 5,164 cells below the
estimate, against 5,596 above it for 3. ``LANES`` is set to 4 instead,
because 2 and 3 serve only 424 and 636 channels in real time, and the
specification's goal is 848. The plan's estimate of 28,000 cells at four
lanes does not hold for this library. The kit has no full-adder cell, so each
adder bit of the carrier expansion, the population counts and the
accumulators takes about five cells, and one lane comes to about 8,300 cells.
The count stays below the specification's ceiling of 84,000 (1.5 times the
locked 56,000). The slice outline grows with it (section 9.2), and the top's
own logic is about a third of its estimate.

17  RTL freeze
==============

The RTL of both levels is frozen as it stands after the replay's fix for
``ENABLE`` falling within a run (commit cdb3e69). The last changes before
the freeze each came from a failing test or a report: the discard of stale
slice heads during an output stall (review row A4) and the replay's stop
after a run in which ``ENABLE`` fell (a testbench case against section
2.3). The slice and subsystem outlines derived from the frozen RTL's cell
area are those of section 9. Any later change to the RTL needs a reason
from a report, a review or a failing test, and is recorded with it.

One change was made to the top's RTL after the freeze. The port budget check
on top 25 with slice run AM found that ``res_valid`` of ``u_slice3`` needed
4.958 ns of external delay against the slice's output budget of 4.50 ns
(section 11). In the top, ``res_valid`` and ``res_data`` fed about ten levels
of logic from a pin on the far side of the die: the stale-head test, the
clock-gate enable and multiplexer of the take register, and the drop
counters. The budgets were kept, and the result port registers of section 6
were added in the top instead. The slice's RTL is unchanged. The change adds
one cycle to the result path, so a packet leaves one cycle later and a
stale-head discard waits one cycle longer, and a single slice is served every
four cycles instead of three. Top 25 and every figure taken from it predate
the change.

A second change, to the slice, holds its write-once storage in rows of
latches. The run record "Area of release 1.0", section 3, found flip-flops to
be 55% of the slice's placed cell area, because each 49 um2 flip-flop becomes
a 63.5 um2 scan flip-flop. The result FIFO entries (1,120 flip-flops) and the
channel-state buffers of the prefetch (1,088) only hold a word from its write
until it is read. Each of these is now a row of sg13g2_dlhrq_1 latches
(27.2 um2, not scanned) behind a clock gate of its own (``corr_latch_row``),
which synthesis maps from the row's ``always_latch``. The slice's placed cell
area fell from 862,765 to 795,447 um2, and its outline from 1,525.92 x
1,186.92 um to 1,525.92 x 1,118.88 um at the same 63% utilization (run
records "Slice storage in latch rows" and "Area derivative").

A row is open while ``clk`` is high in the cycle after its enable, and is
written from registers that hold the word through that phase, so no staging
register is added. Both stores write a row in the cycle in which the word
stands in those registers, one edge before a flip-flop would have taken it.
No register samples a row on the edge that opens it.

The result FIFO has 2 x ``LANES`` + 1 rows behind the port register, two more
than the entries it counts, so that the row being written is never the one
that the port register takes on that edge or the next. Its depth, drop
behaviour and every cycle at its port are unchanged. The lanes' dump
registers stay flip-flops, because a lane's dump sums exist only in the cycle
before the dump edge and no register holds them after it.

The prefetch buffers are read only by the lanes, at the edge after
``run_start``. No buffer row opens on that edge. Every run start restarts the
prefetch, also when ``next_run`` is unchanged, so a write that would have
opened a row on that edge is made again by the prefetch reads that follow.
One outcome moves. A host write whose ``host_write_go`` falls in the cycle
before ``run_start`` of the slot's run, so that the slice raises ``st_ack``
two cycles after ``blk_valid`` of the run's first block at its pins, took
effect from the next run in release 1.0 and now takes effect in that run
(section 5.1). Release 1.0's outcome
for it was outside the Correlator engine interface, section 8, which has the
coming run use a write to a slot being prefetched. The new one is inside it.
The case arises only in the first run of a segment, or where the lane's
slot of the run before is disabled, because write-backs fill the cycles
before a run start otherwise (Design review record, section 6, row L3).

The latches are written from registers launched on the edge that opens them,
so every path into a row borrows time. The constraints set no maximum, and
the timer allows the high phase of ``clk`` less the latch's setup time. A
limit of 0, as the top's ECO sets on its lockup latches during setup repair,
would fail every write path, so the flow sets none on the rows.

A third change, to the lane, moves its pipeline registers to the narrow
points of its datapath. The run record "Area of release 1.0", section 3,
found 1,776 of the lanes' 2,864 flip-flops in pipeline and carrier replica
stages on wide datapaths: the stream planes and the carrier's phase bases
in the lane input register (248 bits a lane), the wiped-off terms in the
second stage and the negative weights in the third. The lane input register
now holds the wiped-off terms (130 bits with chips, epoch and valid), and
the later stages the half block sums (50 bits), with three stages and every
tap, tag and write-back cycle as before (section 3). Each lane holds 230
pipeline flip-flops instead of 444, and the slice's placed cell area fell by
about 57,000 um2 (run record "Lane pipeline at its narrow points").

One outcome moves. In release 1.0 the carrier's second stage read the
frequency again a cycle later, so a load in the cycle in which a block
stood at the lane input changed 8 of that block's 16 sample phases. The lane
now uses one frequency for a whole block. The slice never loads in such a
cycle under the block bus of the Correlator engine interface, section 2.1,
and a 65th consecutive block, the only way to make one, already corrupts
two slots in release 1.0 (Design review record, section 7, rows R2 and R3).

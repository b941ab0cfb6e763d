.. ----------------------------------------------------------------------------
.. design_review.rst  Design review record of the correlator engine
.. ----------------------------------------------------------------------------

######################
Design review record
######################

1  Findings
===========

The plan of the correlator engine was reviewed before any design work, by
reviewers who had no part in it and who worked concrete cases through it.
The design review of the plan found R1 to R9 and M1 to M4, and a second review
of the plan found S1 to S5. Every finding led to a fix in the plan, which the
Correlator engine specification now states. Each row below names the test of
the testbench or the run that covers the finding, and the outcome of each
stands in the testbench's output and the run table, not here.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| id  | failing case                         | severity | fix or reason for none                 | test or run            |
+=====+======================================+==========+========================================+========================+
| R1  | A frequency update to a tracking     | serious  | State writes have kinds. Frequency,    | test=field_writes      |
|     | channel rewrote the whole nco word,  |          | code rate offset and enable are        |                        |
|     | so the carrier phase jumped to a     |          | written alone through the SRAM bit     |                        |
|     | value the host could not know (and a |          | mask. Whole words and accumulator      |                        |
|     | rate update moved the code phase and |          | clears are accepted only while the     |                        |
|     | LFSR). The loop lost lock at every   |          | slot is disabled.                      |                        |
|     | update.                              |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R2  | GPS C/A at 5 kHz of Doppler has 3.25 | serious  | The code NCO adds, once a block, the   | test=field_writes,     |
|     | chip/s of code Doppler, but a 21-bit |          | nominal step of the signal type and a  | with code Doppler at   |
|     | code rate in chips per sample        |          | 15-bit signed offset on a 27-bit phase | both ends of the range |
|     | stepped by 19.5 chip/s.              |          | fraction (0.019 chip/s steps, 312      |                        |
|     |                                      |          | chip/s range).                         |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R3  | At 53 runs, run 52 prefetched slot   | serious  | The tag carries the index of the next  | test=run_count         |
|     | 64l + 53, but the next run is run 0  |          | run, and the slice counts the blocks   |                        |
|     | of the next segment. Run 0 of every  |          | of a run from blk_valid.               |                        |
|     | segment started from the wrong       |          |                                        |                        |
|     | state.                               |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R4  | A dump that waited in the FIFO while | serious  | The dump carries the sequence of its   | test=backpressure      |
|     | axis_tready was low across a segment |          | own epoch block. The top stamps it     |                        |
|     | boundary was stamped with the later  |          | from its own record and discards a     |                        |
|     | segment, 25 us late.                 |          | dump that is too old, and the slice    |                        |
|     |                                      |          | signals its drops.                     |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R5  | Every lane dumps in block 63 of one  | serious  | The slice result FIFO has 2 x LANES    | test=dump_burst        |
|     | run and in block 0 of the next, 9    |          | entries.                               |                        |
|     | cycles apart, and the top takes 3    |          |                                        |                        |
|     | dumps in that time. A 4-entry slice  |          |                                        |                        |
|     | FIFO dropped dumps with axis_tready  |          |                                        |                        |
|     | always high.                         |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R6  | In shift mode the slices' reset came | serious  | The raw rst_n is buffered to every     | scan shift simulation  |
|     | through scan registers behind a      |          | slice, which holds its own             | through every chain    |
|     | bypassed synchronizer. The first 0   |          | synchronizer with a scan_mode bypass.  |                        |
|     | shifted into them cleared a whole    |          | The slices keep lockstep through the   |                        |
|     | slice, and the slices' resets were   |          | tag.                                   |                        |
|     | not driven from a pin.               |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R7  | Two facing SRAM rows left about 459  | serious  | All strips face north in two stacks.   | runs/: global route of |
|     | wires to cross north through a 100   |          | Only nco and acc_e use a 50 um         | the placed slice,      |
|     | um corridor of 416 tracks (132%      |          | channel, which reaches the lanes       | overflow and           |
|     | after the usual derating) and        |          | through a 140 um corridor (about 240   | congestion map         |
|     | stranded about 0.12 mm2.             |          | wires on 580 tracks). The outline is   |                        |
|     |                                      |          | sized from the lane region.            |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R8  | At one run for each segment, lane 0  | serious  | A prefetch of a slot still waiting for | test=short_segments    |
|     | prefetched slot 0 before the slot's  |          | its write-back takes the written-back  |                        |
|     | own write-back. The next segment     |          | value.                                 |                        |
|     | restarted from stale state, and a    |          |                                        |                        |
|     | host write was overwritten.          |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R9  | The ceiling on cells was taken as    | serious  | Cells are counted without synthesis    | runs/: cell counts of  |
|     | twice the estimate, but the size     |          | buffers. The rule (nearest 28,000)     | the first synthesis    |
|     | check allows 1.5 times the locked    |          | gave 2 lanes, which serve only 424     |                        |
|     | figure, which is itself twice the    |          | channels, so LANES is 4 for the        |                        |
|     | estimate. LANES could have been      |          | 848-channel goal, at 43,678 cells and  |                        |
|     | chosen by the wrong rule.            |          | a taller outline (specification,       |                        |
|     |                                      |          | section 16).                           |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| M1  | The period of fe_clk was given as    | minor    | The constraints use 24.43 ns.          | sign-off timing check  |
|     | 24.438 ns, which the locked limit of |          |                                        | of the constraints     |
|     | 24.43 ns refuses, so constraints     |          |                                        |                        |
|     | written from the plan fail.          |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| M2  | Above 53 runs for each segment the   | minor    | The range stays 1 to 64. Above 53 the  | test=overrun           |
|     | replay cannot keep real time, and at |          | overrun rule ends the replay of a      |                        |
|     | 54 it falls behind slowly and        |          | segment and sets a sticky flag.        |                        |
|     | overruns only after many segments.   |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| M3  | An outline of 3.2 x 2.1 mm is 6.72   | minor    | The outline is derived (about 6.5 mm2) | floorplan check of the |
|     | mm2, not the required 6.2 mm2, and   |          | and fixed at RTL freeze. The 6.2 mm2   | placed subsystem       |
|     | the parts alone measure about 6.5    |          | estimate is recorded as out of reach   |                        |
|     | mm2.                                 |          | with slices of 1.25 mm2 and the ring's |                        |
|     |                                      |          | spine.                                 |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| M4  | The 256x48 is slower than the        | minor    | The budgets take 5.6 ns of access and  | sign-off timing of the |
|     | 256x64, with 5.35 ns access (5.62 ns |          | 1.2 ns of hold, and about 300 hold     | slice at slow and fast |
|     | with derate) and up to 1.18 ns of    |          | delay cells are counted in each slice. |                        |
|     | input hold at the slow corner.       |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S1  | A host write to a prefetched slot    | serious  | Only a running slot delays a write.    | test=hold_write,       |
|     | could wait forever, with the engine  |          | Every write is applied to the memory   | test=short_segments    |
|     | stopped or at one run for each       |          | and to any prefetch buffer holding the |                        |
|     | segment.                             |          | slot before the next run starts.       |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S2  | After a ring overrun, and at the     | serious  | blk_tag is meaningful while blk_valid  | test=overrun,          |
|     | first run after reset, the lanes     |          | is low. The replay announces run 0 of  | test=reset_core        |
|     | held the wrong slot.                 |          | every segment for at least 24 idle     |                        |
|     |                                      |          | cycles, and the slices prefetch again  |                        |
|     |                                      |          | when next_run changes.                 |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S3  | The AXI4-Stream outputs could not    | serious  | Port budgets count from the mean clock | sign-off timing of the |
|     | meet their 3.2 ns output delay       |          | arrival at the top's registers, and    | routed top (run top    |
|     | behind a 4.8 ns clock tree if the    |          | the AXI4-Stream output registers are   | 15): the outputs meet  |
|     | delay were counted from the clock    |          | placed beside their pins.              | with 0.007 ns to spare |
|     | pin.                                 |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S4  | The channel enable bits live in      | serious  | After every core reset each slice      | test=reset_core, and   |
|     | SRAM, which no reset clears, so      |          | clears the enable bit of all 256 nco   | the gate-level runs    |
|     | slots could run after a core reset.  |          | words before it prefetches or          | that start from random |
|     |                                      |          | acknowledges a state write.            | memory contents        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S5  | An overrun jump made the two segment | serious  | The tag and the dump carry a count of  | test=overrun, with     |
|     | bits of a queued dump alias.         |          | replayed segments (seq). The top       | back-pressure          |
|     |                                      |          | stamps dumps from a table of the last  |                        |
|     |                                      |          | four replayed segment numbers and      |                        |
|     |                                      |          | discards dumps two or more replays     |                        |
|     |                                      |          | old.                                   |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+

2  Review of the changes to the plan
====================================

The implementation changed the plan in seven places: four lanes against the
plan's sizing rule, the segment sequence, the announce gap, the clearing of
the enable bits, the masked write-back without retire buffers, the result
handshake and the overrun. These changes were reviewed in the same way, by
reading and arithmetic, against the requirements, the plan and the
specification. The findings are listed below.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| id  | failing case                         | severity | fix or reason for none                 | test or run            |
+=====+======================================+==========+========================================+========================+
| A1  | The specification gave the planned   | serious  | The outline is derived once, in the    | runs/: slice memory    |
|     | outline (1.52 x 0.82 mm, 6.5 mm2)    |          | specification's section 9, from the    | channels and outline   |
|     | beside a statement that it grows,    |          | placed slice.                          |                        |
|     | while the placed slice was 1.03 mm   |          |                                        |                        |
|     | tall.                                |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A2  | The slice was sized at 63% of the    | serious  | The 63% applies to the placed cell     | floorplan check of the |
|     | synthesized area, and the scan swap  |          | area after scan and repair, and the    | placed slice           |
|     | and repair took it to 75%.           |          | outline is sized from it.              |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A3  | The specification described a whole- | serious  | The write-back covers only the running | test=hold_write,       |
|     | word write-back, which would undo a  |          | fields through the bit mask, as the    | test=field_writes      |
|     | stop or a frequency write applied at |          | RTL does, and both documents say so.   |                        |
|     | the run start.                       |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A4  | A dump waiting in a slice while the  | serious  | The top takes and drops every head of  | test=backpressure      |
|     | output stalled for about 75 us came  |          | age 2 or more at once, stall or not.   | (a stall across five   |
|     | round to age 0 and was stamped four  |          |                                        | replay starts)         |
|     | segments late.                       |          |                                        |                        |
|     |                                      |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A5  | A lane of up to 7 stages left too    | minor    | The specification gives the fixed      | every testbench run    |
|     | few idle cycles for four write-backs |          | write-back schedule and the three      |                        |
|     | without retire buffers.              |          | stages that it needs.                  |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A6  | Neither document said how many dumps | minor    | The specification states both.         | test=backpressure      |
|     | the top holds, nor that the FIFO     |          |                                        |                        |
|     | depth counts the port register.      |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A7  | The first overrun at 64 runs was     | minor    | Corrected: segment 10 is overrun when  | test=overrun           |
|     | given as about 14 segments in, where |          | the writer starts segment 14.          |                        |
|     | it comes 13 segment periods in.      |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A8  | After the RTL freeze, the port       | serious  | The budgets stand. The res_valid,      | every testbench run,   |
|     | budget check on top 25 with slice    |          | res_data and res_drop outputs of each  | coverage and mutants   |
|     | run AM found that u_slice3 res_valid |          | slice are registered beside its pins   | of the top; the port   |
|     | needed 4.958 ns of external delay    |          | in the top, and the result path reads  | budget check on top 31 |
|     | against the 4.50 ns output budget.   |          | only these copies (specification,      | (res_valid 0.5 to      |
|     | In the top, res_valid fed about ten  |          | sections 6 and 17).                    | 0.7 ns)                |
|     | levels of logic from a pin on the    |          |                                        |                        |
|     | far side of the die.                 |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| A9  | On top 25 with slice run AM the      | serious  | Each slice's views give the mean       | port budget check,     |
|     | top's registers were clocked about   |          | latency of its registers, and buffers  | flat clock check and   |
|     | 0.7 ns after the slices' at slow,    |          | in front of each slice clock pin clock | flat timing on top 31  |
|     | which every port budget had to       |          | the slices 0.30 ns before the mean of  | with run AQ (runs/,    |
|     | carry, and the skew over the four    |          | the top's registers at slow, trimmed   | "Skew across the       |
|     | slices was 0.825 ns. Clocked at the  |          | together. The slice's far registers'   | slices and the top's   |
|     | top's mean (top 26), the block bus   |          | buffers are fed from their leaf's      | clock relation")       |
|     | was taken back 0.045 ns early at     |          | input (specification, section 9.1).    |                        |
|     | fast and a scan output left 4.867 ns |          |                                        |                        |
|     | against its 4.70 ns budget.          |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+

3  Points left open
===================

The review also listed points that the plan had not yet settled, which were
not findings. What an APB transfer does when the core resets in the middle of
it is stated in the Correlator engine interface, section 7. The Correlator
engine specification places the lockup latches (section 8.3) and counts the
SRAMs' array supply in the IR drop (section 10). The arrangement of the lanes
within the lane region is left to placement.

4  Review of the area derivative plan
=====================================

The plan of the area derivative for release 1.1 (Area derivative plan,
sections 3 and 4) was reviewed by a reviewer who had no part in it, given
the requirements and that plan, with the specification, the RTL and the
run record "Area of release 1.0" for reference. The review worked by
reading and arithmetic and ran nothing. Its findings are listed below. The
plan was corrected as the fix column gives, and the tests and runs named
are those that the derivative must pass.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| id  | failing case                         | severity | fix or reason for none                 | test or run            |
+=====+======================================+==========+========================================+========================+
| D1  | The latch rows' saving left out the  | serious  | Dump buffers and request copies stay   | area record of the     |
|     | staging registers. The dump sums are |          | flip-flops. FIFO rows are written from | derivative's placed    |
|     | combinational and four lanes can     |          | the dump registers and the buffers     | slice, by function,    |
|     | dump in one block, so 576 staging    |          | from the SRAM read registers and       | against the plan       |
|     | flip-flops would cost more than the  |          | forward copies that exist already.     |                        |
|     | dump buffers' latches save. The      |          | Saving about 72,000 um2, not 105,000.  |                        |
|     | request copies load every cycle. A   |          |                                        |                        |
|     | fill and a forward can reach two     |          |                                        |                        |
|     | lanes in one cycle.                  |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| D2  | A row opened at the edge that        | serious  | Each row opens at its source           | slice timing in both   |
|     | launches its staging register is     |          | register's own edge and may borrow up  | modes at slow and fast |
|     | transparent while the data changes,  |          | to the phase, about 2.4 ns, and the    | with the rows' borrow  |
|     | so every write borrows, and with     |          | flow-through is timed to the readers.  | reported; testbench    |
|     | borrowing cut every write misses.    |          | The FIFO keeps 1.0's gate enables and  | runs with four lanes   |
|     | Opened one edge later, the staging   |          | reads the dump registers through a     | dumping in one block   |
|     | register must hold two cycles, and   |          | registered copy of the drain lane.     | and back pressure      |
|     | four dumps in consecutive cycles, or |          |                                        |                        |
|     | a pop the cycle after a push into an |          |                                        |                        |
|     | empty FIFO, read old data.           |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| D3  | The sign-off command allows a latch  | minor    | Latch rows are listed with their       | sign-off structure     |
|     | only where it is listed with a       |          | reason, and the ECO's register pattern | check and the early    |
|     | reason, and the ECO's pattern of     |          | includes the row latches.              | run of the slice       |
|     | register cells missed the latch      |          |                                        |                        |
|     | cells.                               |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| D4  | The lane's accumulators are three    | minor    | C3 keeps the lane at three stages, at  | the testbench's        |
|     | stages from its input, so block 63   |          | most four, with the end-of-run taps    | sustained run at 53    |
|     | reaches them in cycle 68, lane 0's   |          | and tag depth moved with it.           | runs a segment         |
|     | write-back. At five stages lane 3's  |          |                                        |                        |
|     | write-back falls after the next      |          |                                        |                        |
|     | slot's load and its slot loses a     |          |                                        |                        |
|     | run of progress.                     |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| D5  | Result collection already sits at    | serious  | C4 is dropped. Fewer result wires      | global route of the    |
|     | the centre (37,079 of u_result's     |          | across the centre need narrower        | derivative's spine     |
|     | 41,709 um2 between x 709 and 2,406). |          | transfers, not another place.          | with cuts by interface |
|     | Any cut between the port registers   |          |                                        |                        |
|     | of u_slice0 and u_slice1 carries one |          |                                        |                        |
|     | slice's 163 result wires.            |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| D6  | Every ring bit crosses the die's     | serious  | The spine is estimated at 530 um or    | as D5                  |
|     | centre once in each band, since both |          | more for C5. A candidate must cut the  |                        |
|     | columns need it. C5 relieves only    |          | crossings at the centre: the ring bits |                        |
|     | the ends' cuts, so the spine stays   |          | crossing once for both rows (C7).      |                        |
|     | at 530 um or more.                   |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| D7  | Four ring SRAMs in one row take      | serious  | C6 counts its widening and keeps the   | floorplan and global   |
|     | 3,169.92 um with halos. Widened by   |          | TopMetal1 crossings, or is dropped.    | route of a C6 spine    |
|     | 40 um the core leaves 47 um, about   |          |                                        |                        |
|     | 197 vertical tracks, for about 500   |          |                                        |                        |
|     | wires that cross the ring row.       |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| D8  | With D1, D5 and D6 the attempts come | serious  | The plan gives the recomputed outlines | outline of each        |
|     | to 8.89, 8.72 and about 8.41 mm2.    |          | and says that 8.2 mm2 is expected to   | attempt in runs/       |
|     | 8.2 mm2 needs a slice of at most     |          | be missed unless the spine crossings   |                        |
|     | 1,052 um, 128,000 um2 less placed    |          | fall (C7).                             |                        |
|     | area, against 97,000 at best.        |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+

5  Review of the derivative's spine floorplan
=============================================

The spine floorplan of run spine 22 (run record "Subsystem spine height
study") was reviewed by a reviewer who had no part in it, given the
requirements, the specification's sections 9.1 and 10, the run record, the
change to the layout settings and scripts, and the routed database with its
sign-off report. The findings are listed below. Run spine 23 carries the
fixes.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| id  | failing case                         | severity | fix or reason for none                 | test or run            |
+=====+======================================+==========+========================================+========================+
| F1  | With the state-write port beside     | serious  | Each slice's acknowledge and reject    | port budget check and  |
|     | u_slice2, u_slice1's st_ack ran      |          | are captured beside its own state      | flat timing on spine   |
|     | through 2.1 mm of wire to its        |          | pins, found by query (run spine 23).   | 23                     |
|     | capture register, and sign-off's     |          |                                        |                        |
|     | slack at the pin fell from 2.72 to   |          |                                        |                        |
|     | 0.55 ns. Sign-off times the slices   |          |                                        |                        |
|     | by their views, so only the flat     |          |                                        |                        |
|     | budget check would show that the     |          |                                        |                        |
|     | output budget of 2.58 ns was missed  |          |                                        |                        |
|     | by more than 1.1 ns.                 |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| F2  | The change had none of the flat      | serious  | The own checks of make signoff are run | own checks on spine 23 |
|     | checks: flat timing, port budgets,   |          | on the changed layout before it lands. | (run record)           |
|     | flat clock tree, IR sum, scan shift. |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| F3  | The specification still described    | minor    | Sections 6, 9.1 and 10 describe the    | document review        |
|     | release 1.0's spine (an empty 120 um |          | new floorplan, and the ring row is     |                        |
|     | corridor, bands of 190 and 150 um),  |          | 255.56 um.                             |                        |
|     | and its ring row read 245.56 um for  |          |                                        |                        |
|     | 255.56.                              |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| F4  | The beat clock gate of the AXI       | minor    | The gate is held with the AXI          | sign-off clocks,       |
|     | registers was held in the corridor,  |          | registers.                             | port skew on spine 23  |
|     | 865 um from them over a memory, and  |          |                                        |                        |
|     | they were clocked 0.475 ns after the |          |                                        |                        |
|     | top's mean against sign-off's 0.5 ns |          |                                        |                        |
|     | port skew limit.                     |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| F5  | A settings comment gave 28 tracks in | minor    | The specification gives about 25. The  | none                   |
|     | a band's row, where Metal3 and       |          | comment was corrected with the next    |                        |
|     | Metal5 leave about 25 after their    |          | change to the settings, which came     |                        |
|     | adjustments.                         |          | with the latch-row slice.              |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+

6  Review of the slice's latch rows
===================================

The latch rows of the area plan's candidate C1 (specification, section 17,
and run record "Slice storage in latch rows") were reviewed by a reviewer
who had no part in them, given the requirements, the specification, the
Correlator engine interface, the area plan and the change to the RTL. The
reviewer worked each case cycle by cycle on both versions of the RTL and
ran the result FIFO and the memory unit in lockstep with those of release
1.0 in the simulator. The findings are listed below.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| id  | failing case                         | severity | fix or reason for none                 | test or run            |
+=====+======================================+==========+========================================+========================+
| L1  | A host write to the slot being       | none     | None in the RTL. The specification,    | make unit-lockstep     |
|     | prefetched, swept from 4 cycles      |          | sections 5.1 and 17, gives the         | (prefetch, counted     |
|     | before run_start to 1 after, for     |          | outcome.                               | apart as the known     |
|     | every kind. Only a write whose       |          |                                        | case)                  |
|     | host_write_go falls in the cycle     |          |                                        |                        |
|     | before run_start differs from        |          |                                        |                        |
|     | release 1.0. It now takes effect in  |          |                                        |                        |
|     | the coming run, for kinds 2 to 4 and |          |                                        |                        |
|     | for a kind 0 word that enables the   |          |                                        |                        |
|     | channel.                             |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L2  | Interface section 8 allowed the      | minor    | The interface row covers state writes  | document review        |
|     | moved outcome (its rows for a write  |          | of every kind, and the specification,  |                        |
|     | to a prefetched slot and for a field |          | section 5.1, gives the cut-off in      |                        |
|     | write near a run's start), and       |          | terms of st_ack and blk_valid at the   |                        |
|     | release 1.0 was the one outside the  |          | slice pins. The change text is         |                        |
|     | first row. Neither row gave a        |          | corrected.                             |                        |
|     | cut-off that a test can check, and   |          |                                        |                        |
|     | the change text said the opposite    |          |                                        |                        |
|     | for kind 0.                          |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L3  | The moved case arises only in the    | none     | Stated in the specification, section   | make unit-lockstep     |
|     | first run of a segment, or where the |          | 17.                                    |                        |
|     | lane's slot of the run before is     |          |                                        |                        |
|     | disabled, because write-backs fill   |          |                                        |                        |
|     | the cycles before a run start        |          |                                        |                        |
|     | otherwise.                           |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L4  | The FIFO full, with a push in the    | none     | None.                                  | make unit-lockstep     |
|     | cycle before a drain, and push and   |          |                                        | (FIFO) and its         |
|     | pop in every cycle: no difference    |          |                                        | one-spare-row fault    |
|     | from release 1.0 in 1.2 million      |          |                                        | case                   |
|     | cycles. With one spare row the       |          |                                        |                        |
|     | harness fails at cycle 167.          |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L5  | A core reset in the high phase of an | none     | None.                                  | testbench run          |
|     | open row leaves garbage in the row,  |          |                                        | reset_core             |
|     | which is never read: the pointers,   |          |                                        |                        |
|     | counts and buffer valid bits clear,  |          |                                        |                        |
|     | and the next prefetch refills every  |          |                                        |                        |
|     | group.                               |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L6  | A write-back meeting a prefetch at   | none     | None.                                  | testbench runs         |
|     | one run a segment, two run starts 72 |          |                                        | short_segments and     |
|     | cycles apart, and the restart of the |          |                                        | hold_write, make       |
|     | prefetch at every run_start: the     |          |                                        | unit-lockstep          |
|     | buffers end as in release 1.0,       |          |                                        |                        |
|     | except the case of L1.               |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L7  | scan_mode holds the rows' clock      | minor    | The specification, section 8.3,        | scan shift check of    |
|     | gates open, so the rows are          |          | describes the rows in test mode and    | the final netlists     |
|     | transparent in shift and in capture, |          | what scan does not cover.              |                        |
|     | and capture reads through them. The  |          |                                        |                        |
|     | specification said that every reader |          |                                        |                        |
|     | takes its scan input. The rows'      |          |                                        |                        |
|     | storage and their gate enables are   |          |                                        |                        |
|     | not covered by scan, and the loss is |          |                                        |                        |
|     | not measured.                        |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L8  | Every write into a row borrows time  | minor    | The slice was routed and signed off in | the slice's whole      |
|     | (2.548 ns of 3.056 ns at placement,  |          | func and shift at every corner.        | sign-off run           |
|     | above the about 2.4 ns that row D2   |          |                                        |                        |
|     | allowed), and the gate enables are   |          |                                        |                        |
|     | formed a cycle earlier. Nothing was  |          |                                        |                        |
|     | routed.                              |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L9  | The locked testbench never reaches   | serious  | The lockstep testbenches of both       | make unit-lockstep;    |
|     | the cases that the rows are built    |          | stores and their fault cases are       | sign-off mutants on    |
|     | around, and the lockstep runs were   |          | committed. The testbench cases that    | the changed RTL        |
|     | kept outside the repository. Mutants |          | are missing (a push into a full FIFO   |                        |
|     | of the restart and of the spare rows |          | at a pop, host writes around run_start |                        |
|     | would survive the testbench.         |          | in the first run of a segment) are     |                        |
|     |                                      |          | listed for the next job, since the     |                        |
|     |                                      |          | testbench is locked.                   |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L10 | A row that opens on an edge feeds    | minor    | No exception is set. The routed slice  | the slice's whole      |
|     | readers that capture on that edge,   |          | is checked for hold at fast in both    | sign-off run           |
|     | which the function excludes but the  |          | modes and for pulse width.             |                        |
|     | timer times as zero-cycle hold paths |          |                                        |                        |
|     | between gated clocks. The latch's    |          |                                        |                        |
|     | minimum pulse width fails only above |          |                                        |                        |
|     | about 1.9 ns of clock slew.          |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L11 | Rows are never read before they are  | minor    | Fixed after release 1.1. The           | make check-xcheck;     |
|     | written after power-up. The          |          | four-state run binds a checker to each | make                   |
|     | simulation model of a row leaves it  |          | of the 148 rows, which fails where its | check-xcheck-faults    |
|     | unchanged when its gate enable is X. |          | gate enable is unknown at a clock edge |                        |
|     |                                      |          | once the resets are released. A FIFO   |                        |
|     |                                      |          | whose enables take an unreset term     |                        |
|     |                                      |          | passes the run without the checker and |                        |
|     |                                      |          | fails with it.                         |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| L12 | Row D2 describes a FIFO that keeps   | minor    | This row records the FIFO of the       | document review        |
|     | release 1.0's gate enables behind a  |          | change in place of D2's. The area      |                        |
|     | registered copy of the drain lane,   |          | plan's section 3 now points to section |                        |
|     | while the change forms the enables a |          | 5, which gives the spare rows and the  |                        |
|     | cycle ahead and adds two spare rows  |          | moved outcome.                         |                        |
|     | (8,700 um2). The area plan's C1 row  |          |                                        |                        |
|     | gave neither the spare rows nor the  |          |                                        |                        |
|     | moved outcome.                       |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+

7  Review of the lane pipeline
==============================

The lane pipeline of the area plan's candidate C3 (specification, sections 3
and 17, and run record "Lane pipeline at its narrow points") was reviewed by
a reviewer who had no part in it, given the requirements, the
specification, the area plan and the change to the RTL. The reviewer worked
each case cycle by cycle on both versions of the lane, ran a bounded proof
of the old lane against the new one, and synthesized the lane alone. The
findings are listed below.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| id  | failing case                         | severity | fix or reason for none                 | test or run            |
+=====+======================================+==========+========================================+========================+
| R1  | Halving of the block sums for every  | none     | None.                                  | make unit-lane         |
|     | code type, weight and sign: each     |          |                                        | (vectors hold +-144),  |
|     | product is odd, so the sum of 16 is  |          |                                        | make unit-lockstep     |
|     | even, and it lies within -144 to     |          |                                        | (strong runs)          |
|     | 144, both ends reached. The half     |          |                                        |                        |
|     | fits 8 bits exactly.                 |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R2  | Every way a load can meet a block at | none     | None.                                  | reading of             |
|     | the lane input (run starts,          |          |                                        | corr_replay,           |
|     | back-to-back runs, core reset,       |          |                                        | corr_broadcast and     |
|     | overrun and replay, ENABLE low,      |          |                                        | corr_slice             |
|     | tags, epochs, dumps). A load is      |          |                                        |                        |
|     | run_start, which needs block_index   |          |                                        |                        |
|     | 0, so it meets a block only at a     |          |                                        |                        |
|     | 65th consecutive block, which the    |          |                                        |                        |
|     | replay never sends.                  |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R3  | With no bus rule, a load at step 2   | minor    | The difference is accepted and stated  | make unit-lockstep     |
|     | on a block differs at the dump of    |          | in the specification, section 17.      | (lane, counted apart   |
|     | step 5, because release 1.0 took     |          |                                        | as the known case)     |
|     | samples 4 to 11 from the new         |          |                                        |                        |
|     | frequency. That case needs a 65th    |          |                                        |                        |
|     | consecutive block, where release 1.0 |          |                                        |                        |
|     | already drops a block and adds three |          |                                        |                        |
|     | blocks of the old slot to the new    |          |                                        |                        |
|     | slot.                                |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R4  | The slice's own port contract        | minor    | Interface section 2.1 gives 64 blocks  | document review; the   |
|     | (interface section 2.1) gave 64      |          | then at least 8 idle cycles, with a    | lane lockstep          |
|     | consecutive blocks but not the gap   |          | longer burst outside the interface.    | testbench fails if its |
|     | after them, and the specification    |          | The specification, section 3, gives    | slice model loads on a |
|     | did not say in which cycle a lane    |          | the load cycle and the cycle whose     | block                  |
|     | loads.                               |          | frequency a block uses.                |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R5  | The specification's register table   | minor    | Row 5 gives the 96 wiped-off terms,    | document review        |
|     | (section 2.4, row 5) and section 3   |          | and section 3 gives the stages and the |                        |
|     | still described release 1.0's lane   |          | range of the block sums.               |                        |
|     | input register.                      |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R6  | Dump and write-back taps, tag depth, | none     | None.                                  | make unit-lane, make   |
|     | epoch flag and the active flag:      |          |                                        | unit-lockstep,         |
|     | unchanged. Lane 3 writes back in     |          |                                        | testbench run          |
|     | cycle 71, and the next load is at 72 |          |                                        | dump_burst             |
|     | or later.                            |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R7  | Reset of the new registers: the data | none     | None.                                  | make sim-xcheck,       |
|     | stages have no reset, as before, and |          |                                        | testbench run          |
|     | the valid flags do. No half-sum bit  |          |                                        | reset_core             |
|     | is constant.                         |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R8  | Scan: 856 fewer flip-flops a slice,  | none     | None. Coverage is not measured, in     | scan shift check of    |
|     | no gate or latch added, and the      |          | release 1.0 or here.                   | the final netlists     |
|     | combinational carrier sits between   |          |                                        |                        |
|     | scanned registers.                   |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R9  | The new one-cycle path from          | minor    | The slice was placed, routed and       | the slice's whole      |
|     | frequency and phase through the      |          | signed off at every corner.            | sign-off run           |
|     | octant adders and the wipe-off into  |          |                                        |                        |
|     | the lane input register is the       |          |                                        |                        |
|     | lane's latest. Synthesis alone gave  |          |                                        |                        |
|     | 0.08 ns to spare.                    |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R10 | The unit proofs compared the slice   | serious  | The lane is boxed with them.           | make eq-units          |
|     | register by register with only the   |          |                                        |                        |
|     | FIFO and the memory unit boxed, so   |          |                                        |                        |
|     | the lane's moved registers cannot    |          |                                        |                        |
|     | pair and the proof of the unchanged  |          |                                        |                        |
|     | units fails.                         |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R11 | No tool has proved the lane equal    | serious  | Not fixed. The lane is compared with   | make unit-lockstep     |
|     | under the slice's real rule (no load |          | release 1.0 in lockstep simulation     | (lane); pending row of |
|     | while a block is at the lane input). |          | under the slice's rule, and the proof  | the unit proofs        |
|     | An open-tool proof held the          |          | stays listed for the next job.         |                        |
|     | frequency after the first load, and  |          |                                        |                        |
|     | a bounded proof under the rule got   |          |                                        |                        |
|     | no answer at the first dump.         |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R12 | The area plan's C3 row gave at most  | minor    | The area plan's section 3 points to    | document review        |
|     | four stages, taps and tag moved, and |          | section 5, which gives the measured    |                        |
|     | up to 25,000 um2. The change keeps   |          | figure and how C3 was built.           |                        |
|     | three stages, moves no tap and saves |          |                                        |                        |
|     | more than twice that.                |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+


.. ----------------------------------------------------------------------------
.. clock_buffers.rst  Clock trees of strong buffers
.. ----------------------------------------------------------------------------

Clock trees of strong buffers
=============================

This record covers the repair of the flat clock skew that the lane pipeline
step left open (record "Lane pipeline at its narrow points", section 5).
The RTL and the floorplans are those of runs AS and top 33; only the layout
flow changed. The slice is run AT and the subsystem top 34.

1 What was read
---------------

The flat clock check of AS with top 33 read 0.909 ns of skew over the four
slices at slow, against 0.70 ns. Each slice's registers spread over about
0.69 ns of mean clock arrival, and ``u_slice1``'s registers came about
0.2 ns before the other slices'. The whole tree was later too: the
subsystem's registers were clocked at 3.68 ns on sign-off's figures,
against 2.74 ns in top 32.

The slice's clock arrival at every register was read at slow on the flow's
extraction of the ECO stage (which gives the slice's range within 10 ps of
sign-off's parasitics), with the tree cells on the way to each register.

=====================  ========  ========  ========  ========  ========
slice run              least     1%        median    99%       most
=====================  ========  ========  ========  ========  ========
AR (latch rows)        1.453     1.478     1.533     1.923     1.986
AS (lane pipeline)     1.617     1.634     1.699     2.074     2.343
AT (this record)       1.307     1.325     1.373     1.582     1.732
=====================  ========  ========  ========  ========  ========

Arrivals in ns, late at slow, from the clock port.

The cause lay in the cells that the tree builder picked. It sizes each
cell by the load it plans, and in AS it built 631 of its 1,164 leaves of
buf_2 and 106 trunk cells of buf_4, where AR had 12 leaves of buf_2 and a
trunk mostly of buf_8. The latest registers were those in the register
strips over the memories at the slice's south edge. On the way to
``u_memory.nco_wdata[42]``, a trunk buf_4 drove 0.171 pF with 0.282 ns of
slew and the next buf_4 took 0.404 ns, so that the strip's leaves, buf_16
themselves, clocked it at 2.25 ns. The far-clock buffers that the ECO puts
one level below a full leaf added about 0.1 ns more to the last 99
registers (2.33 ns), as they did in AR (1.98 ns).

In the subsystem, 98 trunk cells were buf_1 and buf_2. The ECO's balance
of the slices' clock pins then trimmed the buffers in front of each pin to
weaker cells, on the view that a weaker cell is later; on the light load
of a slice's clock pin it was not, and ``u_slice1``'s pin went from
1.939 ns to 1.818 ns, 0.216 ns before the latest.

2 What changed
--------------

* Both levels build their clock trees of buf_8 and buf_16 alone
  (``cts_buffers`` in each level's settings).
* The trim of the buffers in front of the slices' clock pins tries each
  size of ``block_clock_trim`` (now buf_1, buf_2 and buf_8) and keeps the
  one that brings the pin nearest the latest pin without passing it by
  more than the tolerance.
* In the subsystem, the tree cell whose net takes the ring memories' clock
  pins, once they are moved up two levels, is made a buf_16
  (``memory_clock_driver``). The first build of top 34 put all four, 1,184
  um apart, on one buf_8 net of 0.48 pF, with 0.60 ns of slew at their
  clock pins against 0.595.
* The ECO extracts the routed wires once more after its route. At each pin
  over its slew limit, a weaker buffer that drives it is made a buf_8, or
  a buf_8 is put beside the pin, and those nets are routed again
  (``eco_route_slew_buffer``). The first build of run AT, which the slice's
  whole sign-off run failed on one pin (``u_memory.u_nco.u_macro/A_DIN[5]``,
  1.10 ns against 0.595, behind a buf_2 whose wire the route took 1,885 um
  round the nco memory), was mended so.
* The port budget check, read on sign-off's extraction of the first builds
  of top 34, failed twice. With the slices 0.19 ns before the top's mean at
  slow and 0.11 ns at fast, ``u_slice0``'s ``res_drop`` was taken back
  0.109 ns early at fast against the budget's 0.10; the inputs' early
  figures had 0.145 ns or more in hand. The slices are now clocked
  0.20 ns before the top's mean (``block_clock_offset``, 0.30 before).
  At that offset ``u_slice1``'s ``scan_out[3]``, driven inside the slice by
  a hold delay cell, drove 0.163 pF of the top's wire to its first buffer
  with 1.02 ns of slew, and the top left 4.712 ns after the pin against the
  budget's 4.70. The slice's budgets are stated for 10 fF at each output,
  so the subsystem's ECO now puts a buf_4 beside each slice output whose
  net reaches a load more than 100 um away (``eco_block_output_buffer``;
  664 pins of the four slices).

The run names AT and top 34 stand for the builds with all of these changes;
``runs/layouts.tsv`` holds their final DEF digests.

A second variant of the slice, with buf_4 allowed as well, was built side
by side to the ECO stage: its registers spread over 0.768 ns, and it was
dropped.

3 Figures
---------

The table below sets the two builds side by side. The slice figures of the
flow are those of the ECO stage on the flow's extraction, and the others
come from the whole sign-off runs and the flat clock check.

================================  ==================  ==================
figure                            AS and top 33       AT and top 34
================================  ==================  ==================
slice tree cells of buf_1 to 4    1,168               0
slice registers' spread, flow     0.726 ns            0.425 ns
slice clock skew, sign-off        0.691 ns            0.398 ns
slice clock latency, sign-off     1.621 ns            1.313 ns
slice cell area, final            788,304 um2         802,311 um2
subsystem cell area, final        365,505 um2         390,878 um2
subsystem clock latency           3.679 ns            2.821 ns
slices' clock pins at the ECO     1.818 to 2.034 ns   1.494 to 1.511 ns
skew over the four slices, flat   0.909 / 0.366 ns    0.446 / 0.229 ns
insertion, flat                   4.278 / 1.821 ns    3.178 / 1.417 ns
power, slice and subsystem        35.50, 171.39 mW    39.13, 189.93 mW
================================  ==================  ==================

Flat figures are slow / fast. The slice's cell area grows by 1.8% and its
placed area, which sets its outline, is unchanged, since the tree is built
after placement. The subsystem's grows by 6.9%, of which about 12,000 um2
are the buffers beside the slices' outputs. The stronger trees take more
power: the slice's clock network rises from 10.58 to 14.01 mW and the slice
from 35.50 to 39.13 mW, still below release 1.0's 43.06 mW. The subsystem's
own clock network rises from 7.87 to 11.81 mW.

4 Sign-off and checks
---------------------

Both levels were built again from a clean clone and signed off there
(record "Sign-off and hand-off of release 1.1"). The slice's whole run
ended in SIGNOFF PASS with 29 passed, and the subsystem's in SIGNOFF PASS
with 30 passed. The flat clock check, flat timing and the port budgets of
every instance pass, the least budget margin being 6 ps (``u_slice1``'s
``scan_out[1]``, late at slow). The hand-off's model check fails on one arc
of 363 at slow, ``apb_penable`` hold against ``apb_pclk``, by 22.4 ps
against its tolerance of 10 ps (``signoff/pending``, row ``handoff_model``).
In top 33 every arc was within 7.8 ps.

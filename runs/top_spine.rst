Subsystem spine floorplan
=========================

Top 4 overflowed by 47,265 tracks at global route, 42,455 of them in the
spine, because the ring memories left two register bands of about 51 um in
a spine of 350 um. Runs top 5 to 9 rebuilt the spine from the wires that
each band must carry, and top 9 routes globally with 17 tracks of overflow.
All runs use the placed slice of run U from its abstract and slow timing
view, the slow corner, ideal clocks and the functional constraints.

1 Wires across the spine
------------------------

Global route gives a band 25 horizontal tracks in each 7.2 um row of gcells
(Metal3 and Metal5 after the layer adjustments). Over a ring memory it gives
Metal5 alone, about 14 tracks a row, but only one vertical track in each
gcell, so a wire can reach that Metal5 only at the memories' ends and edges.
In top 5 the over-memory Metal5 carried 60 to 110 wires of about 440. The
spine's horizontal capacity is therefore its bands.

Every slice needs all 256 bits of the word, so each bit's net joins four
spine registers at the corners of a rectangle about 1,556 um wide and
300 to 500 um high. Its shortest tree crosses the spine once horizontally
and between the bands twice, beside the two columns of block-bus pins. The
table below gives the wires that the guides of top 6 and top 8 put across
the worst cut of each band, and the vertical cut through the corridor.

=========================  ===========  ===========  ===========
wires across the cut       lower band   upper band   corridor
                           x 1,650 um   x 2,200 um   y 1,503 um
                           top 8        top 6        top 8
=========================  ===========  ===========  ===========
ring read register         133          192          17
slice results              169          160          3
state writes               123          27           50
result path and logic      173          45           200
write data and transpose   12           14           3
scan, clock and others     12           23           0
total                      622          461          273
=========================  ===========  ===========  ===========

The read register crosses between the bands at the ends of the ring (229 and
259 wires in top 6), as the tree predicts. The corridor carries the upper
slices' results, already gated, down to the take register in the lower
band. The lower band is the fuller one, because the state writes and the
result path run along it to the pins at the bottom left.

2 Runs
------

The table below gives the runs. The derivation of each change is in the
layout settings of the subsystem.

=====  =========================================  ========  ========  ========  ========  ========
Run    Change                                     Spine um  WNS ns    WNS ns    Overflow  Area um2
                                                            placed    groute
=====  =========================================  ========  ========  ========  ========  ========
top 4  2x2 block at the spine centre              350.00    -0.048    -0.766    47,265    286,058
top 5  bands of 105 um, pairs centred between     465.56    -0.038    -1.822    23,610    --
       the bus pins, 40 um corridor, spine
       registers held beside each slice's pins
top 6  bands of 140 um, read registers held       535.56    -0.007    -0.324    4,279     284,600
       along the memories' pins
top 7  bands of 170 and 140 um, 80 um corridor    565.56    +0.253    +0.331    1,206     283,700
top 8  120 um corridor                            565.56    +0.230    +0.140    872       283,182
top 9  bands of 190 and 150 um                    595.56    +0.042    +0.324    17        282,569
=====  =========================================  ========  ========  ========  ========  ========

In top 5 the read registers were placed by wire length alone, and one of
them ended 0.355 pF from its memory output behind a repair buffer::

    5.413 ^ u_ring.g_ram[1].u_ram.u_macro/A_DOUT[18]
    6.917 ^ max_cap5196/X (sg13g2_buf_1)
    7.345 ^ u_broadcast.read_register[82]$_DFF_PP0_/D
   -1.822   slack (VIOLATED)

From top 6 on, each memory's 64 read registers are held in a strip of four
rows along its pins. The area of top 5 was not kept.

In top 6 the corridor overflowed by 1,105 tracks and the lower band by
2,422, at the corridor's mouth. Top 7 widened the corridor and made the lower
band taller than the upper. Top 8 widened the corridor again, which cleared
it (12 tracks), and left 593 tracks in the lower band at x 1,600 to 1,700 um,
where 622 wires crossed 24 rows. Top 9 gave the lower band 26 rows. Lines
from the router's report of top 9::

    Metal2          303352         62842           20.72%             0 /  0 /  0
    Metal3          407290        115207           28.29%             1 /  0 / 10
    Metal4          363969         75466           20.73%             0 /  0 /  0
    Metal5          556873        128046           22.99%             1 /  0 /  7
    TopMetal1        27477          7623           27.74%             0 /  0 /  0

The 17 tracks lie in 14 gcells at the inner corners of the ring pairs and at
the right end of the upper pair, each one or two tracks over.

The pictures ``runs/images/corr_top_4_place.png`` (placed cells) and
``runs/images/corr_top_5_groute_congestion.png`` (overflow) show top 9.

3 Outline
---------

The spine of top 9 is 595.56 um, and the die is 3,181.92 by 3,012.66 um
(9.59 mm2), 8.9% more than top 4. The Correlator engine specification,
section 9.1, derives it.

4 Checks
--------

The floorplan check passes every item on top 9 (utilization 15.6%). The
flow gate passes with the route and router rows of the top pending. Setup
now passes at global route, so the slack row of the top was taken off
signoff/pending.

5 Not run
---------

No clock tree, detailed route, hold analysis or fast corner was run at the
top. The remaining 17 tracks were not worked on. The slice's routed views
were not yet available, so every run used the placed slice of run U.

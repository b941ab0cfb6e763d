.. ----------------------------------------------------------------------------
.. spine_height.rst  Floorplan study of the subsystem spine height
.. ----------------------------------------------------------------------------

###############################
Subsystem spine height study
###############################

Runs spine 0 to spine 22 lower the spine of the subsystem from 597.24 um
to 510.30 um with the RTL of release 1.0 unchanged. The die becomes
3,181.92 by 2,921.94 um (9.297 mm2), 0.289 mm2 or 3.0% below release 1.0.
Run spine 22 routes globally without overflow, with 0.281 ns of setup slack
at placement and 0.309 ns at global route, and it routes in detail with no
violation. Every run uses the release 1.0 slice (run AQ) from its abstract
and timing views, the slow corner and the flow of release 1.0 to global
route. Spine 0 is that flow unchanged, and it reproduces top 31 exactly.

1  Where the wires run
======================

The figures below are counted on the route guides of each run. A cut
crosses a band from its lower to its upper edge on a gcell boundary, and a
net that crosses twice counts twice. The fullest column is the router's own
usage over its capacity on Metal3 and Metal5, summed over the band's rows,
which includes the adjustments and pin access.

The table below gives the worst cut of each band in spine 0, by interface,
as the run record "Area of release 1.0" names them.

==========  ======  =====  ====  =======  =====  =====  ==============  ======
band        x um    read   path  results  state  scan   other           all
==========  ======  =====  ====  =======  =====  =====  ==============  ======
lower band  1,620     143   134      165    114     28  52                 636
upper band  2,398     237     0      162      0     22  49                 470
==========  ======  =====  ====  =======  =====  =====  ==============  ======

Three things filled the lower band. The results of ``u_slice1`` ran west
along it to the take register, whose selection gates, take and packet
registers were spread from x 1,150 to 1,880 um across its centre, the state
writes ran along it from ``u_state_write`` at the west end to the
right-hand slices, and the AXI beats ran west along it to the bottom pins.
The upper band carried the results of ``u_slice3`` and the read bits that
cross between the bands round the east end of the ring. Over the ring
memories only 58 mm of wire ran horizontally, although Metal5 there was
three quarters free.

TopMetal1 has two tracks in each 7.2 um gcell. The core's TopMetal1 straps
at 22.8 um and the adjustment of 0.15 left about one, which was in use
over the ring (1.93 of 2 in spine 0), so hardly any wire crossed the ring
between the bands. The same shortage caused 139 of the 162 tracks of
overflow of release 1.0, in the left corridor below the spine.

2  Changes
==========

Each change below was made for a cause seen in the run before it. The
derivation of each stands beside its setting in the subsystem's layout
settings, and the regions are made by query in its floorplan script.

* The ring memories carry their own TopMetal1 straps at 91.2 um, and the
  core's straps stop at them, which took the crossings over the ring from
  122 to 202 (spine 1). TopMetal1 holds back no capacity, which took the
  left corridor's overflow from 139 tracks to 7 (spine 2).
* The take and packet registers, with the gates that select a slice's
  result and a beat, fill the corridor between the ring pairs (the plan's
  C4). At 200 um the corridor's mouths overflowed (spine 4), so it is
  400 um wide. It holds about 1,800 cells at 51% density, 1,501 of them
  held there by the region, the left-hand result port registers included.
* The state-write port registers stand beside the state pins of
  ``u_slice2``, so the shared bus runs east along the upper band, which
  has no result path or host wires (spine 5, 652 to 338 tracks).
* Where a slice's result pins lie beyond the ring's end (``u_slice1`` and
  ``u_slice3``), its result port registers stand at the ring's height
  beyond that end. Their results then run to the corridor over the ring on
  Metal5 and leave both bands (spine 8, 442 to 184 tracks). The port
  registers of ``u_slice0`` and ``u_slice2`` join the corridor.
* The AXI output register stands at the ring's height beside its west end,
  30 um clear of it. The beats run west over the ring and down the left
  corridor, and the lower band's fullest column fell from 102% to 93%
  (spine 12).
* The drop counters follow the register file that clears them. Held in the
  corridor, their clear path from ``u_registers`` fell to 0.055 ns of slack
  at global route (spine 17).
* The bands are 128 and 124 um. The band split of release 1.0 (190 and
  150 um) followed the state writes and result path in the lower band, and
  with these moved the two bands carry about the same.

The table below gives the horizontal wire in each part of the spine in
spine 0 and spine 22, in millimetres.

=====================  =======  ========
part                   spine 0  spine 22
=====================  =======  ========
lower band               1,089       638
ring, over and beside       58       556
upper band                 683       669
=====================  =======  ========

3  Runs
=======

The table below gives every run. Overflow is in tracks, in the spine and
elsewhere in the die. The cuts are the most guide wires across one cut of the lower
and upper band, and the fullest column is the router's figure. Slack is
that of the functional view at placement and at global route.

=========  ===================================  ======  ========  =====  =======  ========  ========  ========
run        change                               spine   overflow  other  worst    fullest   WNS ns    WNS ns
                                                um      spine            cuts     column %  placed    groute
=========  ===================================  ======  ========  =====  =======  ========  ========  ========
spine 0    release 1.0                          597.24  23        139    636/470  100/96    +0.278    +0.240
spine 1    ring's own TopMetal1 straps          597.24  25        141    622/452  100/94    +0.278    +0.184
spine 2    TopMetal1 adjustment 0               597.24  27        7      624/455  99/94     +0.278    +0.221
spine 3    bands 160 and 130 um                 548.10  639       22     580/447  107/101   +0.249    +0.311
spine 4    result collection in a 200 um        548.10  652       0      570/462  104/103   +0.252    +0.305
           corridor
spine 5    state port in the upper band         548.10  338       0      510/459  98/103    +0.272    +0.312
spine 6    corridor 260 um                      548.10  31        0      492/446  97/102    +0.241    +0.309
spine 7    bands 140 and 120 um                 517.86  441       1      468/438  101/106   +0.273    +0.314
spine 8    right-hand result ports at the       517.86  184       0      474/409  102/101   +0.231    +0.231
           ring's height
spine 9    selection gates in the corridor      517.86  99        0      467/394  101/99    +0.245    +0.274
spine 10   bands 150 and 120 um                 525.42  149       0      450/381  97/100    +0.259    +0.296
spine 11   corridor 320 um, bands 140 and 120   517.86  51        0      471/388  102/98    +0.212    +0.243
spine 12   AXI register beside the ring's end   517.86  38        2      407/409  93/101    +0.245    +0.234
spine 13   bands 132 and 128 um                 517.86  12        0      398/397  96/95     +0.290    +0.197
spine 14   bands 124 and 120 um                 498.96  10        0      403/382  98/98     +0.214    -0.070
spine 15   bands 116 and 112 um                 483.84  83        0      406/371  101/100   +0.206    +0.282
spine 16   AXI register 30 um off the ring      498.96  42        0      411/398  100/101   +0.319    +0.302
spine 17   left result ports in the corridor,   498.96  10        0      413/387  99/99     +0.293    +0.055
           corridor 400 um
spine 18   drop counters free                   498.96  6         0      369/369  94/96     +0.283    +0.177
spine 19   collection region 2 rows inside      498.96  8         0      368/376  94/98     +0.214    +0.227
           the corridor
spine 20   bands 132 and 128 um                 517.86  3         0      386/378  93/92     +0.273    +0.309
spine 21   spine 20 with TopMetal1              517.86  20        0      390/385  93/93     +0.273    +0.082
           adjustment 0.15
spine 22   bands 128 and 124 um                 510.30  0         0      366/372  94/95     +0.281    +0.309
=========  ===================================  ======  ========  =====  =======  ========  ========  ========

Runs next to each other differ by up to 30 tracks for a small change in
the floorplan, so a run counts only where the change is larger. Spine 14
missed setup at global route by 0.070 ns on one ``scan_mode`` path into the
reset of a spine register, and spine 16 did not repeat it. Spine 19 was
taken back. Spine 22 is left in the settings. Lines from the router's
report of spine 22::

    Metal2          261080         59736           22.88%             0 /  0 /  0
    Metal3          397294        110184           27.73%             0 /  0 /  0
    Metal4          312830         79778           25.50%             0 /  0 /  0
    Metal5          488027        152753           31.30%             0 /  0 /  0
    TopMetal1        46628         11057           23.71%             0 /  0 /  0

The lowest spine reached at global route is 498.96 um (spine 18), with 6
tracks of overflow at the corners of the corridor. At 483.84 um both bands
overflow (spine 15).

4  Detailed route of spine 22
=============================

Spine 22 was taken once through the clock tree and detailed route. The
table below sets it beside release 1.0 at the same stage, before the ECO
and shift-hold stages.

============================  ===========  ========
figure at the route stage     release 1.0  spine 22
============================  ===========  ========
router violations             0            0
antenna violations            0            0
setup WNS, functional (ns)    -0.094       +0.243
hold WNS, functional (ns)     +0.043       +0.050
setup WNS, scan pins free     -0.880       -0.627
cell area (um2)               359,084      365,014
============================  ===========  ========

The floorplan check passes every item on spine 22.

5  Candidates of the plan
=========================

C4 was already half in place. In release 1.0 the placer had put the result
collection at the spine's centre, not at its west end, and only about 70
wires ran west to the AXI pins. The 232 "path" wires that the area record
counts at x 1,614 um were the results of ``u_slice1`` after selection and
the wiring inside the spread collection. Held in the corridor, the
collection removes them from the lower band, and the AXI register beside
the ring's west end removes the beats.

C5 gained little for the ring's own bits. With TopMetal1 freed, 231 wires
cross over the ring against 1,080 round its ends and through the corridor,
and the read bits still fill 145 to 165 tracks of every band cut. The
crossing is limited to two TopMetal1 tracks in a gcell. The ring's larger
gain is Metal5 horizontally over the memories, which now carries the
right-hand slices' results and the AXI beats.

C6 does not fit the die. Four memories of 784.48 um with 4 um halos take
3,169.92 um of the 3,177.12 um core, so the bands could meet only over the
memories on TopMetal1 (at most 872 tracks over four memories) and in three
gaps of 8 um. Spine 22 crosses between the bands 1,311 times. The missing
crossings need about 150 um of further gaps at 3.5 tracks for each
micrometre, so the die would be about 3,330 um wide. The row saves
128.78 um of ring height, but the 556 mm of wire that now runs at the
ring's height returns to the bands, about 36 um more in each. The outline
would grow by about 0.44 mm2 across and shrink by about 0.19 mm2 up.

6  Spine 23 and sign-off
========================

The floorplan of spine 22 was reviewed (Design review record, section 5).
Holding the state-write port beside ``u_slice2`` had moved the capture of
``u_slice1``'s acknowledge 2.1 mm away, and sign-off's slack at that pin
fell from 2.72 to 0.55 ns, which only the flat port budget check would
show. The beat clock gate of the AXI registers had been pulled into the
corridor, 865 um from its registers. Spine 23 captures each slice's
acknowledge and reject beside its own state pins and holds the gate with
the AXI registers, and was built through the ECO and hold stages.

The table below gives spine 23 against release 1.0, from the sign-off run
(``--record``) and the own checks on the same build.

================================  ================  ================
figure                            top 31 (1.0)      spine 23
================================  ================  ================
outline                           9.586 mm2         9.297 mm2
sign-off                          PASS              PASS, 30 passed
setup, sign-off (ns)              +0.102            +0.082
hold, sign-off (ns)               +0.038            +0.044
flat setup / hold, worst (ns)     +0.102 / +0.038   +0.089 / +0.044
insertion, slow (ns)              3.605             4.099
skew over the slices, slow (ns)   0.656             0.683
skew over the slices, fast (ns)   0.321             0.310
IR sum                            0.161%            0.210%
power (mW)                        202.11            201.4
top cell area (um2)               360,946           372,505
================================  ================  ================

``u_slice1``'s ``st_ack`` now leaves at 0.654 ns late against its budget
of 2.58 ns, and every port of every instance is inside its budget. The
skew over the four slices is 17 ps inside its limit of 0.7 ns at slow. The
strict antenna deck found no marker on either level's GDS. The
sign-off run ended::

    SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The hand-off of spine 23 fails its model check: the subsystem's Liberty
reads the setup of 10 inputs up to 19.9 ps looser than flat timing, against
the 10 ps tolerance set on release 1.0's layout, all of them ``fe_data`` or
``scan_in`` pins::

    FAIL arcs/slow: fe_data[12] setup against fe_clk is 26.4108 ns on the model and 26.3910 ns flat (+0.0198)
    FAIL arcs/slow: scan_in[1] setup against clk is 7.2371 ns on the model and 7.2175 ns flat (+0.0197)

``make handoff`` therefore stopped before the manifest, and ``handoff-faults``
could not run without it. The hand-off timing from a copy met sign-off's
slack within 1 ps. The gap lay in the flat side of the check, which ran in
the layout tool's timer. That timer put 0.0969 ns on the wire from
``fe_data[12]`` to its first buffer, driven by a slew alone, where OpenSTA
and the model (written by the layout tool) put 0.0770 ns. With both sides
timed in OpenSTA, the timer of the hand-off timing check, the arcs agree
within 7.2 ps at slow and 3.1 ps at fast, and ``make handoff`` and both
hand-off fault targets pass on spine 23. The slow-reference fault case no
longer moved the worst hold slack of ``func`` at fast on spine 23, so the
hand-off timing check now also compares the worst slack of each path group
with sign-off's path report, and catches it there (``fe_clk`` hold,
6.05 ps apart). The area record was not
written again for spine 23, and the typical corner was not compared.

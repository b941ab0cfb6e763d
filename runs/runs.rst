Runs
====

Each row below is a run of the layout flow at full size. Up to run U and
top 9, times are at the slow corner with ideal clocks, and hold and router
DRC were not run. The basin rows and top 1 give slack with placement
parasitics, and the later rows give it at the stage reached, global route
with the router's parasitics. From run V on, the clocks are propagated,
setup is at the slow corner and hold the worse of the slow and the fast
corner, with placement parasitics at the tree and extracted wires once the
slice is routed. The subsystem follows the same rules from top 10 on, and
its overflow is that of the placed database's global route. Area is the
standard-cell area after scan and repair at that stage.

========  ==========  =========  ========  ========  ======  ========  ====  ============
Record    Level       Stage      WNS ns    TNS ns    Hold    Overflow  DRC   Area um2
========  ==========  =========  ========  ========  ======  ========  ====  ============
basin A   corr_slice  groute     +0.305    0.000     --      20,860    --    852,516
basin H   corr_slice  groute     -0.146    -0.168    --      3,717     --    844,494
top 1     corr_top    place      +0.018    0.000     --      --        --    293,036
chan I    corr_slice  groute     -2.450    -74.040   --      2,237     --    860,287
chan J    corr_slice  groute     -2.242    -53.862   --      1,571     --    859,004
chan K    corr_slice  groute     -1.984    -17.391   --      640       --    859,665
chan L    corr_slice  groute     -0.621    -1.766    --      5,161     --    863,687
chan M    corr_slice  groute     -0.645    -2.041    --      4,993     --    863,687
chan N    corr_slice  groute     -1.984    -17.391   --      640       --    859,665
chan O    corr_slice  groute     failed    --        --      --        --    --
chan P    corr_slice  groute     -2.691    -104.605  --      792       --    866,068
chan Q    corr_slice  groute     -1.278    -2.466    --      139       --    865,708
chan R    corr_slice  groute     -0.498    -1.436    --      130       --    865,226
chan S    corr_slice  groute     -0.581    -1.228    --      155       --    865,679
chan U    corr_slice  groute     -0.037    -0.037    --      31        --    869,364
top 2     corr_top    groute     -0.819    -17.856   --      48,925    --    284,768
top 3     corr_top    groute     -2.231    -324.198  --      654,967   --    725,430
top 4     corr_top    groute     -0.766    -8.438    --      47,265    --    286,058
top 5     corr_top    groute     -1.822    -8.811    --      23,610    --    --
top 6     corr_top    groute     -0.324    -1.154    --      4,279     --    284,600
top 7     corr_top    groute     +0.331    0.000     --      1,206     --    283,700
top 8     corr_top    groute     +0.140    0.000     --      872       --    283,182
top 9     corr_top    groute     +0.324    0.000     --      17        --    282,569
tree V    corr_slice  cts        -0.255    -1.365    +0.101  --        --    923,116
tree W    corr_slice  cts        -2.170    -2.881    +0.100  --        --    920,804
tree X    corr_slice  route      failed    --        --      14,242    --    --
tree Y    corr_slice  route      failed    --        --      7,858     --    --
route Z   corr_slice  route      -1.154    -4.566    -0.067  2,999     0     906,808
route AA  corr_slice  final      -0.213    -0.395    +0.050  2,205     0     913,461
eco AB    corr_slice  eco        -0.775    -4.446    +0.100  --        0     921,198
eco AC    corr_slice  eco        -0.413    -3.702    +0.051  --        0     914,543
route AD  corr_slice  final      +0.138    0.000     +0.061  784       0     908,795
route AE  corr_slice  final      -0.309    -1.956    +0.078  1,426     0     907,474
ports AF  corr_slice  final      -0.503    -25.570   -0.071  898       0     917,620
top 10    corr_top    final      -0.323    -1.340    +0.064  18        0     304,364
top 11    corr_top    final      +0.025    0.000     +0.056  4         0     302,511
top 12    corr_top    final      +0.181    0.000     +0.082  13        0     310,132
top 13    corr_top    eco        +0.253    0.000     +0.085  13        0     309,687
top 14    corr_top    eco        +0.204    0.000     +0.057  13        0     310,491
top 15    corr_top    eco        +0.204    0.000     +0.057  13        0     311,877
top 19    corr_top    eco        +0.428    0.000     +0.060  --        0     318,830
eco AG    corr_slice  eco        +0.062    0.000     +0.057  --        0     909,156
top 20    corr_top    eco        +0.056    0.000     +0.062  --        0     321,911
top 21    corr_top    hold       +0.105    0.000     +0.043  --        0     320,410
eco AH    corr_slice  eco        +0.016    0.000     +0.025  --        0     913,532
top 22    corr_top    hold       +0.002    0.000     +0.038  --        0     319,873
top 23    corr_top    hold       +0.114    0.000     +0.028  --        0     318,190
top 24    corr_top    hold       +0.087    0.000     +0.028  --        0     318,195
eco AI    corr_slice  eco        -0.055    -0.1      +0.067  --        0     925,560
eco AJ    corr_slice  eco        -0.039    --        +0.067  --        --    925,560
eco AK    corr_slice  eco        -0.217    --        +0.064  --        --    950,615
eco AL    corr_slice  eco        +0.016    0.000     +0.009  --        0     913,619
eco AM    corr_slice  eco        +0.016    0.000     +0.016  --        0     913,667
top 25    corr_top    hold       +0.076    0.000     +0.008  --        0     318,768
eco AN    corr_slice  eco        -0.057    -0.102    +0.067  --        0     925,758
eco AO    corr_slice  eco        -0.327    -1.687    -0.041  --        0     926,188
eco AP    corr_slice  eco        -0.001    -0.001    +0.067  --        0     930,802
eco AQ    corr_slice  eco        +0.016    0.000     +0.052  --        0     913,681
top 26    corr_top    hold       -0.000    0.000     +0.026  --        0     362,484
top 27    corr_top    hold       -0.000    0.000     +0.021  --        0     367,269
top 28    corr_top    hold       -0.000    0.000     +0.020  --        0     367,274
top 30    corr_top    hold       -0.000    0.000     +0.034  --        0     360,946
top 31    corr_top    hold       +0.087    0.000     +0.033  --        0     360,946
spine 22  corr_top    hold       +0.089    0.000     +0.048  --        0     366,766
spine 23  corr_top    hold       +0.038    0.000     +0.024  --        0     372,505
eco AR    corr_slice  eco        -0.000    0.000     +0.054  --        0     851,160
top 32    corr_top    hold       +0.040    0.000     +0.039  --        0     365,246
eco AS    corr_slice  eco        -0.000    0.000     +0.029  --        0     788,304
top 33    corr_top    hold       +0.098    0.000     +0.046  --        0     365,505
eco AT    corr_slice  eco        -0.000    0.000     +0.044  --        0     802,311
top 34    corr_top    hold       +0.080    0.000     +0.047  --        0     390,649
pre AU    corr_slice  eco        -0.006    -0.013    +0.050  --        0     801,065
eco AU    corr_slice  eco        -0.000    0.000     +0.050  --        0     802,275
top 35    corr_top    hold       -0.000    0.000     +0.036  --        0     393,919
top 36    corr_top    hold       -0.000    0.000     +0.036  --        0     395,213
========  ==========  =========  ========  ========  ======  ========  ====  ============

The basin rows are described in the record "Slice placement and the memory
basin". Top 1 was placed with four instances of the placed slice from its
abstract and slow timing view, and was not routed.

The chan rows are described in the record "Slice memory channels and the
slice outline", top 2 to top 4 in the record "Subsystem global route" and
top 5 to top 9 in the record "Subsystem spine floorplan". The rows from
tree V on are described in the record "Slice clock tree, route and final
database", and top 10 to top 15 in the record "Subsystem clock tree,
route and final database". Runs X and Y stopped at global route with the overflow given,
and run AE was undone. Run AF is described in the record "Slice port
buffers and wire capacitance by corner". It times the slow corner with the
wire capacitance of sign-off's extraction, so its slack reads lower than
that of the earlier rows for the same layout. It was built apart from the
slice's state. From runs AG and top 20 on, every ECO and hold row is timed at sign-off's
capacitance scale. Run AG is described in the record "Slice ECO on
sign-off's extraction, run AG", run AH in the record "Slice port budgets",
and top 16 to top 23 in the record "Subsystem scan order, antennas, clock
slew and shift hold". Runs top 16 to top 18 were steps towards top 19 and
are described there without a row. A hold row gives setup at the ECO stage
and hold as the worse of the functional hold at the ECO stage and the shift
hold after the hold stage.
Runs AI to AM are described in the record "Slice ECO on sign-off's
extraction, run AG", section 4. Runs AJ and AK were stopped after their
ECO stage. Runs AN to AQ and top 26 to top 31 are described in the record
"Skew across the slices and the top's clock relation". Runs AN to AP were
undone, and top 29 equals top 28. In top 26 to top 30 the subsystem's setup
figure is 0, because the lockup latches after the slices' scan outputs
borrowed time. The slice's timing views of run AQ are written as the record
"Test pins in the slice's timing views" describes. Run AQ is the slice's
state and top 31 the subsystem's. Both were built again from a clean
checkout for release 1.0 (record "Sign-off and hand-off of release 1.0"),
with the same final DEFs. Runs spine 0 to spine 23 are described in the record
"Subsystem spine height study", and only spine 22 and spine 23 were built
to the hold stage. From spine 23 on, run AQ is the slice's state and spine
23 the subsystem's, in the outline of the area derivative. Run AR, the slice
with latch rows, and top 32 are described in the record "Slice storage in
latch rows". Run AS, the slice with latch rows and retimed lanes, and
top 33 are described in the record "Lane pipeline at its narrow points",
and from them on they were the slice's and the subsystem's state. The area
of AS and top 33 is that of the ECO stage. Run AT and top 34 rebuild them
with clock trees of buf_8 and buf_16 alone and the block clock pins trimmed
to the nearest size (record "Clock trees of strong buffers"); they are the
slice's and the subsystem's state from then on, and their area is that of
the ECO stage too.

Runs pre AU, AU, top 35 and top 36 lay out release 1.2, the repaired
GLONASS code step and APB bridge (record "Release 1.2: code step and APB
bridge"). Pre AU is the slice's first ECO stage on that RTL, which missed an
output budget, and AU adds the ECO's trim of delay cells on output paths.
Top 35 failed the hand-off model check on one arc, and top 36 adds strong
buffers before the output ports. AU and top 36 are the slice's and the
subsystem's state from then on. From top 35 on, a hold row's setup and
functional hold are timed on the hold stage's own database, and the
subsystem's setup figure is 0 because the lockup latch after
``u_slice1``'s ``scan_out[1]`` borrows time at slow.

Runs
====

Each row below is a run of the layout flow at full size. Times are at the
slow corner with ideal clocks, and hold and router DRC were not run. The
basin rows and top 1 give slack with placement parasitics, and the later rows
give it at the stage reached, global route with the router's parasitics.
Area is the standard-cell area after scan and repair at that stage.

========  ==========  =========  ========  ========  ====  ========  ====  ============
Record    Level       Stage      WNS ns    TNS ns    Hold  Overflow  DRC   Area um2
========  ==========  =========  ========  ========  ====  ========  ====  ============
basin A   corr_slice  groute     +0.305    0.000     --    20,860    --    852,516
basin H   corr_slice  groute     -0.146    -0.168    --    3,717     --    844,494
top 1     corr_top    place      +0.018    0.000     --    --        --    293,036
chan I    corr_slice  groute     -2.450    -74.040   --    2,237     --    860,287
chan J    corr_slice  groute     -2.242    -53.862   --    1,571     --    859,004
chan K    corr_slice  groute     -1.984    -17.391   --    640       --    859,665
chan L    corr_slice  groute     -0.621    -1.766    --    5,161     --    863,687
chan M    corr_slice  groute     -0.645    -2.041    --    4,993     --    863,687
chan N    corr_slice  groute     -1.984    -17.391   --    640       --    859,665
chan O    corr_slice  groute     failed    --        --    --        --    --
chan P    corr_slice  groute     -2.691    -104.605  --    792       --    866,068
chan Q    corr_slice  groute     -1.278    -2.466    --    139       --    865,708
chan R    corr_slice  groute     -0.498    -1.436    --    130       --    865,226
chan S    corr_slice  groute     -0.581    -1.228    --    155       --    865,679
chan U    corr_slice  groute     -0.037    -0.037    --    31        --    869,364
top 2     corr_top    groute     -0.819    -17.856   --    48,925    --    284,768
top 3     corr_top    groute     -2.231    -324.198  --    654,967   --    725,430
top 4     corr_top    groute     -0.766    -8.438    --    47,265    --    286,058
========  ==========  =========  ========  ========  ====  ========  ====  ============

The basin rows are described in the record "Slice placement and the memory
basin". Top 1 was placed with four instances of the placed slice from its
abstract and slow timing view, and was not routed.

The chan rows are described in the record "Slice memory channels and the
slice outline", and the top rows from 2 on in the record "Subsystem global
route". Run U is the slice's state and top 4 the subsystem's.

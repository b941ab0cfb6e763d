Runs
====

Each row below is a run of the layout flow at full size. Times are at the
slow corner with ideal clocks and placement parasitics, and hold and router
DRC were not run. Area is the standard-cell area after scan and repair.

========  ==========  =========  ========  ========  ====  ========  ====  ============
Record    Level       Stage      WNS ns    TNS ns    Hold  Overflow  DRC   Area um2
========  ==========  =========  ========  ========  ====  ========  ====  ============
basin A   corr_slice  groute     +0.305    0.000     --    20,860    --    852,516
basin H   corr_slice  groute     -0.146    -0.168    --    3,717     --    844,494
top 1     corr_top    place      +0.018    0.000     --    --        --    293,036
========  ==========  =========  ========  ========  ====  ========  ====  ============

The slice rows are described in the record "Slice placement and the memory
basin". The top was
placed with four instances of the placed slice from its abstract and slow
timing view, and was not routed.

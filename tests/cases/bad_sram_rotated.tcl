# ----------------------------------------------------------------------------
# bad_sram_rotated.tcl  Memory acc_p turned to face south
# ----------------------------------------------------------------------------

set memory [lindex [find_memory [lindex [dict get $memories acc_p] 0]] 0]
set corner [$memory getBBox]
set corner [list [$corner xMin] [$corner yMin]]
$memory setPlacementStatus PLACED
$memory setOrient R0
$memory setLocation {*}$corner
$memory setPlacementStatus FIRM

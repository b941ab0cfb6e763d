# ----------------------------------------------------------------------------
# bad_cell_in_halo.tcl  One cell moved into the halo of nco
# ----------------------------------------------------------------------------

set memory [lindex [find_memory [lindex [dict get $memories nco] 0]] 0]
set edge [$memory getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} break
}
$inst setLocation [expr {[$edge xMin] + 20000}] [expr {[$edge yMax] + 1000}]

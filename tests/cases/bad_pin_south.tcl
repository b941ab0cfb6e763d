# ----------------------------------------------------------------------------
# bad_pin_south.tcl  Pin st_req moved to the south edge
# ----------------------------------------------------------------------------

set pin [lindex [[$block findBTerm st_req] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set half_width [expr {([$shape xMax] - [$shape xMin]) / 2}]
set height [expr {[$shape yMax] - [$shape yMin]}]
set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm st_req]]
odb::dbBox_create $pin $layer [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $height
$pin setPlacementStatus PLACED

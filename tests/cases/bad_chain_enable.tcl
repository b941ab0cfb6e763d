# ----------------------------------------------------------------------------
# bad_chain_enable.tcl  One flop of chain 2 off the scan enable
# ----------------------------------------------------------------------------

set flop [$block findInst [lindex [dict get [trace_chain 2] elements] 500 1]]
set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] bad_chain_enable_tie]
set net [odb::dbNet_create $block bad_chain_enable_tie]
[$tie findITerm [lindex $tie_low 1]] connect $net
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $net

# ----------------------------------------------------------------------------
# bad_chain_cut.tcl  Chain 1 cut before its hundredth flop
# ----------------------------------------------------------------------------

set flop [$block findInst [lindex [dict get [trace_chain 1] elements] 99 1]]
set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] bad_chain_cut_tie]
set net [odb::dbNet_create $block bad_chain_cut_tie]
[$tie findITerm [lindex $tie_low 1]] connect $net
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $net

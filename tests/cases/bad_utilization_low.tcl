# ----------------------------------------------------------------------------
# bad_utilization_low.tcl  Every xnor2 cell removed from the slice
# ----------------------------------------------------------------------------

set removed [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_xnor2_1" ? $inst : [continue]}
}]
foreach inst $removed {
    odb::dbInst_destroy $inst
}
puts "removed [llength $removed] sg13g2_xnor2_1 cells"

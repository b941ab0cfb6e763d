# ----------------------------------------------------------------------------
# flow_unplaced_macro.tcl  Slice database with memory acc_l unplaced
# ----------------------------------------------------------------------------

# Breaks flow_slice_macros: the copy holds memory acc_l without a place.
source flow/settings/kit.tcl
source flow/settings/$::env(DESIGN).tcl
read_db $::env(GATE_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match [lindex [dict get $memories acc_l] 0] [$inst getName]]} {
        $inst setPlacementStatus NONE
    }
}
write_db $::env(GATE_DB)

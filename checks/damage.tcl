# ----------------------------------------------------------------------------
# damage.tcl  Damaged copy of a placed level for fault cases
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
source flow/settings/kit.tcl
source flow/settings/$design.tcl
source checks/scan_trace.tcl

foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

proc find_memory {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(FAULT_CASE)

file mkdir [file dirname $::env(DAMAGED_DEF)]
write_def $::env(DAMAGED_DEF)

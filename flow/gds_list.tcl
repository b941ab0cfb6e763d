# ----------------------------------------------------------------------------
# gds_list.tcl  GDS files and layer table of a level, for the merge
# ----------------------------------------------------------------------------

source flow/settings/kit.tcl
source flow/settings/$::env(DESIGN).tcl
if {![info exists block_gds]} {
    set block_gds {}
}
puts [join [concat [list $layer_tech $cell_gds] $sram_gds $block_gds] " "]

# ----------------------------------------------------------------------------
# handoff_liberty.tcl  Liberty view of the subsystem at one corner
# ----------------------------------------------------------------------------

# As for the slice's views, each corner is written in a session of its own
# with that corner alone loaded, from constraints without port drivers.
set ::port_drivers 0
source flow/load.tcl
set corner $::env(VIEW_CORNER)
set stage  $::env(FINAL_STAGE)
set out    $::env(HANDOFF)/$design
set work   $::env(HANDOFF_WORK)
set ::clock_tree_built 1

# The blocks are timed by the corner's own hand-off view.
set block_libs [lmap lef $block_lefs {
    set block [file rootname [file tail $lef]]
    string cat $::env(HANDOFF)/$block/${block}_$corner.lib
}]
open_stage $results/$stage.odb

extract_corners $work/${design}_liberty_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

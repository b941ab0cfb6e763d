# ----------------------------------------------------------------------------
# timing_view.tcl  Liberty view of a block at one corner
# ----------------------------------------------------------------------------

# Each view is written in a session of its own with its corner alone loaded,
# and from constraints without port drivers, which the model would count
# into every arc.
set ::port_drivers 0
source flow/load.tcl
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set ::clock_tree_built [expr {$stage ni {4_place 5_groute}}]
open_stage $results/$stage.odb

# One view serves both modes, so scan_en and scan_mode are left free and
# every arc is taken over both modes. Their own checks are cut, because
# both pins are constant in each mode and no mode times them. The timer at
# the subsystem cannot carry a held pin into the model, and warns while such
# checks remain.
set_false_path -from [get_ports {scan_en scan_mode}]

file mkdir $results/views
if {$stage in {7_route 8_final 9_eco}} {
    extract_corners $results/views/$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib

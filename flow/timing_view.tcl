# ----------------------------------------------------------------------------
# timing_view.tcl  Liberty view of the placed block, slow corner
# ----------------------------------------------------------------------------

# Each view is written in a session of its own with its corner alone loaded,
# and from constraints without port drivers, which the model would count
# into every arc.
set ::port_drivers 0
source flow/load.tcl
set corner $::env(VIEW_CORNER)
open_stage $results/$::env(VIEW_STAGE).odb

estimate_parasitics -placement
file mkdir $results/views
write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# 2_floorplan.tcl  Outline, tracks, macros, pins and rows
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage $results/1_synth.v

# ----------------------------------------------------------------------------
# Outline, macros and pin regions of the level
# ----------------------------------------------------------------------------
# The level's own script makes the rows and tracks, places its macros and
# constrains its pins.
source flow/floorplan/$design.tcl

# ----------------------------------------------------------------------------
# Rows around macros
# ----------------------------------------------------------------------------
# The kit has no tap or end cap cells, so the rows are only cut around
# the macros and their halos.
foreach inst [find_macros *] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_upright \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set die  [[block] getDieArea]
set core [[block] getCoreArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cell area %.0f um2" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] \
    [standard_cell_area]]
save_stage 2_floorplan

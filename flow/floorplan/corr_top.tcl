# ----------------------------------------------------------------------------
# corr_top.tcl  Subsystem outline, slices, ring memories and pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
set slice_insts {}
dict for {name place} $slice_places {
    set found [find_macros $name]
    if {[llength $found] != 1} {
        error "slice $name: [llength $found] instances"
    }
    dict set slice_insts $name [lindex $found 0]
}
set slice_master [[lindex [dict values $slice_insts] 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Across: left corridor, two slices, the channel and a margin. Up: two
# slices, the spine and a margin at either edge.
set die_width  [expr {$left_corridor + 2 * $slice_width + $slice_channel + $right_margin}]
set die_height [expr {2 * $slice_height + $spine_height + 2 * $edge_margin}]
set die_width  [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_kit_tracks
puts [format "outline: slice %.2f x %.2f um, die %.2f x %.2f um" $slice_width $slice_height $die_width $die_height]

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------
# Places are kept on the sites and rows, so that the slices' pins fall on
# the level's tracks.
dict for {name place} $slice_places {
    lassign $place column row orientation
    set x [expr {$left_corridor + $column * ($slice_width + $slice_channel)}]
    set y [expr {$edge_margin + $row * ($slice_height + $spine_height)}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_macro -macro_name [[dict get $slice_insts $name] getName] -location [list $x $y] \
        -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Ring memories
# ----------------------------------------------------------------------------
set ring [find_macros $ring_pattern]
if {[llength $ring] != 4} {
    error "ring: [llength $ring] memories match $ring_pattern"
}
lassign $ring_gap gap_x gap_y
set ram_width  [microns [[[lindex $ring 0] getMaster] getWidth]]
set ram_height [microns [[[lindex $ring 0] getMaster] getHeight]]
set spine_y0   [expr {$edge_margin + $slice_height}]
set centre_x   [expr {$left_corridor + $slice_width + $slice_channel / 2}]
set centre_y   [expr {$spine_y0 + $spine_height / 2}]

# The first two parts of the word form the lower pair.
foreach inst $ring part {0 1 2 3} {
    set x [expr {$part % 2 ? $centre_x + $gap_x / 2 : $centre_x - $gap_x / 2 - $ram_width}]
    set y [expr {$part < 2 ? $centre_y - $gap_y / 2 - $ram_height : $centre_y + $gap_y / 2}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [expr {$part < 2 ? "R0" : "MX"}] -exact
}

# ----------------------------------------------------------------------------
# Pin regions
# ----------------------------------------------------------------------------
set ports [lmap bterm [[block] getBTerms] { $bterm getName }]
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $::ports $pattern]]
    }
    return $names
}

set_io_pin_constraint -pin_names [ports_matching $sample_pins] \
    -region [format "left:%.2f-%.2f" $spine_y0 [expr {$spine_y0 + $spine_height}]]
foreach {group span patterns} $bottom_pins {
    lassign $span start end
    set_io_pin_constraint -pin_names [ports_matching $patterns] -region [format "bottom:%.2f-%.2f" $start $end]
}
place_pin -pin_name $clock_pin -layer $clock_pin_layer -force_to_die_boundary \
    -location [list 0 $clock_pin_height]

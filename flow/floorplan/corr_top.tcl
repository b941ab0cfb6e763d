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
set ram_master  [[lindex [find_macros $ring_pattern] 0] getMaster]
set ram_width   [microns [$ram_master getWidth]]
set ram_height  [microns [$ram_master getHeight]]
lassign $band_heights lower_band upper_band
set spine_height [expr {$lower_band + $upper_band + 2 * ($macro_halo + $ram_height) + $ring_gap_y}]

set die_width  [expr {$left_corridor + 2 * $slice_width + $slice_channel + $right_margin}]
set die_height [expr {2 * $slice_height + $spine_height + 2 * $edge_margin}]
set die_width  [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_kit_tracks
puts [format "outline: slice %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um" \
    $slice_width $slice_height $spine_height $die_width $die_height]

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

# Block-bus pins of a placed slice, as {x0 x1 y} of its pin edge
proc bus_span {inst {pattern blk_*}} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -real $xs]
    return [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0]]
}

# Cells whose names match one of the patterns and none of the exceptions
# join the group. Returns how many joined.
proc group_cells {group patterns {exceptions {}}} {
    set count 0
    foreach cell [[block] getInsts] {
        set name [string map {\\ {}} [$cell getName]]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        foreach pattern $exceptions {
            if {[string match $pattern $name]} {
                set wanted 0
            }
        }
        if {$wanted} {
            $group addInst $cell
            incr count
        }
    }
    return $count
}

# A new inclusive region of one box, and its group
proc region_group {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    return [odb::dbGroup_create $region $name]
}

# ----------------------------------------------------------------------------
# Ring memories
# ----------------------------------------------------------------------------
# The pairs are centred between the two columns' block-bus pins, so that
# each column has the same share of its pins under a memory.
set ring [find_macros $ring_pattern]
if {[llength $ring] != 4} {
    error "ring: [llength $ring] memories match $ring_pattern"
}
set spine_y0 [expr {[microns [[[dict get $slice_insts u_slice0] getBBox] yMax]]}]
set spine_y1 [expr {[microns [[[dict get $slice_insts u_slice2] getBBox] yMin]]}]
set left_bus  [bus_span [dict get $slice_insts u_slice0]]
set right_bus [bus_span [dict get $slice_insts u_slice1]]
set centre_x  [expr {([lindex $left_bus 1] + [lindex $right_bus 0]) / 2}]
set centre_y  [expr {$spine_y0 + $lower_band + $macro_halo + $ram_height + $ring_gap_y / 2}]

# The first two parts of the word form the lower row.
set ring_boxes {}
foreach inst $ring part {0 1 2 3} {
    set x [expr {$part % 2 ? $centre_x + $ring_corridor / 2 : $centre_x - $ring_corridor / 2 - $ram_width}]
    set y [expr {$part < 2 ? $centre_y - $ring_gap_y / 2 - $ram_height : $centre_y + $ring_gap_y / 2}]
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [expr {$part < 2 ? "R0" : "MX"}] -exact
    lappend ring_boxes [$inst getBBox]
}
puts [format "ring: pairs centred at %.2f um, corridor %.2f um" $centre_x $ring_corridor]

# Corridor between the pairs
set corridor_x0 [expr {[microns [[lindex $ring_boxes 0] xMax]] + $macro_halo}]
set corridor_x1 [expr {[microns [[lindex $ring_boxes 1] xMin]] - $macro_halo}]
set corridor_y0 [expr {[microns [[lindex $ring_boxes 0] yMin]] - $macro_halo}]
set corridor_y1 [expr {[microns [[lindex $ring_boxes 2] yMax]] + $macro_halo}]
set ring_x0     [expr {[microns [[lindex $ring_boxes 0] xMin]] - $macro_halo}]
set ring_x1     [expr {[microns [[lindex $ring_boxes 1] xMax]] + $macro_halo}]

# Read registers in a strip along each memory's pin edge. The read access
# leaves about 0.3 ns for the wire into the register, so every cell that a
# data output drives is held within a few rows of the pins.
foreach inst $ring box $ring_boxes part {0 1 2 3} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend registers [$other getInst]
            }
        }
    }
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[microns [$box yMin]] - $macro_halo}]
        set y0 [expr {$y1 - $read_strip_depth}]
    } else {
        set y0 [expr {[microns [$box yMax]] + $macro_halo}]
        set y1 [expr {$y0 + $read_strip_depth}]
    }
    set name "read_$part"
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst $register
    }
    puts [format "ring: %d read registers of %s held in %.1f-%.1f x %.1f-%.1f um" \
        [llength $registers] [$inst getName] $x0 $x1 $y0 $y1]
}

# ----------------------------------------------------------------------------
# Spine registers
# ----------------------------------------------------------------------------
# Each slice's copy of the block bus is held in a region along its pin edge,
# as wide as its block-bus pins and spine_depth into the spine. The scan
# lockup latches into a slice join its region, which also holds the slice's
# scan inputs.
set slice_index 0
foreach name [lsort [dict keys $slice_insts]] {
    set inst [dict get $slice_insts $name]
    lassign [bus_span $inst] x0 x1 edge_y
    if {$edge_y < $centre_y} {
        set y0 [expr {$edge_y + 2 * $row_height}]
        set y1 [expr {$y0 + $spine_depth}]
    } else {
        set y1 [expr {$edge_y - 2 * $row_height}]
        set y0 [expr {$y1 - $spine_depth}]
    }
    set region [odb::dbRegion_create [block] "spine_$slice_index"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region "spine_$slice_index"]

    set pattern [format $spine_pattern $slice_index]
    set latches [format $lockup_pattern $slice_index]
    set members 0
    set lockups 0
    foreach cell [[block] getInsts] {
        set cell_name [string map {\\ {}} [$cell getName]]
        if {[string match $pattern $cell_name]} {
            $group addInst $cell
            incr members
        } elseif {[string match $latches $cell_name]} {
            $group addInst $cell
            incr lockups
        }
    }
    puts [format "spine: %d registers and %d lockup latches of %s held in %.1f-%.1f x %.1f-%.1f um" \
        $members $lockups $name $x0 $x1 $y0 $y1]
    incr slice_index
}

# ----------------------------------------------------------------------------
# Result collection
# ----------------------------------------------------------------------------
# The take and packet registers fill the corridor, where the four slices'
# results meet between the bands.
set collect [region_group collect $corridor_x0 $corridor_y0 $corridor_x1 $corridor_y1]
set members [group_cells $collect [list $collect_pattern] $collect_skip]

# The gates in front of the take register, which select a slice's result,
# and those in front of the AXI output register, which select a beat, join
# them, so that the results meet there and not in a band.
set cone {}
foreach cell [[block] getInsts] {
    foreach pattern $collect_cone_patterns {
        if {[string match $pattern [string map {\\ {}} [$cell getName]]]} {
            lappend cone $cell
        }
    }
}
while {[llength $cone]} {
    set cell [lindex $cone end]
    set cone [lrange $cone 0 end-1]
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach source [$net getITerms] {
            set gate [$source getInst]
            if {![$source isOutputSignal] || [$gate getGroup] ne "NULL"} continue
            if {[[$gate getMaster] isBlock] || [regexp $register_cells [[$gate getMaster] getName]]} continue
            $collect addInst $gate
            lappend cone $gate
            incr members
        }
    }
}
puts [format "collect: %d cells held in %.1f-%.1f x %.1f-%.1f um" \
    $members $corridor_x0 $corridor_x1 $corridor_y0 $corridor_y1]

# The AXI output register stands at the ring's height beside its west end,
# so that the beats run west over the memories and down the left corridor,
# clear of the lower band.
set x1 [expr {$ring_x0 - $axis_offset}]
set x0 [expr {$x1 - $axis_width}]
set y1 [expr {$corridor_y0 + $result_depth}]
set members [group_cells [region_group axis $x0 $corridor_y0 $x1 $y1] [list $axis_pattern $axis_gate_pattern]]
puts [format "axis: %d registers held in %.1f-%.1f x %.1f-%.1f um" $members $x0 $x1 $corridor_y0 $y1]

# ----------------------------------------------------------------------------
# Result port registers
# ----------------------------------------------------------------------------
# A slice whose result pins face the ring has its port registers in the
# corridor, beside the take register. Where the pins lie beyond the ring's
# end, the registers stand in a region as wide as the pins at the ring's
# height, in the half nearer the slice, so that the results run to the
# corridor over the memories on Metal5 and leave both bands.
set slice_index 0
foreach name [lsort [dict keys $slice_insts]] {
    set inst [dict get $slice_insts $name]
    lassign [bus_span $inst res_*] x0 x1 edge_y
    if {$x1 > $ring_x0 && $x0 < $ring_x1} {
        set group $collect
        lassign [list $corridor_x0 $corridor_x1 $corridor_y0 $corridor_y1] x0 x1 y0 y1
    } else {
        if {$edge_y < $centre_y} {
            set y0 $corridor_y0
            set y1 [expr {$y0 + $result_depth}]
        } else {
            set y1 $corridor_y1
            set y0 [expr {$y1 - $result_depth}]
        }
        set group [region_group "result_$slice_index" $x0 $y0 $x1 $y1]
    }
    set members [group_cells $group [list [format $result_pattern $slice_index]]]
    if {!$members} {
        error "result: no register of $name matches $result_pattern"
    }
    puts [format "result: %d registers of %s held in %.1f-%.1f x %.1f-%.1f um" \
        $members $name $x0 $x1 $y0 $y1]
    incr slice_index
}

# ----------------------------------------------------------------------------
# State-write port
# ----------------------------------------------------------------------------
# The port registers are held beside the state pins of one slice, whose band
# then carries the shared bus towards the other column. The acknowledge and
# reject of every other slice are captured beside that slice's own pins.
proc state_box {inst} {
    global centre_y row_height state_depth
    lassign [bus_span $inst st_*] x0 x1 edge_y
    if {$edge_y < $centre_y} {
        set y0 [expr {$edge_y + 2 * $row_height}]
        set y1 [expr {$y0 + $state_depth}]
    } else {
        set y1 [expr {$edge_y - 2 * $row_height}]
        set y0 [expr {$y1 - $state_depth}]
    }
    return [list $x0 $y0 $x1 $y1]
}

set return_patterns {}
set slice_index 0
foreach name [lsort [dict keys $slice_insts]] {
    set patterns [list [format $state_ack_pattern $slice_index] [format $state_rej_pattern $slice_index]]
    lappend return_patterns {*}$patterns
    if {$name ne $state_slice} {
        lassign [state_box [dict get $slice_insts $name]] x0 y0 x1 y1
        set members [group_cells [region_group "state_$slice_index" $x0 $y0 $x1 $y1] $patterns]
        if {!$members} {
            error "state: no acknowledge register of $name matches $patterns"
        }
        puts [format "state: %d acknowledge registers of %s held in %.1f-%.1f x %.1f-%.1f um" \
            $members $name $x0 $x1 $y0 $y1]
    }
    incr slice_index
}

set own_index [lsearch [lsort [dict keys $slice_insts]] $state_slice]
set own_returns [list [format $state_ack_pattern $own_index] [format $state_rej_pattern $own_index]]
lassign [state_box [dict get $slice_insts $state_slice]] x0 y0 x1 y1
set exceptions {}
foreach pattern $return_patterns {
    if {$pattern ni $own_returns} {
        lappend exceptions $pattern
    }
}
set members [group_cells [region_group state $x0 $y0 $x1 $y1] [list $state_pattern] $exceptions]
if {!$members} {
    error "state: no register matches $state_pattern"
}
puts [format "state: %d registers held beside %s in %.1f-%.1f x %.1f-%.1f um" \
    $members $state_slice $x0 $x1 $y0 $y1]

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

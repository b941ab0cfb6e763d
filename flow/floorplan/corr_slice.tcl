# ----------------------------------------------------------------------------
# corr_slice.tcl  Slice outline, memory stacks and pin regions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
set stacks {west {} east {}}
foreach {role spec} $memories {
    lassign $spec pattern stack level
    set found [find_macros $pattern]
    if {[llength $found] != 1} {
        error "memory $role: [llength $found] instances match $pattern"
    }
    dict set memory $role inst   [lindex $found 0]
    dict set memory $role width  [microns [[[lindex $found 0] getMaster] getWidth]]
    dict set memory $role height [microns [[[lindex $found 0] getMaster] getHeight]]
    dict set memory $role stack  $stack
    dict set memory $role level  $level
    dict lappend stacks $stack $role
}

# Stack widths and the corridor between them give the core width.
foreach stack {west east} {
    set widest($stack) 0.0
    foreach role [dict get $stacks $stack] {
        set widest($stack) [expr {max($widest($stack), [dict get $memory $role width])}]
    }
}
set core_width [expr {$widest(west) + $memory_corridor + $widest(east)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# Each stack rises from the south edge, with its channels between memories.
foreach stack {west east} {
    set y 0.0
    set roles [lsort -command {apply {{a b} {
        upvar memory memory
        expr {[dict get $memory $a level] - [dict get $memory $b level]}
    }}} [dict get $stacks $stack]]
    foreach role $roles {
        set width [dict get $memory $role width]
        set x [expr {$stack eq "west" ? 0.0 : $core_width - $width}]
        dict set memory $role x $x
        dict set memory $role y $y
        set channel [lindex [dict get $memory_channels $stack] [dict get $memory $role level]]
        if {$channel eq ""} {
            set channel 0.0
        }
        set y [expr {$y + [dict get $memory $role height] + $channel}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Memories lie flush with the west, east and south edges, so only the halo
# inside the core counts against the area of the cells.
set blocked 0.0
dict for {role place} $memory {
    set x0 [expr {max(0.0, [dict get $place x] - $macro_halo)}]
    set x1 [expr {min($core_width, [dict get $place x] + [dict get $place width] + $macro_halo)}]
    set y0 [expr {max(0.0, [dict get $place y] - $macro_halo)}]
    set y1 [expr {[dict get $place y] + [dict get $place height] + $macro_halo}]
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
}

lassign $core_margin margin_x margin_y
set cell_area [expr {$placed_cell_area eq "" ? [standard_cell_area] : $placed_cell_area}]
if {$slice_height eq ""} {
    set core_height [expr {($cell_area / $target_utilization + $blocked) / $core_width}]
} else {
    set core_height [expr {$slice_height - 2 * $margin_y}]
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
puts [format "outline: %.0f um2 of cells, %.0f um2 of memories and halos, core %.2f x %.2f um, %.1f%% used" \
    $cell_area $blocked $core_width $core_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $blocked)}]]

set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# ----------------------------------------------------------------------------
# Memory placement
# ----------------------------------------------------------------------------
# Every memory faces north, towards the lanes and the pin edge.
dict for {role place} $memory {
    set inst [dict get $place inst]
    place_macro -macro_name [$inst getName] -orientation $memory_facing -exact \
        -location [list [expr {$margin_x + [dict get $place x]}] [expr {$margin_y + [dict get $place y]}]]
}

# ----------------------------------------------------------------------------
# Memory basin
# ----------------------------------------------------------------------------
# The corridor between the stacks is kept for the wires that leave the
# channels, so global placement puts no logic there; repairs may still put
# buffers in it. The channels between memories may be held to a density.
set basin_top 0.0
dict for {role place} $memory {
    set basin_top [expr {max($basin_top, [dict get $place y] + [dict get $place height])}]
}
set corridor_x0 [expr {$margin_x + $widest(west)}]
set corridor_x1 [expr {$margin_x + $core_width - $widest(east)}]
if {$corridor_density == 0} {
    create_blockage -soft -region [list $corridor_x0 $margin_y $corridor_x1 [expr {$margin_y + $basin_top}]]
} else {
    create_blockage -max_density $corridor_density \
        -region [list $corridor_x0 $margin_y $corridor_x1 [expr {$margin_y + $basin_top}]]
}

foreach stack {west east} {
    set roles [lsort -command {apply {{a b} {
        upvar memory memory
        expr {[dict get $memory $a level] - [dict get $memory $b level]}
    }}} [dict get $stacks $stack]]
    foreach lower [lrange $roles 0 end-1] upper [lrange $roles 1 end] {
        set x0 [expr {$margin_x + [dict get $memory $lower x]}]
        set x1 [expr {$x0 + [dict get $memory $lower width]}]
        set y0 [expr {$margin_y + [dict get $memory $lower y] + [dict get $memory $lower height]}]
        set y1 [expr {$margin_y + [dict get $memory $upper y]}]
        if {$channel_density > 0} {
            create_blockage -max_density $channel_density -region [list $x0 $y0 $x1 $y1]
        }
    }
}

# ----------------------------------------------------------------------------
# Cells at the memory pins
# ----------------------------------------------------------------------------
# Every cell that reads a memory's output or drives its input directly is
# held in the strip above the memory's pins: the read and write registers,
# because the read access leaves little time for a wire, and the gates and
# ties of its inputs, so that their wires stay short. The strip is the
# channel where there is one, and a channel takes no other logic, so that
# only these cells' wires leave it through the corridor.
set tie_pins [dict create {*}$tie_high {*}$tie_low]
set tie_count 0
dict for {role place} $memory {
    set inst [dict get $place inst]
    set level [dict get $place level]
    set channel [lindex [dict get $memory_channels [dict get $place stack]] $level]
    set height [expr {$channel eq "" ? $register_strip : $channel - 2 * $macro_halo}]
    set x0 [expr {$margin_x + [dict get $place x]}]
    set y0 [expr {$margin_y + [dict get $place y] + [dict get $place height] + $macro_halo}]
    set x1 [expr {$x0 + [dict get $place width]}]
    set y1 [expr {$y0 + $height}]

    set region [odb::dbRegion_create [block] "${role}_cells"]
    $region setRegionType [expr {$channel eq "" ? "INCLUSIVE" : "EXCLUSIVE"}]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region "${role}_cells"]

    # Constant pins get ties of their own in the strip, neighbours along the
    # edge sharing one, at most eight pins a tie as the library's fanout
    # limit asks.
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $tie_pins [[[$driver getInst] getMaster] getName]]} {
            dict lappend tied [[$driver getInst] getMaster] $iterm
        }
    }
    dict for {master pins} $tied {
        set pins [lmap entry [lsort -integer -index 0 [lmap pin $pins {
            list [lindex [$pin getAvgXY] 1] $pin
        }]] { lindex $entry 1 }]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set tie [odb::dbInst_create [block] $master "${role}_tie_$tie_count"]
            set net [odb::dbNet_create [block] "${role}_tie_$tie_count"]
            [$tie findITerm [dict get $tie_pins [$master getName]]] connect $net
            foreach pin [lrange $pins $first [expr {$first + 7}]] {
                $pin disconnect
                $pin connect $net
            }
            $group addInst $tie
            incr tie_count
        }
    }

    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
            set flop [string match sg13g2_*df* [[$cell getMaster] getName]]
            if {$flop || ([$iterm isInputSignal] && [$other isOutputSignal])} {
                lappend cells $cell
            }
        }
    }
    foreach cell [lsort -unique $cells] {
        if {[$cell getGroup] eq "NULL"} {
            $group addInst $cell
        }
    }
    puts [format "memory %s: %d cells held in %.0f x %.0f um above its pins" \
        $role [llength [$group getInsts]] [expr {$x1 - $x0}] $height]
}

# Ties whose pins all went to the memories' own ties
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $tie_pins $name]} continue
    set net [[$inst findITerm [dict get $tie_pins $name]] getNet]
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Pin regions
# ----------------------------------------------------------------------------
# Each interface takes its spans of the north edge, its pins dealt out over
# them in bit order.
set ports [lmap bterm [[block] getBTerms] { $bterm getName }]
foreach {group patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    }
    set spans [dict get $pin_spans $group]
    set length 0.0
    foreach {start end} $spans {
        set length [expr {$length + $end - $start}]
    }
    set taken 0
    foreach {start end} $spans {
        set count [expr {round([llength $names] * ($end - $start) / $length)}]
        if {$end == [lindex $spans end]} {
            set count [expr {[llength $names] - $taken}]
        }
        set part [lrange $names $taken [expr {$taken + $count - 1}]]
        set taken [expr {$taken + $count}]
        if {![llength $part]} continue
        set_io_pin_constraint -pin_names $part \
            -region [format "top:%.2f-%.2f" [expr {$start * $die_width}] [expr {$end * $die_width}]]
    }
}

place_pin -pin_name $clock_pin -layer $clock_pin_layer -force_to_die_boundary \
    -location [list [expr {$die_width / 2}] $die_height]

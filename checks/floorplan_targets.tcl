# ----------------------------------------------------------------------------
# floorplan_targets.tcl  Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

set design     $::env(DESIGN)
set placed_def $::env(PLACED_DEF)

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set utilization_target  0.63
set utilization_band    {0.62 0.64}
set slice_pin_layers    {Metal2 Metal4}
set clock_pin_offset    5.0
set corner_clock_reach  50.0
set slice_channel_limit 30.0
set top_signal_layer    {corr_slice Metal5 corr_top TopMetal1}
set supply_pin_layer    {corr_slice TopMetal1 corr_top TopMetal2}
set slice_orientations  {u_slice0 R0 u_slice1 R0 u_slice2 MX u_slice3 MX}
set top_pin_edges {
    fe_*   left
    apb_*  bottom
    axis_* bottom
    scan_* bottom
}

set failures 0
proc pass {item figure} {
    puts "PASS $item: $figure"
}
proc fail {item what} {
    puts "FAIL $item: $what"
    incr ::failures
}
proc finish {} {
    puts [expr {$::failures ? "floorplan targets of $::design: $::failures failed" : "floorplan targets of $::design: all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source flow/settings/kit.tcl
source flow/settings/$design.tcl
source checks/scan_trace.tcl

if {![file exists $placed_def]} {
    fail load "$placed_def does not exist"
    finish
}
foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs $block_lefs] {
    if {![file exists $lef]} {
        fail load "$lef does not exist"
        finish
    }
    read_lef $lef
}
read_def $placed_def

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::scale}]
}
proc box_list {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
proc area {rect} {
    overlap $rect $rect
}
proc grow {rect by} {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

set die  [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}
set memories_placed {}
foreach inst $macros {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend memories_placed $inst
    }
}

# Each check runs on its own, so that one that cannot run fails alone.
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $item "could not run ($message)"
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
check utilization {
    set cell_area 0.0
    foreach inst $cells {
        set cell_area [expr {$cell_area + [area [box_list [$inst getBBox]]]}]
    }
    set kept {}
    foreach inst $macros {
        set rect [grow [box_list [$inst getBBox]] $macro_halo]
        lassign $rect x0 y0 x1 y1
        lassign $core cx0 cy0 cx1 cy1
        lappend kept [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
    }

    # Halos of neighbours may overlap, so their shared area is taken once.
    set blocked 0.0
    foreach rect $kept {
        set blocked [expr {$blocked + [area $rect]}]
    }
    for {set i 0} {$i < [llength $kept]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $kept]} {incr j} {
            set blocked [expr {$blocked - [overlap [lindex $kept $i] [lindex $kept $j]]}]
        }
    }
    set free [expr {[area $core] - $blocked}]
    if {$free <= 0 || $cell_area <= 0} {
        fail utilization "not computable (cells $cell_area um2, free core $free um2)"
    } else {
        set used [expr {$cell_area / $free}]
        set figure [format "%.1f%% (cells %.0f um2 over %.0f um2 of core less %d macros and %.1f um halos)" \
            [expr {100 * $used}] $cell_area $free [llength $macros] $macro_halo]
        lassign $utilization_band low high
        set band [format "%.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]]
        if {$used > 1.0} {
            fail utilization "$figure, over the whole core"
        } elseif {$design ne "corr_slice"} {
            pass utilization $figure
        } elseif {$used < $low || $used > $high} {
            fail utilization [format "%.2f%% (cells %.0f um2 over %.0f um2), outside the band of %s" \
                [expr {100 * $used}] $cell_area $free $band]
        } else {
            pass utilization "$figure, within $band"
        }
        if {$design eq "corr_slice"} {
            puts [format "utilization of corr_slice: %.1f%% against the target of %.0f%% at RTL freeze (%+.1f points)" \
                [expr {100 * $used}] [expr {100 * $utilization_target}] [expr {100 * ($used - $utilization_target)}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
check keep_outs {
    set halos [lmap inst $macros { grow [box_list [$inst getBBox]] $macro_halo }]
    set intruders {}
    foreach inst $cells {
        set rect [box_list [$inst getBBox]]
        foreach halo $halos {
            if {[overlap $rect $halo] > 1e-6} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    if {[llength $intruders]} {
        fail keep_outs "[llength $intruders] cells inside a macro halo of $macro_halo um ([join [lrange $intruders 0 2] {, }])"
    } else {
        pass keep_outs "no cell inside the $macro_halo um halo of [llength $macros] macros"
    }

    if {$design eq "corr_slice"} {
        # Corridor and channels, from the memories' places and the settings
        set stack_insts {west {} east {}}
        foreach {role spec} $memories {
            lassign $spec pattern stack level
            set found [lsearch -all -inline -glob [lmap inst $memories_placed { $inst getName }] $pattern]
            if {[llength $found] != 1} {
                error "memory $role: [llength $found] instances match $pattern"
            }
            dict lappend stack_insts $stack [list $level $role [box_list [[$block findInst [lindex $found 0]] getBBox]]]
        }
        set widths {}
        set stack_edges {}
        foreach stack {west east} {
            set placed [lsort -integer -index 0 [dict get $stack_insts $stack]]
            set xs {}
            foreach lower [lrange $placed 0 end-1] upper [lrange $placed 1 end] {
                set gap [expr {[lindex $upper 2 1] - [lindex $lower 2 3]}]
                set wanted [lindex [dict get $memory_channels $stack] [lindex $lower 0]]
                if {$wanted eq ""} {
                    set wanted 0.0
                }
                if {abs($gap - $wanted) > 0.01} {
                    fail keep_outs [format "channel above %s is %.2f um, the settings give %.2f" [lindex $lower 1] $gap $wanted]
                }
                lappend widths [format "%s %.2f" [lindex $lower 1] $gap]
            }
            foreach entry $placed {
                lappend xs [lindex $entry 2 0] [lindex $entry 2 2]
            }
            dict set stack_edges $stack [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        }
        set corridor [expr {[lindex [dict get $stack_edges east] 0] - [lindex [dict get $stack_edges west] 1]}]
        if {$corridor < $memory_corridor - 0.01 || $corridor >= $memory_corridor + $site_width} {
            fail keep_outs [format "corridor between the stacks is %.2f um, the settings give %.2f" $corridor $memory_corridor]
        } else {
            pass keep_outs [format "corridor %.2f um (settings %.2f), channels above %s um" $corridor $memory_corridor [join $widths {, }]]
        }
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# The edge that a pin's shapes touch: north, south, east, west or none
proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_list $box] x0 y0 x1 y1
            set edge none
            if {abs($y1 - $die_y1) < 1e-3} {set edge north}
            if {abs($y0 - $die_y0) < 1e-3} {set edge south}
            if {abs($x0 - $die_x0) < 1e-3} {set edge west}
            if {abs($x1 - $die_x1) < 1e-3} {set edge east}
            lappend edges $edge [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        }
    }
    return $edges
}

check pin_sides {
    set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? "" : $bterm}
    }] {^$}]
    if {![llength $signals]} {
        error "no signal pins"
    }
    set wrong {}
    if {$design eq "corr_slice"} {
        foreach bterm $signals {
            set shapes [pin_edge $bterm]
            if {![llength $shapes]} {
                lappend wrong "[$bterm getName] unplaced"
                continue
            }
            foreach {edge layer x y} $shapes {
                if {$edge ne "north" || $layer ni $slice_pin_layers} {
                    lappend wrong "[$bterm getName] on $edge edge, $layer"
                    break
                }
            }
        }
        lassign [pin_edge [$block findBTerm $clock_pin]] edge layer x y
        set offset [expr {$x - ($die_x0 + $die_x1) / 2}]
        if {abs($offset) > $clock_pin_offset} {
            lappend wrong [format "%s %.2f um from the north edge's centre" $clock_pin $offset]
        }
        set figure [format "%d signal pins on the north edge on %s, %s %.2f um from its centre" \
            [llength $signals] [join $slice_pin_layers { or }] $clock_pin $offset]
    } else {
        set counts {}
        foreach bterm $signals {
            set name [$bterm getName]
            set wanted ""
            foreach {pattern edge} $top_pin_edges {
                if {[string match $pattern $name]} {
                    set wanted $edge
                    break
                }
            }
            if {$wanted eq ""} continue
            set wanted [dict get {left west bottom south} $wanted]
            foreach {edge layer x y} [pin_edge $bterm] {
                if {$edge ne $wanted} {
                    lappend wrong "$name on $edge edge"
                    break
                }
            }
            dict incr counts $wanted
        }
        lassign [pin_edge [$block findBTerm $clock_pin]] edge layer x y
        set reach [expr {$y - $die_y0}]
        if {$edge ne "west" || $reach > $corner_clock_reach} {
            lappend wrong [format "%s on the %s edge, %.1f um above the lower-left corner" $clock_pin $edge $reach]
        }
        set figure [format "%d pins on the west edge, %d on the south, %s on the west edge %.1f um above the corner" \
            [dict get $counts west] [dict get $counts south] $clock_pin $reach]
    }
    if {[llength $wrong]} {
        fail pin_sides "[llength $wrong] pins off their side ([join [lrange $wrong 0 2] {, }])"
    } else {
        pass pin_sides $figure
    }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# The edge of its outline that most of a memory's signal pins lie nearest
proc pin_facing {inst} {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set votes {north 0 south 0 east 0 west 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
        set distances [list north [expr {$y1 - $py1}] south [expr {$py0 - $y0}] \
                            east [expr {$x1 - $px1}] west [expr {$px0 - $x0}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr votes $nearest
    }
    return [lindex [lsort -integer -stride 2 -index 1 -decreasing $votes] 0]
}

check macro_orientation {
    if {![llength $memories_placed]} {
        error "no memories placed"
    }
    set wrong {}
    set figures {}
    if {$design eq "corr_slice"} {
        foreach inst $memories_placed {
            set facing [pin_facing $inst]
            if {$facing ne "north"} {
                lappend wrong "[$inst getName] [$inst getOrient], pins face $facing"
            }
            lappend figures [$inst getOrient]
        }
        set figure "[llength $memories_placed] memories with pins facing north ([join [lsort -unique $figures] {, }])"
    } else {
        dict for {name wanted} $slice_orientations {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend wrong "$name missing"
            } elseif {[$inst getOrient] ne $wanted} {
                lappend wrong "$name [$inst getOrient], not $wanted"
            }
        }
        set ring [lsort -real -index 1 [lmap inst $memories_placed {
            expr {[string match $ring_pattern [$inst getName]] ? [list $inst [um [[$inst getBBox] yMin]]] : [continue]}
        }]]
        if {[llength $ring] != 4} {
            lappend wrong "[llength $ring] ring memories, not 4"
        }
        foreach entry $ring wanted {R0 R0 MX MX} {
            set inst [lindex $entry 0]
            if {$inst ne "" && [$inst getOrient] ne $wanted} {
                lappend wrong "[$inst getName] [$inst getOrient], not $wanted"
            }
        }

        # Plain channels between the slices of a row
        foreach {left right} {u_slice0 u_slice1 u_slice2 u_slice3} {
            set a [$block findInst $left]
            set b [$block findInst $right]
            if {$a eq "NULL" || $b eq "NULL"} continue
            set channel [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
            if {$channel > $slice_channel_limit} {
                lappend wrong [format "channel %s to %s %.2f um" $left $right $channel]
            }
            lappend figures [format "%.2f" $channel]
        }
        set figure "slices R0 below and MX above, ring R0 below and MX above, channels [join $figures { and }] um"
    }
    if {[llength $wrong]} {
        fail macro_orientation "[join [lrange $wrong 0 3] {, }]"
    } else {
        pass macro_orientation $figure
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
check scan_chains {
    set all_flops [lmap inst $cells { expr {[is_scan_flop $inst] ? [$inst getName] : [continue]} }]
    set sync_first [lsearch -all -inline -glob $all_flops $scan_sync_first]
    set on_chain {}
    set lengths {}
    set lockups 0
    set faults {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set trace [trace_chain $index]
        set elements [dict get $trace elements]
        set flops [lsearch -all -inline -index 0 $elements flop]
        foreach element $flops {
            dict set on_chain [lindex $element 1] 1
        }
        if {[dict get $trace error] ne ""} {
            lappend faults "chain $index [dict get $trace error] ([llength $flops] flops traced)"
            continue
        }
        if {[dict get $trace tail] ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends on [dict get $trace tail]"
        }
        foreach fault [chain_faults $elements $scan_sync_first] {
            lappend faults "chain $index $fault"
        }
        set blocks [lmap element [lsearch -all -inline -index 0 $elements block] { lindex [split [lindex $element 1] /] 0 }]
        if {$design eq "corr_top" && $blocks ne [lsort [dict keys $slice_places]]} {
            lappend faults "chain $index passes [join $blocks { }], not every slice in order"
        }
        set paired 0
        set odd 0
        set inverters 0
        foreach count [concat [lmap element $elements { lindex $element 3 }] [dict get $trace tail_inverters]] {
            incr inverters $count
            if {$count % 2} {
                incr odd
            } elseif {$count > 0} {
                incr paired
            }
        }
        if {$odd} {
            lappend faults "chain $index has $odd inverting links"
        }
        if {$paired} {
            lappend faults "chain $index has $paired links through $inverters inverters in pairs, not buffers alone"
        }
        incr lockups [llength [lsearch -all -index 0 $elements lockup]]
        lappend lengths [llength $flops]
    }
    puts "scan chains of $design: [join $lengths {, }] scan flops"
    set off_chain [expr {[llength $all_flops] - [dict size $on_chain]}]
    if {$off_chain > 0} {
        lappend faults "$off_chain of [llength $all_flops] scan flops on no chain"
    }
    if {[llength $faults]} {
        foreach fault $faults {
            fail scan_chains $fault
        }
    } else {
        pass scan_chains [format "%d chains of %s scan flops, %d lockup latches, no end on %d synchronizer first stages (%s)" \
            $scan_chains [join $lengths {, }] $lockups [llength $sync_first] $scan_sync_first]
    }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
check scan_enable {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no scan_en net"
    }

    # The tree is walked through inverters too, to tell a missing connection
    # from one that only passes inverters.
    set tree {}
    set buffers 0
    set inverters 0
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {$net eq "NULL" || [dict exists $tree $net]} continue
        dict set tree $net $depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_buffer [$iterm getInst]]} {
                lappend queue [list [output_of [$iterm getInst]] $depth]
                incr buffers
            } elseif {[is_inverter [$iterm getInst]]} {
                lappend queue [list [output_of [$iterm getInst]] [expr {$depth + 1}]]
                incr inverters
            }
        }
    }
    set missed {}
    set inverted {}
    set paired 0
    set reached 0
    set enables [lmap inst $cells { expr {[is_scan_flop $inst] ? [$inst findITerm SCE] : [continue]} }]
    foreach inst $macros {
        if {[$inst findITerm scan_en] ne "NULL"} {
            lappend enables [$inst findITerm scan_en]
        }
    }
    foreach pin $enables {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set net [$pin getNet]
        if {$net eq "NULL" || ![dict exists $tree $net]} {
            lappend missed $name
        } elseif {[dict get $tree $net] % 2} {
            lappend inverted $name
        } else {
            incr reached
            if {[dict get $tree $net] > 0} {
                incr paired
            }
        }
    }
    if {[llength $missed]} {
        fail scan_enable "[llength $missed] scan enables not reached from scan_en ([join [lrange $missed 0 2] {, }])"
    }
    if {[llength $inverted]} {
        fail scan_enable "[llength $inverted] scan enables reached inverted ([join [lrange $inverted 0 2] {, }])"
    }
    if {$paired} {
        fail scan_enable "$paired of [llength $enables] scan enables reached through inverter pairs, not buffers alone ($inverters inverters, $buffers buffers in the tree)"
    }
    if {![llength $enables]} {
        fail scan_enable "no scan flop found"
    } elseif {$reached == [llength $enables] && !$paired} {
        pass scan_enable "scan_en reaches $reached scan enables through $buffers buffers"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
check routing_layers {
    set wanted [dict get $top_signal_layer $design]
    set highest [lindex [split $signal_layers -] end]
    set wrong {}
    if {$highest ne $wanted} {
        lappend wrong "signal layers $signal_layers end on $highest, not $wanted"
    }
    if {[lindex [split $clock_layers -] end] ne $wanted} {
        lappend wrong "clock layers $clock_layers end on [lindex [split $clock_layers -] end], not $wanted"
    }
    set supply [dict get $supply_pin_layer $design]
    if {$grid_pins ne $supply} {
        lappend wrong "grid pins set on $grid_pins, not $supply"
    }
    set supply_shapes 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr supply_shapes
                if {[[$box getTechLayer] getName] ne $supply} {
                    lappend wrong "[$bterm getName] pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {$supply_shapes == 0} {
        lappend wrong "no supply pins"
    }
    if {[llength $wrong]} {
        fail routing_layers "[join [lrange [lsort -unique $wrong] 0 3] {, }]"
    } else {
        pass routing_layers "signals $signal_layers, clock $clock_layers, $supply_shapes supply pin shapes on $supply"
    }
}

finish

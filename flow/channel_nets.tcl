# ----------------------------------------------------------------------------
# channel_nets.tcl  Nets that leave the memory channels, by source
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage $::env(CHANNEL_STAGE)
open_stage $results/$stage.odb
file mkdir $results/reports

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A channel is the space between a memory and the one above it, over the
# memory's width. Its mouth is the edge that faces the corridor.
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set places {}
foreach {role spec} $memories {
    set inst [lindex [find_macros [lindex $spec 0]] 0]
    set box [$inst getBBox]
    dict set places $role [list [lindex $spec 1] [lindex $spec 2] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set channels {}
set basin_top 0.0
set west_edge $core_x0
set east_edge $core_x1
dict for {role place} $places {
    lassign $place stack level x0 y0 x1 y1
    set basin_top [expr {max($basin_top, $y1)}]
    if {$stack eq "west"} {
        set west_edge [expr {max($west_edge, $x1)}]
    } else {
        set east_edge [expr {min($east_edge, $x0)}]
    }
    dict for {other above} $places {
        lassign $above other_stack other_level
        if {$other_stack eq $stack && $other_level == $level + 1} {
            dict set channels $role [list $stack $x0 $y1 $x1 [lindex $above 3]]
        }
    }
}
set corridor [list $west_edge 0.0 $east_edge $basin_top]

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 - 0.5 && $x <= $x1 + 0.5 && $y >= $y0 - 0.5 && $y <= $y1 + 0.5}
}

# ----------------------------------------------------------------------------
# Names of the cells at either end
# ----------------------------------------------------------------------------
# A register or macro is named by its RTL register without the bit, and a
# gate by the registers that its cone reaches within a few levels.
set roles {}
dict for {role place} $places {
    lappend roles [list [lindex [dict get $memories $role] 0] $role]
}

proc register_name {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        foreach entry $::roles {
            if {[string match [lindex $entry 0] $name]} {
                return "sram [lindex $entry 1]"
            }
        }
        return "macro"
    }
    if {[string match *_tie_* $name] || [string match sg13g2_tie* $master]} {
        return tie
    }
    if {[regexp {^(rebuffer|remap|split|wire|place|buffer|max_cap|max_length|input|output|load_slew|repeater|fanout)} $name]} {
        return repair
    }
    if {[string match scan_lockup* $name]} {
        return "scan lockup"
    }
    regsub {\$.*$} $name {} name
    set name [string map {\\ {}} $name]
    regsub {\[[0-9]+\]$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    if {[string match {_*_} $name]} {
        return ""
    }
    return $name
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"}
}

# Registers in the fan-in (direction in) or fan-out (out) cone of a net
proc cone {net direction depth} {
    set found {}
    if {$depth == 0} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        lappend found "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set is_driver [$iterm isOutputSignal]
        if {($direction eq "in") != $is_driver} continue
        set name [register_name $inst]
        if {[is_register $inst] || $name ne ""} {
            if {$name eq ""} {
                set name [[$inst getMaster] getName]
            }
            if {$name in {repair}} {
                # repair buffers are looked through
            } else {
                lappend found $name
                continue
            }
        }
        foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND}} continue
            if {$direction eq "in" && ![$other isInputSignal]} continue
            if {$direction eq "out" && ![$other isOutputSignal]} continue
            set next [$other getNet]
            if {$next ne "NULL"} {
                lappend found {*}[cone $next $direction [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# Registers and groups are folded into the classes of the report.
proc class {names} {
    set classes {}
    foreach name $names {
        switch -glob -- $name {
            "sram *"                          { set class $name }
            "port scan_en"                    { set class "scan_en tree" }
            "port scan_in*"                   { set class "scan chain" }
            "port *"                          { set class "port [regsub {\[.*$} [lindex $name 1] {}]" }
            tie                               { set class tie }
            repair                            { set class repair }
            "scan lockup"                     { set class "scan chain" }
            u_memory.g_buffer*                { regexp {g_buffer\[([0-9]+)\]} $name -> lane; set class "prefetch buffer lane $lane" }
            u_memory.*_read                   { set class "read register [regsub {^u_memory\.} $name {}]" }
            u_memory.*_wdata                  { set class "write data [regsub {^u_memory\.} $name {}]" }
            u_memory.*_forward                { set class "forward copy [regsub {^u_memory\.} $name {}]" }
            u_memory.*_addr                   { set class "address" }
            u_memory.mem_addr                 { set class "address" }
            u_memory.addr_*                   { set class "address" }
            u_memory.*mask_select             { set class "mask select" }
            u_memory.*                        { set class "memory control" }
            g_lane*                           { regexp {g_lane\[([0-9]+)\]} $name -> lane; set class "lane $lane" }
            default                           { set class [lindex [split $name .] 0] }
        }
        lappend classes $class
    }
    return [lsort -unique $classes]
}

# ----------------------------------------------------------------------------
# Scan nets
# ----------------------------------------------------------------------------
# The scan_en tree is every net reached from the port through buffers and
# inverters, and a chain link every net that ends only on scan inputs.
set scan_tree {}
set queue [list [[[block] findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $scan_tree $net]} continue
    dict set scan_tree $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
}

proc scan_link {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || [string match sg13g2_dllrq* $master]} {
            incr loads
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set out [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
            if {$out eq "NULL" || ![scan_link $out]} {
                return 0
            }
            incr loads
        } else {
            return 0
        }
    }
    expr {$loads > 0}
}

# ----------------------------------------------------------------------------
# Nets by region
# ----------------------------------------------------------------------------
# A net leaves a channel when it has pins inside it and outside it, and
# crosses the corridor when its route guides run through it.
set leaving {}
set corridor_north 0
set corridor_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend pins [list [microns $x] [microns $y] $iterm]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] {}]
    }
    if {[llength $pins] < 2} continue

    dict for {role box} $channels {
        set in 0
        set out 0
        foreach pin $pins {
            if {[inside [lrange $box 1 end] [lindex $pin 0] [lindex $pin 1]]} {
                incr in
            } else {
                incr out
            }
        }
        if {$in && $out} {
            dict lappend leaving $role $net
        }
    }

    set crosses 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set gx0 [microns [$box xMin]]
        set gx1 [microns [$box xMax]]
        set gy0 [microns [$box yMin]]
        set gy1 [microns [$box yMax]]
        if {$gy0 < $basin_top && $gx1 > $west_edge + 1.0 && $gx0 < $east_edge - 1.0} {
            set crosses 1
            break
        }
    }
    if {$crosses} {
        lappend corridor_nets $net
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc net_kind {net} {
    if {[dict exists $::scan_tree $net]} {
        return [list "scan_en tree" "scan enables"]
    }
    if {[scan_link $net]} {
        return [list "scan chain" "scan chain"]
    }
    set driver [class [cone $net in 4]]
    set loads  [class [cone $net out 4]]
    return [list [join $driver ", "] [join $loads ", "]]
}

proc tally {nets} {
    set counts {}
    foreach net $nets {
        dict incr counts [net_kind $net]
    }
    set rows {}
    dict for {key count} $counts {
        lappend rows [list $count {*}$key]
    }
    return [lsort -integer -decreasing -index 0 $rows]
}

set report [open $results/reports/$stage.channel_nets.rpt w]
puts $report [format "corridor x %.1f-%.1f um, up to y %.1f um" $west_edge $east_edge $basin_top]
dict for {role box} $channels {
    lassign $box stack x0 y0 x1 y1
    set nets [dict get $leaving $role]
    puts $report ""
    puts $report [format "channel above %s (%s stack, %.1f-%.1f x %.1f-%.1f um): %d nets leave it" \
        $role $stack $x0 $x1 $y0 $y1 [llength $nets]]
    foreach row [tally $nets] {
        lassign $row count driver loads
        puts $report [format "  %5d  %-40s -> %s" $count $driver $loads]
    }
}
puts $report ""
puts $report [format "corridor: %d nets run through it" [llength $corridor_nets]]
foreach row [tally $corridor_nets] {
    lassign $row count driver loads
    puts $report [format "  %5d  %-40s -> %s" $count $driver $loads]
}

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------
set congestion $results/reports/$stage.congestion.rpt
if {[file exists $congestion]} {
    set regions {}
    set text [open $congestion]
    set overflow 0
    while {[gets $text line] >= 0} {
        regexp {congestion:([0-9]+)} $line -> overflow
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set region "lane region"
        if {$x > $west_edge && $x < $east_edge && $y < $basin_top} {
            set region corridor
        }
        dict for {role box} $channels {
            if {[inside [lrange $box 1 end] $x $y]} {
                set region "channel above $role"
            }
        }
        dict for {role place} $places {
            if {[inside [lrange $place 2 end] $x $y]} {
                set region "over the memories"
            }
        }
        dict incr regions "$region overflow" $overflow
        dict incr regions "$region gcells"
    }
    close $text
    puts $report ""
    puts $report "overflow by region (tracks, gcells):"
    foreach region {corridor "channel above nco" "channel above acc_e" "channel above acc_p" "over the memories" "lane region"} {
        set tracks [expr {[dict exists $regions "$region overflow"] ? [dict get $regions "$region overflow"] : 0}]
        set gcells [expr {[dict exists $regions "$region gcells"] ? [dict get $regions "$region gcells"] : 0}]
        puts $report [format "  %-24s %6d %6d" $region $tracks $gcells]
    }
}
close $report
puts "channels: report in $results/reports/$stage.channel_nets.rpt"

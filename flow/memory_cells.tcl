# ----------------------------------------------------------------------------
# memory_cells.tcl  Repair cells at the memory pins join their strips
# ----------------------------------------------------------------------------

# Repair adds ties, buffers, inverters and hold delay cells on the nets of
# the memories' strips, which would be placed outside the fenced channels,
# across the corridor. Such a cell joins the memory's group when every other cell on
# its nets is the memory or already in the strip, so that only cells between
# the memory's pins and its registers move. Repeaters on the wires between a
# strip and the lane region stay where repair put them.
proc hold_memory_cells {} {
    if {![info exists ::memories]} {
        return 0
    }
    set joinable [list [lindex $::tie_high 0] [lindex $::tie_low 0]]
    set joined 0
    foreach {role spec} $::memories {
        set group [[block] findGroup "${role}_cells"]
        set members {}
        foreach inst [concat [find_macros [lindex $spec 0]] [$group getInsts]] {
            dict set members [$inst getName] 1
        }

        # Candidates on the nets of the memory and its strip
        set candidates {}
        foreach inst [concat [find_macros [lindex $spec 0]] [$group getInsts]] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 8 || [$net isDoNotTouch]} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    set name [[$cell getMaster] getName]
                    if {[$cell getGroup] ne "NULL"} continue
                    if {$name in $joinable || [regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
                        dict set candidates [$cell getName] $cell
                    }
                }
            }
        }

        # A candidate joins once all its nets stay within the strip.
        set changed 1
        while {$changed} {
            set changed 0
            dict for {name cell} $candidates {
                if {[dict exists $members $name]} continue
                set inside 1
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                    if {[llength [$net getBTerms]]} {
                        set inside 0
                    }
                    foreach other [$net getITerms] {
                        set other_name [[$other getInst] getName]
                        if {$other_name ne $name && ![dict exists $members $other_name]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    $group addInst $cell
                    dict set members $name 1
                    incr joined
                    set changed 1
                }
            }
        }
    }
    puts "memories: $joined repair cells joined the strips"
    return $joined
}

# A chain of repair cells between a memory and its strip cannot join link by
# link, since each link has the next one outside. Every chain whose ends
# are all the memory or its strip joins as a whole.
proc hold_memory_chains {} {
    if {![info exists ::memories]} {
        return 0
    }
    set joined 0
    foreach {role spec} $::memories {
        set group [[block] findGroup "${role}_cells"]
        set members {}
        foreach inst [concat [find_macros [lindex $spec 0]] [$group getInsts]] {
            dict set members [$inst getName] 1
        }
        set seen {}
        foreach inst [concat [find_macros [lindex $spec 0]] [$group getInsts]] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set start [$other getInst]
                    if {[dict exists $members [$start getName]] || [dict exists $seen [$start getName]]} continue
                    if {![repair_cell $start]} continue

                    # The chain from this cell, and whether it stays closed
                    set chain [list $start]
                    set queue [list $start]
                    set closed 1
                    dict set seen [$start getName] 1
                    while {$closed && [llength $queue] && [llength $chain] <= 64} {
                        set queue [lassign $queue cell]
                        foreach cell_iterm [$cell getITerms] {
                            set chain_net [$cell_iterm getNet]
                            if {$chain_net eq "NULL" || [$cell_iterm getSigType] in {POWER GROUND}} continue
                            if {[llength [$chain_net getBTerms]] || [llength [$chain_net getITerms]] > 8} {
                                set closed 0
                                break
                            }
                            foreach link [$chain_net getITerms] {
                                set next [$link getInst]
                                set name [$next getName]
                                if {[dict exists $members $name] || [dict exists $seen $name]} continue
                                if {![repair_cell $next]} {
                                    set closed 0
                                    break
                                }
                                dict set seen $name 1
                                lappend chain $next
                                lappend queue $next
                            }
                            if {!$closed} break
                        }
                    }
                    if {$closed && ![llength $queue]} {
                        foreach cell $chain {
                            $group addInst $cell
                            dict set members [$cell getName] 1
                            incr joined
                        }
                    }
                }
            }
        }
    }
    puts "memories: $joined chain cells joined the strips"
    return $joined
}

# A tie, buffer, inverter or delay cell that no group holds
proc repair_cell {inst} {
    set name [[$inst getMaster] getName]
    expr {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![$inst isDoNotTouch] && \
        ($name in [list [lindex $::tie_high 0] [lindex $::tie_low 0]] || [regexp {^sg13g2_(buf|inv|dlygate)} $name])}
}

# ----------------------------------------------------------------------------
# Read registers at the pins
# ----------------------------------------------------------------------------
# The read access leaves about 0.3 ns for the wire into the capture register,
# so each read register is fixed in the first rows of the strip, above its
# output pin, and its wire from the pin is kept free of repair buffers.
proc place_read_registers {} {
    if {![info exists ::memories]} return
    set core [[block] getCoreArea]
    set site [dbu $::site_width]
    set row [dbu $::row_height]
    set orients {}
    foreach row_object [[block] getRows] {
        dict set orients [lindex [$row_object getOrigin] 1] [$row_object getOrient]
    }
    set placed 0
    foreach {role spec} $::memories {
        set macro [lindex [find_macros [lindex $spec 0]] 0]
        set first_row [expr {[[$macro getBBox] yMax] + [dbu $::macro_halo]}]
        set first_row [expr {[$core yMin] + (($first_row - [$core yMin] + $row - 1) / $row) * $row}]

        set registers {}
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $macro && [[$cell getMaster] findMTerm CLK] ne "NULL"} {
                    lassign [$iterm getAvgXY] found x y
                    lappend registers [list $x $cell $net]
                }
            }
        }

        # Rows are filled from the pins upwards, left to right.
        set row_end {}
        foreach entry [lsort -integer -index 0 $registers] {
            lassign $entry x cell net
            set width [[$cell getMaster] getWidth]
            set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
            set level 0
            while {[dict exists $row_end $level] && [dict get $row_end $level] > $left} {
                incr level
            }
            dict set row_end $level [expr {$left + $width}]
            set y [expr {$first_row + $level * $row}]
            $cell setOrient [dict get $orients $y]
            $cell setLocation $left $y
            $cell setPlacementStatus FIRM
            $net setDoNotTouch 1
            incr placed
        }
    }
    puts "memories: $placed read registers fixed above their pins"
}

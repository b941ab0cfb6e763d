# ----------------------------------------------------------------------------
# scan_tree.tcl  Shift enable buffer tree and plain chain links
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Shift enable tree
# ----------------------------------------------------------------------------
# The tree is built of buffers alone, level by level from the scan flops up,
# each buffer serving neighbours in the serpentine order of the chains. A
# leaf serves one placement group and stands in it, so that a fenced channel
# takes one branch only.
# Its nets and buffers are then left alone by repair, which would otherwise
# build the tree with inverter pairs.
proc scan_enable_tree {} {
    set db [ord::get_db]
    set port [[block] findBTerm scan_en]
    set root [$port getNet]

    # Buffers and inverters that synthesis or placement put on the net go
    # first, and their loads return to the port's net.
    set leaves {}
    set stripped {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[passes_through $inst]} {
                set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
                set output [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
                lappend stripped $inst
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$parity ^ $inverting}]]
                }
            } else {
                lappend leaves [list $iterm $parity]
            }
        }
    }
    foreach leaf $leaves {
        lassign $leaf iterm parity
        if {$parity} {
            error "scan: [[$iterm getInst] getName] takes scan_en inverted"
        }
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $stripped {
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    puts "scan: [llength $stripped] buffers and inverters taken off scan_en"

    set core_x [microns [[[block] getCoreArea] xMin]]
    set level 0
    set tree_nets [list $root]
    set tree_buffers {}

    while {1} {
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set fanout [expr {$level == 0 ? $::scan_enable_leaf_fanout : $::scan_enable_fanout}]
        if {[llength $loads] <= $::scan_enable_fanout && $level > 0} break

        # Loads by group, in serpentine order of columns
        set column_width [expr {$::scan_column * (1 << $level)}]
        set by_group {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            set group [$inst getGroup]
            set key [expr {$group eq "NULL" || $level > 0 ? "" : [$group getName]}]
            set box [$inst getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set column [expr {int(($x - $core_x) / $column_width)}]
            dict lappend by_group $key [list $column [expr {$column % 2 ? $y : -$y}] $iterm $x $y]
        }

        set cell [$db findMaster [expr {$level == 0 ? $::scan_enable_leaf_buffer : $::scan_enable_buffer}]]
        set count 0
        dict for {key entries} $by_group {
            set entries [lsort -integer -index 0 [lsort -real -index 1 $entries]]
            for {set first 0} {$first < [llength $entries]} {incr first $fanout} {
                set part [lrange $entries $first [expr {$first + $fanout - 1}]]
                set name "scan_en_${level}_$count"
                set buffer [odb::dbInst_create [block] $cell $name]
                set net [odb::dbNet_create [block] $name]
                set sum_x 0.0
                set sum_y 0.0
                foreach entry $part {
                    set iterm [lindex $entry 2]
                    $iterm disconnect
                    $iterm connect $net
                    set sum_x [expr {$sum_x + [lindex $entry 3]}]
                    set sum_y [expr {$sum_y + [lindex $entry 4]}]
                }
                [$buffer findITerm X] connect $net
                [$buffer findITerm A] connect $root
                $buffer setLocation [dbu [expr {$sum_x / [llength $part]}]] [dbu [expr {$sum_y / [llength $part]}]]
                $buffer setPlacementStatus PLACED
                if {$key ne ""} {
                    [[block] findGroup $key] addInst $buffer
                }
                lappend tree_nets $net
                lappend tree_buffers $buffer
                incr count
            }
        }
        puts "scan: scan_en tree level $level, $count buffers of [$cell getName] for [llength $loads] loads"
        incr level
    }

    # Where the top level's buffers lie millimetres apart, the port's own net
    # is left to repair, which puts repeaters along it.
    foreach net $tree_nets {
        if {$net eq $root && [info exists ::scan_enable_root_free] && $::scan_enable_root_free} continue
        $net setDoNotTouch 1
    }
    foreach buffer $tree_buffers {
        $buffer setDoNotTouch 1
    }
    return [llength $tree_buffers]
}

# ----------------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------------
# Setup repair moves a scan input behind an inverter pair where the flop's
# output is also a critical net. Each such input goes back onto the net of
# the cell that launches its link, and inverters left without loads go.
proc chain_load {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {$pin eq "SCD"} {
        return 1
    }
    if {[$master getName] eq $::lockup_cell && $pin eq "D"} {
        return 1
    }
    expr {[$master isBlock] && [string match scan_in* $pin]}
}

proc passes_through {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}

proc restore_chain_links {} {
    set moves {}
    set cells {}
    foreach net [[block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [chain_load $iterm] ? $iterm : [continue]} }]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads $bterm
            }
        }
        if {![llength $loads]} continue

        # Back to the launching cell, counting inverters
        set source $net
        set inverters 0
        set passed {}
        while {1} {
            set output [$source getFirstOutput]
            if {$output eq "NULL" || ![passes_through [$output getInst]]} break
            set cell [$output getInst]
            if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} {
                incr inverters
            }
            lappend passed [$cell getName]
            set source [[$cell findITerm A] getNet]
        }
        if {$inverters == 0 || $inverters % 2} continue
        lappend moves [list $source $loads]
        lappend cells {*}$passed
    }

    set moved 0
    foreach move $moves {
        lassign $move source loads
        foreach load $loads {
            $load disconnect
            $load connect $source
            incr moved
        }
    }

    # Cells of the pairs that now drive nothing, from the loads back
    set removed 0
    foreach name $cells {
        set cell [[block] findInst $name]
        if {$cell eq "NULL"} continue
        set output [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    puts "scan: $moved chain links taken off inverter pairs, $removed cells left without loads removed"
}

# ----------------------------------------------------------------------------
# slice_diodes.tcl  Antenna diodes at the hardened blocks' pins
# ----------------------------------------------------------------------------

# The flow's antenna check does not count the gates behind a block's input
# pins, so a long wire of this level into such a pin can break the rule
# unseen. A pin whose net already has a diode near it is skipped, so the
# step may be sourced again after repair.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width  [microns [$diode_master getWidth]]
set diode_reach  40.0
set diode_count  0

# Whether a net has a diode near a point
proc diode_near {net x y} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::antenna_diode} continue
        set box [$inst getBBox]
        set diode_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set diode_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $::diode_reach} {
            return 1
        }
    }
    return 0
}

# The placement group whose region holds a point, or NULL
proc group_at {x y} {
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]]
                && $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
                return $group
            }
        }
    }
    return "NULL"
}

# A diode centred on a point, in the given placement group if there is one
proc add_diode {net x y group} {
    if {[diode_near $net $x $y]} {
        return 0
    }
    while {[[block] findInst "boundary_diode_$::diode_count"] ne "NULL"} {
        incr ::diode_count
    }
    set inst [odb::dbInst_create [block] $::diode_master "boundary_diode_$::diode_count"]

    # The shift enable tree is held from repair, and is held again once the
    # diode is on it.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    $inst setLocation [dbu [expr {$x - $::diode_width / 2}]] [dbu [expr {$y - $::row_height / 2}]]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr ::diode_count
    return 1
}

# ----------------------------------------------------------------------------
# Block inputs and the gates that block outputs drive
# ----------------------------------------------------------------------------
# A diode at a block input is aimed at the first row beyond the halo, across
# the edge nearest to the pin. Where a placement region begins there, the
# diode joins its group, or legal placement would push it past the region
# (70 to 90 um from the block-bus pins). A diode at a gate joins the gate's
# group. Clock pins are left out, because the tree is built after this step
# and its leaf beside each block keeps that wire short.
set at_inputs 0
set at_gates  0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $diode_blocks} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} continue
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[get_property [get_pins $pin_name] is_clock]} continue

            set pin [$iterm getBBox]
            set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            set offset [expr {$macro_halo + $row_height}]
            set edges [list \
                [expr {$pin_x - $x0}] [list [expr {$x0 - $offset}] $pin_y] \
                [expr {$x1 - $pin_x}] [list [expr {$x1 + $offset}] $pin_y] \
                [expr {$pin_y - $y0}] [list $pin_x [expr {$y0 - $offset}]] \
                [expr {$y1 - $pin_y}] [list $pin_x [expr {$y1 + $offset}]]]
            lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] x y
            incr at_inputs [add_diode $net $x $y [group_at $x $y]]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                if {[[$gate getMaster] getName] eq $antenna_diode} continue
                set gate_box [$gate getBBox]
                set x [microns [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]]
                set y [microns [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]]
                incr at_gates [add_diode $net $x $y [$gate getGroup]]
            }
        }
    }
}
puts "diodes: $at_inputs at block inputs, $at_gates at gates driven by blocks"

global_connect
detailed_placement
check_placement

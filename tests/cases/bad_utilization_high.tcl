# ----------------------------------------------------------------------------
# bad_utilization_high.tcl  Small gates swapped to drive strength 2
# ----------------------------------------------------------------------------

set larger {
    sg13g2_nand2_1  sg13g2_nand2_2
    sg13g2_nor2_1   sg13g2_nor2_2
    sg13g2_a21oi_1  sg13g2_a21oi_2
}

# Keep-out boxes in database units
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]

# A wider cell that would reach into a halo or out of the core is put back,
# so that the damage changes the utilization alone.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $larger $name]} continue
    $inst swapMaster [$db findMaster [dict get $larger $name]]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set clear [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
    foreach keep $halos {
        lassign $keep hx0 hy0 hx1 hy1
        if {min($x1, $hx1) > max($x0, $hx0) && min($y1, $hy1) > max($y0, $hy0)} {
            set clear 0
            break
        }
    }
    if {$clear} {
        incr swapped
    } else {
        $inst swapMaster [$db findMaster $name]
    }
}
puts "swapped $swapped cells to drive strength 2"

# ----------------------------------------------------------------------------
# 2_scan.tcl  Scan flip-flops in place of plain ones
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage $results/2_floorplan.odb

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every flop takes its scan twin before the grid is built, since edits of
# this kind crash on IHP once the grid exists. Data, clock, reset and
# outputs stay on their nets; the shift enable is joined here and the scan
# inputs are stitched after the first global placement.
set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0

foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]

    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    # The scan flop takes the place of the plain one in its group too.
    set scan_flop [odb::dbInst_create [block] $twin $inst_name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

save_stage 2_scan

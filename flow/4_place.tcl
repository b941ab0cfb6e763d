# ----------------------------------------------------------------------------
# 4_place.tcl  Global placement, scan stitching, legal placement, repair
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
open_stage $results/3_pdn.odb

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Global placement with timing
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legal placement and repair
# ----------------------------------------------------------------------------
# The shift enable reaches every flop, and repair_design builds its tree.
detailed_placement
repair_design
if {$place_repair_timing} {
    repair_timing -setup
}

# Repair adds ties and buffers on the nets of the memories' strips, which
# would be placed outside the fenced channels, across the corridor. Each
# such cell that meets a memory's pin or a cell of its strip joins the
# memory's group, so that it stands in the strip.
if {[info exists memories]} {
    set joinable [list [lindex $tie_high 0] [lindex $tie_low 0]]
    foreach {role spec} $memories {
        set group [[block] findGroup "${role}_cells"]
        set nets {}
        foreach inst [concat [find_macros [lindex $spec 0]] [$group getInsts]] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        foreach net [lsort -unique $nets] {
            if {[llength [$net getITerms]] > 8} continue
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                set name [[$cell getMaster] getName]
                if {[$cell getGroup] eq "NULL" && ($name in $joinable || [string match sg13g2_buf_* $name])} {
                    $group addInst $cell
                }
            }
        }
    }
}
detailed_placement
check_placement
estimate_parasitics -placement

set scan_tree [get_nets -of_objects [get_ports scan_en]]
puts "scan: scan_en drives [llength [get_pins -of_objects $scan_tree -filter {direction == input}]] pins at the port"

report_stage 4_place
save_stage 4_place

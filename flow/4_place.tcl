# ----------------------------------------------------------------------------
# 4_place.tcl  Global placement, scan stitching, legal placement, repair
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
open_stage $results/3_pdn.odb

# ----------------------------------------------------------------------------
# Read registers and first global placement
# ----------------------------------------------------------------------------
source flow/memory_cells.tcl
place_read_registers
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Shift enable tree
# ----------------------------------------------------------------------------
source flow/scan_tree.tcl
scan_enable_tree
global_connect

# ----------------------------------------------------------------------------
# Global placement with timing
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legal placement and repair
# ----------------------------------------------------------------------------
detailed_placement
repair_design
if {$place_repair_timing} {
    repair_timing -setup
}
restore_chain_links
hold_memory_cells
detailed_placement
check_placement
estimate_parasitics -placement

set scan_tree [get_nets -of_objects [get_ports scan_en]]
puts "scan: scan_en drives [llength [get_pins -of_objects $scan_tree -filter {direction == input}]] pins at the port"

report_stage 4_place
save_stage 4_place

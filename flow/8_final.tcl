# ----------------------------------------------------------------------------
# 8_final.tcl  Fill, supply connections and the final database
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
set stage_corners $timing_corners
set ::clock_tree_built 1
open_stage $results/7_route.odb
file mkdir $results/reports

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Router rules and antennas on the final wires
# ----------------------------------------------------------------------------
drt::check_drc -output_file $results/reports/8_final.drc.rpt
check_antennas -report_file $results/reports/8_final.antenna.rpt

save_stage 8_final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $results/8_final.spef
report_tree 8_final.clock
report_stage 8_final

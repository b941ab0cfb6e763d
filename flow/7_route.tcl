# ----------------------------------------------------------------------------
# 7_route.tcl  Global and detailed route, antenna repair
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
set stage_corners $timing_corners
set ::clock_tree_built 1
open_stage $results/6_cts.odb
source flow/scan_tree.tcl
source flow/memory_cells.tcl
source flow/repair_chains.tcl
file mkdir $results/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $results/reports/7_route.groute.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $results/reports/7_route.congestion.rpt]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# The tree stage repairs on straight wires, which cross the memories, and
# takes out buffers that the routes around them need. Setup is repaired in
# the functional view and hold with the enable free, as in that stage, and
# the level is then routed anew.
# Slew and load keep a margin, since the routes come out longer than their
# global estimates. A chain link put back on its flop's output can break the
# fanout limit, so the limits are repaired once more after that.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts [format "route: wns %.3f ns, hold %.3f ns at the first global route" [worst_slack -max] [worst_slack -min]]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup
if {[worst_slack -max] < 0 && [strip_failing_chains 50]} {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    estimate_parasitics -global_routing
    repair_timing -setup
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
restore_chain_links
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
while {[hold_memory_cells]} {}
hold_memory_chains
detailed_placement
check_placement
if {[info exists diode_blocks]} {
    source flow/slice_diodes.tcl
}

tee -file $results/reports/7_route.groute.rpt [list global_route -verbose \
    -congestion_report_file $results/reports/7_route.congestion.rpt]
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts [format "route: wns %.3f ns, hold %.3f ns at global route" [worst_slack -max] [worst_slack -min]]
unset_case_analysis [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $results/reports/7_route.drc.rpt -verbose 1 \
    -droute_end_iter $droute_iterations

# Nets that still break the antenna rules get diodes and a second route.
set antennas [check_antennas -report_file $results/reports/7_route.antenna.rpt]
if {$antennas} {
    puts "route: $antennas antenna nets after the first route"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
    detailed_route -output_drc $results/reports/7_route.drc.rpt -verbose 1 \
        -droute_end_iter $droute_iterations
    check_antennas -report_file $results/reports/7_route.antenna.rpt
}

# The database is saved before extraction, which drops the router's patches.
save_stage 7_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_tree 7_route.clock
report_stage 7_route

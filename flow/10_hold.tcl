# ----------------------------------------------------------------------------
# 10_hold.tcl  Hold repair in shift mode on the routed database
# ----------------------------------------------------------------------------

# In shift mode one tester clock drives every clock pin, so hold is timed
# between the clock domains there alone. The functional constraints call
# the domains asynchronous, and no earlier stage sees those paths. This stage
# reads the shift constraints, which the Makefile passes, and mends only the
# ends that miss.
source flow/load.tcl
set stage_corners $timing_corners
set ::clock_tree_built 1
open_stage $results/9_eco.odb
source flow/scan_tree.tcl
file mkdir $results/reports

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
corner_wire_rc
extract_corners $results/10_hold.start.spef
foreach name $stage_corners {
    puts [format "hold: shift hold %.3f ns at %s before repair" [worst_slack -min -corner $name] $name]
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
restore_chain_links
if {[info exists diode_blocks]} {
    source flow/slice_diodes.tcl
}
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, antennas and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $results/reports/10_hold.drc.rpt -verbose 1 \
    -droute_end_iter $droute_iterations
set antennas [check_antennas -report_file $results/reports/10_hold.antenna.rpt]
if {$antennas} {
    puts "hold: $antennas antenna nets after the route"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
    detailed_route -output_drc $results/reports/10_hold.drc.rpt -verbose 1 \
        -droute_end_iter $droute_iterations
    check_antennas -report_file $results/reports/10_hold.antenna.rpt
}

filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $results/reports/10_hold.drc.rpt

save_stage 10_hold

# ----------------------------------------------------------------------------
# Shift hold on extracted wires
# ----------------------------------------------------------------------------
extract_corners $results/10_hold.spef
set summary [open $results/reports/10_hold.summary.rpt w]
puts $summary [format "%-28s %s" stage 10_hold]
foreach name $stage_corners {
    puts $summary [format "%-28s %.3f" "hold_wns_ns_$name (shift)" [worst_slack -min -corner $name]]
}
close $summary
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $results/reports/10_hold.shift_hold_paths.rpt

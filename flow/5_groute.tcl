# ----------------------------------------------------------------------------
# 5_groute.tcl  Global route, repair on routes and congestion
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
open_stage $results/4_place.odb
file mkdir $results/reports
file delete -force $results/reports/5_groute.reroute.rpt

# ----------------------------------------------------------------------------
# Antenna diodes at hardened blocks, where the level names them
# ----------------------------------------------------------------------------
if {[info exists diode_blocks]} {
    source flow/slice_diodes.tcl
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Congestion is accepted here so that the overflow and its places are seen.
tee -file $results/reports/5_groute.route.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $results/reports/5_groute.congestion.rpt]
estimate_parasitics -global_routing
puts [format "groute: wns %.3f ns, tns %.3f ns before repair" [worst_slack -max] [total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Placement estimates the wires into the memory channels as straight lines
# over the memories, where the routes run around them through the corridor,
# so those nets are repaired again on their routes. The cells that repair
# adds at the memories join their strips, and the level is then routed anew.
if {$groute_repair} {
    source flow/scan_tree.tcl
    source flow/memory_cells.tcl
    repair_design
    repair_timing -setup
    restore_chain_links
    hold_memory_cells
    detailed_placement
    tee -file $results/reports/5_groute.reroute.rpt [list global_route -allow_congestion -verbose \
        -congestion_report_file $results/reports/5_groute.congestion.rpt]
}
write_guides $results/5_groute.guide
estimate_parasitics -global_routing

report_stage 5_groute
save_stage 5_groute

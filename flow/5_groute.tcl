# ----------------------------------------------------------------------------
# 5_groute.tcl  Global route, overflow and congestion
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
open_stage $results/4_place.odb
file mkdir $results/reports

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
write_guides $results/5_groute.guide
estimate_parasitics -global_routing

report_stage 5_groute
save_stage 5_groute

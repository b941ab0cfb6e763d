# ----------------------------------------------------------------------------
# clock_latency.tcl  Mean clock latency of a block's registers
# ----------------------------------------------------------------------------

# Written for each corner in a session of its own, like the timing views.
# The subsystem clocks each block so that the block's registers arrive at
# the mean of its own.
source flow/load.tcl
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set ::clock_tree_built 1
open_stage $results/$stage.odb
file mkdir $results/views
extract_corners $results/views/latency_$corner.spef
set_propagated_clock [all_clocks]

set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
if {!$count} {
    error "latency: no register of clk"
}
set channel [open $results/views/${design}_clock_$corner.txt w]
puts $channel [format "clk %.4f %d" [expr {$total / $count}] $count]
close $channel
puts [format "latency: %s clk registers %d, mean %.3f ns at %s" $design $count [expr {$total / $count}] $corner]

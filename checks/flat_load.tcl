# ----------------------------------------------------------------------------
# flat_load.tcl  Subsystem with four slices flat, one scene
# ----------------------------------------------------------------------------

set flat_dir  $::env(FLAT_DIR)
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
source flow/settings/kit.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A session times one mode at one corner. With several corners loaded,
# generated clocks and latencies mix them, and the port budgets would count
# from one reference pin for all.
if {![info exists modes]} {
    set modes [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
}
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
}
if {[llength $modes] != 1 || [llength $corners] != 1} {
    puts "FAIL inputs: one mode and one corner a session, not '$modes' at '$corners'"
    exit 1
}
set mode   [lindex $modes 0]
set corner [lindex $corners 0]
set scene  ${mode}/$corner

set netlists [list $flat_dir/corr_slice/netlist.v $flat_dir/corr_top/netlist.v]
set spefs {}
foreach instance $instances {
    dict set spefs $corner $instance $flat_dir/corr_slice/$corner.spef
}
dict set spefs $corner "" $flat_dir/corr_top/$corner.spef
set mode_sdcs [dict create $mode [list constraints/corr_top.$mode.sdc]]
set tree_fanout 64

# A test case may replace any input above.
if {[info exists ::env(FAULT_CASE)] && $::env(FAULT_CASE) ne ""} {
    source $::env(FAULT_CASE)
}

set missing {}
foreach file $netlists {
    if {![file exists $file]} { lappend missing "netlist $file" }
}
foreach level {corr_slice corr_top} {
    if {![file exists $flat_dir/$level/source.txt]} { lappend missing "export record $flat_dir/$level/source.txt" }
}
if {![dict exists $spefs $corner]} {
    lappend missing "$corner parasitics"
} else {
    dict for {instance file} [dict get $spefs $corner] {
        if {![file exists $file]} { lappend missing "$corner parasitics of [expr {$instance eq {} ? {corr_top} : $instance}] ($file)" }
    }
}
if {![dict exists $mode_sdcs $mode]} {
    lappend missing "$mode constraints"
} else {
    foreach file [dict get $mode_sdcs $mode] {
        if {![file exists $file]} { lappend missing "$mode constraints $file" }
    }
}
if {[catch {corner_libs $corner} corner_cells]} {
    lappend missing "libraries of corner $corner"
    set corner_cells {}
}
foreach file $corner_cells {
    if {![file exists $file]} { lappend missing "$corner library $file" }
}
if {[llength $missing]} {
    foreach item $missing {
        puts "FAIL inputs: missing $item"
    }
    exit 1
}

set parasitics {}
foreach level {corr_slice corr_top} {
    set channel [open $flat_dir/$level/source.txt]
    lappend parasitics [string trim [read $channel]]
    close $channel
}
puts "scene: $mode mode at the $corner corner"
puts "parasitics: [join $parasitics {, }]"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $corner_cells {
    read_liberty $lib
}
foreach file $netlists {
    read_verilog $file
}

# The hierarchy is kept, so that each slice's parasitics are read under its
# instance and a net that crosses a slice edge is timed with the wire of both
# levels. Linked flat, such a net would carry only the top's part.
link_design -hier corr_top

# ----------------------------------------------------------------------------
# Tree or not
# ----------------------------------------------------------------------------
# Before the tree, each slice's clock pin drives thousands of sinks on one
# net. Clocks then stay ideal, because a propagated clock over such a net
# says nothing about the tree to come.
set largest_fanout 0
foreach net [concat clk [lmap instance $instances { string cat $instance/clk }]] {
    set fanout [llength [get_pins -quiet -of_objects [get_nets $net]]]
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
}
set ::clock_tree_built [expr {$largest_fanout <= $tree_fanout}]
puts "clock tree: [expr {$::clock_tree_built ? {built} : {none}}] (largest fanout at a clock pin $largest_fanout)"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The estimated SPEF names a net's inner nodes after the net, and the scan
# enable and tie nets share their names with their drivers, so the reader
# takes those nodes for missing pins. Its warning is silenced for estimates
# alone, because in an extracted SPEF it marks a real mismatch.
if {[llength [lsearch -all $parasitics "* estimated *"]]} {
    suppress_msg 1652
}
dict for {instance file} [dict get $spefs $corner] {
    if {$instance eq ""} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as sign-off measures it with the slices as macros. The clock is
# therefore held off the slices while the SDC is read, and let through again
# afterwards. The four ring memories still count among the top's registers
# here, which moves the mean by less than a picosecond.
#
# Two differences from sign-off remain in this timer. The SDC helper leaves
# the scan lockup latches out of the mean, which puts the front-end clock's
# reference up to 10 ps later at the slow corner. The timer also checks an
# output against the reference register's early arrival for setup and late
# arrival for hold, with reconvergence credit, where sign-off takes the late
# and the early one without credit. The top's outputs then read up to
# 0.13 ns worse here.
set held_sinks {}
foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"] {
        if {[string match $instance/* [get_full_name $pin]]} { lappend held_sinks $pin }
    }
}
if {$::clock_tree_built} {
    if {[llength $held_sinks] < [llength $instances]} {
        puts "FAIL inputs: the clock pins of the slices reach no cell inside them"
        exit 1
    }
    set_disable_timing $held_sinks
}
foreach file [dict get $mode_sdcs $mode] {
    read_sdc $file
}
if {$::clock_tree_built} {
    unset_disable_timing $held_sinks
}

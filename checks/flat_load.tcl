# ----------------------------------------------------------------------------
# flat_load.tcl  Subsystem with four slices flat, by mode and corner
# ----------------------------------------------------------------------------

set flat_dir  $::env(FLAT_DIR)
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
source flow/settings/kit.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists corners]} {
    set corners {slow fast}
}
set netlists [list $flat_dir/corr_slice/netlist.v $flat_dir/corr_top/netlist.v]
set spefs {}
foreach corner $corners {
    foreach instance $instances {
        dict set spefs $corner $instance $flat_dir/corr_slice/$corner.spef
    }
    dict set spefs $corner "" $flat_dir/corr_top/$corner.spef
}
if {![info exists modes]} {
    set modes {func shift}
}
set mode_sdcs {}
foreach mode $modes {
    dict set mode_sdcs $mode [list constraints/corr_top.$mode.sdc]
}
set tree_fanout 64

# A test case may replace any input above.
if {[info exists ::env(FAULT_CASE)] && $::env(FAULT_CASE) ne ""} {
    source $::env(FAULT_CASE)
}

set missing {}
foreach file $netlists {
    if {![file exists $file]} { lappend missing "netlist $file" }
}
dict for {corner paths} $spefs {
    dict for {instance file} $paths {
        if {![file exists $file]} { lappend missing "$corner parasitics of [expr {$instance eq {} ? {corr_top} : $instance}] ($file)" }
    }
}
dict for {mode files} $mode_sdcs {
    foreach file $files {
        if {![file exists $file]} { lappend missing "$mode constraints $file" }
    }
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
puts "parasitics: [join $parasitics {, }]"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# Both corners' cells are read, and each scene names its own by library.
set corner_cells {}
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
        dict lappend corner_cells $corner [file rootname [file tail $lib]]
    }
}
foreach file $netlists {
    read_verilog $file
}
link_design corr_top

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
set estimated [llength [lsearch -all $parasitics "* estimated *"]]
if {$estimated} {
    suppress_msg 1652
}

# Estimates have no corners, so both scenes then share one set of files.
set corner_spef [concat {*}[lmap corner $corners { list $corner $corner }]]
if {$estimated == [llength $parasitics] && $corners eq {slow fast}
    && [dict get $spefs slow] eq [string map {fast.spef slow.spef} [dict get $spefs fast]]} {
    set corner_spef {slow slow fast slow}
}
foreach corner [lsort -unique [dict values $corner_spef]] {
    dict for {instance file} [dict get $spefs $corner] {
        if {$instance eq ""} {
            read_spef -name $corner $file
        } else {
            read_spef -name $corner -path $instance $file
        }
    }
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# Each read_sdc makes its mode, and a scene can only name a mode that exists.
foreach mode $modes {
    foreach file [dict get $mode_sdcs $mode] {
        read_sdc -mode $mode $file
    }
}
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_cells $corner] \
            -spef [dict get $corner_spef $corner]
        lappend scenes ${mode}_$corner
    }
}

# The SDC's own set_propagated_clock does not hold once its mode gets
# scenes, so it is given again for each mode.
if {$::clock_tree_built} {
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

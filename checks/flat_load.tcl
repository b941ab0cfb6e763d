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
# Register arrivals
# ----------------------------------------------------------------------------
# Early and late clock arrival at the clock pin of every register of one
# clock, by level (corr_top or a slice instance), counted from the clock edge
# that the register acts on, then early and late of the rising edge alone.
# A lockup latch therefore counts from the falling edge that opens it.
# Memories and clock gates are no sinks of the tree and are left out.
proc register_arrivals {clock} {
    if {[dict exists $::arrival_cache $clock]} {
        return [dict get $::arrival_cache $clock]
    }
    set found {}
    foreach {edge kind} {rise edge_triggered fall edge_triggered rise level_sensitive fall level_sensitive} {
        foreach pin [all_registers -${edge}_clock $clock -$kind -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property [get_property $cell liberty_cell] name] in $::sram_macros} continue
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[get_property $output is_clock]} { set gate 1 }
            }
            if {$gate} continue
            set times {}
            foreach property [list arrival_min_$edge arrival_max_$edge arrival_min_rise arrival_max_rise] {
                lappend times [get_property $pin $property]
            }
            if {0 in [lmap time $times { expr {[string is double -strict $time] && abs($time) < 1e6} }]} continue
            set name [get_full_name $pin]
            set level corr_top
            foreach instance $::instances {
                if {[string match $instance/* $name]} { set level $instance }
            }
            set origins [lrepeat 2 [dict get $::clock_edges $clock $edge]]
            lappend origins {*}[lrepeat 2 [dict get $::clock_edges $clock rise]]
            dict set found $level $name [lmap time $times origin $origins { expr {$time - $origin} }]
        }
    }
    dict set ::arrival_cache $clock $found
    return $found
}
set arrival_cache {}

proc mean_arrival {arrivals} {
    set sum 0.0
    dict for {name times} $arrivals {
        lassign $times early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [dict size $arrivals]}
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as sign-off measures it with the slices as macros. The clock is
# therefore held off the slices while the SDC is read, and let through again
# afterwards.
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

# Port delays that name a reference register are held back while the SDC is
# read, and set again below against the register that sign-off would pick.
# This timer's SDC helper leaves the lockup latches out of its mean and
# counts the memories in. The timer also times an output against the
# reference register's early arrival for setup and its late arrival for
# hold, with reconvergence credit, where sign-off takes the late and the
# early arrival without credit. Read as written, the top's outputs came out
# up to 0.13 ns worse than at sign-off.
set port_delays {}
foreach command {set_input_delay set_output_delay} {
    rename $command ::held_$command
    proc $command {args} [string map [list COMMAND $command] {
        set at [lsearch -exact $args -reference_pin]
        if {$at < 0} {
            lappend ::port_delays [list COMMAND "" $args]
            return [::held_COMMAND {*}$args]
        }
        set pin [lindex $args $at+1]
        set name [expr {[sta::is_object $pin] ? [get_full_name $pin] : $pin}]
        lappend ::port_delays [list COMMAND $name [lreplace $args $at $at+1]]
        return
    }]
}
foreach file [dict get $mode_sdcs $mode] {
    read_sdc $file
}
foreach command {set_input_delay set_output_delay} {
    rename $command ""
    rename ::held_$command $command
}
if {$::clock_tree_built} {
    unset_disable_timing $held_sinks
}

# Clock edges, from the constraints as the timer wrote them
close [file tempfile written_sdc]
write_sdc $written_sdc
set channel [open $written_sdc]
set written [read $channel]
close $channel
file delete $written_sdc
set clock_edges {}
foreach line [split $written \n] {
    if {![regexp {^create_clock .*-name (\S+) .*-period (\S+)} $line -> clock period]} continue
    set waveform [list 0.0 [expr {$period / 2}]]
    if {[regexp -- {-waveform \{(\S+) (\S+)\}} $line -> rise fall]} {
        set waveform [list $rise $fall]
    }
    dict set clock_edges [string trim $clock "{}"] [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]
}

# ----------------------------------------------------------------------------
# References of the top
# ----------------------------------------------------------------------------
# The reference of a clock is the top's register nearest the mean arrival of
# all the top's registers of that clock, as sign-off picks it. Each held
# delay is set again against the clock edge, with that register's late
# arrival added for -max and its early arrival for -min.
set references {}
foreach delay $port_delays {
    lassign $delay command pin arguments
    if {$pin eq ""} continue
    set clock ""
    set value ""
    set sides {}
    set flags {}
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock      { set clock [lindex $arguments [incr index]] }
            -max - -min { lappend sides $word }
            -clock_fall - -network_latency_included - -source_latency_included {
                puts "FAIL inputs: $command with $word against a reference register is not restated"
                exit 1
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend flags $word
                } elseif {$value eq "" && [string is double -strict $word]} {
                    set value $word
                } else {
                    lappend objects $word
                }
            }
        }
    }
    set clock_name [expr {[sta::is_object $clock] ? [get_name $clock] : $clock}]
    if {$value eq "" || $clock_name eq "" || [llength $objects] != 1} {
        puts "FAIL inputs: $command [join $arguments { }] does not read"
        exit 1
    }

    if {![dict exists $references $clock_name]} {
        set arrivals [register_arrivals $clock_name]
        if {![dict exists $arrivals corr_top]} {
            puts "FAIL inputs: no register of the top has an arrival of $clock_name"
            exit 1
        }
        set arrivals [dict get $arrivals corr_top]
        set mean [mean_arrival $arrivals]
        set ranked {}
        dict for {name times} $arrivals {
            lassign $times early late rise_early rise_late
            lappend ranked [list [expr {abs(($rise_early + $rise_late) / 2 - $mean)}] $name]
        }
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
        lassign [dict get $arrivals $nearest] early late rise_early rise_late
        set rise [dict get $clock_edges $clock_name rise]
        dict set references $clock_name [dict create pin $nearest mean $mean count [dict size $arrivals] \
            early [expr {$rise_early + $rise}] late [expr {$rise_late + $rise}]]
        puts [format "reference %s corr_top %s: %.3f ns over %d registers, from %s" \
            $corner $clock_name $mean [dict size $arrivals] $nearest]
    }

    foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
        set arrival [dict get $references $clock_name [expr {$side eq "-max" ? "late" : "early"}]]
        set restated [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        $command -clock $clock_name $side {*}$flags $restated {*}$objects
    }
}

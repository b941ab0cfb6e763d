# ----------------------------------------------------------------------------
# handoff_model.tcl  Port arcs of the subsystem, on its model or netlist
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
set view    $::env(MODEL_VIEW)
set handoff $::env(HANDOFF)
set work    $::env(MODEL_WORK)
source flow/settings/kit.tcl
source flow/settings/$design.tcl
set corner  $::env(CORNER)

# The model is timed as one cell of a harness that has the subsystem's own
# ports. The netlist is timed as its own harness, because its port nets
# lose their parasitics below another level.
set libs [corner_libs $corner]
set sdc $::env(SDC)
if {$view eq "model"} {
    set model $handoff/$design/${design}_$corner.lib
    if {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne ""} {
        set model $::env(MODEL_LIB)
    }
    lappend libs $model
    set netlist $work/harness.v
    set top     ${design}_harness
    set spef    ""
} else {
    foreach lef $block_lefs {
        set block [file rootname [file tail $lef]]
        lappend libs $handoff/$block/${block}_$corner.lib
    }
    set netlist $handoff/$design/$design.v
    set top     $design
    set spef    $handoff/$design/${design}_$corner.spef
}
set record $::env(ARC_RECORD)

foreach file [concat $libs [list $netlist $spef $sdc]] {
    if {$file ne "" && ![file exists $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
if {$spef ne ""} {
    read_spef $spef
}
set_operating_conditions -analysis_type on_chip_variation
read_sdc $sdc

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs  [lsort [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set name
}]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# Each figure is the worst of the paths that a query finds: the slack of an
# input whose data arrives with the clock edge, or the arrival at an output.
set channel [open $record w]
puts $channel [join [list view $view $corner] \t]
if {$view eq "model"} {
    foreach pin [get_pins u_top/*] {
        puts $channel [join [list port [get_property $pin lib_pin_name] [get_property $pin direction]] \t]
    }
} else {
    foreach port [get_ports *] {
        puts $channel [join [list port [get_full_name $port] [get_property $port direction]] \t]
    }
}

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {

    # Inputs against each clock that captures them
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach port $inputs {
        foreach {side figure} {max setup min hold} {
            set query [list report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay $side -format end -digits 6]
            with_output_to_variable text $query
            set slacks {}
            foreach line [split $text \n] {
                if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> required actual slack]} {
                    lappend slacks $slack
                }
            }
            if {[llength $slacks]} {
                puts $channel [join [list arc $port $clock $figure [tcl::mathfunc::min {*}$slacks]] \t]
            }
        }
    }

    # Outputs launched by each clock
    unset_input_delay -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach {side figure} {max late min early} {
        set query [list report_checks -from [get_clocks $clock] -to [get_ports $outputs] -path_delay $side \
            -format end -digits 6 -group_path_count 100000 -endpoint_path_count 1]
        with_output_to_variable text $query
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> port required actual slack]} {
                puts $channel [join [list arc $port $clock $figure $actual] \t]
            }
        }
    }

    # Paths from inputs straight to outputs
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach {side figure} {max through_late min through_early} {
        set query [list report_checks -from [get_ports $inputs] -to [get_ports $outputs] -path_delay $side \
            -format end -digits 6 -group_path_count 100000 -endpoint_path_count 1]
        with_output_to_variable text $query
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> port required actual slack]} {
                puts $channel [join [list arc $port $clock $figure $actual] \t]
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
}
puts $channel "end"
close $channel
puts "model arcs: $view at $corner in $record"

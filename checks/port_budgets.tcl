# ----------------------------------------------------------------------------
# port_budgets.tcl  Slice port budgets measured flat, every instance
# ----------------------------------------------------------------------------

set out     $::env(CHECK_DIR)
set port_groups {blk st res scan}
set unbudgeted {clk rst_n}

# A figure that the timer leaves unset, or sets to an infinite time, means
# that no path reaches the pin.
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# ----------------------------------------------------------------------------
# Summary of both corners
# ----------------------------------------------------------------------------
# Run by tclsh once each corner has had its own session. The slow session
# gives the late figures and the fast one the early figures.
if {[info commands read_liberty] eq ""} {
    set failed 0
    set corners {slow fast}
    set figures {}
    set references {}
    set all_pins {}
    foreach corner $corners {
        set file $out/func_$corner.tsv
        if {![file exists $file]} {
            puts "FAIL inputs: the $corner corner has no record ($file)"
            set failed 1
            continue
        }
        set channel [open $file]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
        set complete 0
        set number 0
        foreach line $lines {
            incr number
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                "# reference" {
                    lassign $fields -> instance reference registers
                    if {![timed $reference] || ![string is integer -strict $registers] || $registers == 0} {
                        puts "FAIL reference/$corner/$instance: line $number of $file does not read"
                        set failed 1
                        continue
                    }
                    dict set references $corner $instance $reference
                }
                "# complete" {
                    set complete 1
                }
                pin {
                    lassign $fields -> instance group direction port figure
                    if {[llength $fields] != 6 || $group ni $port_groups || $direction ni {in out}
                        || !([timed $figure] || $figure eq "-")} {
                        puts "FAIL inputs: line $number of $file does not read"
                        set failed 1
                        continue
                    }
                    set key [list $instance $group $direction]
                    dict set all_pins $key $port 1
                    if {$figure ne "-"} {
                        dict set figures $key $corner $port $figure
                    }
                }
                default {
                    if {![string match "#*" [lindex $fields 0]]} {
                        puts "FAIL inputs: line $number of $file does not read"
                        set failed 1
                    }
                }
            }
        }
        if {!$complete} {
            puts "FAIL inputs: the record of the $corner corner is incomplete ($file)"
            set failed 1
        }
    }

    # Every instance must show every group, in one direction at least.
    foreach instance [lsort -unique [concat {*}[lmap {corner by_instance} $references { dict keys $by_instance }]]] {
        foreach group $port_groups {
            if {![llength [lsearch -all -index 1 [lsearch -all -inline -index 0 [dict keys $all_pins] $instance] $group]]} {
                puts "FAIL inputs: $instance has no $group pins in the records"
                set failed 1
            }
        }
    }
    if {![dict size $references]} {
        puts "FAIL inputs: no instance in the records"
        set failed 1
    }

    # ------------------------------------------------------------------------
    # Budgets
    # ------------------------------------------------------------------------
    # Every [[timing.port]] entry of the slice's sign-off configuration that
    # covers the func mode and whose name matches a port of a group binds
    # that group. An entry that names ports overrides the one for "*", as
    # sign-off reads them.
    set budget_file [expr {[info exists ::env(BUDGET_FILE)] ? $::env(BUDGET_FILE) : "signoff/corr_slice.toml"}]
    set entries {}
    if {![file exists $budget_file]} {
        puts "FAIL inputs: no budgets ($budget_file)"
        set failed 1
    } else {
        set channel [open $budget_file]
        set entry ""
        foreach line [split [read $channel] \n] {
            set line [string trim [regsub {#.*$} $line ""]]
            if {[string match {\[*} $line]} {
                if {$entry ne ""} { lappend entries $entry }
                set entry [expr {$line eq {[[timing.port]]} ? {name {}} : ""}]
                continue
            }
            if {$entry eq "" || $line eq ""} continue
            if {[regexp {^name\s*=\s*"([^"]*)"$} $line -> name]} {
                dict set entry name [list $name]
            } elseif {[regexp {^name\s*=\s*\[(.*)\]$} $line -> names]} {
                dict set entry name [regexp -all -inline {[^",\s]+} $names]
            } elseif {[regexp {^modes\s*=\s*\[(.*)\]$} $line -> modes]} {
                dict set entry modes [regexp -all -inline {[^",\s]+} $modes]
            } elseif {[regexp {^(input|output)_ns\s*=\s*\[\s*(\S+)\s*,\s*(\S+)\s*\]$} $line -> direction low high]
                      && [timed $low] && [timed $high]} {
                dict set entry [dict get {input in output out} $direction] [list $low $high]
            } elseif {[regexp {^(input|output)_pct\s*=} $line]} {
                puts "FAIL inputs: budgets in percent are not read ($line)"
                set failed 1
            }
        }
        if {$entry ne ""} { lappend entries $entry }
        close $channel
    }
    set budgets {}
    set named {}
    foreach key [dict keys $all_pins] {
        lassign $key instance group direction
        foreach entry $entries {
            if {![dict exists $entry $direction]} continue
            if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} continue
            set matched 0
            foreach name [dict get $entry name] {
                set pattern [string map {[ \\[ ] \\]} $name]
                if {[llength [lsearch -all -glob [dict keys [dict get $all_pins $key]] $pattern]]} {
                    set matched 1
                }
            }
            if {!$matched} continue
            if {[dict get $entry name] eq "*" && [dict exists $named $group $direction]} continue
            if {[dict get $entry name] ne "*"} {
                dict set named $group $direction 1
            }
            dict set budgets $group $direction [dict get $entry $direction]
        }
    }

    # A test case may change any budget read above.
    if {[info exists ::env(BUDGET_CASE)] && $::env(BUDGET_CASE) ne ""} {
        source $::env(BUDGET_CASE)
    }

    # ------------------------------------------------------------------------
    # Judgement by instance and group
    # ------------------------------------------------------------------------
    set rows {}
    foreach key [lsort [dict keys $all_pins]] {
        lassign $key instance group direction
        set item $instance/${group}_$direction
        if {![dict exists $budgets $group $direction]} {
            puts "FAIL budget/$item: no [dict get {in input out output} $direction] budget applies"
            set failed 1
            continue
        }
        lassign [dict get $budgets $group $direction] low high
        set row [list $instance $group $direction]
        set verdict PASS
        foreach corner $corners pick {max min} {
            if {![dict exists $references $corner $instance]} {
                puts "FAIL reference/$corner/$instance: no mean clock arrival"
                set failed 1
                set verdict FAIL
                lappend row - - -
                continue
            }
            lappend row [format %.3f [dict get $references $corner $instance]]
            if {![dict exists $figures $key $corner]} {
                puts "FAIL paths/$corner/$item: no pin of [dict size [dict get $all_pins $key]] has a timed path"
                set failed 1
                set verdict FAIL
                lappend row - -
                continue
            }
            set ranked [lsort -real -index 1 [lsort -index 0 [lmap {port figure} [dict get $figures $key $corner] { list $port $figure }]]]
            lassign [expr {$pick eq "max" ? [lindex $ranked end] : [lindex $ranked 0]}] port figure
            lappend row [format %.3f $figure] $port
            if {$figure > $high + 5e-4 || $figure < $low - 5e-4} {
                puts "FAIL budget/$corner/$item: $port at [format %.3f $figure] ns, outside \[$low, $high\] ns"
                set failed 1
                set verdict FAIL
            }
        }
        lappend row $low $high $verdict
        lappend rows $row
        if {$verdict eq "PASS"} {
            puts "PASS budget/$item: within \[$low, $high\] ns"
        }
    }

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------
    set header {instance group direction reference_slow late port_late reference_fast early port_early budget_min budget_max verdict}
    set channel [open $out/port_budgets.tsv w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel

    set format "%-9s %-5s %-4s %9s %8s  %-16s %9s %8s  %-16s %6s %6s  %s"
    set channel [open $out/port_budgets.txt w]
    puts $channel "slice port budgets, func mode, figures from the mean clock arrival at each instance's registers (ns)"
    puts $channel "late: input arrival, or external delay left for setup, at slow"
    puts $channel "early: input arrival, or external delay left for hold, at fast\n"
    puts $channel [format $format instance group dir ref_slow late pin ref_fast early pin min max verdict]
    foreach row $rows {
        puts $channel [format $format {*}$row]
    }
    close $channel
    puts "\n[exec cat $out/port_budgets.txt]"

    if {$failed} {
        puts "port budgets: FAIL"
        exit 1
    }
    puts "port budgets: all passed"
    exit 0
}

# ----------------------------------------------------------------------------
# One corner of the flat subsystem
# ----------------------------------------------------------------------------
set start [clock seconds]
source checks/flat_load.tcl
if {$mode ne "func"} {
    puts "FAIL inputs: the budgets are measured in the func mode, not $mode"
    exit 1
}
if {!$::clock_tree_built} {
    puts "FAIL inputs: without a clock tree there is no clock arrival to count from"
    exit 1
}
set period [get_property [get_clocks clk] period]
set record [open $out/func_$corner.tsv w]
puts $record "# parasitics\t[join $parasitics {, }]"
puts $record "# period\t$period"

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------
# The mean clock arrival, midway between early and late, over the registers
# of each instance, as sign-off counts them in the slice alone.
set arrivals [register_arrivals clk]
set reference {}
foreach instance $instances {
    if {![dict exists $arrivals $instance]} {
        puts "FAIL reference/$corner/$instance: no clocked register"
        continue
    }
    set registers [dict size [dict get $arrivals $instance]]
    dict set reference $instance [mean_arrival [dict get $arrivals $instance]]
    puts $record "# reference\t$instance\t[dict get $reference $instance]\t$registers"
    puts [format "reference %s %s: %.3f ns over %d registers" $corner $instance [dict get $reference $instance] $registers]
}

# ----------------------------------------------------------------------------
# Figures at the slice pins
# ----------------------------------------------------------------------------
# Input: arrival at the pin less the reference. Output: the delay that the
# top leaves after the pin, as an output delay would state it. For setup
# that is reference + period - required, and for hold reference - required,
# so that a negative hold figure asks for a negative minimum budget.
set unknown {}
foreach instance $instances {
    if {![dict exists $reference $instance]} continue
    set origin [dict get $reference $instance]
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[regsub {\[[0-9]+\]$} $port ""] in $unbudgeted} continue
        set group [lindex [split $port _] 0]
        if {$group ni $port_groups} {
            lappend unknown $instance/$port
            continue
        }
        set direction [dict get {input in output out} [get_property $pin direction]]
        set figure -
        if {$corner eq "slow"} {
            set arrival  [tcl::mathfunc::max {*}[lmap edge {rise fall} { get_property $pin arrival_max_$edge }]]
            set required [tcl::mathfunc::min {*}[lmap edge {rise fall} { get_property $pin required_max_$edge }]]
        } else {
            set arrival  [tcl::mathfunc::min {*}[lmap edge {rise fall} { get_property $pin arrival_min_$edge }]]
            set required [tcl::mathfunc::max {*}[lmap edge {rise fall} { get_property $pin required_min_$edge }]]
        }
        if {[timed $arrival] && [timed $required]} {
            if {$direction eq "in"} {
                set figure [expr {$arrival - $origin}]
            } elseif {$corner eq "slow"} {
                set figure [expr {$origin + $period - $required}]
            } else {
                set figure [expr {$origin - $required}]
            }
            set figure [format %.4f $figure]
        }
        puts $record [join [list pin $instance $group $direction $port $figure] \t]
    }
}
foreach name $unknown {
    puts "FAIL groups: $name belongs to no budget group"
}

# A record without its last line fails in the summary.
set failed [expr {[llength $unknown] || [dict size $reference] != [llength $instances]}]
if {!$failed} {
    puts $record "# complete"
}
close $record
puts "port budgets func/$corner: [expr {[clock seconds] - $start}] s"
exit $failed

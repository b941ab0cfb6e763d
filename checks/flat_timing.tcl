# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold across slice and subsystem
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Summary of the scenes
# ----------------------------------------------------------------------------
# Run by tclsh once every scene has had its own session. A scene without a
# record, or a record line that does not read, fails.
if {[info exists ::env(FLAT_SCENES)]} {
    set out $::env(CHECK_DIR)
    set failed 0
    set scenes {}
    set ports {}
    set notes {}
    foreach scene $::env(FLAT_SCENES) {
        set file $out/$scene.tsv
        if {![file exists $file]} {
            puts "FAIL scenes: $scene has no record ($file)"
            set failed 1
            continue
        }
        set channel [open $file]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
        set verdict ""
        set number 0
        foreach line $lines {
            incr number
            set fields [split $line \t]
            if {[regexp {^# (\S+)$} [lindex $fields 0] -> key]} {
                if {$key eq "verdict"} {
                    set verdict [lindex $fields 1]
                } else {
                    set note [join [lrange $fields 1 end] { }]
                    dict lappend notes $key [expr {$key eq "reference" ? "[string map {_ /} $scene] $note" : $note}]
                }
                continue
            }
            lassign $fields kind mode corner instance group direction setup setup_from setup_to hold hold_from hold_to
            set figures_read [expr {[llength $fields] == 12
                && [string is double -strict $setup] + ($setup eq "-")
                && [string is double -strict $hold] + ($hold eq "-")}]
            if {!$figures_read || "$mode/$corner" ne [string map {_ /} $scene] || $kind ni {all port}} {
                puts "FAIL scenes: line $number of $file does not read"
                set failed 1
                continue
            }
            if {$kind eq "all"} {
                dict set scenes $scene [list $setup $hold $setup_from $setup_to $hold_from $hold_to]
            } else {
                dict set ports [list $instance $group $direction] $scene [list $setup $hold $setup_from $setup_to $hold_from $hold_to]
            }
        }
        if {![dict exists $scenes $scene] || $verdict ni {PASS FAIL}} {
            puts "FAIL scenes: the record of $scene is incomplete ($file)"
            set failed 1
        } elseif {$verdict eq "FAIL"} {
            set failed 1
        }
    }

    # Each group must be timed in some scene, setup or hold. Reset inputs
    # have no hold check, since the SDC takes their hold paths out.
    set table {}
    foreach key [lsort [dict keys $ports]] {
        lassign $key instance group direction
        set worst {setup - hold -}
        dict for {scene figures} [dict get $ports $key] {
            foreach check {setup hold} slack [lrange $figures 0 1] {
                set previous [dict get $worst $check]
                if {$slack ne "-" && ($previous eq "-" || $slack < $previous)} {
                    dict set worst $check $slack
                }
            }
        }
        if {[dict get $worst setup] eq "-" && [dict get $worst hold] eq "-"} {
            puts "FAIL port/$instance/${group}_$direction: no path timed in any scene"
            set failed 1
        }
        dict set table $instance $group $direction $worst
    }

    set columns {{setup in} {setup out} {hold in} {hold out}}
    set lines [list [format "%-10s %-8s %9s %9s %9s %9s" instance group {*}$columns]]
    dict for {instance by_group} $table {
        dict for {group by_direction} $by_group {
            set cells {}
            foreach column $columns {
                lassign $column check direction
                if {[dict exists $by_direction $direction]} {
                    lappend cells [dict get $by_direction $direction $check]
                } else {
                    lappend cells none
                }
            }
            lappend lines [format "%-10s %-8s %9s %9s %9s %9s" $instance ${group}_* {*}$cells]
        }
    }
    set channel [open $out/port_slack.txt w]
    puts $channel "slack through the slice ports, worst of all scenes (ns)"
    puts $channel [join $lines \n]
    close $channel

    set channel [open $out/port_slack.tsv w]
    puts $channel [join {instance group direction scene setup_ns hold_ns setup_from setup_to hold_from hold_to} \t]
    dict for {key by_scene} $ports {
        dict for {scene figures} $by_scene {
            puts $channel [join [concat $key [string map {_ /} $scene] $figures] \t]
        }
    }
    close $channel

    set channel [open $out/summary.txt w]
    foreach key {parasitics clocks reference} {
        if {![dict exists $notes $key]} continue
        foreach note [lsort -unique [dict get $notes $key]] {
            puts $channel [format "%-11s %s" $key $note]
        }
    }
    puts $channel ""
    dict for {scene figures} $scenes {
        lassign $figures setup hold setup_from setup_to hold_from hold_to
        puts $channel [format "%-11s setup %7s ns  hold %7s ns" [string map {_ /} $scene] $setup $hold]
        puts $channel "            setup $setup_from to $setup_to"
        puts $channel "            hold  $hold_from to $hold_to"
    }
    puts $channel ""
    puts $channel "slack through the slice ports, worst of all scenes (ns)"
    puts $channel [join $lines \n]
    close $channel

    puts [join $lines \n]
    if {$failed} {
        puts "flat timing: FAIL"
        exit 1
    }
    puts "flat timing: all passed"
    exit 0
}

set start [clock seconds]
source checks/flat_load.tcl
set out $::env(CHECK_DIR)
file mkdir $out
set failed 0
set checks {setup max hold min}

proc worst_path {arguments} {
    set worst ""
    set worst_slack ""
    foreach path_end [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack] || abs($slack) >= 1e9} continue
        if {$worst eq "" || $slack < $worst_slack} {
            set worst $path_end
            set worst_slack $slack
        }
    }
    if {$worst eq ""} {
        return {"" "" ""}
    }
    set from [get_full_name [get_property $worst startpoint]]
    set to   [get_full_name [get_property $worst endpoint]]
    return [list [format %.3f $worst_slack] $from $to]
}

proc judge {item slack} {
    if {$slack eq ""} {
        puts "FAIL $item: no path timed"
        set ::failed 1
    } elseif {$slack < 0} {
        puts "FAIL $item: $slack ns"
        set ::failed 1
    } else {
        puts "PASS $item: $slack ns"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without parasitics fails unless it has no load. The tree leaves
# a few such buffers, which the extraction skips.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL parasitics/$scene: the annotation report does not read"
    set failed 1
} else {
    set section ""
    set loaded {}
    set idle 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
        } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == input"]
            if {[llength $loads]} { lappend loaded $name } else { incr idle }
        }
    }
    set gaps [expr {[llength $loaded] + $partial}]
    set result [expr {$gaps ? "FAIL" : "PASS"}]
    if {$gaps} { set failed 1 }
    puts "$result parasitics/$scene: $gaps drivers with loads lack parasitics, $partial of them in part ($idle without loads skipped)"
    foreach name [lrange $loaded 0 4] {
        puts "    $name"
    }
}

# ----------------------------------------------------------------------------
# Port budget references
# ----------------------------------------------------------------------------
# Once the tree is built, every port delay must count from one register of
# the top for its clock. Without one it counts from time 0, and a register
# inside a slice means that the slices' clock was not held off. The delays
# are judged as the SDC gave them, before they were set again against the
# reference that sign-off picks.
write_sdc $out/${mode}_$corner.sdc

set reference_pins {}
set from_zero {}
foreach delay $port_delays {
    lassign $delay command pin arguments
    set at [lsearch -exact $arguments -clock]
    set clock [expr {$at < 0 ? "none" : [lindex $arguments $at+1]}]
    if {[sta::is_object $clock]} { set clock [get_name $clock] }
    if {$pin ne ""} {
        dict set reference_pins $clock $pin 1
        continue
    }
    foreach port [lindex $arguments end] {
        set name [expr {[sta::is_object $port] ? [get_full_name $port] : $port}]
        dict set from_zero $clock $name 1
    }
}
if {![llength $port_delays]} {
    puts "FAIL reference/$scene: no port delay in the constraints"
    set failed 1
}

set reference_notes {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set pins [expr {[dict exists $reference_pins $clock] ? [dict keys [dict get $reference_pins $clock]] : {}}]
    set ports [expr {[dict exists $from_zero $clock] ? [dict keys [dict get $from_zero $clock]] : {}}]
    set restated [expr {[dict exists $references $clock] ? [dict get $references $clock pin] : "none"}]
    lappend reference_notes $clock $restated
    if {!$::clock_tree_built} continue
    if {[llength $ports]} {
        puts "FAIL reference/$scene/$clock: [llength $ports] ports count from time 0 ([join [lrange [lsort $ports] 0 2] {, }])"
        set failed 1
    } elseif {[llength $pins] != 1} {
        puts "FAIL reference/$scene/$clock: [llength $pins] reference registers ([join $pins { }])"
        set failed 1
    } elseif {[regexp {^u_slice[0-3]/} [lindex $pins 0]]} {
        puts "FAIL reference/$scene/$clock: [lindex $pins 0] is inside a slice"
        set failed 1
    } else {
        set mean [format %.3f [dict get $references $clock mean]]
        puts "PASS reference/$scene/$clock: $restated, mean $mean ns over [dict get $references $clock count] registers"
    }
}

# ----------------------------------------------------------------------------
# Worst paths of the scene
# ----------------------------------------------------------------------------
set rows {}
set scene_worst {}
foreach {check delay} $checks {
    lassign [worst_path [list -path_delay $delay]] slack from to
    dict set scene_worst $check [list $slack $from $to]
    judge $check/$scene $slack
    if {$slack ne ""} {
        puts "    $from to $to"
    }
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $out/${mode}_$corner.$check.rpt
}
lappend rows [list all $mode $corner - - - {*}[dict get $scene_worst setup] {*}[dict get $scene_worst hold]]

# ----------------------------------------------------------------------------
# Slice port groups
# ----------------------------------------------------------------------------
# Groups are the port names up to the first underscore. A path through an
# input pin ends at the slice's port register behind it, and one through an
# output pin starts at the register in front of it. The clock port carries
# no data and is left out.
set clock_ports {clk}
set port_worst {}
foreach instance $instances {
    set groups {}
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        regsub {\[[0-9]+\]$} $port "" port
        if {$port in $clock_ports} continue
        set group [lindex [split $port _] 0]
        set direction [get_property $pin direction]
        dict lappend groups [list $group $direction] $pin
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key group direction
        set short [dict get {input in output out} $direction]
        set row [list port $mode $corner $instance $group $short]
        foreach {check delay} $checks {
            set found [worst_path [list -through [dict get $groups $key] -path_delay $delay]]
            lappend row {*}$found
            set slack [lindex $found 0]
            set item port_$check/$scene/$instance/${group}_$short
            if {$slack eq ""} {
                puts "none $item: no path in this scene"
                continue
            }
            judge $item $slack
            if {![dict exists $port_worst $check] || $slack < [lindex [dict get $port_worst $check] 0]} {
                dict set port_worst $check [list $slack [dict get $groups $key]]
            }
        }
        lappend rows $row
    }
}

# The worst path through any slice port, setup and hold, in full
set channel [open $out/${mode}_$corner.ports.rpt w]
close $channel
foreach {check delay} $checks {
    if {![dict exists $port_worst $check]} continue
    report_checks -through [lindex [dict get $port_worst $check] 1] -path_delay $delay \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/${mode}_$corner.ports.rpt
}

# ----------------------------------------------------------------------------
# Scene record
# ----------------------------------------------------------------------------
set channel [open $out/${mode}_$corner.tsv w]
puts $channel "# parasitics\t[join $parasitics {, }]"
puts $channel "# clocks\t[expr {$::clock_tree_built ? {propagated} : {ideal, no clock tree yet}}]"
foreach {clock pin} $reference_notes {
    puts $channel "# reference\t$clock\t$pin"
}
foreach row $rows {
    puts $channel [join [lmap field $row { if {$field eq ""} { string cat - } else { set field } }] \t]
}
puts $channel "# verdict\t[expr {$failed ? {FAIL} : {PASS}}]"
close $channel

puts "\nflat timing $scene: [expr {[clock seconds] - $start}] s"
if {$failed} {
    puts "flat timing $scene: FAIL"
    exit 1
}
puts "flat timing $scene: all passed"

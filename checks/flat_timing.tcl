# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold across slice and subsystem
# ----------------------------------------------------------------------------

set start [clock seconds]
source checks/flat_load.tcl
set out $::env(CHECK_DIR)
file mkdir $out
set failed 0

proc worst_slack {arguments} {
    set worst ""
    foreach path_end [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc figure {slack} {
    if {$slack eq ""} {
        return -
    }
    format %.3f $slack
}

proc judge {item slack} {
    if {$slack eq ""} {
        puts "FAIL $item: no path timed"
        set ::failed 1
    } elseif {$slack < 0} {
        puts [format "FAIL %s: %.3f ns" $item $slack]
        set ::failed 1
    } else {
        puts [format "PASS %s: %.3f ns" $item $slack]
    }
}

# ----------------------------------------------------------------------------
# Worst slack by scene
# ----------------------------------------------------------------------------
set checks {setup max hold min}
set worst {}
foreach scene $scenes {
    foreach {check delay} $checks {
        set slack [worst_slack [list -scenes $scene -path_delay $delay]]
        dict set worst $scene $check $slack
        lassign [split $scene _] mode corner
        judge $check/$mode/$corner $slack
    }
}

# ----------------------------------------------------------------------------
# Slice port groups
# ----------------------------------------------------------------------------
# Each group is timed through the instance's pins, so that input paths end
# and output paths start at the slice's own port registers.
set groups     {blk st res scan}
set directions {input in output out}
set detail [open $out/port_slack.tsv w]
puts $detail "instance\tgroup\tdirection\tscene\tsetup_ns\thold_ns"
set table {}
foreach instance $instances {
    foreach group $groups {
        foreach {direction short} $directions {
            set pins [get_pins -quiet $instance/${group}_* -filter "direction == $direction"]
            if {![llength $pins]} continue
            set group_worst {setup "" hold ""}
            foreach scene $scenes {
                set row [list $instance $group $short $scene]
                foreach {check delay} $checks {
                    set slack [worst_slack [list -through $pins -scenes $scene -path_delay $delay]]
                    lappend row [figure $slack]
                    set previous [dict get $group_worst $check]
                    if {$slack ne "" && ($previous eq "" || $slack < $previous)} {
                        dict set group_worst $check $slack
                    }
                }
                puts $detail [join $row \t]
            }
            foreach {check delay} $checks {
                set slack [dict get $group_worst $check]
                dict set table $instance $group $check$short $slack
                judge port_$check/$instance/${group}_$short $slack
            }
        }
    }
}
close $detail

# ----------------------------------------------------------------------------
# Table and summary
# ----------------------------------------------------------------------------
set columns {setupin setupout holdin holdout}
set header [format "%-10s %-6s %9s %9s %9s %9s" instance group "setup in" "setup out" "hold in" "hold out"]
set lines [list $header]
dict for {instance by_group} $table {
    dict for {group figures} $by_group {
        set cells [lmap column $columns {
            figure [expr {[dict exists $figures $column] ? [dict get $figures $column] : ""}]
        }]
        lappend lines [format "%-10s %-6s %9s %9s %9s %9s" $instance ${group}_* {*}$cells]
    }
}
set channel [open $out/port_slack.txt w]
puts $channel [join $lines \n]
close $channel
puts "\nslack at the slice port registers, worst of all scenes (ns)"
puts [join $lines \n]

set clocks [expr {$::clock_tree_built ? "propagated" : "ideal, no clock tree yet"}]
set channel [open $out/summary.txt w]
puts $channel "parasitics  [join $parasitics {, }]"
puts $channel "clocks      $clocks"
foreach scene $scenes {
    puts $channel [format "%-11s setup %7s ns  hold %7s ns" $scene \
        [figure [dict get $worst $scene setup]] [figure [dict get $worst $scene hold]]]
}
puts $channel ""
puts $channel [join $lines \n]
close $channel

puts "\nflat timing: [expr {[clock seconds] - $start}] s, clocks $clocks"
if {$failed} {
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: all passed"

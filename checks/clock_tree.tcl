# ----------------------------------------------------------------------------
# clock_tree.tcl  Flat clock insertion and skew over four slices
# ----------------------------------------------------------------------------

set start [clock seconds]
set insertion_limit 5.1
set skew_limit      0.7
set modes           func
set corners         $::env(CORNER)
source checks/flat_load.tcl
set out $::env(CHECK_DIR)
file mkdir $out

if {!$::clock_tree_built} {
    puts "FAIL clock tree: no clock tree yet (a clock pin drives $largest_fanout pins)"
    exit 1
}

# ----------------------------------------------------------------------------
# Latency of every register
# ----------------------------------------------------------------------------
# Insertion is the late arrival at the clock pin. Skew is taken between the
# means of early and late arrival, so that the derates do not count twice.
# A session holds one corner, because pin arrivals are the worst of all scenes.
set failed 0
set lines [list [format "%-7s %-10s %9s %9s %9s" corner level "least" "most" "latest"]]
foreach corner $corners {
    set latest 0.0
    set latest_pin ""
    set ranges {}
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        dict for {level by_pin} [register_arrivals $clock] {
            dict for {name times} $by_pin {
                lassign $times early late
                set mean [expr {($late + $early) / 2}]
                if {![dict exists $ranges $level]} {
                    dict set ranges $level [list $mean $mean $late]
                }
                lassign [dict get $ranges $level] least most level_latest
                dict set ranges $level [list [expr {min($least, $mean)}] [expr {max($most, $mean)}] [expr {max($level_latest, $late)}]]
                if {$late > $latest} {
                    set latest $late
                    set latest_pin $name
                }
            }
        }
    }

    set slice_least ""
    set slice_most ""
    foreach level [concat $instances corr_top] {
        if {![dict exists $ranges $level]} {
            puts "FAIL clock tree: no register of $level has a clock arrival at $corner"
            set failed 1
            continue
        }
        lassign [dict get $ranges $level] least most level_latest
        lappend lines [format "%-7s %-10s %9.3f %9.3f %9.3f" $corner $level $least $most $level_latest]
        if {$level eq "corr_top"} continue
        if {$slice_least eq "" || $least < $slice_least} { set slice_least $least }
        if {$slice_most eq "" || $most > $slice_most} { set slice_most $most }
    }

    if {$latest <= 0.0} {
        puts "FAIL clock tree: no register has a clock latency at $corner, so clocks are ideal"
        set failed 1
        continue
    }
    set result [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { set failed 1 }
    puts [format "%s insertion/%s: %.3f ns at %s (limit %.2f ns)" $result $corner $latest $latest_pin $insertion_limit]

    if {$slice_least ne ""} {
        set skew [expr {$slice_most - $slice_least}]
        set result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        if {$result eq "FAIL"} { set failed 1 }
        puts [format "%s skew/%s: %.3f ns over the four slices (limit %.2f ns)" $result $corner $skew $skew_limit]
    }
}

set channel [open $out/latency_$corners.txt w]
puts $channel "parasitics  [join $parasitics {, }]"
puts $channel "clock latency of the registers, mean of early and late, and latest arrival (ns)"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

puts "\nclock tree: [expr {[clock seconds] - $start}] s"
if {$failed} {
    puts "clock tree: FAIL"
    exit 1
}
puts "clock tree: all passed"

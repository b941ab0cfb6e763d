# ----------------------------------------------------------------------------
# stage_timing.tcl  Functional slack of a saved stage by corner
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Summary of the corners
# ----------------------------------------------------------------------------
# Run by tclsh once every corner has had its own session. A corner without
# its record, or a figure that does not read, leaves no summary.
if {[info exists ::env(TIMING_CORNERS)]} {
    set stage   $::env(TIMING_STAGE)
    set reports $::env(RESULTS)/reports
    set keys    {wns_ns tns_ns hold_wns_ns hold_tns_ns}
    set figures {}
    foreach corner $::env(TIMING_CORNERS) {
        set file $reports/$stage.func_$corner.rpt
        if {![file exists $file]} {
            puts "timing: no record of corner $corner ($file)"
            exit 1
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach key $keys {
            set pattern [format {^%s_%s \(func\)\s+(-?[0-9]+\.[0-9]+)$} $key $corner]
            if {![regexp -line $pattern $text -> value]} {
                puts "timing: no figure ${key}_$corner (func) in $file"
                exit 1
            }
            dict set figures $corner $key $value
        }
    }

    # The stage's figures are those of its worse corner.
    set lines [list [format "%-28s %s" stage $stage]]
    foreach key $keys {
        set worst [tcl::mathfunc::min {*}[lmap corner $::env(TIMING_CORNERS) { dict get $figures $corner $key }]]
        lappend lines [format "%-28s %.3f" "$key (func)" $worst]
    }
    foreach corner $::env(TIMING_CORNERS) {
        foreach key $keys {
            lappend lines [format "%-28s %.3f" "${key}_$corner (func)" [dict get $figures $corner $key]]
        }
    }
    set summary $reports/$stage.func_summary.rpt
    set channel [open $summary.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $summary.new $summary
    puts [join $lines \n]
    exit 0
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# Sign-off times one corner at a time, and so does this session, on the
# parasitics that the stage extracted for its corner. The functional view
# holds the test pins low, as the stages' own summaries do.
source flow/load.tcl
set stage  $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set stage_corners [list $corner]
set ::clock_tree_built 1
open_stage $results/$stage.odb
read_spef -corner $corner $results/${stage}_$corner.spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set reports $results/reports
file mkdir $reports
set channel [open $reports/$stage.func_$corner.rpt w]
puts $channel [format "%-28s %s" stage $stage]
puts $channel [format "%-28s %.3f" "wns_ns_$corner (func)" [worst_slack -max]]
puts $channel [format "%-28s %.3f" "tns_ns_$corner (func)" [total_negative_slack -max]]
puts $channel [format "%-28s %.3f" "hold_wns_ns_$corner (func)" [worst_slack -min]]
puts $channel [format "%-28s %.3f" "hold_tns_ns_$corner (func)" [total_negative_slack -min]]
close $channel

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/$stage.func_paths_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/$stage.func_hold_paths_$corner.rpt
puts [format "timing: %s at %s, setup %.3f ns, hold %.3f ns" $stage $corner [worst_slack -max] [worst_slack -min]]

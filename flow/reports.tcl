# ----------------------------------------------------------------------------
# reports.tcl  Timing, area and cell reports of a stage
# ----------------------------------------------------------------------------

# Standard cells over the core less macros and their halos
proc utilization {} {
    set core [[block] getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_y0 [microns [$core yMin]]
    set core_x1 [microns [$core xMax]]
    set core_y1 [microns [$core yMax]]
    set blocked 0.0
    foreach inst [find_macros *] {
        set box [$inst getBBox]
        set x0 [expr {max($core_x0, [microns [$box xMin]] - $::macro_halo)}]
        set y0 [expr {max($core_y0, [microns [$box yMin]] - $::macro_halo)}]
        set x1 [expr {min($core_x1, [microns [$box xMax]] + $::macro_halo)}]
        set y1 [expr {min($core_y1, [microns [$box yMax]] + $::macro_halo)}]
        set blocked [expr {$blocked + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
    }
    set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
    return [list [standard_cell_area] $free [expr {100.0 * [standard_cell_area] / $free}]]
}

# Instances by kind of cell
proc cell_counts {} {
    set counts [dict create total 0 buffers 0 inverters 0 flops 0 latches 0 clock_gates 0 macros 0 other 0]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict incr counts total
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_inv_* $name]} {
            dict incr counts inverters
        } elseif {[string match sg13g2_*df* $name]} {
            dict incr counts flops
        } elseif {[string match sg13g2_dl* $name]} {
            dict incr counts latches
        } elseif {[string match sg13g2_*gcp* $name]} {
            dict incr counts clock_gates
        } else {
            dict incr counts other
        }
    }
    return $counts
}

proc report_stage {stage} {
    set reports $::results/reports
    file mkdir $reports

    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $reports/$stage.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
    report_cell_usage -verbose > $reports/$stage.cells.rpt

    lassign [utilization] cell_area free percent
    set counts [cell_counts]
    set summary [open $reports/$stage.summary.rpt w]
    puts $summary [format "%-28s %s" stage $stage]
    puts $summary [format "%-28s %.3f" "wns_ns (flow)" [worst_slack -max]]
    puts $summary [format "%-28s %.3f" "tns_ns (flow)" [total_negative_slack -max]]
    puts $summary [format "%-28s %.0f" cell_area_um2 $cell_area]
    puts $summary [format "%-28s %.0f" free_core_um2 $free]
    puts $summary [format "%-28s %.1f" utilization_pct $percent]
    dict for {kind count} $counts {
        puts $summary [format "%-28s %d" "cells_$kind" $count]
    }
    puts $summary [format "%-28s %d" cells_without_buffers \
        [expr {[dict get $counts total] - [dict get $counts buffers]}]]
    puts $summary [format "%-28s %d" cells_without_buffers_inverters \
        [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts inverters]}]]

    # Functional view, as sign-off reads it: the test pins held low.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    puts $summary [format "%-28s %.3f" "wns_ns (func)" [worst_slack -max]]
    puts $summary [format "%-28s %.3f" "tns_ns (func)" [total_negative_slack -max]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts $summary [format "%-28s %.3f" "hold_wns_ns (func)" [worst_slack -min]]
        puts $summary [format "%-28s %.3f" "hold_tns_ns (func)" [total_negative_slack -min]]
        if {[info exists ::stage_corners]} {
            foreach name $::stage_corners {
                puts $summary [format "%-28s %.3f" "wns_ns_$name (func)" [worst_slack -max -corner $name]]
                puts $summary [format "%-28s %.3f" "hold_wns_ns_$name (func)" [worst_slack -min -corner $name]]
            }
        }
        report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 3 > $reports/$stage.func_hold_paths.rpt
    }
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $reports/$stage.func_paths.rpt
    unset_case_analysis [get_ports {scan_en scan_mode}]
    close $summary
}

# Clock insertion and skew, and the arrival at each memory's clock pin, at
# each corner of the session
proc report_tree {name} {
    set reports $::results/reports
    file mkdir $reports
    set file $reports/$name.rpt
    close [open $file w]
    set scenes [expr {[info exists ::stage_corners] ? $::stage_corners : [list {}]}]
    foreach scene $scenes {
        set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
        set text [open $file a]
        puts $text "\nCorner [expr {$scene eq "" ? $::corner : $scene}]\n"
        close $text
        tee -append -file $file [list report_clock_latency -digits 3 {*}$options]
        tee -append -file $file [list report_clock_skew -digits 3 {*}$options]
        tee -append -file $file [list report_clock_skew -hold -digits 3 {*}$options]
    }
    foreach inst [find_macros *] {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property $pin is_register_clock]} continue
            foreach scene $scenes {
                set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
                set text [open $file a]
                puts $text "\n[get_full_name $pin] $scene"
                close $text
                tee -append -file $file [list report_arrival -digits 3 {*}$options $pin]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# repair_chains.tcl  Strip repair buffer chains off failing paths
# ----------------------------------------------------------------------------

# Repair can string dozens of small buffers along one path and then fail on
# it, as on the reset net to a far memory strip. The buffers that repair
# added on the worst failing paths are removed, so that the next repair
# buffers those nets afresh. An empty list is never passed on, because
# remove_buffers then strips every buffer, the clock tree too.
proc strip_failing_chains {path_count} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count $path_count -slack_max 0] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {![llength $cell]} continue
            set name [get_full_name $cell]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]] \
                    && [regexp {^(rebuffer|load_slew|fanout|split)} $name]} {
                lappend names $name
            }
        }
    }
    set names [lsort -unique $names]
    puts "chains: [llength $names] repair buffers on failing paths removed"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}

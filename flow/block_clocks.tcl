# ----------------------------------------------------------------------------
# block_clocks.tcl  Clock arrival at hardened blocks
# ----------------------------------------------------------------------------

# Mean late arrival at a clock's registers of this level, blocks left out
proc register_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} continue
        set total [expr {$total + $late}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

proc block_clock_pins {} {
    set pins {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_blocks} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# The block's own mean register latency at the slow corner, which its views
# step writes beside its slow Liberty view
proc block_latency {} {
    set lib [lindex $::block_libs 0]
    set name [regsub {_slow\.lib$} $lib "_clock_slow.txt"]
    set channel [open $name]
    set words [split [string trim [read $channel]]]
    close $channel
    if {[lindex $words 0] ne "clk" || ![string is double -strict [lindex $words 1]]} {
        error "block latency: $name does not hold the mean latency of clk"
    }
    return [lindex $words 1]
}

# Each block clock pin gets buffers in front of it until it is within the
# tolerance of the arrival that clocks the block's registers the offset
# before the mean of this level's own, and of the latest pin. One buffer
# adds about 0.13 ns at slow, so the pins then lie up to a buffer apart.
# The buffers in front of a pin that lies further below the latest are then
# trimmed one at a time from the pin back: each takes the cell of trim_cells,
# or keeps its own, that brings the pin nearest the latest without passing
# it by more than the tolerance. A weaker cell is not always slower: on the
# light load of a block's clock pin, trimming to weaker cells left u_slice1
# 0.12 ns earlier than before and 0.216 ns before the latest pin (top 33),
# which took the skew over the four slices to 0.909 ns.
proc balance_block_clocks {buffer tolerance limit offset prefix {trim_cells {}}} {
    set pins [block_clock_pins]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    set level_mean [register_latency clk]
    set inside [block_latency]
    set goal [expr {max($latest, $level_mean - $inside - $offset)}]
    puts [format "%s: registers of this level at %.3f ns, blocks %.3f ns below their pin, latest pin %.3f ns, goal %.3f ns" \
        $prefix $level_mean $inside $latest $goal]
    foreach pin $pins {
        set name [get_full_name $pin]
        set before [get_property $pin arrival_max_rise]
        set added 0
        while {[get_property $pin arrival_max_rise] < $goal - $tolerance && $added < $limit} {
            set inserted [insert_buffer -buffer_cell $buffer -load_pins $name \
                -buffer_name block_clock -net_name block_clock]
            [[block] findInst [get_full_name $inserted]] setDoNotTouch 1
            incr added
        }
        puts [format "%s: %s clocked at %.3f ns, %.3f after %d buffers" \
            $prefix $name $before [get_property $pin arrival_max_rise] $added]
    }

    set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    foreach pin $pins {
        set name [get_full_name $pin]
        set chain {}
        set net [[[block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
        set net [$net getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match block_clock* [[$driver getInst] getName]]} break
            lappend chain [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        foreach inst $chain {
            if {[get_property $pin arrival_max_rise] >= $latest - $tolerance} break
            $inst setDoNotTouch 0
            set best [[$inst getMaster] getName]
            set best_gap [expr {abs($latest - [get_property $pin arrival_max_rise])}]
            foreach cell $trim_cells {
                replace_cell [$inst getName] $cell
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival <= $latest + $tolerance && abs($latest - $arrival) < $best_gap} {
                    set best $cell
                    set best_gap [expr {abs($latest - $arrival)}]
                }
            }
            replace_cell [$inst getName] $best
            $inst setDoNotTouch 1
        }
        puts [format "%s: %s trimmed to %.3f ns, latest %.3f" \
            $prefix $name [get_property $pin arrival_max_rise] $latest]
    }
}

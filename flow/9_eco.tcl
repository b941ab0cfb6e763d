# ----------------------------------------------------------------------------
# 9_eco.tcl  Timing repair on the extracted final database
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
set stage_corners $timing_corners
set ::clock_tree_built 1
open_stage $results/8_final.odb
source flow/scan_tree.tcl
source flow/memory_cells.tcl
source flow/block_clocks.tcl
file mkdir $results/reports

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Only the cells that repair adds or resizes move, and only their nets are
# routed again. Hold met its margin on the global routes, so only ends that
# now miss it are mended: padding every narrow end here put delay cells on
# the memories' inputs, whose setup the early memory clock has already
# shortened.
# The wires are timed as sign-off extracts them, and the wires that repair
# adds or changes are estimated at the same corner capacitance.
corner_wire_rc
extract_corners $results/9_eco.start.spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts [format "eco: wns %.3f ns, hold %.3f ns before repair" [worst_slack -max] [worst_slack -min]]
unset_case_analysis [get_ports {scan_en scan_mode}]

remove_fillers

# ----------------------------------------------------------------------------
# Repair chains
# ----------------------------------------------------------------------------
# Slew repair of the earlier stages can string buffers of one load each
# along a net whose new buffers are legalized away from the wire, each
# lengthening it for the next. In the slice with retimed lanes, 47 of them
# zigzagged between the channel over the nco memory and the rows above the
# code memory, and the reset of u_memory.nco_write missed recovery by
# 2.6 ns. Such chains are taken out here, and repair buffers the nets anew.
if {[info exists eco_chain_length]} {
    set next {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(load_slew|rebuffer)\d+$} $name]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        dict set next $name $loads
    }
    set chained {}
    dict for {name loads} $next {
        set chain [list $name]
        while {[llength $loads] == 1 && [dict exists $next [lindex $loads 0]] && [llength $chain] <= [dict size $next]} {
            lappend chain [lindex $loads 0]
            set loads [dict get $next [lindex $loads 0]]
        }
        if {[llength $chain] >= $eco_chain_length} {
            foreach link $chain {
                dict set chained $link 1
            }
        }
    }
    set names [dict keys $chained]
    set touched {}
    foreach name $names {
        foreach iterm [[[block] findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }

    # The nets that remain keep wires of the old chain, which are routed anew.
    foreach name [lsort -unique $touched] {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $names] buffers taken out of chains of $eco_chain_length or more"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# A level may keep margins on slew, load and setup here (eco_slew_margin,
# eco_cap_margin, eco_setup_margin), and may have a buffer put on every
# port (eco_buffer_ports).
foreach {name value} {eco_slew_margin 0 eco_cap_margin 0 eco_setup_margin 0.0 eco_buffer_ports 0} {
    if {![info exists $name]} {
        set $name $value
    }
}
if {$eco_buffer_ports} {
    buffer_ports -buffer_cell $eco_port_buffer
}

# ----------------------------------------------------------------------------
# Places beside pins
# ----------------------------------------------------------------------------
proc buffer_strength {cell} {
    expr {[regexp {^sg13g2_buf_(\d+)$} $cell -> drive] ? $drive : 0}
}

# A place just outside the edge of the pin's cell that lies nearest the pin
proc beside_pin {pin} {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell [$inst getBBox]
    set gap [dbu 4.0]
    set sides [list \
        [list [expr {$x - [$cell xMin]}] [expr {[$cell xMin] - $gap}] $y] \
        [list [expr {[$cell xMax] - $x}] [expr {[$cell xMax] + $gap}] $y] \
        [list [expr {$y - [$cell yMin]}] $x [expr {[$cell yMin] - $gap}]] \
        [list [expr {[$cell yMax] - $y}] $x [expr {[$cell yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance px py
    return [list [microns $px] [microns $py]]
}

# ----------------------------------------------------------------------------
# Buffers at hardened blocks' outputs
# ----------------------------------------------------------------------------
# A block's port budgets are stated for a small load on each output
# (set_load in its constraints), but the top's wire from an output can run
# far before its first cell. In top 34 the hold delay cell that drives
# u_slice1's scan_out[3] inside the slice drove 0.163 pF of the top's wire
# with 1.02 ns of slew, and the top left 4.712 ns after the pin against
# the budget's 4.70. An output whose net reaches a load further than
# eco_block_output_reach gets a buffer beside the pin.
if {[info exists eco_block_output_buffer]} {
    set buffered {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $clock_blocks} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] found px py
            if {!$found} continue
            set reach 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                lassign [$load getAvgXY] found x y
                if {$found} { set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}] }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set reach [expr {max($reach, abs([$box xMin] - $px) + abs([$box yMin] - $py))}]
            }
            if {[microns $reach] > $eco_block_output_reach} {
                lappend buffered [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    foreach item $buffered {
        lassign $item net_name pin_name
        set buffer [insert_buffer -buffer_cell $eco_block_output_buffer -net [get_nets $net_name] \
            -location [beside_pin [get_pins $pin_name]] -buffer_name block_output -net_name block_output]
        [[block] findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    puts "eco: [llength $buffered] block outputs reaching beyond $eco_block_output_reach um buffered beside their pins"
}

# ----------------------------------------------------------------------------
# Buffers on register ports
# ----------------------------------------------------------------------------
# A port wired straight to a register pin gets a buffer between the two,
# placed below its pin, so that the neighbouring level drives and sees a
# cell of known strength.
proc register_port {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp $::register_cells [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The port's net keeps the port's name, or the netlist joins the two by an
# assignment that the timer reads as a net without parasitics. New names
# carry no brackets, which netlist and parasitics escape differently.
proc port_buffer {bterm} {
    set net   [$bterm getNet]
    set name  [$bterm getName]
    set plain [string map {[ _ ] {}} $name]
    $net rename "port_buffered_$plain"
    set outer [odb::dbNet_create [block] $name]
    $bterm disconnect
    $bterm connect $outer
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::eco_port_buffer] "port_buffer_$plain"]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outer
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set top [[[block] getCoreArea] yMax]
    $buffer setLocation [$pin xMin] [expr {$top - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
}

if {[info exists eco_register_ports] && $eco_register_ports} {
    set buffered {}
    foreach bterm [[block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        if {[register_port $bterm]} {
            lappend buffered [$bterm getName]
        }
    }
    foreach name $buffered {
        port_buffer [[block] findBTerm $name]
    }
    puts "eco: [llength $buffered] register ports buffered: [join $buffered { }]"
}

# ----------------------------------------------------------------------------
# Clock arrival at hardened blocks
# ----------------------------------------------------------------------------
# The routed wires clock the far blocks later than the tree planned, so the
# blocks' clock pins are balanced again on them.
if {[info exists clock_blocks]} {
    balance_block_clocks $block_clock_buffer $block_clock_tolerance $block_clock_limit \
        $block_clock_offset eco $block_clock_trim
}

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------
# A leaf of the tree can serve registers on the far side of a memory, whose
# wire runs round it and reaches them with a slow edge. Registers beyond a
# reach of their leaf driver get a buffer of their own beside them, fed from
# the leaf's own input, so that they stay one tree level deep like their
# neighbours. Fed from the leaf, they were clocked about 0.2 ns late (run
# AM), which took the skew over the four slices to 0.825 ns.
# A memory lies between two points when it spans both of them across and
# stands between them along the other axis, so that the wire runs round it.
# In the slice with retimed lanes, a leaf above the code memory clocked a
# register in the channel below it, 199 um away but about 800 um by wire,
# with 164 ps of slew at the typical corner.
proc memory_between {from to} {
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach {axis other} {0 1 1 0} {
            set low  [expr {min([lindex $from $other], [lindex $to $other])}]
            set high [expr {max([lindex $from $other], [lindex $to $other])}]
            set span [expr {$axis == 0 ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
            set across [expr {$other == 0 ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
            if {[lindex $span 0] <= min([lindex $from $axis], [lindex $to $axis])
                && [lindex $span 1] >= max([lindex $from $axis], [lindex $to $axis])
                && [lindex $across 0] >= $low && [lindex $across 1] <= $high} {
                return 1
            }
        }
    }
    return 0
}

if {[info exists eco_clock_reach]} {
    set moved 0
    set deeper 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp $register_cells [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $eco_clock_reach
                && ![memory_between [list $driver_x $driver_y] [list $x $y]]} continue
            lappend far [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $far]} continue
        set location [list [microns [expr {$sum_x / [llength $far]}]] [microns [expr {$sum_y / [llength $far]}]]]
        set buffer [insert_buffer -buffer_cell $eco_clock_buffer -load_pins $far -location $location \
            -buffer_name far_clock -net_name far_clock]
        set buffer_inst [[block] findInst [get_full_name $buffer]]
        incr moved [llength $far]

        # The leaf's input net keeps to the fanout limit. Where it is full,
        # the buffer stays on the leaf, one level deeper. Four buffers on one
        # such net took it to 11 loads (slice with latch rows).
        set feed [[[$driver getInst] findITerm A] getNet]
        set feed_loads [llength [lsearch -all [lmap iterm [$feed getITerms] { $iterm isInputSignal }] 1]]
        if {$feed_loads < $cts_leaf_fanout} {
            set buffer_input [$buffer_inst findITerm A]
            $buffer_input disconnect
            $buffer_input connect $feed
        } else {
            incr deeper
        }
        $buffer_inst setDoNotTouch 1
    }
    puts "eco: $moved clock pins beyond $eco_clock_reach um of their leaf on buffers of their own, $deeper of these buffers below the leaf"
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Delay cells that the route stage put on a port's path for its hold
# budget are one step smaller where the path has less setup slack than
# eco_hold_trim_slack, and hold repair below pads again what then misses
# hold. In the slice with retimed lanes, st_data[32] missed setup by
# 0.045 ns at sign-off behind 0.51 ns of hold cells, with 0.185 ns of hold
# slack left at fast. In run AU, res_data[132] missed
# its output budget by 0.025 ns behind 1.45 ns of them.
if {[info exists eco_hold_trim] && [llength $eco_hold_trim]} {
    set trimmed 0
    foreach path [find_timing_paths -path_delay max -slack_max $eco_hold_trim_slack -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property [get_property $path startpoint] direction] ne "input"
            && [get_property [get_property $path endpoint] direction] ne "output"} continue
        foreach point [get_property $path points] {
            set inst [get_property [get_property $point pin] instance]
            if {$inst eq "" || ![dict exists $eco_hold_trim [get_property $inst ref_name]]} continue
            replace_cell $inst [dict get $eco_hold_trim [get_property $inst ref_name]]
            incr trimmed
        }
    }
    puts "eco: $trimmed delay cells made smaller on port paths that miss setup"
}
if {[info exists eco_lockup_cells]} {
    set_max_time_borrow 0 [get_cells $eco_lockup_cells]
}
repair_timing -setup -setup_margin $eco_setup_margin
if {[info exists eco_lockup_cells]} {
    set_max_time_borrow $eco_lockup_borrow [get_cells $eco_lockup_cells]
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.0

# A chain link put back on its launching cell can break the load limit, so
# the limits are repaired once more. In top 27 u_slice1's scan_out[1] was
# left driving 2,378 um of wire to its lockup latch (479 fF against 300).
restore_chain_links
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
while {[hold_memory_cells]} {}
if {[info exists diode_blocks]} {
    source flow/slice_diodes.tcl
}
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, antennas and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $results/reports/9_eco.drc.rpt -verbose 1 \
    -droute_end_iter $droute_iterations
set antennas [check_antennas -report_file $results/reports/9_eco.antenna.rpt]
if {$antennas} {
    puts "eco: $antennas antenna nets after the route"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
    detailed_route -output_drc $results/reports/9_eco.drc.rpt -verbose 1 \
        -droute_end_iter $droute_iterations
    check_antennas -report_file $results/reports/9_eco.antenna.rpt
}

# ----------------------------------------------------------------------------
# Slew on the routed wires
# ----------------------------------------------------------------------------
# Repair above sees new and changed wires as estimates, and the route can
# take one of them far round a memory. In run AT the repair buffer
# load_slew14926 (buf_2) drove 1,885 um of wire round the nco memory to
# its A_DIN[5], whose slew read 1.10 ns at sign-off against 0.595, and in
# top 34 a buf_16 drove 1,201 um to a ring memory's A_ADDR[5] (0.41 ns at
# fast against 0.38). The routed wires are extracted, and at each pin over
# its slew limit a buffer weaker than eco_route_slew_buffer that drives it
# takes that cell in its place; where the driver is as strong already, or
# not a buffer, a buffer of that cell is put beside the pin. Those nets are
# routed again.
#
# The buffers between a register and an output port are also made that size
# where their routed output slew exceeds eco_output_slew. The layout tool's
# timer, which writes the subsystem's timing model, and the hand-off's timer
# read such slow wires apart. In top 35 rebuffer4185 (buf_2) drove 0.369 pF
# on the path to axis_tdata[48] at 1.13 ns of slew, its delay read 6 ps apart,
# and the model's late arc came out 10.2 ps over flat timing.
if {[info exists eco_route_slew_buffer]} {
    extract_corners $results/9_eco.route.spef
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set resized {}
    set beside {}
    if {[info exists eco_output_slew]} {
        foreach port [all_outputs] {
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
            while {[llength $driver] == 1} {
                set cell [get_cells -of_objects $driver]
                set strength [buffer_strength [get_property $cell ref_name]]
                if {$strength == 0} break
                if {[get_property $driver slew_max] > $eco_output_slew && $strength < [buffer_strength $eco_route_slew_buffer]} {
                    dict set resized [get_full_name $cell] 1
                }
                set input [get_pins -of_objects $cell -filter "direction == input"]
                set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
            }
        }
    }
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [expr {[llength $driver] == 1 ? [get_full_name [get_cells -of_objects $driver]] : ""}]
        if {$cell ne "" && [buffer_strength [get_property [get_cells $cell] ref_name]] > 0
            && [buffer_strength [get_property [get_cells $cell] ref_name]] < [buffer_strength $eco_route_slew_buffer]} {
            dict set resized $cell 1
        } else {
            dict set beside $name 1
        }
    }
    if {[dict size $resized] || [dict size $beside]} {
        global_route -start_incremental -allow_congestion
        foreach name [dict keys $resized] {
            replace_cell $name $eco_route_slew_buffer
        }
        foreach name [dict keys $beside] {
            insert_buffer -buffer_cell $eco_route_slew_buffer -load_pins [list $name] \
                -location [beside_pin [get_pins $name]] -buffer_name route_slew -net_name route_slew
        }
        detailed_placement
        check_placement
        global_route -end_incremental
        detailed_route -output_drc $results/reports/9_eco.drc.rpt -verbose 1 \
            -droute_end_iter $droute_iterations
        check_antennas -report_file $results/reports/9_eco.antenna.rpt
    }
    puts "eco: pins over the slew limit on routed wires and slow buffers before outputs: [dict size $resized] drivers made $eco_route_slew_buffer ([join [dict keys $resized] { }]), [dict size $beside] pins given one beside them ([join [dict keys $beside] { }])"
}

filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $results/reports/9_eco.drc.rpt

save_stage 9_eco

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_corners $results/9_eco.spef
report_tree 9_eco.clock
report_stage 9_eco

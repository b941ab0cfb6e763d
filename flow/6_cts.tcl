# ----------------------------------------------------------------------------
# 6_cts.tcl  Clock tree, setup repair and hold repair
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/reports.tcl
set stage_corners $timing_corners
open_stage $results/5_groute.odb
source flow/scan_tree.tcl
source flow/memory_cells.tcl
source flow/repair_chains.tcl
source flow/block_clocks.tcl
file mkdir $results/reports

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The fenced channels are opened while the tree is built, so that the leaves
# of a strip's registers can stand among them. A leaf placed outside would
# run its net around the memory stack and through the channel's mouth.
set fences {}
foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL" && [$region getRegionType] eq "EXCLUSIVE"} {
        $region setRegionType INCLUSIVE
        lappend fences $region
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set cts_options {}
if {[info exists cts_leaf_diameter]} {
    lappend cts_options -sink_clustering_max_diameter $cts_leaf_diameter
}
if {[info exists cts_buffers]} {
    lappend cts_options -buf_list $cts_buffers
}
clock_tree_synthesis -sink_clustering_size $cts_leaf_fanout -max_skew $cts_max_skew \
    -apply_ndr $cts_ndr {*}$cts_options
set_propagated_clock [all_clocks]

# A tree buffer whose loads all lie in one strip joins it, from the leaves
# up, and the fences close again.
set joined 1
set tree_cells 0
while {$joined} {
    set joined 0
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || ![passes_through $inst]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set groups {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set group [[$iterm getInst] getGroup]
            lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
            [[block] findGroup [lindex $groups 0]] addInst $inst
            incr joined
            incr tree_cells
        }
    }
}
foreach region $fences {
    $region setRegionType EXCLUSIVE
}
puts "cts: $tree_cells tree cells joined the strips"
detailed_placement
estimate_parasitics -placement
report_tree 6_cts.tree

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------
# Each memory's clock pin moves up the tree by memory_clock_levels buffers,
# so that the memory is clocked ahead of the registers around it. The read
# path gains that time, and hold into the memory's inputs needs fewer delay
# cells. Setup into its inputs, which has several nanoseconds to spare,
# pays for it. A hardened block's clock pin stays on its leaf.
foreach inst [find_macros *] {
    if {[[$inst getMaster] getName] ni $sram_macros} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set candidates [list $net]
        for {set level 0} {$level < $memory_clock_levels} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![passes_through [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            lappend candidates $net
        }

        # The highest net that still has room under the fanout limit
        set level [expr {[llength $candidates] - 1}]
        while {$level > 0} {
            set net [lindex $candidates $level]
            set loads [llength [lsearch -all [lmap load [$net getITerms] { $load isInputSignal }] 1]]
            if {$loads < $cts_leaf_fanout} break
            incr level -1
        }
        set net [lindex $candidates $level]
        $iterm disconnect
        $iterm connect $net
        dict set memory_clock_nets [$net getName] 1
        puts "cts: [get_full_name $pin] moved up $level levels to [$net getName]"
    }
}

# A tree net that takes memory clock pins reaches out to them, so its
# driver may be given a stronger cell (memory_clock_driver). In top 34 the
# four ring memories, 1,184 um apart, came onto one buf_8 net of 0.48 pF,
# with 0.60 ns of slew at their clock pins against 0.595.
if {[info exists memory_clock_driver] && [info exists memory_clock_nets]} {
    foreach name [dict keys $memory_clock_nets] {
        set driver [[[block] findNet $name] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {[[[$driver getInst] getMaster] getName] ne $memory_clock_driver} {
            puts "cts: [[$driver getInst] getName] made $memory_clock_driver for the memory clock pins on $name"
            replace_cell [[$driver getInst] getName] $memory_clock_driver
        }
    }
}
estimate_parasitics -placement
report_tree 6_cts.memory_clock

# ----------------------------------------------------------------------------
# Matched clock latencies
# ----------------------------------------------------------------------------
# In shift mode every clock pin carries the same waveform, so the paths
# between domains are timed for hold there. Each clock after the first in
# cts_matched_clocks gets buffers at its pin until its registers are clocked
# cts_latency_offset after those of the first, at the slow corner.
if {[info exists cts_matched_clocks]} {
    set reference [register_latency [lindex $cts_matched_clocks 0]]
    foreach clock [lrange $cts_matched_clocks 1 end] {
        set port [get_ports [get_property [get_clocks $clock] sources]]
        set added 0
        while {[register_latency $clock] < $reference + $cts_latency_offset && $added < 64} {
            insert_buffer -buffer_cell $cts_latency_buffer -net [get_nets -of_objects $port] \
                -buffer_name ${clock}_latency -net_name ${clock}_latency
            estimate_parasitics -placement
            incr added
        }
        puts [format "cts: %s %.3f ns after %d buffers at its pin, %s %.3f ns" $clock \
            [register_latency $clock] $added [lindex $cts_matched_clocks 0] $reference]
    }
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock arrival at hardened blocks
# ----------------------------------------------------------------------------
# Each block's registers are clocked a stated offset before the mean of
# this level's own, so that the block's port budgets hold on both sides of
# every pin.
if {[info exists clock_blocks]} {
    balance_block_clocks $block_clock_buffer $block_clock_tolerance $block_clock_limit \
        $block_clock_offset cts $block_clock_trim
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which only
# now includes the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Setup is repaired in the functional view, because shift paths have the
# 40 ns of the shift mode, and the enable is freed again for hold.
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
if {[worst_slack -max] < 0 && [strip_failing_chains 50]} {
    repair_design
    estimate_parasitics -placement
    repair_timing -setup
}
unset_case_analysis [get_ports {scan_en scan_mode}]
restore_chain_links
hold_memory_cells
detailed_placement
estimate_parasitics -placement

# Hold cells at a memory's inputs come in chains, which join the strip one
# link at a time.
repair_timing -hold -hold_margin $hold_margin
restore_chain_links
while {[hold_memory_cells]} {}
hold_memory_chains
detailed_placement
estimate_parasitics -placement

# The hold cells move their neighbours, so setup is repaired once more.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
unset_case_analysis [get_ports {scan_en scan_mode}]
while {[hold_memory_cells]} {}
hold_memory_chains
detailed_placement
check_placement

# Repair puts buffers ahead of some block pins and leaves their antenna
# diodes behind on the driver's net, so those pins get new ones.
if {[info exists diode_blocks]} {
    source flow/slice_diodes.tcl
}
estimate_parasitics -placement

report_tree 6_cts.clock
report_stage 6_cts
save_stage 6_cts

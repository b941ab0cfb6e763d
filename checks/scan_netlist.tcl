# ----------------------------------------------------------------------------
# scan_netlist.tcl  Stitched netlist and chain lengths for shift
# ----------------------------------------------------------------------------

set design     $::env(DESIGN)
set layout_def $::env(LAYOUT_DEF)
set output     $::env(SCAN_DIR)

source flow/settings/kit.tcl
source flow/settings/$design.tcl
source checks/scan_trace.tcl

foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs $block_lefs] {
    read_lef $lef
}
read_def $layout_def
file mkdir $output

# Cells without a signal pin, the fillers of a routed layout, are left out.
# With them the subsystem's shift ran more than twice as long.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $output/netlist.v

# A damaged copy is simulated against the lengths of the intact level.
if {[info exists ::env(NETLIST_ONLY)] && $::env(NETLIST_ONLY)} {
    exit 0
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# A block on a chain adds the length of its own chain, read from the block's
# lengths file in BLOCK_LENGTHS.
set block_lengths {}
if {[info exists ::env(BLOCK_LENGTHS)] && $::env(BLOCK_LENGTHS) ne ""} {
    set source [open $::env(BLOCK_LENGTHS)]
    foreach line [split [read $source] \n] {
        if {[regexp {^\+length(\d+)=(\d+)$} $line -> index length]} {
            dict set block_lengths $index $length
        }
    }
    close $source
}

set lines {}
set lockups 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set trace [trace_chain $index]
    if {[dict get $trace error] ne ""} {
        puts "FAIL scan_length: chain $index [dict get $trace error]"
        exit 1
    }
    set length 0
    set latches 0
    foreach element [dict get $trace elements] {
        lassign $element kind name
        if {$kind eq "flop"} {
            incr length
        } elseif {$kind eq "lockup"} {
            incr latches
        } elseif {$kind eq "block"} {
            regexp {\[(\d+)\]$} $name -> block_index
            if {![dict exists $block_lengths $block_index]} {
                puts "FAIL scan_length: chain $index passes $name, whose length is unknown"
                exit 1
            }
            incr length [dict get $block_lengths $block_index]
        }
    }
    lappend lines "+length$index=$length"
    incr lockups $latches
    puts "chain $index: $length scan flops and $latches lockup latches from scan_in\[$index\] to [dict get $trace tail]"
}
set file [open $output/chains.f w]
puts $file "+chains=$scan_chains"
puts $file [join $lines \n]
close $file

# ----------------------------------------------------------------------------
# Layout cells on the shift path
# ----------------------------------------------------------------------------
# Delay cells whose output reaches a scan input are hold repair on the chain
# links, and the cells that drive clock nets are the clock tree with its
# gates.
set link_delays 0
set clock_cells 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        incr left_out
        continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set net [output_of $inst]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_cells
    } elseif {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [llength [scan_loads $net]]} {
        incr link_delays
    }
}
puts "netlist of $design from $layout_def: $scan_chains chains, $lockups lockup latches,\
    $link_delays delay cells on chain links, $clock_cells clock tree cells,\
    $left_out cells without signal pins left out"

# ----------------------------------------------------------------------------
# Testbench connections
# ----------------------------------------------------------------------------
# Clock ports take the shift clock, reset ports the reset, scan_en and
# scan_mode are high, and every other input is held low.
set block [ord::get_db_block]
set widths {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set width [expr {$bit + 1}]
    if {![dict exists $widths $name] || [lindex [dict get $widths $name] 0] < $width} {
        dict set widths $name [list $width [$bterm getIoType]]
    }
}
set connections {}
dict for {name spec} $widths {
    lassign $spec width direction
    if {$direction ne "INPUT"} {
        if {$name eq "scan_out"} {
            lappend connections "    .scan_out(scan_out)"
        }
        continue
    }
    if {$name in $scan_domains} {
        set value shift_clock
    } elseif {[string match *rst_n $name] || [string match *presetn $name]} {
        set value reset_n
    } elseif {$name in {scan_en scan_mode}} {
        set value 1'b1
    } elseif {$name eq "scan_in"} {
        set value scan_in
    } else {
        set value "'0"
    }
    lappend connections "    .$name\($value\)"
}
set file [open $output/dut.svh w]
puts $file "// Generated by checks/scan_netlist.tcl from $layout_def"
puts $file "$design dut ("
puts $file [join [lsort $connections] ",\n"]
puts $file ");"
close $file

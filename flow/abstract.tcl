# ----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF and Verilog stub of a block
# ----------------------------------------------------------------------------

source flow/load.tcl
set ::clock_tree_built 1
open_stage $results/$::env(VIEW_STAGE).odb

# Every layer that the block uses is closed over its whole area, so the level
# above routes only around it. Its supply pins are the top straps alone.
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef

# ----------------------------------------------------------------------------
# Pins of the abstract
# ----------------------------------------------------------------------------
# A supply pin with shapes below the top straps would float at the level
# above, since the abstract carries no vias. Signal pins stay on the layers
# and the edge of the floorplan.
set die_top [microns [[[block] getDieArea] yMax]]
set lef [open $results/views/$design.lef]
set pin ""
set faults {}
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin eq ""} {
        continue
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
        if {$pin in {VDD VSS} && $layer ne $grid_pins} {
            lappend faults "supply pin $pin has shapes on $layer"
        } elseif {$pin ni {VDD VSS} && $layer ni $pin_layers_upright} {
            lappend faults "signal pin $pin has shapes on $layer"
        }
    } elseif {$pin ni {VDD VSS} && [regexp {^\s*RECT\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> y1]} {
        if {abs($y1 - $die_top) > 0.01} {
            lappend faults "signal pin $pin ends at y $y1, off the north edge"
        }
    }
}
close $lef
if {[llength $faults]} {
    error "abstract: [llength $faults] faults, first: [lindex $faults 0]"
}

# ----------------------------------------------------------------------------
# Verilog stub
# ----------------------------------------------------------------------------
# Ports alone, with buses from their bit names, for the level above to read
# the block as a black box.
set ports {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set name $base
    } else {
        set bit ""
    }
    dict lappend ports $name [list $direction $bit]
}
set stub [open $results/views/$design.v w]
puts $stub "module $design ("
set lines {}
foreach name [lsort [dict keys $ports]] {
    set bits [dict get $ports $name]
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq ""} {
        lappend lines "    $direction $name"
    } else {
        set indices [lsort -integer [lmap entry $bits { lindex $entry 1 }]]
        lappend lines "    $direction \[[lindex $indices end]:[lindex $indices 0]\] $name"
    }
}
puts $stub [join $lines ",\n"]
puts $stub ");\nendmodule"
close $stub

# ----------------------------------------------------------------------------
# handoff_abstract.tcl  Abstract LEF of the subsystem for the chip
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage $::env(FINAL_STAGE)
set lef_file $::env(HANDOFF)/$design/$design.lef

read_db $results/$stage.odb

# Every layer that the subsystem uses is closed over its whole area, so the
# chip routes only around it and joins its supply on the top grid.
write_abstract_lef -bloat_occupied_layers $lef_file

# ----------------------------------------------------------------------------
# Pins of the abstract
# ----------------------------------------------------------------------------
# The supply pins are the TopMetal2 grid alone, since the abstract carries
# no vias down to the straps below it. Every signal pin lies on a pin layer
# and touches the outline.
set die [[block] getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set pin_layers [concat $pin_layers_upright $pin_layers_across]
set ports {}
foreach bterm [[block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getSigType]
}

set lef [open $lef_file]
set pin ""
set faults {}
set found {}
set on_edge 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
        set on_edge 0
        dict set found $pin {}
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set supply [expr {[dict exists $ports $pin] && [dict get $ports $pin] in {POWER GROUND}}]
        if {!$supply && !$on_edge} {
            lappend faults "signal pin $pin does not touch the outline"
        }
        if {[llength [dict get $found $pin]] == 0} {
            lappend faults "pin $pin has no shape"
        }
        set pin ""
    } elseif {$pin eq ""} {
        continue
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
        set supply [expr {[dict exists $ports $pin] && [dict get $ports $pin] in {POWER GROUND}}]
        if {$supply && $layer ne $grid_pins} {
            lappend faults "supply pin $pin has shapes on $layer"
        } elseif {!$supply && $layer ni $pin_layers} {
            lappend faults "signal pin $pin has shapes on $layer"
        }
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        dict lappend found $pin [list $x1 $y1 $x2 $y2]
        lassign $die_box die_x1 die_y1 die_x2 die_y2
        foreach {value edge} [list $x1 $die_x1 $y1 $die_y1 $x2 $die_x2 $y2 $die_y2] {
            if {abs($value - $edge) < 0.01} {
                set on_edge 1
            }
        }
    }
}
close $lef

# Every port of the layout is a pin of the abstract, and nothing else is.
foreach name [dict keys $ports] {
    if {![dict exists $found $name]} {
        lappend faults "port $name is not a pin of the abstract"
    }
}
foreach name [dict keys $found] {
    if {![dict exists $ports $name]} {
        lappend faults "pin $name is no port of the layout"
    }
}
foreach supply {VDD VSS} {
    if {![dict exists $found $supply]} {
        lappend faults "supply pin $supply is missing"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "abstract: $fault"
    }
    error "abstract: [llength $faults] faults"
}
puts "abstract: [dict size $found] pins, supply on $grid_pins, signals on [join $pin_layers {, }] at the outline"

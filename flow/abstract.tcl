# ----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF of the placed block
# ----------------------------------------------------------------------------

source flow/load.tcl
open_stage $results/$::env(VIEW_STAGE).odb

# Every layer that the block uses is closed over its whole area, so the level
# above routes only around it. Its supply pins are the top straps alone.
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef

# A supply pin with shapes below the top straps would float at the level
# above, since the abstract carries no vias.
set lef [open $results/views/$design.lef]
set pin ""
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin in {VDD VSS} && [regexp {^\s*LAYER (\S+)} $line -> layer] && $layer ne $grid_pins} {
        error "abstract: supply pin $pin has shapes on $layer"
    }
}
close $lef

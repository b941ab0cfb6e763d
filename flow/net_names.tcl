# ----------------------------------------------------------------------------
# net_names.tcl  Final database with nets renamed apart from instances
# ----------------------------------------------------------------------------

source flow/load.tcl
set ::clock_tree_built 1
open_stage $results/$::env(FINAL_STAGE).odb

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net that shares its name with an instance, as a tie and its net can, is
# refused by netlist readers, so such a net gets a suffix. This runs in a
# session of its own after the last stage, because the timer of a stage does
# not follow a rename and would report the renamed nets unannotated.
set renamed 0
foreach net [[block] getNets] {
    set name [$net getName]
    if {[[block] findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "net names: $renamed nets renamed apart from their instances"

write_db  $results/final.odb
write_def $results/final.def

# ----------------------------------------------------------------------------
# Parasitics of the final names
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $results/final.spef

# ----------------------------------------------------------------------------
# net_names.tcl  Nets renamed apart from instances of the same name
# ----------------------------------------------------------------------------

# A net that shares its name with an instance, as a tie and its net can, is
# refused by netlist readers, so such a net gets a suffix before the database
# is saved.
proc rename_nets_apart {} {
    set renamed 0
    foreach net [[block] getNets] {
        set name [$net getName]
        if {[[block] findInst $name] ne "NULL"} {
            $net rename "${name}_net"
            incr renamed
        }
    }
    puts "net names: $renamed nets renamed apart from their instances"
}

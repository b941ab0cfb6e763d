# ----------------------------------------------------------------------------
# eq_netlist.tcl  Layout netlist for the equivalence check
# ----------------------------------------------------------------------------

read_db $::env(EQ_DATABASE)
set output $::env(EQ_OUTPUT)
set block  [ord::get_db_block]
write_verilog $output/layout.v

# ----------------------------------------------------------------------------
# Scan outputs off
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs, and the reference is written without them.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# ----------------------------------------------------------------------------
# Block scan inputs as in the RTL
# ----------------------------------------------------------------------------
# The layout ends the top's own chains on the first slice's scan inputs,
# which the RTL takes from the ports. Each listed INSTANCE/PIN bus goes back
# to the port of the same name, so that the slice is compared at the pins
# the RTL gives it. The slice ignores these pins while scan_en is low, as its
# own proof shows.
if {[info exists ::env(EQ_REWIRE)]} {
    foreach spec $::env(EQ_REWIRE) {
        lassign [split $spec /] instance_name pin
        set instance [$block findInst $instance_name]
        if {$instance eq "NULL"} {
            puts "eq_netlist: no instance $instance_name"
            exit 1
        }
        set count 0
        foreach iterm [$instance getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match "${pin}\\\[*\\\]" $name] && $name ne $pin} continue
            set port [$block findBTerm $name]
            if {$port eq "NULL"} {
                puts "eq_netlist: no port $name for $spec"
                exit 1
            }
            $iterm disconnect
            $iterm connect [$port getNet]
            incr count
        }
        puts "eq_netlist: $spec rewired to the ports ($count bits)"
        if {$count == 0} {
            exit 1
        }
    }
}

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------
if {[info exists ::env(EQ_FAULT)]} {
    source $::env(EQ_FAULT)
}

write_verilog $output/net.v

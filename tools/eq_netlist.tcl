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
# Damage
# ----------------------------------------------------------------------------
if {[info exists ::env(EQ_FAULT)]} {
    source $::env(EQ_FAULT)
}

write_verilog $output/net.v

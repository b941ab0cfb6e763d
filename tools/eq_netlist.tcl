# ----------------------------------------------------------------------------
# eq_netlist.tcl  Layout or synthesized netlist for the equivalence check
# ----------------------------------------------------------------------------
# EQ_DATABASE is a layout database (.odb) or the synthesized netlist (.v);
# the netlist is written to EQ_OUTPUT/EQ_NAME.v without the scan outputs.

set input  $::env(EQ_DATABASE)
set output $::env(EQ_OUTPUT)
set name   $::env(EQ_NAME)

if {[file extension $input] eq ".v"} {
    set design $::env(DESIGN)
    source flow/settings/kit.tcl
    source flow/settings/$design.tcl
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [concat $sram_lefs $block_lefs] {
        read_lef $lef
    }
    foreach lib [concat [corner_libs slow] $block_libs] {
        read_liberty $lib
    }
    read_verilog $input
    link_design $design
} else {
    read_db $input
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan outputs off
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs, and the reference is written without them.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    puts "eq_netlist: no scan output in $input"
    exit 1
}

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------
if {[info exists ::env(EQ_FAULT)]} {
    source $::env(EQ_FAULT)
}

write_verilog $output/$name.v
puts "eq_netlist: $name.v from [file tail $input], $removed scan outputs taken off"

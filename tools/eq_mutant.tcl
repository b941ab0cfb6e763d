# ----------------------------------------------------------------------------
# eq_mutant.tcl  Reference or netlist of one proof unit
# ----------------------------------------------------------------------------

set form   $::env(EQ_FORM)
set top    $::env(EQ_TOP)
set output $::env(EQ_OUTPUT)

set_thread_count $::env(EQ_THREADS)

foreach lib $::env(EQ_LIBRARIES) {
    read_liberty $lib
}

set rtl_options {-boxes_by_parameters}
foreach box $::env(EQ_BOXES) {
    lappend rtl_options -blackbox $box
}
foreach define $::env(EQ_DEFINES) {
    lappend rtl_options -define $define
}

# ----------------------------------------------------------------------------
# Reference or netlist
# ----------------------------------------------------------------------------
# The netlist keeps the registers by name and polarity so that the proof
# pairs them. A memory model of the kit is built from registers, hence the
# larger limit.
if {$form eq "reference"} {
    read_rtl -top $top {*}$rtl_options {*}$::env(EQ_FILES)
    write_reference -findings $output/ref.findings $output/ref.v
} else {
    read_lef $::env(EQ_TECH_LEF)
    read_lef $::env(EQ_CELL_LEF)
    set_design_rules -same_polarity
    set_register_policy keep
    set_keep_registers
    set_memory_limit 16384

    read_rtl -top $top {*}$rtl_options {*}$::env(EQ_FILES)
    synthesize -effort low -stages $output/stages
    write_netlist $output/net.v
}

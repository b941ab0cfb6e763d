# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
set results $::env(RESULTS)
source flow/settings/kit.tcl
source flow/settings/$design.tcl

if {[info exists ::env(NUM_THREADS)]} {
    set thread_count $::env(NUM_THREADS)
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty file sets the units, so the cells come before the macros.
foreach lib [concat [corner_libs slow] $block_libs] {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Without the technology LEF the wire load model of the library is taken,
# which more than doubles a large block.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lefs
foreach lef $block_lefs {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check and the equivalence check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options {}
foreach module $synth_blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# An instantiated clock gate is kept only while it has a variable enable,
# so the gates are held as placed in the RTL.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $results/1_synth.stages

report_results               > $results/1_synth.results.rpt
report_cell_usage            > $results/1_synth.cells.rpt
report_design_area           > $results/1_synth.area.rpt
report_checks -group_path_count 20 > $results/1_synth.paths.rpt
write_netlist $results/1_synth.v

# ----------------------------------------------------------------------------
# handoff_liberty.tcl  Liberty view of the subsystem at one corner
# ----------------------------------------------------------------------------

# As for the slice's views, each corner is written in a session of its own
# with that corner alone loaded, from constraints without port drivers.
set ::port_drivers 0
source flow/load.tcl
set corner  $::env(VIEW_CORNER)
set handoff $::env(HANDOFF)

# The slices are read through their own hand-off views of the same corner.
set blocks [lmap lef $block_lefs { file rootname [file tail $lef] }]
set lefs [concat [list $tech_lef $cell_lef] $sram_lefs]
set libs [corner_libs $corner]
foreach block $blocks {
    lappend lefs $handoff/$block/$block.lef
    lappend libs $handoff/$block/${block}_$corner.lib
}

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------
# The wires are those that sign-off extracts, from the corner's hand-off
# parasitics of the final DEF. They are read ahead of the constraints,
# whose port budgets count from the mean clock arrival.
set spef  $handoff/$design/${design}_$corner.spef
set model $handoff/$design/${design}_$corner.lib
if {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne ""} {
    set model $::env(MODEL_LIB)
}
foreach file [concat $lefs $libs [list $results/final.def $spef $::env(SDC)]] {
    if {![file exists $file]} {
        error "liberty: $file is missing"
    }
}
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $results/final.def
read_spef $spef

# A test case may change the loaded design before the model is written.
if {[info exists ::env(FAULT_CASE)] && $::env(FAULT_CASE) ne ""} {
    source $::env(FAULT_CASE)
}

# One view serves both modes, as the stages read the constraints: the test
# pins are left free, so that the arcs of scan shift are in the model too.
set ::clock_tree_built 1
set ::scan_pins_free 1
set_operating_conditions -analysis_type on_chip_variation
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# The timer's own settings for the model, so that its arcs are timed as the
# hand-off's timer times the flat netlist (tools/README.rst, section 2)
if {![info exists ::env(MODEL_HOOK)]} {
    error "liberty: MODEL_HOOK is not set"
}
if {$::env(MODEL_HOOK) ne ""} {
    if {![file exists $::env(MODEL_HOOK)]} {
        error "liberty: $::env(MODEL_HOOK) is missing"
    }
    source $::env(MODEL_HOOK)
}
report_parasitic_annotation
write_timing_model -library_name ${design}_$corner -cell_name $design $model

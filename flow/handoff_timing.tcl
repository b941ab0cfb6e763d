# ----------------------------------------------------------------------------
# handoff_timing.tcl  Worst slack of a level on its hand-off views
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
source flow/settings/kit.tcl
source flow/settings/$design.tcl
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set corner  $::env(CORNER)
set mode    $::env(MODE)

set blocks [lmap lef $block_lefs { file rootname [file tail $lef] }]
set libs [corner_libs $corner]
set lefs [concat [list $tech_lef $cell_lef] $sram_lefs]
foreach block $blocks {
    lappend libs $handoff/$block/${block}_$corner.lib
    lappend lefs $handoff/$block/$block.lef
}
set spef $handoff/$design/${design}_$corner.spef
set sdc  $handoff/$design/$design.$mode.sdc

if {[info exists ::env(FAULT_CASE)] && $::env(FAULT_CASE) ne ""} {
    source $::env(FAULT_CASE)
}

# ----------------------------------------------------------------------------
# Layout, views and constraints
# ----------------------------------------------------------------------------
# The parasitics are read ahead of the constraints, whose port budgets
# count from the mean clock arrival that the timer finds when it reads them.
foreach lib $libs {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
read_def $results/final.def
read_spef $spef
read_sdc $sdc

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without parasitics is allowed only on a net that has no routed
# wire, such as a clock leaf that abuts its one sink.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "timing: report_parasitic_annotation does not read"
}
set wired 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getWire] ne "NULL"} {
        puts "timing: $name drives a routed net without parasitics"
        incr wired
    }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 6
report_checks -path_delay min -format full_clock_expanded -digits 6

set channel [open $::env(TIMING_RECORD) w]
puts $channel [join [list scene $mode/$corner] \t]
puts $channel [join [list setup [format %.6f $setup]] \t]
puts $channel [join [list hold [format %.6f $hold]] \t]
puts $channel [join [list unannotated $unannotated] \t]
puts $channel [join [list unannotated_wired $wired] \t]
close $channel
puts "timing $mode/$corner: setup [format %.6f $setup] ns, hold [format %.6f $hold] ns, $unannotated drivers without parasitics ($wired on routed nets)"

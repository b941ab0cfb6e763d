# ----------------------------------------------------------------------------
# handoff_sdc.tcl  One mode's constraints resolved at one corner
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
source flow/settings/kit.tcl
source flow/settings/$design.tcl
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set work    $::env(HANDOFF_WORK)
set mode    $::env(MODE)
set corner  $::env(CORNER)

# ----------------------------------------------------------------------------
# Level as sign-off loads it at this corner
# ----------------------------------------------------------------------------
# Blocks are read from their own hand-off views, because the settings name
# them in the default build folder.
set blocks [lmap lef $block_lefs { file rootname [file tail $lef] }]
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
foreach block $blocks {
    read_liberty $handoff/$block/${block}_$corner.lib
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach block $blocks {
    read_lef $handoff/$block/$block.lef
}
read_def $results/final.def

set spef ${design}_$corner.spef
read_spef $handoff/$design/$spef
source $work/$design.$mode.signoff.sdc

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
set body $work/$design.${mode}_$corner.written.sdc
set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp -digits 6 $body
set channel [open $body]
set text [read $channel]
close $channel

# Each budget's clock, its mean register arrival at this corner and the
# register that the budget now counts from
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
}
if {![dict size $references]} {
    puts "sdc: $design $mode $corner holds no port delay with a reference pin"
    exit 1
}

set header [list \
    "# $design.${mode}_$corner.sdc  Constraints of $design, $mode mode, $corner corner" \
    "#" \
    "# References resolved at the $corner corner on $spef ([lindex [dict get $corner_names $corner] 0])." \
    "# Each port budget counts from the clock arrival at the reference register" \
    "# of its clock, the register nearest the clock's mean arrival below." \
    "# Times are in ns and capacitances in pF." \
    "#"]
dict for {clock pins} $references {
    set mean [format %.6f [mean_clock_arrival $clock]]
    lappend header "# Mean arrival of $clock  $mean ns, reference [join [dict keys $pins] {, }]"
}
lappend header "" "set_operating_conditions -analysis_type on_chip_variation" ""

set sdc $handoff/$design/$design.${mode}_$corner.sdc
set channel [open $sdc w]
puts $channel [join $header \n]
puts -nonewline $channel $text
close $channel
puts "sdc: $sdc, [join [lmap {clock pins} $references { string cat $clock " " [dict size $pins] " reference" }] {, }]"

# ----------------------------------------------------------------------------
# handoff_parasitics.tcl  Parasitics of a level as sign-off extracts them
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
set results $::env(RESULTS)
set out     $::env(HANDOFF)/$design
set work    $::env(HANDOFF_WORK)
source flow/settings/kit.tcl
source flow/settings/$design.tcl
set_thread_count $::env(NUM_THREADS)

set block_lefs [lmap lef $block_lefs {
    set block [file rootname [file tail $lef]]
    string cat $::env(HANDOFF)/$block/$block.lef
}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $sram_lefs $block_lefs] {
    read_lef $lef
}
read_def $results/final.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Sign-off extracts the DEF once in OpenROAD with the kit's rules (the same
# file as the platform's) and the kit's cut resistances, from the first model
# of the rules. The router's own extractor reads the clock nets of the
# subsystem 6.6% heavier than that, so it is not used here.
foreach {layer ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $work/$design.spef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner is the same file with its capacitance unit scaled as sign-off
# scales it.
set channel [open $work/$design.spef]
set text [read $channel]
close $channel
foreach corner {slow typ fast} {
    set scale [dict get $wire_cap_scale $corner]
    set corner_text $text
    if {$scale != 1.0 && ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]} {
        puts "parasitics: $work/$design.spef gives its capacitance in another unit than 1 PF"
        exit 1
    }
    set channel [open $out/${design}_$corner.spef w]
    puts -nonewline $channel $corner_text
    close $channel
    puts "parasitics: $out/${design}_$corner.spef, capacitance x$scale"
}

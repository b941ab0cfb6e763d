# ----------------------------------------------------------------------------
# flat_export.tcl  One level's netlist and parasitics for flat timing
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set results $build/$design
set out     $::env(FLAT_DIR)/$design
source flow/settings/kit.tcl
source flow/settings/$design.tcl

# The level settings name the slice views under build/, which may not be
# the build folder in use.
set block_lefs [lmap file $block_lefs { regsub {^build/} $file $build/ }]
set block_libs [lmap file $block_libs { regsub {^build/} $file $build/ }]

set_thread_count 4
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*]

set corners     {slow fast}
set corner_long {slow slow_1p08V_125C fast fast_1p32V_m40C}

# ----------------------------------------------------------------------------
# Sources, newest first
# ----------------------------------------------------------------------------
set stages [lsort -dictionary [glob -nocomplain -tails -directory $results {[0-9]_*.def}]]
set layout_def ""
if {[file exists $results/final.def]} {
    set layout_def $results/final.def
} elseif {[llength $stages]} {
    set layout_def $results/[lindex $stages end]
}
if {$layout_def eq ""} {
    puts "FAIL $design: no layout in $results"
    exit 1
}
set layout_time [file mtime $layout_def]

# The hand-off netlist and parasitics come first, when all of them are there
# and none is older than the layout.
set handoff $build/handoff/$design
set handoff_files [list $handoff/$design.v]
foreach corner $corners {
    lappend handoff_files $handoff/${design}_$corner.spef
}
set handoff_ready 1
foreach file $handoff_files {
    if {![file exists $file] || [file mtime $file] < $layout_time} { set handoff_ready 0 }
}

# The newest sign-off run of this design that read the layout as it is now
# is taken, so that a stale run never stands in for a rerouted level.
# Sign-off writes its own copy of the DEF when a run starts, and a copy older
# than the layout marks a run of an earlier database.
package require json
set signoff_run ""
set signoff_time 0
foreach report [glob -nocomplain $::env(SIGNOFF_DIR)/*/report.json] {
    set run [file dirname $report]
    set channel [open $report]
    set summary [json::json2dict [read $channel]]
    close $channel
    set name [expr {[dict exists $summary name] ? [dict get $summary name] : ""}]
    set wanted [list $run/layout/final.def $run/layout/final.v]
    foreach name_long [dict values $corner_long] {
        lappend wanted $run/parasitics/$name_long.spef
    }
    if {$name ne $design || 0 in [lmap file $wanted { file exists $file }]} continue
    if {[file mtime $run/layout/final.def] < $layout_time} continue
    if {[file mtime $report] > $signoff_time} {
        set signoff_run $run
        set signoff_time [file mtime $report]
    }
}
set signoff_ready [expr {$signoff_run ne ""}]
if {$signoff_ready} {
    set signoff_spefs [lmap {corner name} $corner_long { string cat $signoff_run/parasitics/$name.spef }]
}

# The final parasitics have the nominal wire capacitance. Each corner gets
# a copy with the capacitance unit scaled as sign-off scales it.
set flow_spefs {}
foreach corner $corners {
    if {[file exists $results/final_$corner.spef]} {
        lappend flow_spefs $corner $results/final_$corner.spef 1
    } elseif {[file exists $results/final.spef]} {
        lappend flow_spefs $corner $results/final.spef [dict get $wire_cap_scale $corner]
    }
}
set flow_ready [expr {[file tail $layout_def] eq "final.def" && [llength $flow_spefs] == 3 * [llength $corners]}]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
if {$handoff_ready} {
    file copy $handoff/$design.v $out/netlist.v
    foreach corner $corners {
        file copy $handoff/${design}_$corner.spef $out/$corner.spef
    }
    set channel [open $out/source.txt w]
    puts $channel "$design extracted, hand-off $handoff"
    close $channel
    puts "$design: hand-off netlist and parasitics of $handoff"
    exit 0
}
if {[file exists $handoff]} {
    puts "$design: the hand-off views in $handoff are incomplete or older than $layout_def, and are not read"
}

# ----------------------------------------------------------------------------
# Sign-off run: netlist and extracted parasitics as they are
# ----------------------------------------------------------------------------
if {$signoff_ready} {
    file copy $signoff_run/layout/final.v $out/netlist.v
    foreach corner $corners spef $signoff_spefs {
        file copy $spef $out/$corner.spef
    }
    set channel [open $out/source.txt w]
    puts $channel "$design extracted $signoff_run/parasitics"
    close $channel
    puts "$design: netlist and extracted parasitics of $signoff_run"
    exit 0
}

# ----------------------------------------------------------------------------
# Flow layout
# ----------------------------------------------------------------------------
# The layout is copied first, because its stage may be rerun meanwhile.
file copy $layout_def $out/layout.def
set block_copies {}
foreach lef $block_lefs {
    file copy $lef $out/[file tail $lef]
    lappend block_copies $out/[file tail $lef]
}
set lib_copies {}
foreach lib $block_libs {
    file copy $lib $out/[file tail $lib]
    lappend lib_copies $out/[file tail $lib]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $sram_lefs $block_copies] {
    read_lef $lef
}
foreach lib [concat [corner_libs slow] $lib_copies] {
    read_liberty $lib
}
read_def $out/layout.def
write_verilog $out/netlist.v

if {$flow_ready} {
    set sources {}
    foreach {corner spef scale} $flow_spefs {
        lappend sources "$spef x$scale"
        if {$scale == 1} {
            file copy $spef $out/$corner.spef
            continue
        }
        set channel [open $spef]
        set text [read $channel]
        close $channel
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            puts "FAIL $design: $spef gives its capacitance in another unit than 1 PF"
            exit 1
        }
        set channel [open $out/$corner.spef w]
        puts -nonewline $channel $text
        close $channel
    }
    set channel [open $out/source.txt w]
    puts $channel "$design extracted [join $sources {, }]"
    close $channel
    puts "$design: netlist of $layout_def, extracted parasitics [join $sources {, }]"
    exit 0
}

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------
# Wires are estimated from placement with the kit's layer values, which have
# one corner only, so the fast corner gets the same file.
source $rc_script
estimate_parasitics -placement -spef_file $out/slow.spef
file copy $out/slow.spef $out/fast.spef
set channel [open $out/source.txt w]
puts $channel "$design estimated [file rootname [file tail $layout_def]]"
close $channel
puts "$design: netlist of $layout_def, parasitics estimated from placement"

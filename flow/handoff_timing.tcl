# ----------------------------------------------------------------------------
# handoff_timing.tcl  Worst slack from a copy of the hand-off folder
# ----------------------------------------------------------------------------

set copy    $::env(HANDOFF_COPY)
set design  $::env(DESIGN)
set mode    $::env(MODE)
set corner  $::env(CORNER)

# ----------------------------------------------------------------------------
# Kit libraries and hand-off views
# ----------------------------------------------------------------------------
# The memories have no view at -40 C, so their -55 C one goes with the
# cells' fast corner, as at sign-off.
set corner_names {
    slow {1p08V_125C 1p08V_125C}
    typ  {1p20V_25C  1p20V_25C}
    fast {1p32V_m40C 1p32V_m55C}
}
lassign [dict get $corner_names $corner] cells memories
set libs [list $::env(CELL_LIBS)/sg13g2_stdcell_${corner}_$cells.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend libs $::env(MEMORY_LIBS)/${macro}_${corner}_$memories.lib
}
foreach block $::env(BLOCKS) {
    lappend libs $copy/$block/${block}_$corner.lib
}
set netlist $copy/$design/$design.v
set spef    $copy/$design/${design}_$corner.spef
set sdc     $copy/$design/$design.${mode}_$corner.sdc

if {[info exists ::env(FAULT_CASE)] && $::env(FAULT_CASE) ne ""} {
    source $::env(FAULT_CASE)
}

# Only the copy and the kit's folders may be read.
set allowed [lmap folder [list $copy $::env(CELL_LIBS) $::env(MEMORY_LIBS)] { file normalize $folder }]
foreach file [concat $libs [list $netlist $spef $sdc]] {
    set path [file normalize $file]
    set inside 0
    foreach folder $allowed {
        if {[string first $folder/ $path] == 0} {
            set inside 1
        }
    }
    if {!$inside} {
        puts "timing: $file lies outside the copy and the kit's libraries"
        exit 1
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extractor writes no net that has no wire, such as a clock leaf that
# abuts its one sink. A driver left without parasitics is therefore a fault
# only where its net stands in the SPEF, whose names the timer then missed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "timing: report_parasitic_annotation does not read"
}

set extracted {}
set section ""
set channel [open $spef]
while {[gets $channel line] >= 0} {
    if {[regexp {^\*([A-Z_]+)} $line -> word]} {
        set section $word
        if {$section eq "D_NET"} break
    } elseif {$section eq "NAME_MAP" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set extracted *$index [string map {\\ {}} $name]
    }
}
set nets {}
while {1} {
    if {[regexp {^\*D_NET (\S+)} $line -> name]} {
        dict set nets [expr {[dict exists $extracted $name] ? [dict get $extracted $name] : [string map {\\ {}} $name]}] 1
    }
    if {[gets $channel line] < 0} break
}
close $channel

set wired 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [string map {\\ {}} [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {[dict exists $nets $net]} {
        puts "timing: $name drives $net, which the SPEF holds but the timer did not annotate"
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

# Worst slack of each path group, as sign-off's path reports list them
set groups {}
foreach {side figure} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 1 -format full -digits 6 > groups_$side.rpt
    set channel [open groups_$side.rpt]
    set text [read $channel]
    close $channel
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^Path Group: (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            lappend groups [list $figure $group $slack]
            set group ""
        }
    }
}

set channel [open $::env(TIMING_RECORD) w]
puts $channel [join [list scene $mode/$corner] \t]
puts $channel [join [list setup [format %.6f $setup]] \t]
puts $channel [join [list hold [format %.6f $hold]] \t]
foreach entry $groups {
    lassign $entry figure group slack
    puts $channel [join [list group $figure $group [format %.6f $slack]] \t]
}
puts $channel [join [list unannotated $unannotated] \t]
puts $channel [join [list unannotated_wired $wired] \t]
close $channel
puts "timing $mode/$corner: setup [format %.6f $setup] ns, hold [format %.6f $hold] ns, $unannotated drivers without parasitics ($wired on extracted nets)"

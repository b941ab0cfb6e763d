# ----------------------------------------------------------------------------
# flow_gate.tcl  Gate on the last layout stage of a level
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
set results $::env(RESULTS)
source flow/settings/kit.tcl
source flow/settings/$design.tcl
set level [expr {$design eq "corr_slice" ? "slice" : "top"}]

# ----------------------------------------------------------------------------
# Stage, database and pending items
# ----------------------------------------------------------------------------
set stages {10_hold 9_eco 8_final 7_route 6_cts 5_groute 4_place}
set stage ""
foreach name $stages {
    if {[file exists $results/$name.odb]} {
        set stage $name
        break
    }
}
set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$results/$stage.odb"}]
set sdc      [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "constraints/$design.func.sdc"}]
set routed   [expr {$stage in {7_route 8_final 9_eco 10_hold}}]

set pending {}
if {[file exists signoff/pending]} {
    set text [open signoff/pending]
    while {[gets $text line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        dict set pending [lindex $line 0] [string trim [join [lrange $line 1 end] " "]]
    }
    close $text
}

set failed 0
proc verdict {item ok figure} {
    set key flow_${::level}_$item
    if {$ok && [dict exists $::pending $key]} {
        puts "FAIL $key: passes ($figure), so its row in signoff/pending must go"
        incr ::failed
    } elseif {$ok} {
        puts "PASS $key: $figure"
    } elseif {[dict exists $::pending $key]} {
        puts "PENDING $key: $figure (listed: [dict get $::pending $key])"
    } else {
        puts "FAIL $key: $figure"
        incr ::failed
    }
}

if {$stage eq "" && ![info exists ::env(GATE_DB)]} {
    puts "FAIL flow_${level}_stage: no placed database in $results"
    exit 1
}
puts "gate: $design at $stage from $database"

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------
foreach lib [concat [corner_libs $corner] $block_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Every warning that reading the constraints gives is a constraint that
# names nothing or does nothing.
set sdc_log [file join $results reports gate_sdc.log]
file mkdir [file dirname $sdc_log]
set ::clock_tree_built [expr {$stage ni {4_place 5_groute}}]
tee -file $sdc_log [list read_sdc $sdc]
set warnings {}
set text [open $sdc_log]
while {[gets $text line] >= 0} {
    if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
        lappend warnings [string trim $line]
    }
}
close $text
verdict sdc [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings reading [file tail $sdc], first: [lindex $warnings 0]" : "[file tail $sdc] read without warnings"}]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set setup_log [file join $results reports gate_setup.log]
tee -file $setup_log [list check_setup -verbose -unconstrained_endpoints]
# The check also lists ends that only a set_max_delay bounds, such as a
# block's reset pin, so an end that has a constrained path is taken out.
set listed {}
set text [open $setup_log]
while {[gets $text line] >= 0} {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend listed $pin
    }
}
close $text
set unconstrained {}
set bounded 0
foreach pin $listed {
    if {![catch {get_pins $pin} found] && [llength $found] && [llength [find_timing_paths -to $found -path_delay max]]} {
        incr bounded
    } else {
        lappend unconstrained $pin
    }
}
verdict setup [expr {![llength $unconstrained]}] \
    [expr {[llength $unconstrained] ? "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]" : "every endpoint constrained ($bounded by path exceptions alone)"}]

# ----------------------------------------------------------------------------
# Macros and placement
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    if {$status ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is $status"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] reaches outside the core"
    }
}
foreach first_macro $macros {
    foreach second_macro [lrange $macros [expr {[lsearch -exact $macros $first_macro] + 1}] end] {
        set a [$first_macro getBBox]
        set b [$second_macro getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first_macro getName] overlaps [$second_macro getName]"
        }
    }
}
if {[catch {check_placement} message]} {
    lappend faults "check_placement: [lindex [split $message \n] 0]"
}
verdict macros [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "[llength $macros] macros placed inside the core, no overlap, placement legal"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend floating "no net $net"
    } elseif {[catch {check_power_grid -net $net} message]} {
        lappend floating "check_power_grid $net: [lindex [split $message \n] 0]"
    }
}
verdict supply [expr {![llength $floating]}] \
    [expr {[llength $floating] ? "[llength $floating] unconnected, first: [lindex $floating 0]" : "every supply pin on VDD or VSS, grid connected"}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Nets and router violations are judged once the level is detailed-routed;
# before that both items fail, since nothing shows them routed.
if {$routed} {
    set unrouted 0
    set first ""
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$first eq ""} {
                set first [$net getName]
            }
        }
    }
    verdict route [expr {$unrouted == 0}] \
        [expr {$unrouted ? "$unrouted nets without wires, first $first" : "every net routed"}]

    set drc_report $results/reports/$stage.drc.rpt
    if {![file exists $drc_report]} {
        verdict drc 0 "no router violation report at $drc_report"
    } else {
        set text [open $drc_report]
        set violations [regexp -all {violation type:} [read $text]]
        close $text
        verdict drc [expr {$violations == 0}] "$violations router violations"
    }
} else {
    verdict route 0 "not detailed-routed, last stage $stage"
    verdict drc 0 "not detailed-routed, last stage $stage"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The figures are those that the stage reported with its own parasitics. The
# shift-mode hold stage reports shift hold alone. Its functional setup and
# hold come from the timing step that follows it on the same database, and
# all three figures must be there. GATE_SUMMARY names another functional
# summary.

# A figure that is not a plain number, such as nan or inf, is kept apart
# as unread, because expr stops on it.
proc summary_figures {file patterns} {
    set figures {}
    set text [open $file]
    while {[gets $text line] >= 0} {
        foreach {name pattern} $patterns {
            if {![regexp $pattern $line -> figure]} continue
            if {[regexp {^-?[0-9]+\.[0-9]+$} $figure]} {
                dict lappend figures $name $figure
            } else {
                dict lappend figures unread "$name '$figure' in [file tail $file]"
            }
        }
    }
    close $text
    return $figures
}

set summary [expr {$stage eq "10_hold" ? "$results/reports/10_hold.func_summary.rpt" : "$results/reports/$stage.summary.rpt"}]
if {[info exists ::env(GATE_SUMMARY)]} {
    set summary $::env(GATE_SUMMARY)
}
set shift_summary $results/reports/10_hold.summary.rpt

set missing {}
foreach file [concat [list $summary] [expr {$stage eq "10_hold" ? [list $shift_summary] : {}}]] {
    if {![file exists $file]} {
        lappend missing "no stage summary at $file"
    }
}

if {[llength $missing]} {
    verdict slack 0 [join $missing ", "]
} else {
    set figures [summary_figures $summary {
        setup {^wns_ns \(func\)\s+(\S+)$}
        hold  {^hold_wns_ns \(func\)\s+(\S+)$}
    }]
    set setup [expr {[dict exists $figures setup] ? [lindex [dict get $figures setup] end] : ""}]
    set hold  [expr {[dict exists $figures hold] ? [lindex [dict get $figures hold] end] : ""}]
    set shift_hold ""
    set shift {}
    if {$stage eq "10_hold"} {
        set shift [summary_figures $shift_summary {hold {^hold_wns_ns_\S+ \(shift\)\s+(\S+)$}}]
        if {[dict exists $shift hold]} {
            set shift_hold [tcl::mathfunc::min {*}[dict get $shift hold]]
        }
    }

    set faults {}
    foreach source [list $figures $shift] {
        if {[dict exists $source unread]} {
            foreach item [dict get $source unread] {
                lappend faults "$item does not read"
            }
        }
    }
    if {$setup eq ""} {
        lappend faults "no functional setup slack in $summary"
    }
    if {$stage eq "10_hold" && $hold eq ""} {
        lappend faults "no functional hold slack in $summary"
    }
    if {$stage eq "10_hold" && $shift_hold eq ""} {
        lappend faults "no shift hold slack in $shift_summary"
    }

    if {[llength $faults]} {
        verdict slack 0 [join $faults ", "]
    } else {
        set worst [expr {$hold eq "" ? $setup : min($setup, $hold)}]
        set figure [format "setup %+.3f ns%s at %s" $setup \
            [expr {$hold eq "" ? ", hold not reported" : [format ", hold %+.3f ns" $hold]}] $stage]
        if {$shift_hold ne ""} {
            set worst [expr {min($worst, $shift_hold)}]
            append figure [format ", shift hold %+.3f ns" $shift_hold]
        }
        verdict slack [expr {$worst >= 0}] $figure
    }
}

puts "gate: $design at $stage, $failed failed"
exit [expr {$failed ? 1 : 0}]

# ----------------------------------------------------------------------------
# flat_load.tcl  Subsystem with four slices flat, one scene
# ----------------------------------------------------------------------------

set flat_dir  $::env(FLAT_DIR)
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
source flow/settings/kit.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A session times one mode at one corner. With several corners loaded,
# generated clocks and latencies mix them, and the port budgets would count
# from one reference pin for all.
if {![info exists modes]} {
    set modes [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
}
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
}
if {[llength $modes] != 1 || [llength $corners] != 1} {
    puts "FAIL inputs: one mode and one corner a session, not '$modes' at '$corners'"
    exit 1
}
set mode   [lindex $modes 0]
set corner [lindex $corners 0]
set scene  ${mode}/$corner

set netlists [list $flat_dir/corr_slice/netlist.v $flat_dir/corr_top/netlist.v]
set spefs {}
foreach instance $instances {
    dict set spefs $corner $instance $flat_dir/corr_slice/$corner.spef
}
dict set spefs $corner "" $flat_dir/corr_top/$corner.spef
set mode_sdcs [dict create $mode [list constraints/corr_top.$mode.sdc]]
set tree_fanout 64

# A test case may replace any input above.
if {[info exists ::env(FAULT_CASE)] && $::env(FAULT_CASE) ne ""} {
    source $::env(FAULT_CASE)
}

set missing {}
foreach file $netlists {
    if {![file exists $file]} { lappend missing "netlist $file" }
}
foreach level {corr_slice corr_top} {
    if {![file exists $flat_dir/$level/source.txt]} { lappend missing "export record $flat_dir/$level/source.txt" }
}
if {![dict exists $spefs $corner]} {
    lappend missing "$corner parasitics"
} else {
    dict for {instance file} [dict get $spefs $corner] {
        if {![file exists $file]} { lappend missing "$corner parasitics of [expr {$instance eq {} ? {corr_top} : $instance}] ($file)" }
    }
}
if {![dict exists $mode_sdcs $mode]} {
    lappend missing "$mode constraints"
} else {
    foreach file [dict get $mode_sdcs $mode] {
        if {![file exists $file]} { lappend missing "$mode constraints $file" }
    }
}
if {[catch {corner_libs $corner} corner_cells]} {
    lappend missing "libraries of corner $corner"
    set corner_cells {}
}
foreach file $corner_cells {
    if {![file exists $file]} { lappend missing "$corner library $file" }
}
if {[llength $missing]} {
    foreach item $missing {
        puts "FAIL inputs: missing $item"
    }
    exit 1
}

set parasitics {}
foreach level {corr_slice corr_top} {
    set channel [open $flat_dir/$level/source.txt]
    lappend parasitics [string trim [read $channel]]
    close $channel
}
puts "scene: $mode mode at the $corner corner"
puts "parasitics: [join $parasitics {, }]"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $corner_cells {
    read_liberty $lib
}
foreach file $netlists {
    read_verilog $file
}
link_design corr_top

# ----------------------------------------------------------------------------
# Tree or not
# ----------------------------------------------------------------------------
# Before the tree, each slice's clock pin drives thousands of sinks on one
# net. Clocks then stay ideal, because a propagated clock over such a net
# says nothing about the tree to come.
set largest_fanout 0
foreach net [concat clk [lmap instance $instances { string cat $instance/clk }]] {
    set fanout [llength [get_pins -quiet -of_objects [get_nets $net]]]
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
}
set ::clock_tree_built [expr {$largest_fanout <= $tree_fanout}]
puts "clock tree: [expr {$::clock_tree_built ? {built} : {none}}] (largest fanout at a clock pin $largest_fanout)"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The estimated SPEF names a net's inner nodes after the net, and the scan
# enable and tie nets share their names with their drivers, so the reader
# takes those nodes for missing pins. Its warning is silenced for estimates
# alone, because in an extracted SPEF it marks a real mismatch.
if {[llength [lsearch -all $parasitics "* estimated *"]]} {
    suppress_msg 1652
}
dict for {instance file} [dict get $spefs $corner] {
    if {$instance eq ""} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
}

# ----------------------------------------------------------------------------
# Nets across the slice edges
# ----------------------------------------------------------------------------
# The timer takes a net's parasitics from the highest net connected to it.
# A net that crosses a slice edge is then timed with the top's part alone,
# and one driven from inside a slice with no wire at all. Each such net is
# therefore written once more as one net, the top's part joined to each
# slice's at the pin, and read last. Coupling is grounded at the net's own
# node, as the reader does it.
proc spef_load {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set blocks [split [string map [list "\n*D_NET " \x01] $text] \x01]
    set header [lindex $blocks 0]
    set units {PF 1.0 FF 1e-3 OHM 1.0 KOHM 1e3}
    if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $header -> c_value c_unit]
        || ![regexp {\*R_UNIT\s+(\S+)\s+(\S+)} $header -> r_value r_unit]
        || ![dict exists $units $c_unit] || ![dict exists $units $r_unit]} {
        error "$file has no units that read"
    }
    set names {}
    set start [string first "*NAME_MAP" $header]
    if {$start >= 0} {
        foreach line [split [string range $header $start end] \n] {
            if {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} { dict set names $key $name }
        }
    }
    return [list [expr {$c_value * [dict get $units $c_unit]}] [expr {$r_value * [dict get $units $r_unit]}] \
        $names [lrange $blocks 1 end]]
}

# {net sections}: a net block split into its name and its connections,
# caps and resistors, each line a list of fields.
proc spef_sections {block} {
    set lines [split $block \n]
    set parts {conn {} cap {} res {}}
    set section ""
    foreach line [lrange $lines 1 end] {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            *CONN { set section conn }
            *CAP  { set section cap }
            *RES  { set section res }
            *END  { break }
            default {
                if {$section ne "" && [llength $fields]} { dict lappend parts $section $fields }
            }
        }
    }
    return [list [lindex [regexp -inline {\S+} [lindex $lines 0]] 0] $parts]
}

# A node by its flat name. The net's own inner nodes are numbered from
# offset, the joints name the slice ports and the slice pins at the top, and
# a top port keeps its name.
proc spef_node {node names prefix net_ref flat_net offset joints} {
    if {[dict exists $joints $node]} {
        return [dict get $joints $node]
    }
    if {![regexp {^(.*):([^:]+)$} $node -> owner pin]} {
        if {$prefix eq ""} {
            return $node
        }
        error "node $node of a slice net is neither a pin nor an inner node"
    }
    if {$owner eq $net_ref} {
        return "$flat_net:[expr {$offset + $pin}]"
    }
    if {[dict exists $names $owner]} {
        set owner [dict get $names $owner]
    }
    return "$prefix$owner:$pin"
}

# A coupling line may name the other net's node first.
proc spef_own_node {fields net_ref conn} {
    set node [lindex $fields 1]
    if {[llength $fields] == 4 && ![string match $net_ref:* $node] && $node ni $conn} {
        set node [lindex $fields 2]
    }
    return $node
}

# Where a slice drives two ports from one net, the top nets at both ports
# are one net, and each of them is written with all parts.
set boundary_nets {}
if {[dict exists $spefs $corner ""] && ![llength [lsearch -all $parasitics "* estimated *"]]} {
    lassign [spef_load [dict get $spefs $corner ""]] top_c top_r top_names top_blocks
    set slice_refs {}
    dict for {key name} $top_names {
        if {$name in $instances} { dict set slice_refs $key $name }
    }

    # Slice nets at ports
    set slice_nets {}
    set port_nets {}
    foreach instance $instances {
        if {![dict exists $spefs $corner $instance]} continue
        set file [dict get $spefs $corner $instance]
        if {![dict exists $slice_nets $file]} {
            lassign [spef_load $file] slice_c slice_r slice_names slice_blocks
            dict set slice_nets $file {}
            foreach block $slice_blocks {
                if {[string first "\n*P " $block] < 0} continue
                lassign [spef_sections $block] net_ref parts
                dict set slice_nets $file $net_ref [list $parts $slice_c $slice_r $slice_names]
                foreach line [dict get $parts conn] {
                    if {[lindex $line 0] eq "*P"} { dict set port_nets $file [lindex $line 1] $net_ref }
                }
            }
        }
        dict set port_nets $instance [dict get $port_nets $file]
        dict set slice_nets $instance [dict get $slice_nets $file]
    }

    # Top nets at slice pins, grouped by the slice nets that join them
    set pattern "\\*I ([join [lmap key [dict keys $slice_refs] { string map {* \\*} $key }] |]):"
    set top_nets {}
    set group_of {}
    set groups {}
    foreach block $top_blocks {
        if {![dict size $slice_refs] || ![regexp $pattern $block]} continue
        lassign [spef_sections $block] net_ref parts
        set flat_net [expr {[dict exists $top_names $net_ref] ? [dict get $top_names $net_ref] : $net_ref}]
        set keys {}
        foreach line [dict get $parts conn] {
            if {[regexp {^(.*):([^:]+)$} [lindex $line 1] -> owner pin] && [dict exists $slice_refs $owner]} {
                set instance [dict get $slice_refs $owner]
                if {[dict exists $port_nets $instance $pin]} {
                    lappend keys $instance/[dict get $port_nets $instance $pin]
                }
            }
        }
        dict set top_nets $flat_net [list $net_ref $parts]
        set members [list $flat_net]
        foreach key $keys {
            if {![dict exists $group_of $key]} continue
            set group [dict get $group_of $key]
            if {![dict exists $groups $group]} continue
            lassign [dict get $groups $group] old_members old_keys
            lappend members {*}$old_members
            lappend keys {*}$old_keys
            dict unset groups $group
        }
        set keys [lsort -unique $keys]
        dict set groups $flat_net [list [lsort -unique $members] $keys]
        foreach key $keys {
            dict set group_of $key $flat_net
        }
    }

    # One network from each group, inner nodes numbered apart by part
    dict for {group grouped} $groups {
        set members [lindex $grouped 0]
        set conn {}
        set caps {}
        set resistors {}
        set part 0
        set slice_parts {}
        foreach flat_net $members {
            lassign [dict get $top_nets $flat_net] net_ref parts
            set offset [expr {[incr part] * 10000000}]
            set joints {}
            foreach line [dict get $parts conn] {
                set node [lindex $line 1]
                if {[regexp {^(.*):([^:]+)$} $node -> owner pin] && [dict exists $slice_refs $owner]} {
                    set instance [dict get $slice_refs $owner]
                    dict set joints $node "%NET%:joint/$instance/$pin"
                    if {[dict exists $port_nets $instance $pin]} {
                        dict set slice_parts $instance/[dict get $port_nets $instance $pin] 1
                    }
                    continue
                }
                lappend conn [join [lreplace $line 1 1 [spef_node $node $top_names "" $net_ref %NET% $offset {}]] " "]
            }
            set own [lmap line [dict get $parts conn] { lindex $line 1 }]
            foreach line [dict get $parts cap] {
                set node [spef_own_node $line $net_ref $own]
                lappend caps [list [spef_node $node $top_names "" $net_ref %NET% $offset $joints] [expr {[lindex $line end] * $top_c}]]
            }
            foreach line [dict get $parts res] {
                lappend resistors [list [spef_node [lindex $line 1] $top_names "" $net_ref %NET% $offset $joints] \
                    [spef_node [lindex $line 2] $top_names "" $net_ref %NET% $offset $joints] [expr {[lindex $line 3] * $top_r}]]
            }
        }
        foreach key [dict keys $slice_parts] {
            lassign [split $key /] instance slice_ref
            lassign [dict get $slice_nets $instance $slice_ref] parts slice_c slice_r slice_names
            set offset [expr {[incr part] * 10000000}]
            set joints {}
            foreach line [dict get $parts conn] {
                if {[lindex $line 0] eq "*P"} {
                    dict set joints [lindex $line 1] "%NET%:joint/$instance/[lindex $line 1]"
                    continue
                }
                set node [spef_node [lindex $line 1] $slice_names $instance/ $slice_ref %NET% $offset {}]
                lappend conn [join [lreplace $line 1 1 $node] " "]
            }
            set own [lmap line [dict get $parts conn] { lindex $line 1 }]
            foreach line [dict get $parts cap] {
                set node [spef_own_node $line $slice_ref $own]
                lappend caps [list [spef_node $node $slice_names $instance/ $slice_ref %NET% $offset $joints] [expr {[lindex $line end] * $slice_c}]]
            }
            foreach line [dict get $parts res] {
                lappend resistors [list [spef_node [lindex $line 1] $slice_names $instance/ $slice_ref %NET% $offset $joints] \
                    [spef_node [lindex $line 2] $slice_names $instance/ $slice_ref %NET% $offset $joints] [expr {[lindex $line 3] * $slice_r}]]
            }
        }
        lappend boundary_nets [list $members $conn $caps $resistors]
    }
}

# The joints are numbered last, above every part's inner nodes.
if {[llength $boundary_nets]} {
    set boundary_spef $::env(CHECK_DIR)/boundary_${mode}_$corner.spef
    file mkdir [file dirname $boundary_spef]
    set channel [open $boundary_spef w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"corr_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_load.tcl\""
    puts $channel "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach net $boundary_nets {
        lassign $net members conn caps resistors
        set joint_ids {}
        set lines [list *CONN {*}$conn *CAP]
        set number 0
        foreach cap $caps {
            lappend lines "[incr number] [lindex $cap 0] [format %g [lindex $cap 1]]"
        }
        lappend lines *RES
        set number 0
        foreach resistor $resistors {
            lappend lines "[incr number] [lindex $resistor 0] [lindex $resistor 1] [format %g [lindex $resistor 2]]"
        }
        lappend lines *END
        set text [join $lines \n]
        foreach joint [lsort -unique [regexp -all -inline {%NET%:joint/[^ \n]+} $text]] {
            lappend joint_ids $joint "%NET%:[expr {1900000000 + [llength $joint_ids] / 2}]"
        }
        set text [string map $joint_ids $text]
        set total [tcl::mathop::+ 0.0 {*}[lmap cap $caps { lindex $cap 1 }]]
        foreach flat_net $members {
            puts $channel "*D_NET $flat_net [format %g $total]\n[string map [list %NET% $flat_net] $text]\n"
        }
    }
    close $channel
    read_spef $boundary_spef
}
puts "nets across the slice edges joined: [llength $boundary_nets]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as sign-off measures it with the slices as macros. The clock is
# therefore held off the slices while the SDC is read, and let through again
# afterwards. The four ring memories still count among the top's registers
# here, which moves the mean by less than a picosecond.
set held_sinks {}
foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"] {
        if {[string match $instance/* [get_full_name $pin]]} { lappend held_sinks $pin }
    }
}
if {$::clock_tree_built} {
    if {[llength $held_sinks] < [llength $instances]} {
        puts "FAIL inputs: the clock pins of the slices reach no cell inside them"
        exit 1
    }
    set_disable_timing $held_sinks
}
foreach file [dict get $mode_sdcs $mode] {
    read_sdc $file
}
if {$::clock_tree_built} {
    unset_disable_timing $held_sinks
}

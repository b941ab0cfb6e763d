# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                if {[[$pin getMTerm] getName] in {CLK A}} {
                    set next [$pin getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Flops by domain, in serpentine order
# ----------------------------------------------------------------------------
# Columns of the core are walked down and up in turn, so that a chain's
# neighbours stand close together.
set core_x [microns [[[block] getCoreArea] xMin]]
set by_domain {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set domain [clock_port [$inst findITerm CLK]]
    lassign [location $inst] x y
    set column [expr {int(($x - $core_x) / $scan_column)}]
    set key [expr {$column % 2 ? $y : -$y}]
    dict lappend by_domain $domain [list $column $key $inst]
}
foreach domain [dict keys $by_domain] {
    if {$domain ni $scan_domains} {
        error "scan: flops on clock $domain, which no chain takes"
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each domain is cut into one piece for each chain. A piece never ends on the
# first stage of a synchronizer, and a lockup latch follows it where the
# chain changes clock or leaves the level.
set tie_count 0
proc tie_high {} {
    set cell [[ord::get_db] findMaster [lindex $::tie_high 0]]
    set inst [odb::dbInst_create [block] $cell "scan_tie_$::tie_count"]
    set net [odb::dbNet_create [block] "scan_tie_$::tie_count"]
    [$inst findITerm [lindex $::tie_high 1]] connect $net
    incr ::tie_count
    return $net
}

# A lockup latch on the launching clock, from the data net to a new net
proc lockup {chain index data clock} {
    set cell [[ord::get_db] findMaster $::lockup_cell]
    set name "scan_lockup_${chain}_$index"
    set inst [odb::dbInst_create [block] $cell $name]
    [$inst findITerm D] connect $data
    [$inst findITerm GATE_N] connect $clock
    [$inst findITerm RESET_B] connect [tie_high]
    set net [odb::dbNet_create [block] $name]
    [$inst findITerm Q] connect $net
    return $net
}

# The last piece of a chain that ends on a port is walked from its end
# farther from that port, so that the flop which drives the port stands
# nearer to it. The port's budget also holds in func mode, and a tail 1,020 um
# from its pin missed it by 0.25 ns at slow (slice with latch rows).
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
set last_domain ""
foreach domain $scan_domains {
    if {[dict exists $by_domain $domain]} {
        set last_domain $domain
    }
}

set pieces {}
foreach domain $scan_domains {
    if {![dict exists $by_domain $domain]} continue
    set ordered [lsort -integer -index 0 [lsort -real -index 1 [dict get $by_domain $domain]]]
    set flops [lmap entry $ordered { lindex $entry 2 }]
    set count [llength $flops]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $count / $scan_chains}]
        set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
        set piece [lrange $flops $first $last]
        if {![llength $piece]} continue
        if {[lindex $scan_tail 0] eq "port" && $domain eq $last_domain} {
            set box [[[block] findBTerm "[lindex $scan_tail 1]\[$chain\]"] getBBox]
            set pin [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            if {[distance [location [lindex $piece 0]] $pin] < [distance [location [lindex $piece end]] $pin]} {
                set piece [lreverse $piece]
            }
        }
        set end [expr {[llength $piece] - 1}]
        while {$end >= 0 && [string match $scan_sync_first [[lindex $piece $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan: chain $chain of $domain holds only synchronizer first stages"
        }
        set piece [concat [lreplace $piece $end $end] [list [lindex $piece $end]]]
        dict lappend pieces $chain $piece
    }
}

set stitched 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {

    # The head is an input port, or a block's scan output and the block's
    # clock pin. A chain that comes out of a block is latched on that clock
    # first, because it leaves the block's level.
    if {[lindex $scan_head 0] eq "port"} {
        set head [[block] findBTerm "[lindex $scan_head 1]\[$chain\]"]
        set net [$head getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [$head getName]]
            $head connect $net
        }
    } else {
        lassign [lrange $scan_head 1 end] block_name pin clock_pin
        set head_block [[block] findInst $block_name]
        set head [$head_block findITerm "$pin\[$chain\]"]
        set net [$head getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            $head disconnect
            set net [odb::dbNet_create [block] "scan_head_$chain"]
            $head connect $net
        }
        set net [lockup $chain $lockups $net [[$head_block findITerm $clock_pin] getNet]]
        incr lockups
    }

    set segments [dict get $pieces $chain]
    foreach piece $segments {
        foreach flop $piece {
            [$flop findITerm SCD] connect $net
            set net [output_net $flop Q]
            incr stitched
        }
        if {$piece ne [lindex $segments end] || [lindex $scan_tail 0] eq "pin"} {
            set net [lockup $chain $lockups $net [[[lindex $piece end] findITerm CLK] getNet]]
            incr lockups
        }
    }

    # The tail is an output port, tied low or driven by a block until now,
    # or a block's scan input.
    if {[lindex $scan_tail 0] eq "port"} {
        set tail [[block] findBTerm "[lindex $scan_tail 1]\[$chain\]"]
    } else {
        set tail [[[block] findInst [lindex $scan_tail 1]] findITerm "[lindex $scan_tail 2]\[$chain\]"]
    }
    set old [$tail getNet]
    $tail disconnect
    $tail connect $net

    # A tie cell that now drives nothing goes, and so does a net left empty.
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isOutputSignal }] 1]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
}
puts "scan: $stitched flops in $scan_chains chains, $lockups lockup latches"

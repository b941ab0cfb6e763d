# ----------------------------------------------------------------------------
# scan_trace.tcl  Scan chain tracing on a loaded level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc is_lockup {inst} {
    expr {[[$inst getMaster] getName] eq $::lockup_cell}
}

# Delay cells pass a value unchanged, so they count as buffers here.
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The clock port that reaches a clock pin through buffers, inverters and
# clock gates, or the hierarchy pin of a block
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {CLK A}} {
                set next [$pin getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan endpoints of a net
# ----------------------------------------------------------------------------
# The scan inputs that a net reaches through buffers and inverters:
# {kind object inverters} for a flop's SCD, a lockup latch's D, a block's
# scan_in pin or a scan_out port, with the inverters on the way.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverters
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match {scan_in*} $pin]} {
                    lappend found [list block $iterm $inverters]
                }
            } elseif {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst $inverters]
            } elseif {[is_lockup $inst] && $pin eq "D"} {
                lappend found [list lockup $inst $inverters]
            } elseif {[is_buffer $inst]} {
                lappend queue [list [output_of $inst] $inverters]
            } elseif {[is_inverter $inst]} {
                lappend queue [list [output_of $inst] [expr {$inverters + 1}]]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# One chain
# ----------------------------------------------------------------------------
# Follows scan_in[index] to a scan_out port. The result is a dict: elements
# (a list of {kind name domain inverters}, the inverters being those on the
# link into the element), tail (the port reached), tail_inverters, and
# error (empty when the chain is whole).
proc trace_chain {index} {
    set block [ord::get_db_block]
    set head [$block findBTerm "scan_in\[$index\]"]
    set result [dict create elements {} tail "" tail_inverters 0 error ""]
    if {$head eq "NULL"} {
        dict set result error "no port scan_in\[$index\]"
        return $result
    }
    set net [$head getNet]
    set last "scan_in\[$index\]"
    set visited {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            dict set result error "breaks after $last"
            return $result
        }
        if {[llength $loads] > 1} {
            dict set result error "forks after $last into [llength $loads] scan inputs"
            return $result
        }
        lassign [lindex $loads 0] kind object inverters
        switch $kind {
            port {
                dict set result tail [$object getName]
                dict set result tail_inverters $inverters
                return $result
            }
            block {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                set name "[$inst getName]/$pin"
                set out_pin [string map {scan_in scan_out} $pin]
                set out [$inst findITerm $out_pin]
                set domain "block [$inst getName]"
                set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
            }
            default {
                set inst $object
                set name [$inst getName]
                set domain [clock_source [$inst findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]]]
                set net [output_of $inst]
                if {$kind eq "flop"} {
                    set q [$inst findITerm Q]
                    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
                        set net [$q getNet]
                    }
                }
            }
        }
        if {[dict exists $visited $name]} {
            dict set result error "loops back to $name"
            return $result
        }
        dict set visited $name 1
        dict lappend result elements [list $kind $name $domain $inverters]
        set last $name
    }
}

# Lockup latches and synchronizer ends along a traced chain. Returns a list
# of faults, each a short sentence.
proc chain_faults {elements sync_pattern} {
    set faults {}
    set previous ""
    set latched 0
    foreach element $elements next [concat [lrange $elements 1 end] [list {}]] {
        lassign $element kind name domain
        if {$kind eq "lockup"} {
            set latched 1
            continue
        }
        if {$previous ne "" && $domain ne $previous && !$latched} {
            lappend faults "no lockup latch before $name ($previous to $domain)"
        }
        set previous $domain
        set latched 0

        # A synchronizer's first stage must hand on to a flop of its own
        # domain, never to a port, a latch or another level.
        if {$kind eq "flop" && [string match $sync_pattern $name]} {
            lassign $next next_kind next_name next_domain
            if {$next_kind ne "flop" || $next_domain ne $domain} {
                lappend faults "ends a piece on synchronizer stage $name"
            }
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# load.tcl  Settings, libraries and constraints for every stage
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
set results $::env(RESULTS)
source flow/settings/kit.tcl
source flow/settings/$design.tcl

if {[info exists ::env(NUM_THREADS)]} {
    set thread_count $::env(NUM_THREADS)
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Opening and saving a stage
# ----------------------------------------------------------------------------
# A stage opens the netlist or the database of the stage before it, with one
# corner's timing, or those of stage_corners, and the functional
# constraints. Scan pins are left free, so that shift paths are timed and
# repaired as well.
proc open_stage {input} {
    global tech_lef cell_lef sram_lefs block_lefs block_libs
    global design corner rc_script layout_dont_use

    if {[file extension $input] eq ".v"} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef [concat $sram_lefs $block_lefs] {
            read_lef $lef
        }
    }
    if {[info exists ::stage_corners]} {
        define_corners {*}$::stage_corners
        foreach name $::stage_corners {
            foreach lib [concat [corner_libs $name] [block_corner_libs $name]] {
                read_liberty -corner $name $lib
            }
        }
    } else {
        foreach lib [concat [corner_libs $corner] $block_libs] {
            read_liberty $lib
        }
    }
    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design $design
    } else {
        read_db $input
    }

    set ::scan_pins_free 1
    read_sdc $::env(SDC)
    source $rc_script
    set_dont_use $layout_dont_use
}

# A block's views of another corner lie beside its slow view.
proc block_corner_libs {corner} {
    lmap lib $::block_libs { regsub {_slow\.lib$} $lib "_$corner.lib" }
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
}

# ----------------------------------------------------------------------------
# Wire values by corner
# ----------------------------------------------------------------------------
proc timed_corners {} {
    expr {[info exists ::stage_corners] ? $::stage_corners : [list $::corner]}
}

# Estimates for new and changed wires, at each corner's capacitance
proc corner_wire_rc {} {
    set channel [open $::rc_script]
    set lines [split [read $channel] \n]
    close $channel
    foreach name [timed_corners] {
        set scale [dict get $::wire_cap_scale $name]
        foreach line $lines {
            set command [lindex $line 0]
            if {$command ni {set_layer_rc set_wire_rc}} continue
            set words [lrange $line 1 end]
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
            }
            if {[info exists ::stage_corners]} {
                lappend words -corner $name
            }
            $command {*}$words
        }
    }
}

# Routed wires are extracted once and written to spef. Each corner then
# reads a copy whose capacitance unit carries its scale.
proc extract_corners {spef} {
    foreach {layer ohms} $::via_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    write_spef $spef
    foreach name [timed_corners] {
        set scale [dict get $::wire_cap_scale $name]
        set corner_spef [file rootname $spef]_$name.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $corner_spef
        exec grep -q "^\\*C_UNIT $scale PF\$" $corner_spef
        if {[info exists ::stage_corners]} {
            read_spef -corner $name $corner_spef
        } else {
            read_spef $corner_spef
        }
    }
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
proc make_kit_tracks {} {
    foreach {layer pitches} $::track_pitches {
        lassign $pitches x_offset x_pitch y_offset y_pitch
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Block instances whose name matches a pattern, in name order
proc find_macros {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc standard_cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# handoff_netlist.tcl  Netlists of a level's final layout
# ----------------------------------------------------------------------------

source flow/load.tcl
set out $::env(HANDOFF)/$design

# Blocks are read from their own hand-off views, because the settings name
# them in the default build folder.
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
# Netlists
# ----------------------------------------------------------------------------
# Cells without a signal pin (fill) are left out of both, as sign-off's own
# export of the layout leaves them out.
set used {}
foreach inst [[block] getInsts] {
    dict incr used [$inst getMaster]
}
set physical {}
dict for {master count} $used {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "netlist: [llength $physical] cells without signal pins left out: [lsort $physical]"

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v

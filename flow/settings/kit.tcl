# ----------------------------------------------------------------------------
# kit.tcl  IHP SG13G2 libraries, cells and layers
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's views as the flow's IHP platform carries them, which are also
# the ones that sign-off reads the layout with.
set kit_views     $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef      $kit_views/lef/sg13g2_tech.lef
set cell_lef      $kit_views/lef/sg13g2_stdcell.lef

set sram_macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}
set sram_lefs     [lmap macro $sram_macros { string cat $kit_views/lef/$macro.lef }]

# Liberty by corner: the cells' and the memories' file names end so. The flow
# times the slow corner, and the fast one from the clock tree on; all three
# serve the block's timing views. The memories have no fast view at -40 C,
# so their -55 C view, the nearest that the kit gives, is paired with the
# cells' -40 C one.
set corner        slow
set corner_names {
    slow {1p08V_125C 1p08V_125C}
    typ  {1p20V_25C  1p20V_25C}
    fast {1p32V_m40C 1p32V_m55C}
}
proc corner_libs {corner} {
    lassign [dict get $::corner_names $corner] cells memories
    set libs [list $::kit_views/lib/sg13g2_stdcell_${corner}_$cells.lib]
    foreach macro $::sram_macros {
        lappend libs $::kit_views/lib/${macro}_${corner}_$memories.lib
    }
    return $libs
}

# Wire values of the platform, and its extraction rules for routed wires
set rc_script        $kit_views/setRC.tcl
set extraction_rules $kit_views/rcx_patterns.rules

# Sign-off extracts with the same rules, but gives each cut the kit's
# resistance and scales wire capacitance by corner. The platform's values
# are nominal, so a stage that repairs on routed wires reads them so too.
set via_resistances {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}
set wire_cap_scale {
    slow 1.12
    typ  1.00
    fast 0.88
}

# Layouts of the cells and memories, and the layer table of the merge
set cell_gds      $kit_views/gds/sg13g2_stdcell.gds
set sram_gds      [lmap macro $sram_macros { string cat $kit_views/gds/$macro.gds }]
set layer_tech    $kit_views/sg13g2.lyt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Latches, clock gates and delay cells are taken only where the RTL or the
# flow places them. The latch rows of the RTL map to sg13g2_dlhrq_1, the
# smallest latch, so it is the one latch left free. Tri-state and bus-hold
# cells are never wanted, and the double-output dfrbp_2 and sdfbbp_1 have
# no use in this design.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# Layout repairs may still size and buffer with every logic cell.
set layout_dont_use {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# Fillers without decap cells, whose Metal1 breaks rule M1.b beside routed
# wires
set fill_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

set tie_high      {sg13g2_tiehi L_HI}
set tie_low       {sg13g2_tielo L_LO}

# Scan twins of the flip-flops, and the lockup latch
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set lockup_cell   sg13g2_dllrq_1

# Flip-flops and latches, by master name
set register_cells {^sg13g2_(s?dfr|dll)}

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------
set site          CoreSite
set site_width    0.48
set row_height    3.78

# The LEF's own pitches miss the cells' grid, so Metal1 to Metal5 get
# a pitch of 0.48 um in x and 0.42 um in y.
set track_pitches {
    Metal1    {0.00 0.48 0.00 0.42}
    Metal2    {0.00 0.48 0.00 0.42}
    Metal3    {0.00 0.48 0.00 0.42}
    Metal4    {0.00 0.48 0.00 0.42}
    Metal5    {0.00 0.48 0.00 0.42}
    TopMetal1 {1.64 2.28 1.64 2.28}
    TopMetal2 {2.00 4.00 2.00 4.00}
}

# ----------------------------------------------------------------------------
# lef_list.tcl  LEF files of a level, for the picture tools
# ----------------------------------------------------------------------------

source flow/settings/kit.tcl
source flow/settings/$::env(DESIGN).tcl
puts [join [concat [list $tech_lef $cell_lef] $sram_lefs $block_lefs] " "]

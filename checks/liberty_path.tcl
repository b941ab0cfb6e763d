# ----------------------------------------------------------------------------
# liberty_path.tcl  Slow cell Liberty of the kit settings
# ----------------------------------------------------------------------------

source flow/settings/kit.tcl
puts $cell_lib_slow

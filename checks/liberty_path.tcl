# ----------------------------------------------------------------------------
# liberty_path.tcl  Slow cell Liberty of the kit settings
# ----------------------------------------------------------------------------

source flow/settings/kit.tcl
puts [lindex [corner_libs slow] 0]

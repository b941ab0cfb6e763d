# ----------------------------------------------------------------------------
# flow_func_setup_missing.sed  Subsystem functional summary without setup
# ----------------------------------------------------------------------------

# Breaks flow_top_slack: the line of the worse corner's setup is left out.
/^wns_ns (func) /d

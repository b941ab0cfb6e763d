# ----------------------------------------------------------------------------
# flow_func_hold_negative.sed  Subsystem functional summary with hold missed
# ----------------------------------------------------------------------------

# Breaks flow_top_slack: the worse corner's hold reads -0.120 ns.
s/^\(hold_wns_ns (func) *\)[-0-9.]*$/\1-0.120/

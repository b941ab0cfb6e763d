# ----------------------------------------------------------------------------
# bad_own_output_budget.sdc  AXI4-Stream outputs at 4.7 ns instead of 3.2
# ----------------------------------------------------------------------------

# Counted from the mean clock arrival like the subsystem's own budgets, so
# that the constraints keep one reference register for clk.
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 4.7 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

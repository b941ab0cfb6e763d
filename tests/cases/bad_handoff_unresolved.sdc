# Breaks the hand-off constraints check: the budgets still call sign-off's
# procedures, so the file cannot be read without them
source $::env(SIGNOFF_HOME)/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 3.2 [get_ports axis_tready]
set_output_delay {*}$outside -max 3.2 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

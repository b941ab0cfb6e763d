# Breaks flat timing: axis_tready also counts from time 0
set_input_delay -clock clk -max 3.2 -add_delay [get_ports axis_tready]
set_input_delay -clock clk -min 0.0 -add_delay [get_ports axis_tready]

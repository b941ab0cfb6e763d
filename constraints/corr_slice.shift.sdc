# ----------------------------------------------------------------------------
# corr_slice.shift.sdc  Slice constraints, scan shift
# ----------------------------------------------------------------------------

set period 40.0
set budget [expr {0.4 * $period}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en and scan_mode high: every flop takes its scan input,
# clock gates are open, reset synchronizers are bypassed and the memories
# are disabled.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------
set_max_fanout 8 [current_design]

# Timing views are written without port drivers, because the model would
# count the driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan. The scan inputs come from the top's lockup latches, which open half
# a period late, and the outputs keep the functional mode's early budgets.
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -max 24.0    [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.20   [get_ports {scan_out[*]}]

# Functional ports keep their budgets, since their registers still toggle.
set_input_delay  {*}$outside -max $budget [get_ports {blk_valid blk_tag[*] blk_data[*] st_req st_addr[*] st_data[*] res_ready}]
set_input_delay  {*}$outside -min 0.0     [get_ports {blk_valid blk_tag[*] blk_data[*] st_req st_addr[*] st_data[*] res_ready}]
set_output_delay {*}$outside -max $budget [get_ports {st_ack st_rej res_valid res_drop res_data[*]}]
set_output_delay {*}$outside -min -0.20   [get_ports {st_ack st_rej}]
set_output_delay {*}$outside -min -0.10   [get_ports {res_valid res_drop res_data[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# In shift the raw reset drives every flop through the synchronizer bypass.
# It is asynchronous to the shift clock, bound to the inside share of the
# period, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$period - $budget}]
set_false_path -hold -from [get_ports rst_n]

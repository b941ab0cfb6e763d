# ----------------------------------------------------------------------------
# corr_top.shift.sdc  Subsystem constraints, scan shift
# ----------------------------------------------------------------------------

set period 40.0
set budget [expr {0.4 * $period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Every clock pin is driven from the tester's shift clock, so the three
# clocks are synchronous here and chains cross domains through lockup latches.
create_clock -name clk      -period $period [get_ports clk]
create_clock -name fe_clk   -period $period [get_ports fe_clk]
create_clock -name apb_pclk -period $period [get_ports apb_pclk]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Scan, clk
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out[*]}]

# AXI4-Stream results, clk
set_input_delay  {*}$outside -max $budget [get_ports axis_tready]
set_input_delay  {*}$outside -min 0.0     [get_ports axis_tready]
set_output_delay {*}$outside -max $budget [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_output_delay {*}$outside -min 0.0     [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

# Sample port, fe_clk
set outside [at_mean_arrival fe_clk]
set_input_delay  {*}$outside -max $budget [get_ports {fe_valid fe_data[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {fe_valid fe_data[*]}]

# APB, apb_pclk
set outside [at_mean_arrival apb_pclk]
set_input_delay  {*}$outside -max $budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0     [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In shift each raw reset drives its flops through the synchronizer bypass.
# It is asynchronous to the shift clock, bound to one period, and has no
# hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n fe_rst_n apb_presetn}] $period
set_false_path -hold -from [get_ports {rst_n fe_rst_n apb_presetn}]

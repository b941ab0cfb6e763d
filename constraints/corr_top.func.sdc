# ----------------------------------------------------------------------------
# corr_top.func.sdc  Subsystem constraints, functional mode
# ----------------------------------------------------------------------------

set core_period 6.45
set fe_period   24.43
set apb_period  20.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name fe_clk   -period $fe_period   [get_ports fe_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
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
# Functional mode holds the test pins low. The layout flow reads this file
# with scan_pins_free set, so that shift paths are repaired for hold too.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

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

# Sample port, fe_clk
set outside [at_mean_arrival fe_clk]
set_input_delay  {*}$outside -max 10.0 [get_ports {fe_valid fe_data[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {fe_valid fe_data[*]}]

# APB, apb_pclk
set outside [at_mean_arrival apb_pclk]
set_input_delay  {*}$outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# AXI4-Stream results, clk
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 3.2 [get_ports axis_tready]
set_input_delay  {*}$outside -min 0.0 [get_ports axis_tready]
set_output_delay {*}$outside -max 3.2 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

# Scan, clk. These ports carry no data in this mode, and the slices' chains
# reach them from across the subsystem, so they get a tenth of the period
# and the shift mode's own budget binds.
set scan_budget [expr {0.1 * $core_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each raw reset is asynchronous and is released by synchronizers, in every
# slice for rst_n. Its wire is bound to one period of the fastest clock among
# its synchronizers, and it has no hold check. The front-end reset also
# clears the FIFO's core side, so it is bound to the core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n fe_rst_n}] $core_period
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn]      $apb_period
set_false_path -hold -from [get_ports {rst_n fe_rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Sample FIFO, fe_clk to clk: the Gray write pointer and the held entries are
# read through synchronizers, so each path is bound to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# Sample FIFO, clk to fe_clk: the Gray read pointer may skew by no more than
# one period of its own clock, so its bits stay one code apart.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# APB bridge, apb_pclk to clk: the request and the data it holds are bound
# to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# APB bridge, clk to apb_pclk: the acknowledge and the read data it holds
# are bound to one apb_pclk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $apb_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# Scan chains, fe_clk to apb_pclk: the only paths between these domains run
# from the chains' lockup latches into scan inputs, and they are bound to one
# apb_pclk period.
set_max_delay -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks apb_pclk] $apb_period
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks apb_pclk]

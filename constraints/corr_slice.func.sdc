# ----------------------------------------------------------------------------
# corr_slice.func.sdc  Slice constraints, functional mode
# ----------------------------------------------------------------------------

set period 6.45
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

# Timing views are written without port drivers, because the model would
# count the driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the slice's registers. The
# block bus keeps 40% of the period. The other groups were set from the
# first flat run of the subsystem with extracted parasitics, as the worst of
# the four instances plus 0.20 ns late and 0.10 ns early, rounded outward to
# 0.05 ns (Correlator engine specification, section 11). The top's registers
# are clocked up to 0.9 ns after the slices', so its inputs arrive late and
# some outputs are taken back early.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Block bus
set_input_delay  {*}$outside -max $budget [get_ports {blk_valid blk_tag[*] blk_data[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {blk_valid blk_tag[*] blk_data[*]}]

# State writes
set_input_delay  {*}$outside -max 5.20    [get_ports {st_req st_addr[*] st_data[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {st_req st_addr[*] st_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {st_ack st_rej}]
set_output_delay {*}$outside -min -0.20   [get_ports {st_ack st_rej}]

# Results
set_input_delay  {*}$outside -max 4.95    [get_ports res_ready]
set_input_delay  {*}$outside -min 0.0     [get_ports res_ready]
set_output_delay {*}$outside -max 4.50    [get_ports {res_valid res_drop res_data[*]}]
set_output_delay {*}$outside -min -0.10   [get_ports {res_valid res_drop res_data[*]}]

# Scan, whose inputs come from the top's lockup latches half a period late
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -max 5.20    [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.70    [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.20   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The raw reset is asynchronous and is released through the slice's own
# synchronizer. Its wire inside the slice is bound to the share of the
# period that the port budgets leave inside, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$period - $budget}]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# flow_unconstrained.sdc  Slice constraints without the result valid's delay
# ----------------------------------------------------------------------------

# Breaks flow_slice_setup: res_valid is left without an output delay.
source constraints/corr_slice.func.sdc
unset_output_delay -clock clk [get_ports res_valid]

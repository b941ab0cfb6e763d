rtl/corr_code_pkg.sv
rtl/corr_clock_gate.sv
rtl/corr_code_replica.sv
rtl/corr_carrier_replica.sv
rtl/corr_wipeoff.sv
rtl/corr_popcount.sv
rtl/corr_lane.sv
tb/corr_cells.sv
tests/unit/corr_lane_tb.sv

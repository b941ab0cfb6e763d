# corr_top: limits from the correlator engine's specification

kind = "block"
kit = "ihp-sg13g2"
cells = 44000                      # twice the planned 22,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                  # half of the 3% for each rail; each slice has the other half

[routing]
top_layer = "TopMetal1"            # TopMetal2 carries the subsystem's power only
top_supply_layer = "TopMetal2"

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45                   # 155 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 24.43                  # 40.92 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.2]

# Every clock, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Sample port, on fe_clk
[[timing.port]]
name = ["fe_valid", "fe_data"]
modes = ["func"]
input_ns = [0.0, 10.0]

# APB, on apb_pclk
[[timing.port]]
name = ["apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# AXI4-Stream results, on clk
[[timing.port]]
name = ["axis_tdata", "axis_tvalid", "axis_tready", "axis_tlast"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Sustained workload: channels served in real time
[[goal]]
figure = "bench_realtime_channels"
min = 848                          # 53 for each lane, 16 lanes

# Outline at RTL freeze: four slices at 63% utilization about the spine
[[goal]]
figure = "die_area_um2"
max = 9586044                      # 3,181.92 x 3,012.66 um

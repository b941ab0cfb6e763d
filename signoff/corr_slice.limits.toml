# corr_slice: limits from the correlator engine's specification

kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the planned 28,000 of one slice

[limits]
ir_drop_pct = 1.5                  # half of the 3% for each rail; the top has the other half

[routing]
top_layer = "Metal5"               # slice signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # slice grid on Metal5 and TopMetal1

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45                   # 155 MHz
uncertainty_ns = [0.05, 0.2]

# Every clock, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline at RTL freeze: 63% utilization outside the SRAMs and halos
[[goal]]
figure = "die_area_um2"
max = 1811145                      # 1,525.92 x 1,186.92 um

# ----------------------------------------------------------------------------
# corr_slice.toml  Sign-off configuration of the correlator slice
# ----------------------------------------------------------------------------
include = "signoff/corr_slice.limits.toml"
design  = "designs/corr_slice.json"

[files]
synth = "build/corr_slice/1_synth.v"
def   = "build/corr_slice/final.def"
gds   = "build/corr_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/corr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# 40% of the period each way in both modes, where the groups below name no
# other budget (specification, section 11). Driver and load are those of a
# spine register and 100 um of wire in the top.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.58]
output_ns = [0.0, 2.58]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Groups rebudgeted from the first flat run of the subsystem (specification,
# section 11)
[[timing.port]]
name      = ["st_req", "st_addr*", "st_data*", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 5.20]

[[timing.port]]
name      = ["st_ack", "st_rej"]
output_ns = [-0.20, 2.58]

[[timing.port]]
name      = "res_ready"
modes     = ["func"]
input_ns  = [0.0, 4.95]

[[timing.port]]
name      = ["res_valid", "res_drop", "res_data*"]
modes     = ["func"]
output_ns = [-0.10, 4.50]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.20, 4.70]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 24.0]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Latch rows
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["u_results.g_entry*u_row.q*", "u_memory.g_buffer*_row.q*"]
reason = "result FIFO entries and prefetch buffers are rows of latches behind their own clock gates, written from registers while the gated clock is high and read only once closed (specification, section 17)"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the raw core reset is released through the slice's own synchronizer"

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
# Registered on both sides, 40% of the period each way in both modes
# (specification, section 11). Driver and load are those of a spine register and 100 um of
# wire in the top.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.58]
output_ns = [0.0, 2.58]
driver    = "sg13g2_buf_2"
load_ff   = 10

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
# Reset
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the raw core reset is released through the slice's own synchronizer"

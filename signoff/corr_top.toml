# ----------------------------------------------------------------------------
# corr_top.toml  Sign-off configuration of the correlator subsystem
# ----------------------------------------------------------------------------
include  = "signoff/corr_top.limits.toml"
design   = "designs/corr_top.json"
patience = 3

[files]
synth = "build/corr_top/1_synth.v"
def   = "build/corr_top/final.def"
gds   = "build/corr_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/corr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Scan pins in functional mode are held or unused, and get a tenth of the
# period (specification, section 14).
[[timing.port]]
name      = ["scan_en", "scan_mode", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.645]
output_ns = [0.0, 0.645]

# Every port in shift mode, 40% of the 40 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# A neighbouring block's input and about 300 um of wire (specification,
# section 13).
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "corr_slice"
lef  = "build/corr_slice/views/corr_slice.lef"
gds  = "build/corr_slice/final.gds"
lib  = { slow = "build/corr_slice/views/corr_slice_slow.lib", typical = "build/corr_slice/views/corr_slice_typ.lib", fast = "build/corr_slice/views/corr_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["g_lockup*u_cell", "scan_lockup_*"]
reason = "scan lockup latches between the slices and where a chain changes clock domain; open only while their clock is low, and unused with scan_en low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.lost_toggle", "u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.engaged", "u_apb_bridge.core_active"]
reason = "the sample FIFO's Gray pointers and lost-sample toggle, the APB request, acknowledge and engaged flag, and the flag that the core is out of reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.g_entry*word", "u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_wdata", "u_apb_bridge.result_rdata", "u_apb_bridge.result_error"]
reason = "FIFO entries read only below the synchronized write pointer; the APB access is written only when its request rises with the core side seen idle, and the result only as the acknowledge rises, neither has a reset, so each stays stable while the other domain samples it, across either reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*.rst_n"]
modes  = ["func"]
reason = "the raw core reset is buffered to each slice, which releases it through its own synchronizer, checked at the slice's level"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fe_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each raw reset is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "fe_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, so each reset pin drives its flops directly"

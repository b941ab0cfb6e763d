# ----------------------------------------------------------------------------
# flow_bad_sdc.sdc  Slice constraints with one that names no port
# ----------------------------------------------------------------------------

# Breaks flow_slice_sdc: the false path names a port that the slice lacks.
source constraints/corr_slice.func.sdc
set_false_path -from [get_ports st_strobe]

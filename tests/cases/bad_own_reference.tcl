# Breaks flat timing: axis_tready also counts from time 0
dict lappend mode_sdcs func tests/cases/bad_own_reference.sdc

# Breaks flat timing: the core clock runs at 1.5 ns in functional mode
dict lappend mode_sdcs func tests/cases/bad_own_period.sdc

# ----------------------------------------------------------------------------
# bad_own_output_budget.tcl  Result outputs given 1.5 ns more output delay
# ----------------------------------------------------------------------------

dict lappend mode_sdcs func tests/cases/bad_own_output_budget.sdc

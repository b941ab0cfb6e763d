# ----------------------------------------------------------------------------
# bad_budget_missing.tcl  Result outputs left without a budget
# ----------------------------------------------------------------------------

dict unset budgets res out

# ----------------------------------------------------------------------------
# bad_budget_tight.tcl  Block bus input budget cut to 1.0 ns
# ----------------------------------------------------------------------------

# Every instance's block bus arrives later than 1.0 ns, so the cut fails in
# each of them, whichever instance the layout makes the latest.
dict set budgets blk in {0.0 1.0}

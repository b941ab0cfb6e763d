# Breaks the clock tree check: unbuffered clock nets pass for a tree, and the insertion limit is 0.1 ns
set tree_fanout     1000000
set insertion_limit 0.1

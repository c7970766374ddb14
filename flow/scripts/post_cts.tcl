# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, so the constraints are read again once
# the tree exists. ORFS clears SDC_FILE by this stage, so the path comes under its own name.
set ::clock_tree_built 1
source $::env(RX_DTE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the mean clock arrival at the registers, which exists only now.
# ORFS has dropped SDC_FILE by this stage, so the path comes as QOS_SDC.
set ::clock_tree_built 1
read_sdc $::env(QOS_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect

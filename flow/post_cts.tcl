# Timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before the repair. The flow has unset SDC_FILE by
# this stage, so the path comes under a name of the project's own.
set ::clock_tree_built 1
read_sdc $::env(MANGROVE_SDC)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

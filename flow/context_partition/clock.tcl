# CLOCK TREE
# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists, ahead of repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
repair_timing_helper
detailed_placement

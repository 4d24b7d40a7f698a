source $::env(FLOW_LIB)/setup.tcl

# CLOCK TREE
# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists, ahead of repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper
remove_buffer_chains 4
estimate_parasitics -placement
repair_timing_helper -skip_buffering
detailed_placement

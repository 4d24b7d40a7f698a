source $::env(FLOW_LIB)/setup.tcl

# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Repairing here hands the tree a placement that is close.
repair_timing_helper -setup -skip_last_gasp
remove_buffer_chains 4
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -skip_buffering
adopt_fence_members
detailed_placement
estimate_parasitics -placement

# SUPPLIES
# Cells added by repair and legalization join the supply nets.
global_connect

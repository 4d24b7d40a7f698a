source $::env(FLOW_LIB)/place_repair.tcl
source [file join [file dirname [info script]] upsize.tcl]

# WORST-PATH REPAIR
# The shared repair stalled at the top: its first pass stayed at -0.822 ns for its last few hundred iterations, and
# the worst paths kept single-drive fanout buffers in series (a write select through four buf_1 stages into a
# strip's A_DIN, r07). One pass aimed at the worst endpoint alone, then one over every violating endpoint with a
# 0.1 ns margin and no pass limit, took that placement from -0.474 to -0.372 and then to -0.314 ns in trials on
# its database (r07).
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -skip_last_gasp -match_cell_footprint -verbose
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_last_gasp -match_cell_footprint -max_passes 10000 \
  -verbose
adopt_fence_members
detailed_placement
estimate_parasitics -placement

# The drivers that repair left on the last violating paths go up a drive step (flow/context_top/upsize.tcl).
upsize_rounds 4 100
global_connect

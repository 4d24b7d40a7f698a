source $::env(FLOW_LIB)/setup.tcl

# SETUP REPAIR
# The shared repair of flow/lib/place_repair.tcl, with one change: every legalization may move a cell up to
# 1000 um across and 400 um up or down. With repair_design's 1.0 ns slew bound, the default reach (500 sites and
# 100 rows) could not place a bank 3 cell inside its fence (DPL-0017, r10).
proc legalize_top {} {
  adopt_fence_members
  detailed_placement -max_displacement {1000 400}
  estimate_parasitics -placement
}
repair_timing_helper -setup -skip_last_gasp
remove_buffer_chains 4
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -skip_buffering
legalize_top

# WORST-PATH REPAIR
# The shared repair stalled at the top: its first pass stayed at -0.822 ns for its last few hundred iterations, and
# the worst paths kept single-drive fanout buffers in series (a write select through four buf_1 stages into a
# strip's A_DIN, r07). One pass aimed at the worst endpoint alone, then one over every violating endpoint with a
# 0.1 ns margin and no pass limit, took that placement from -0.474 to -0.372 and then to -0.314 ns in trials on
# its database (r07).
repair_timing -setup -repair_tns 0 -skip_last_gasp -match_cell_footprint -verbose
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_last_gasp -match_cell_footprint -max_passes 10000 \
  -verbose
legalize_top

# SUPPLIES
# Cells added by repair and legalization join the supply nets.
global_connect

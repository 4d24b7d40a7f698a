source $::env(FLOW_LIB)/place_repair.tcl

# WORST-PATH REPAIR
# The shared repair spends its passes on the total negative slack, and at the top it left the worst paths with
# single-drive fanout buffers in series (a write select through four buf_1 stages into a strip's A_DIN, r07). One
# more pass aimed at the worst slack alone took the placement from -0.474 to -0.372 ns in a trial on that database.
repair_timing -setup -repair_tns 0 -skip_last_gasp -match_cell_footprint -verbose
adopt_fence_members
detailed_placement
estimate_parasitics -placement
global_connect

# TEST MODE TREE
# test_mode stays at 0 in the flow because it selects the group clocks, so repair would leave its net to every
# strip gate and clock gate unbuffered. Repair sees it free for this step alone.
unset_case_analysis [get_ports test_mode]

# SLEW BOUND
# With the kit's own limits, repair_design left the response wires into the partitions on single-drive gates:
# an a21oi_1 with a 2.17 ns slew and an or4_1 with 1.67 ns into partition 1's lb_rsp_data[54] (-0.432 ns after
# placement with the r08 views), which timing repair then did not change. A 1.0 ns bound for this step, about a
# seventh of the period, makes repair_design buffer such wires before timing repair starts.
set_max_transition 1.0 [current_design]

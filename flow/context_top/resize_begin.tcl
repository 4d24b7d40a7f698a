# TEST MODE TREE
# test_mode stays at 0 in the flow because it selects the group clocks, so repair would leave its net to every
# strip gate and clock gate unbuffered. Repair sees it free for this step alone.
unset_case_analysis [get_ports test_mode]

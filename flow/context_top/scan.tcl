source $::env(FLOW_LIB)/setup.tcl

# SCAN FLOPS
# The TAP runs on tck, which shifts no chain, so its registers stay plain.
swap_scan_flops scan_en {u_tap/* u_tap.*}

# FREE SCAN ENABLE
# The flow times scan_en as a free input, so repair buffers its net and hold repair sees the shift paths. test_mode
# stays at 0, since it selects the group clocks. Sign-off's modes hold both by case analysis.
unset_case_analysis [get_ports scan_en]

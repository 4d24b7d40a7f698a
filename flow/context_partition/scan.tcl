source $::env(FLOW_LIB)/setup.tcl

# SCAN FLOPS
# Swapped before the core is sized and before the power grid, where scan_replace and odb edits are still safe.
swap_scan_flops scan_en {}

# FREE TEST INPUTS
# The flow times scan_en and test_mode as free inputs, so repair buffers their nets and hold repair sees the shift
# paths. Sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

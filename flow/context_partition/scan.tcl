source $::env(FLOW_LIB)/setup.tcl

# SCAN FLOPS
# Swapped before the core is sized and before the power grid, where scan_replace and odb edits are still safe.
swap_scan_flops scan_en {}

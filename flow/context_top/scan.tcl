source $::env(FLOW_LIB)/setup.tcl

# SCAN FLOPS
# The TAP runs on tck, which shifts no chain, so its registers stay plain.
swap_scan_flops scan_en {u_tap/* u_tap.*}

source $::env(FLOW_LIB)/setup.tcl

# SCAN FLOPS
# The TAP runs on tck, which shifts no chain, so its registers stay plain.
swap_scan_flops scan_en {u_tap/* u_tap.*}

# FREE SCAN ENABLE
# The flow times scan_en as a free input, so repair buffers its net and hold repair sees the shift paths. test_mode
# stays at 0, since it selects the group clocks. Sign-off's modes hold both by case analysis.
unset_case_analysis [get_ports scan_en]

# STAGGER LINE
# The delay cells of the shift stagger are the design's own, so the flow's buffer removal and repair keep them.
set stagger_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*" u_clock_control*]
if {[llength $stagger_cells] != 60} {
  error "found [llength $stagger_cells] stagger delay cells, not 60"
}
set_dont_touch $stagger_cells

# STAGGER LINE
# The tree builder reconnects the loads of clk, the first delay cell among them, so the stagger cells leave
# dont_touch for the tree. Repair after the tree leaves clock nets alone.
set stagger_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*" u_clock_control*]
if {[llength $stagger_cells] != 60} {
  error "found [llength $stagger_cells] stagger delay cells, not 60"
}
unset_dont_touch $stagger_cells

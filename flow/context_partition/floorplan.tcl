source $::env(FLOW_LIB)/setup.tcl

# OUTLINE
# A square die on the 3.36 um grid whose core holds the cells, scan flops included, at the set utilization.
set cell_area [block_cell_area]
set margin 10.08
set core_side [expr {sqrt($cell_area / ($::env(CORE_UTILIZATION) / 100.0))}]
set side [snap_up [expr {$core_side + 2 * $margin}] $::outline_grid]
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $margin [snap_up $margin $::row_height] [expr {$side - $margin}] [expr {$side - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
utl::info FLW 910 [format "Partition die %.2f um square, cell area %.0f um2, core utilization %.1f%%." \
  $side $cell_area [expr {100 * $cell_area / pow($side - 2 * $margin, 2)}]]

# ENGINE PINS
# South edge, in field order: CTU command, write-back, then the parse, prediction and loop-filter queries.
set engine {
  eng_ctu_valid eng_ctu_ready eng_ctu_x0 eng_ctu_size eng_ctu_standard eng_ctu_pic_width eng_ctu_usable
  eng_wb_valid eng_wb_ready eng_wb_bx eng_wb_by eng_wb_info
}
foreach stage {parse pred filt} {
  foreach field {req_valid req_ready req_bx req_by rsp_valid rsp_ready rsp_avail rsp_left rsp_above rsp_above_right} {
    lappend engine eng_${stage}_$field
  }
}
# The pins keep 60 um clear at each end: global routing overflowed at both ends of this edge (runs r06), where the
# logic behind the end pins can spread only inwards.
set engine_inset 60.0
place_edge_pins south [ordered_ports $engine] {Metal2 Metal4} [expr {$margin + $engine_inset}] \
  [expr {$side - $margin - $engine_inset}]

# LINE-BUFFER, CLOCK AND TEST PINS
# North edge. Scan inputs sit at the west end and scan outputs at the east end, next to the neighbouring partitions'
# ends of the chains at the top. The clock enters in the middle, between read and write ports.
set north {
  scan_in
  lb_rd_valid lb_rd_bank lb_rd_column lb_rd_credit lb_rsp_valid lb_rsp_column lb_rsp_data
  clk rst_n test_mode scan_en
  lb_wr_valid lb_wr_bank lb_wr_column lb_wr_data lb_wr_credit
  scan_out
}
place_edge_pins north [ordered_ports $north] {Metal2 Metal4} $margin [expr {$side - $margin}]

# MONITOR WINDOW
# Every copy carries the window at the place where instance WINDOW_PARTITION of the top covers the keep-out.
set plan [top_plan $side $::env(TOP_CELL_AREA_UM2)]
lassign [lindex [dict get $plan origins] $::env(WINDOW_PARTITION)] origin_x origin_y
lassign [dict get $plan keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set center_x [expr {($keepout_x1 + $keepout_x2) / 2 - $origin_x}]
set center_y [expr {($keepout_y1 + $keepout_y2) / 2 - $origin_y}]
set half [expr {$::env(WINDOW_SIZE_UM) / 2.0}]
set window [list \
  [snap_down [expr {$center_x - $half}] $::site_width] \
  [snap_down [expr {$center_y - $half}] $::row_height] \
  [snap_up [expr {$center_x + $half}] $::site_width] \
  [snap_up [expr {$center_y + $half}] $::row_height]]
make_window $window {Metal1 Metal2 Metal3 Metal4}
utl::info FLW 911 "Monitor window at $window, top die [dict get $plan width] x [dict get $plan height] um."

source $::env(FLOW_LIB)/setup.tcl

set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster context_partition]
set partition_side [microns [$partition_master getWidth]]

# OUTLINE
# The same plan that placed the partition's monitor window: a 1.6:1 die whose core holds the top's cells, the
# SRAMs and the four partitions at the set utilization.
set plan [top_plan $partition_side $::env(TOP_CELL_AREA_UM2)]
set width [dict get $plan width]
set height [dict get $plan height]
set margin [dict get $plan margin]
set core [list $margin [snap_up $margin $::row_height] [expr {$width - $margin}] [expr {$height - $margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set top_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set top_cells [expr {$top_cells + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
utl::info FLW 920 [format "Top die %.2f x %.2f um, top cells %.0f um2 (plan %s um2)." \
  $width $height $top_cells $::env(TOP_CELL_AREA_UM2)]

# PARTITIONS
# One row along the south edge in engine order, above the band of rows that holds the engine-port buffers.
set partitions {}
foreach origin [dict get $plan origins] index {0 1 2 3} {
  set inst [$block findInst u_partition$index]
  lassign $origin x y
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend partitions $inst
}

# LINE-BUFFER SRAMS
# Bank b stands above partition b. Strip 0 faces down to the crossbar band, strip 1 is mirrored back to back on it,
# and strip 2 faces down onto strip 1 across the pin channel. The column ends at the core's north edge.
lassign [lef_size $::env(SRAM_LEF)] sram_width sram_height
set channel 80.0
set strip_y(2) [snap_down [expr {[lindex $core 3] - $sram_height}] 0.005]
set strip_y(1) [expr {$strip_y(2) - $channel - $sram_height}]
set strip_y(0) [expr {$strip_y(1) - $sram_height}]
set strip_orient {0 R0 1 MX 2 R0}
set placed_srams 0
foreach inst [$block getInsts] {
  if {![regexp {g_bank\\?\[([0-3])\\?\].*g_strip\\?\[([0-2])\\?\]} [$inst getName] -> bank strip] ||
      ![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [lindex [dict get $plan origins] $bank] partition_x
  set x [snap_down [expr {$partition_x + ($partition_side - $sram_width) / 2}] $::site_width]
  $inst setOrient [dict get $strip_orient $strip]
  $inst setLocation [dbu $x] [dbu $strip_y($strip)]
  $inst setPlacementStatus FIRM
  incr placed_srams
}
if {$placed_srams != $::env(SRAM_COUNT)} {
  error "placed $placed_srams SRAMs, not $::env(SRAM_COUNT)"
}

# IDEAL LATENCIES
source [file join [file dirname [info script]] ideal_latency.tcl]

# BANK REGIONS
# Each bank's logic is fenced under its own column, between strip 0's pins and the partition row, so that the
# placer cannot gather the four banks in the middle of the die (runs r03). The fence is sized from the bank's
# synthesized area at the density set below and spans the column's width plus a margin on each side.
set bank_density 0.45
set bank_margin 60.0
foreach bank {0 1 2 3} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp [format {g_bank\\?\[%d\\?\][./]u_bank} $bank] [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    error "no cells found for bank $bank"
  }
  lassign [lindex [dict get $plan origins] $bank] partition_x
  set x0 [snap_down [expr {$partition_x + ($partition_side - $sram_width) / 2 - $bank_margin}] $::site_width]
  set x1 [snap_up [expr {$partition_x + ($partition_side + $sram_width) / 2 + $bank_margin}] $::site_width]
  set top [snap_down [expr {$strip_y(0) - 10.0}] $::row_height]
  set bottom [snap_down [expr {$top - $area / $bank_density / ($x1 - $x0)}] $::row_height]
  set region [odb::dbRegion_create $block bank$bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $bottom] [dbu $x1] [dbu $top]
  set group [odb::dbGroup_create $region bank$bank]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 921 [format "Bank %d: %d cells, %.0f um2 in a fence of %.1f x %.1f um." \
    $bank [llength $members] $area [expr {$x1 - $x0}] [expr {$top - $bottom}]]
}

# KEEP-OUT
make_window [dict get $plan keepout] {Metal1 Metal2 Metal3 Metal4}

# ENGINE PINS
# Each engine's pins stand on the south edge straight under the partition pins that they feed, on the same layers.
foreach inst $partitions index {0 1 2 3} {
  set origin_x [microns [lindex [$inst getOrigin] 0]]
  foreach mterm [$partition_master getMTerms] {
    if {![string match eng_* [$mterm getName]]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {$origin_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set name "eng${index}_[string range [$mterm getName] 4 end]"
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x 0.5] -pin_size {0.2 1.0} \
      -force_to_die_boundary
  }
}

# CONTROL AND TEST PINS
# West edge, across the height of the crossbar band, where the clock control, APB, TAP and the chain ends sit.
set west {
  scan_in scan_en test_mode
  tck trst_n tap_tms tap_tdi tap_tdo tap_tdo_en
  clk rst_n
  pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr
  scan_out
}
set band_bottom [expr {[lindex [dict get $plan origins] 0 1] + $partition_side}]
place_edge_pins west [ordered_ports $west] {Metal3 Metal5} $band_bottom $strip_y(0)

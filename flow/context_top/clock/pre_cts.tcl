# STAGGER LINE
# The tree builder reconnects the loads of clk, the first delay cell among them, so the stagger cells leave
# dont_touch for the tree. Repair after the tree leaves clock nets alone.
set stagger_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*" u_clock_control*]
if {[llength $stagger_cells] != 60} {
  error "found [llength $stagger_cells] stagger delay cells, not 60"
}
unset_dont_touch $stagger_cells

# FENCES
# The tree builder legalizes its buffers before any hook can give them a group, so the bank fences end with
# placement. Each bank keeps a group without a region, which the clock stage reads for the strips' offset.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set name [$group getName]
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    set plain [odb::dbGroup_create $block $name]
    foreach inst $members {
      $plain addInst $inst
    }
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 942 "Bank fences released before the clock tree, [llength [$block getGroups]] groups kept."

# PARTITION CLOCK MUXES
source $::env(FLOW_LIB)/setup.tcl
# Each partition's group mux stands at its partition's clk pin, so that the tree builder carries clk to it through
# its repeaters. The placer had left partition 3's mux 2.6 mm west of its pin; its output then crossed the die as one
# wire, whose delay scales far less than a cell's from the slow to the fast corner. Balanced at slow, partition 3's
# pin came 0.36 ns later than the other partitions' at fast, and hold repair put two delay cells on each of its
# engine inputs, which overfilled the port band beneath it (runs r15).
foreach index {0 1 2 3} {
  set mux [$block findInst "u_clock_control.g_partition\\\[$index\\\].u_mux.u_cell"]
  if {$mux eq "NULL"} {
    error "no clock mux for partition $index"
  }
  set box [[[$block findInst u_partition$index] findITerm clk] getBBox]
  $mux setLocation [expr {[$box xMin] - [dbu 20.0]}] [expr {[$box yMax] + [dbu [expr {4 * $::row_height}]]}]
  $mux setPlacementStatus PLACED
  lassign [$mux getLocation] x y
  utl::info FLW 943 [format "Partition %d clock mux at (%.2f, %.2f)." $index [microns $x] [microns $y]]
}
detailed_placement

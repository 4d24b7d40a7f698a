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

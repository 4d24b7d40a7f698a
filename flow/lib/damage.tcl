# Writes a damaged copy of a placed database for the floorplan check's self-test.
# Environment: CHECK_ODB, DAMAGE, DAMAGED_ODB.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  window_cell {
    set window [lindex [$block getBlockages] 0]
    set box [$window getBBox]
    set inst [lindex [$block getInsts] 0]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  pin_order {
    set first [lindex [[$block findBTerm {eng_wb_info[0]}] getBPins] 0]
    set second [lindex [[$block findBTerm {eng_wb_info[1]}] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set layer [$first_box getTechLayer]
    set shift [expr {([$second_box xMin] - [$first_box xMin]) * 3 / 2 / 5 * 5}]
    lassign [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]] x1 y1 x2 y2
    odb::dbBox_destroy $first_box
    odb::dbBox_create $first $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
  }
  open_supply {
    [[lindex [$block getInsts] 0] findITerm VDD] disconnect
  }
  macro_overlap {
    set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
    lassign [[lindex $macros 0] getOrigin] x y
    [lindex $macros 1] setPlacementStatus PLACED
    [lindex $macros 1] setLocation [expr {$x + 1}] $y
    [lindex $macros 1] setPlacementStatus FIRM
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
}

write_db $::env(DAMAGED_ODB)

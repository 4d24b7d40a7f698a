source $::env(FLOW_LIB)/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY TAPS
# Each rail enters on TopMetal2 at six taps, three on the south edge and three on the north edge, at a sixth, a
# half and five sixths of the width. A tap is a pad at the edge over the nearest TopMetal1 strap of its net,
# joined to it by a column of TopVia2 cuts.
set via [$tech findVia TopVia2EWNS]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set pad_width [dbu 10.0]
set pad_height [dbu 20.0]
set cut_pitch [dbu 1.96]

foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_metal1 && [$shape getDY] > [$shape getDX]} {
        lappend straps [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  # The grid leaves pins wherever a TopMetal1 strap meets the edge: only the taps are pins.
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial

  set swire [odb::dbSWire_create $net ROUTED]
  foreach fraction {0.1667 0.5 0.8333} {
    set target [expr {round([$die xMin] + $fraction * [$die dx])}]
    set x [lindex [lsort -integer -index 1 [lmap strap $straps {list $strap [expr {abs($strap - $target)}]}]] 0 0]
    foreach y1 [list [$die yMin] [expr {[$die yMax] - $pad_height}]] {
      set x1 [expr {$x - $pad_width / 2}]
      set x2 [expr {$x + $pad_width / 2}]
      set y2 [expr {$y1 + $pad_height}]
      odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
      for {set y [expr {$y1 + $cut_pitch}]} {$y < $y2 - $cut_pitch / 2} {incr y $cut_pitch} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
    }
  }
  utl::info FLW 921 "$name enters at [llength [$bterm getBPins]] TopMetal2 taps."
}

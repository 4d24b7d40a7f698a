# SUPPLY TAPS, LAID AGAIN AHEAD OF FINISHING
# Reads RESULTS_DIR/5_4_eco.odb and writes RESULTS_DIR/5_5_taps.odb, which flow/context_top/final/apb_clock.tcl reads.
#
# The floorplan's taps script (flow/context_top/taps.tcl) puts each tap over the TopMetal1 strap of its net that lies
# nearest to a sixth, a half and five sixths of the width, without asking whether that strap reaches the edge. In runs
# r16 the VSS taps at the middle of the north and south edges landed on a strap piece that runs from y 33.39 to 1,297
# um only, so neither joined the grid: the flow's drop analysis stopped (PSM-0069) and sign-off read VSS as not in one
# piece. The old north VSS pads (y 3,182.08 to 3,202.08 um) also lay across VDD's last TopMetal2 strap (y 3,184.04 to
# 3,189.04 um). Here each net's taps are removed and laid again, the same pad (10 by 20 um on TopMetal2, a column of TopVia2
# cuts) over the nearest TopMetal1 strap of the net that runs from the tap's own edge of the die, shortened where
# another net's TopMetal2 shape lies within 20 um of the edge.
#
# The old middle pads of VDD (x 2,551.28 to 2,561.28 um) and VSS (x 2,559.18 to 2,569.18 um) also overlapped: the first
# run of this script stopped on that overlap before its order was changed to remove both nets' taps first.
#
# The script stops with an error if a net has no such strap, if a tap's old pads can't be told apart from the grid,
# or if a new pad comes nearer than the layer's spacing to a TopMetal2 shape of another net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source $::env(FLOW_LIB)/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via [$tech findVia TopVia2EWNS]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set pad_width [dbu 10.0]
set pad_height [dbu 20.0]
set cut_pitch [dbu 1.96]
set spacing [$top_metal2 getSpacing]

# A tap pad is a TopMetal2 box of the pad's size on the south or north edge.
proc is_tap_pad {shape} {
  global top_metal2 die pad_width pad_height
  if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} {
    return 0
  }
  if {[$shape getDX] != $pad_width || [$shape getDY] != $pad_height} {
    return 0
  }
  return [expr {[$shape yMin] == [$die yMin] || [$shape yMax] == [$die yMax]}]
}

# The old taps: a special wire of the net that holds only tap pads and the TopVia2 cuts inside them.
proc remove_taps {net} {
  global via
  set removed 0
  foreach swire [$net getSWires] {
    set pads {}
    set cuts {}
    set other 0
    foreach shape [$swire getWires] {
      if {[is_tap_pad $shape]} {
        lappend pads $shape
      } elseif {[$shape isVia] && [$shape getTechVia] eq $via} {
        lappend cuts $shape
      } else {
        incr other
      }
    }
    if {[llength $pads] == 0} {
      continue
    }
    if {$other > 0} {
      error "[$net getName]: a special wire holds tap pads and $other other shapes; its taps can't be removed alone"
    }
    foreach cut $cuts {
      set x [expr {([$cut xMin] + [$cut xMax]) / 2}]
      set y [expr {([$cut yMin] + [$cut yMax]) / 2}]
      set inside 0
      foreach pad $pads {
        if {$x > [$pad xMin] && $x < [$pad xMax] && $y > [$pad yMin] && $y < [$pad yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        error "[$net getName]: a TopVia2 cut at ($x, $y) lies outside the tap pads of its special wire"
      }
    }
    incr removed [llength $pads]
    odb::dbSWire_destroy $swire
  }
  return $removed
}

# Upright TopMetal1 strap pieces of the net: {x yMin yMax}.
proc straps_of {net} {
  global top_metal1
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_metal1 && [$shape getDY] > [$shape getDX]} {
        lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
      }
    }
  }
  return $straps
}

# Shortens a pad at the edge so that it stays the layer's spacing away from other nets' TopMetal2 shapes over its
# width; a pad shorter than a quarter of its full height fails.
proc clip_pad {net edge x1 y1 x2 y2} {
  global block top_metal2 spacing pad_height
  foreach other [$block getNets] {
    if {$other eq $net} continue
    foreach swire [$other getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} continue
        if {[$shape xMax] + $spacing <= $x1 || [$shape xMin] - $spacing >= $x2} continue
        if {[$shape yMax] + $spacing <= $y1 || [$shape yMin] - $spacing >= $y2} continue
        if {$edge eq "south"} {
          set y2 [expr {min($y2, [$shape yMin] - $spacing)}]
        } else {
          set y1 [expr {max($y1, [$shape yMax] + $spacing)}]
        }
      }
    }
  }
  if {$y2 - $y1 < $pad_height / 4} {
    error "[$net getName]: the tap pad on the $edge edge at x [microns [expr {($x1 + $x2) / 2}]] um would be only\
      [microns [expr {$y2 - $y1}]] um high beside other nets' TopMetal2 shapes"
  }
  return [list $y1 $y2]
}

# Fails if the box comes nearer than the layer's spacing to a TopMetal2 shape of another net.
proc check_clear {net x1 y1 x2 y2} {
  global block top_metal2 spacing
  foreach other [$block getNets] {
    if {$other eq $net} continue
    foreach swire [$other getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} continue
        if {[$shape xMax] + $spacing > $x1 && [$shape xMin] - $spacing < $x2 &&
            [$shape yMax] + $spacing > $y1 && [$shape yMin] - $spacing < $y2} {
          error "[$net getName]: a tap pad at ([microns $x1], [microns $y1]) to ([microns $x2], [microns $y2]) um\
            comes within [microns $spacing] um of [$other getName]'s TopMetal2 shape at ([microns [$shape xMin]],\
            [microns [$shape yMin]]) to ([microns [$shape xMax]], [microns [$shape yMax]]) um"
        }
      }
    }
  }
}

# Both nets' old taps go first: in runs r16 the middle VDD and VSS pads overlapped by 2.1 um.
foreach name {VDD VSS} {
  set removed($name) [remove_taps [$block findNet $name]]
}
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$name has no pin"
  }
  set old_pins [llength [$bterm getBPins]]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial

  set straps [straps_of $net]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach fraction {0.1667 0.5 0.8333} {
    set target [expr {round([$die xMin] + $fraction * [$die dx])}]
    foreach edge {south north} y1 [list [$die yMin] [expr {[$die yMax] - $pad_height}]] {
      # Only a strap that runs from this edge past the pad's far end serves.
      set candidates {}
      foreach strap $straps {
        lassign $strap x low high
        if {($edge eq "south" && $low <= [$die yMin] && $high >= $y1 + $pad_height) ||
            ($edge eq "north" && $high >= [$die yMax] && $low <= $y1)} {
          lappend candidates [list $x [expr {abs($x - $target)}]]
        }
      }
      if {[llength $candidates] == 0} {
        error "$name: no TopMetal1 strap reaches the $edge edge"
      }
      set x [lindex [lsort -integer -index 1 $candidates] 0 0]
      set x1 [expr {$x - $pad_width / 2}]
      set x2 [expr {$x + $pad_width / 2}]
      set y2 [expr {$y1 + $pad_height}]
      # The pad reaches in from the edge no further than the spacing to another net's TopMetal2 shape allows.
      lassign [clip_pad $net $edge $x1 $y1 $x2 $y2] y1 y2
      check_clear $net $x1 $y1 $x2 $y2
      odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
      for {set y [expr {$y1 + $cut_pitch}]} {$y < $y2 - $cut_pitch / 2} {incr y $cut_pitch} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      utl::info FLW 971 "$name tap on the $edge edge at x [microns $x] um (target [microns $target] um),\
        y [microns $y1] to [microns $y2] um."
    }
  }
  utl::info FLW 972 "$name: $removed($name) old tap pads and $old_pins pins removed; it enters at\
    [llength [$bterm getBPins]] TopMetal2 taps."
}
orfs_write_db $::env(RESULTS_DIR)/5_5_taps.odb

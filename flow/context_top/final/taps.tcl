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
#
# The grid is also made stronger here, on supply shapes only (see STRAPS, CROSSINGS AND STACKS below): sign-off of the
# r18 top read 2.16% of drop on VDD and 2.73% on VSS against 1.1%. It writes REPORTS_DIR/5_5_taps_stacks.txt, the
# boxes of the via stacks that it adds, whose signal wires flow/context_top/final/mend.tcl lays again.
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

# STRAPS, CROSSINGS AND STACKS
# Read from sign-off's drop analysis of the r18 top (its voltage files):
# - the floorplan's straps are thin (TopMetal1 2.2 um and TopMetal2 5 um at a pitch of 75.6 um each net), so the drop
#   spreads from the six taps across the whole die: the average cell saw 14.6 mV on VDD;
# - each tap joined its strap by one column of 7 to 9 TopVia2 cuts (2.2 ohm each), about 5 to 7 mV at a tap's share
#   of the current: every VSS pin read at least 6 mV;
# - the worst pins (16.6 mV on VDD) sat on the Metal1 rail just under the SRAM row of bank 1 (y 2,698.9 um), which
#   the floorplan's grid left without via stacks for 700 um, since the SRAMs' 2 um halo covers the stack's place.
# A prototype of these three changes on the r18 database, read by sign-off's own drop script, gave 1.38% on VDD and
# 1.14% on VSS with the straps widened and their crossings filled, before the tap cuts and the stacks.
# So, on supply shapes only:
# - each full TopMetal1 and TopMetal2 strap is widened about its centre line to STRAP_WIDTH, or less where another
#   net's shape or the die edge would come nearer than the layer's spacing; TopMetal2 straps within 30 um of the
#   south and north edges keep their width, which leaves the taps' room. No signal is routed above Metal5.
# - each crossing of a TopMetal1 and a TopMetal2 strap of one net is filled with TopVia2 cuts at the pitch of its
#   floorplan via, on the same grid;
# - each Metal1 rail crossed by a TopMetal1 strap of its net without a via stack there gets the floorplan's stack
#   (Metal1 to TopMetal1), unless the stack would come within 1 um of a macro or within 1.6 um (across) and 6 um
#   (along) of a macro's signal pin, whose wires come in there.
set strap_width [dbu 16.0]
set tm2_edge_keep [dbu 30.0]
set cut_pitch_crossing [dbu 1.96]
set cut_margin [dbu 1.0]
set metal1 [$tech findLayer Metal1]
set stack_vias {}
foreach name {via1_2_2200_440_1_5_410_410 via2_3_2200_440_1_5_410_410 via3_4_2200_440_1_5_410_410
              via4_5_2200_440_1_5_410_410 via5_6_2200_440_1_2_840_840} {
  set stack_via [$block findVia $name]
  if {$stack_via eq "NULL"} {
    error "the floorplan's stack via $name is missing"
  }
  lappend stack_vias $stack_via
}

proc overlaps {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax2 + $gap > $bx1 && $bx2 + $gap > $ax1 && $ay2 + $gap > $by1 && $by2 + $gap > $ay1}]
}

# Straps of both nets on a layer: {net box} for each plain shape along the layer's direction.
proc layer_straps {layer upright} {
  global block
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {($upright && [$shape getDY] <= [$shape getDX]) || (!$upright && [$shape getDX] <= [$shape getDY])} continue
        lappend found [list $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $found
}

# Widens each strap of the floorplan's width (plain) on one layer, largest first among STRAP_WIDTH, 12, 8 and 4 um,
# as far as the other net's shapes, old and widened, and the die allow. Returns {net box} of every strap as it stands.
proc widen_straps {layer upright plain} {
  global block die strap_width tm2_edge_keep
  set spacing [$layer getSpacing]
  set straps [layer_straps $layer $upright]
  set result {}
  set widened 0
  set swires [dict create]
  foreach entry $straps {
    lassign $entry name box
    lassign $box x1 y1 x2 y2
    set width [expr {$upright ? $x2 - $x1 : $y2 - $y1}]
    set chosen $box
    # A piece under the layer's minimum width (the floorplan's VSS TopMetal1 piece of 1.6 um at x 10.08 um, which
    # the r19 top's DRC read as TM1.a) is widened to that width about its centre, where the other net allows.
    if {$width < [$layer getWidth]} {
      set centre [expr {$upright ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
      set low [expr {$centre - [$layer getWidth] / 2}]
      set high [expr {$low + [$layer getWidth]}]
      set candidate [expr {$upright ? [list $low $y1 $high $y2] : [list $x1 $low $x2 $high]}]
      set clear 1
      foreach other [concat $straps $result] {
        if {[lindex $other 0] ne $name && [overlaps $candidate [lindex $other 1] $spacing]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set chosen $candidate
      }
    }
    if {$width == $plain} {
      set centre [expr {$upright ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
      foreach wanted [list $strap_width [dbu 12.0] [dbu 8.0] [dbu 4.0]] {
        if {$wanted <= $width} break
        set low [expr {$centre - $wanted / 2}]
        set high [expr {$centre + $wanted / 2}]
        set candidate [expr {$upright ? [list $low $y1 $high $y2] : [list $x1 $low $x2 $high]}]
        if {$upright && ($low < [$die xMin] + $spacing || $high > [$die xMax] - $spacing)} continue
        if {!$upright && ($low < [$die yMin] + $tm2_edge_keep || $high > [$die yMax] - $tm2_edge_keep)} continue
        set clear 1
        foreach other [concat $straps $result] {
          if {[lindex $other 0] eq $name} continue
          if {[overlaps $candidate [lindex $other 1] $spacing]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set chosen $candidate
          break
        }
      }
    }
    if {$chosen ne $box} {
      if {![dict exists $swires $name]} {
        dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
      }
      odb::dbSBox_create [dict get $swires $name] $layer {*}$chosen STRIPE
      incr widened
    }
    lappend result [list $name $chosen]
  }
  utl::info FLW 986 "[$layer getName]: $widened of [llength $straps] strap pieces widened."
  return $result
}
set tm1_straps [widen_straps $top_metal1 1 [dbu 2.2]]
set tm2_straps [widen_straps $top_metal2 0 [dbu 5.0]]

# The TopVia2 cuts of the floorplan's crossing vias, by net: {x y}.
foreach name {VDD VSS} {
  set cuts($name) [dict create]
  set crossing_grid($name) [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set block_via [$shape getBlockVia]
      if {$block_via eq "NULL"} continue
      set params [$block_via getViaParams]
      if {[[$params getCutLayer] getName] ne "TopVia2"} continue
      set rows [$params getNumCutRows]
      set columns [$params getNumCutCols]
      set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
      set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
      if {$pitch_x != $cut_pitch_crossing || $pitch_y != $cut_pitch_crossing} {
        error "$name: a TopVia2 crossing via [$block_via getName] has a cut pitch of $pitch_x by $pitch_y"
      }
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
      dict set crossing_grid($name) [list [expr {round($cx)}] [expr {round($cy)}]] \
        [list [expr {round($cx - ($columns - 1) / 2.0 * $pitch_x)}] [expr {round($cy - ($rows - 1) / 2.0 * $pitch_y)}]]
      for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
          dict set cuts($name) [list [expr {round($cx + ($i - ($columns - 1) / 2.0) * $pitch_x)}] \
            [expr {round($cy + ($j - ($rows - 1) / 2.0) * $pitch_y)}]] 1
        }
      }
    }
  }
}
# A new cut keeps a cut pitch from every cut already there. The floorplan's via stack at the foot of a strap lies off
# the crossing's grid, and a new cut 0.79 um from its cut merged with it into one that broke TV2.a (runs r27).
proc near_cut {cells x y pitch} {
  set column [expr {int(floor(double($x) / $pitch))}]
  set row [expr {int(floor(double($y) / $pitch))}]
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![dict exists $cells $key]} continue
      foreach point [dict get $cells $key] {
        lassign $point px py
        if {abs($px - $x) < $pitch && abs($py - $y) < $pitch} {
          return 1
        }
      }
    }
  }
  return 0
}
proc add_cut {cells_name x y pitch} {
  upvar $cells_name cells
  dict lappend cells [list [expr {int(floor(double($x) / $pitch))}] [expr {int(floor(double($y) / $pitch))}]] [list $x $y]
}

foreach name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  set added 0
  set near 0
  set cells [dict create]
  foreach point [dict keys $cuts($name)] {
    add_cut cells {*}$point $cut_pitch_crossing
  }
  foreach upright_strap $tm1_straps {
    lassign $upright_strap upright_net a
    if {$upright_net ne $name} continue
    foreach level_strap $tm2_straps {
      lassign $level_strap level_net b
      if {$level_net ne $name || ![overlaps $a $b 0]} continue
      set x1 [expr {max([lindex $a 0], [lindex $b 0]) + $cut_margin}]
      set y1 [expr {max([lindex $a 1], [lindex $b 1]) + $cut_margin}]
      set x2 [expr {min([lindex $a 2], [lindex $b 2]) - $cut_margin}]
      set y2 [expr {min([lindex $a 3], [lindex $b 3]) - $cut_margin}]
      if {$x1 > $x2 || $y1 > $y2} continue
      # The grid of the floorplan's via at this crossing (centred on both straps), else the crossing's centre.
      set centre [list [expr {([lindex $a 0] + [lindex $a 2]) / 2}] [expr {([lindex $b 1] + [lindex $b 3]) / 2}]]
      if {[dict exists $crossing_grid($name) $centre]} {
        lassign [dict get $crossing_grid($name) $centre] rx ry
      } else {
        set rx [expr {($x1 + $x2) / 2}]
        set ry [expr {($y1 + $y2) / 2}]
      }
      for {set i [expr {int(ceil(double($x1 - $rx) / $cut_pitch_crossing))}]} {$rx + $i * $cut_pitch_crossing <= $x2} {incr i} {
        for {set j [expr {int(ceil(double($y1 - $ry) / $cut_pitch_crossing))}]} {$ry + $j * $cut_pitch_crossing <= $y2} {incr j} {
          set x [expr {$rx + $i * $cut_pitch_crossing}]
          set y [expr {$ry + $j * $cut_pitch_crossing}]
          if {[dict exists $cuts($name) [list $x $y]]} continue
          if {[near_cut $cells $x $y $cut_pitch_crossing]} {
            incr near
            continue
          }
          dict set cuts($name) [list $x $y] 1
          add_cut cells $x $y $cut_pitch_crossing
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr added
        }
      }
    }
  }
  utl::info FLW 987 "$name: $added TopVia2 cuts added in the crossings of its straps, $near left out within a cut pitch\
    of a cut already there."
}

# Via stacks on rails that have none under a strap of their net.
set keep_out {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend macro_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set stack_report [open $::env(REPORTS_DIR)/5_5_taps_stacks.txt w]
puts $stack_report "# via stacks added by flow/context_top/final/taps.tcl: net, then the box (dbu) that their Metal2 to Metal5\
  shapes lie in"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set straps {}
  set stacked [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        if {[$shape getBlockVia] eq [lindex $stack_vias 0]} {
          dict set stacked [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]] 1
        }
        continue
      }
      if {[$shape getTechLayer] eq $metal1 && [$shape getDY] == [dbu 0.44] && [$shape getDX] > [$shape getDY]} {
        lappend rails [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {[$shape getTechLayer] eq $top_metal1 && [$shape getDX] == [dbu 2.2] && [$shape getDY] > [$shape getDX]} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {[dict size $stacked] == 0} {
    error "$name: no via stack of the floorplan's kind found"
  }
  set added 0
  set kept 0
  # The special wire is made with the net's first stack: an empty one stops the GDS step's DEF reader (runs r19).
  set swire ""
  foreach rail $rails {
    lassign $rail rx1 ry1 rx2 ry2
    set y [expr {($ry1 + $ry2) / 2}]
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sy1 > $ry1 || $sy2 < $ry2 || $sx1 < $rx1 || $sx2 > $rx2} continue
      set x [expr {($sx1 + $sx2) / 2}]
      if {[dict exists $stacked [list $x $y]]} continue
      set box [list [expr {$x - [dbu 1.5]}] [expr {$y - [dbu 0.7]}] [expr {$x + [dbu 1.5]}] [expr {$y + [dbu 0.7]}]]
      set clear 1
      foreach macro $keep_out {
        if {[overlaps $box $macro [dbu 1.0]]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set reach [list [expr {$x - [dbu 1.6]}] [expr {$y - [dbu 6.0]}] [expr {$x + [dbu 1.6]}] [expr {$y + [dbu 6.0]}]]
        foreach pin $macro_pins {
          if {[overlaps $reach $pin 0]} {
            set clear 0
            break
          }
        }
      }
      if {!$clear} {
        incr kept
        continue
      }
      if {$swire eq ""} {
        set swire [odb::dbSWire_create $net ROUTED]
      }
      foreach stack_via $stack_vias {
        odb::dbSBox_create $swire $stack_via $x $y STRIPE
      }
      puts $stack_report "$name $box"
      incr added
    }
  }
  utl::info FLW 988 "$name: $added via stacks added on rails without one under a strap; $kept kept out by macros and\
    their pins."
}
close $stack_report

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
      # Cuts fill the pad where the strap (widened above) lies under it, on a grid centred on the strap, each 1 um
      # inside both metals.
      set strap_x1 $x
      set strap_x2 $x
      foreach entry $tm1_straps {
        lassign $entry strap_net box
        if {$strap_net ne $name || ([lindex $box 0] + [lindex $box 2]) / 2 != $x} continue
        if {[lindex $box 1] > $y1 || [lindex $box 3] < $y2} continue
        set strap_x1 [expr {min($strap_x1, [lindex $box 0])}]
        set strap_x2 [expr {max($strap_x2, [lindex $box 2])}]
      }
      set low [expr {max($x1, $strap_x1) + $cut_margin}]
      set high [expr {min($x2, $strap_x2) - $cut_margin}]
      set columns [expr {max(1, int(floor(double($high - $low) / $cut_pitch)) + 1)}]
      set first [expr {$x - ($columns - 1) * $cut_pitch / 2}]
      set cut_count 0
      # A cut that would come within a cut pitch of a crossing's cut (where the net's last TopMetal2 strap runs
      # under a north pad) is left out: the r19 top's DRC read TV2.a and TV2.b where the two grids overlapped.
      for {set column 0} {$column < $columns} {incr column} {
        set cx [expr {$first + $column * $cut_pitch}]
        for {set y [expr {$y1 + $cut_margin}]} {$y <= $y2 - $cut_margin} {incr y $cut_pitch} {
          set near 0
          dict for {cut -} $cuts($name) {
            lassign $cut ox oy
            if {abs($ox - $cx) < $cut_pitch && abs($oy - $y) < $cut_pitch} {
              set near 1
              break
            }
          }
          if {$near} continue
          odb::dbSBox_create $swire $via $cx $y STRIPE
          incr cut_count
        }
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      utl::info FLW 971 "$name tap on the $edge edge at x [microns $x] um (target [microns $target] um),\
        y [microns $y1] to [microns $y2] um, $cut_count TopVia2 cuts."
    }
  }
  utl::info FLW 972 "$name: $removed($name) old tap pads and $old_pins pins removed; it enters at\
    [llength [$bterm getBPins]] TopMetal2 taps."
}
orfs_write_db $::env(RESULTS_DIR)/5_5_taps.odb

source $::env(FLOW_LIB)/setup.tcl

# PARTITION ANTENNA DIODES
# The partition's abstract states no gate or diffusion area on its pins, so the antenna check at the top cannot see
# the partition's input gates behind a top wire, nor protect the top's gates on a net that a partition drives.
# Before global routing, an sg13g2_antennanp joins each top net at every partition input (beside the pin, outside
# the partition) and beside every top cell input that a partition output drives. Legalization then places them;
# diodes that fall inside a bank fence join its group.
proc add_partition_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set row_height [dbu $::row_height]
  set count 0
  set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match context_partition [[$inst getMaster] getName]]} {set inst} else continue
  }]
  foreach partition $partitions {
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set places {}
      if {[$iterm isInputSignal]} {
        # Beside the pin, one row outside the partition's nearer horizontal edge.
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
          lappend places [list $x [expr {[$box yMax] + $row_height}]]
        } else {
          lappend places [list $x [expr {[$box yMin] - 2 * $row_height}]]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          lassign [[$load getInst] getLocation] x y
          lappend places [list $x $y]
        }
      }
      foreach place $places {
        lassign $place x y
        set diode [odb::dbInst_create $block $master "partition_diode_$count"]
        $diode setLocation [expr {max($x, [[$block getCoreArea] xMin])}] [expr {max($y, [[$block getCoreArea] yMin])}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  utl::info FLW 960 "Added $count antenna diodes at partition pins and at the top cells that partitions drive."
}

add_partition_diodes

# CLOCK NET RULES
# The tree's nets route with the default rule. With the tree's double-spaced rule the global router, short of
# about 450 cells in the port band, took the rule off one clock net at a time and started its 30 rounds again
# after each (runs r14).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 961 "Non-default rules taken off $ndr_nets nets."
global_connect
adopt_fence_members
detailed_placement
check_placement -verbose

# UNITS
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc block_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Both track pitches (0.48 um in x, 0.42 um in y) divide 3.36 um, so outlines and offsets on it keep pins on tracks.
set ::outline_grid 3.36
set ::site_width 0.48
set ::row_height 3.78

proc lef_size {lef} {
  set text [read [set channel [open $lef]]]
  close $channel
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
  return [list $width $height]
}

# TOP OUTLINE
# Die, core, partition origins and keep-out of the top, from the partition's die side and the top's cell area.
proc top_plan {partition_side top_cell_area} {
  set margin $::env(TOP_MARGIN_UM)
  set ratio $::env(TOP_ASPECT_RATIO)
  lassign [lef_size $::env(SRAM_LEF)] sram_width sram_height
  set contents [expr {$top_cell_area + $::env(SRAM_COUNT) * $sram_width * $sram_height
                      + 4 * $partition_side * $partition_side}]
  set core_area [expr {$contents / ($::env(TOP_UTILIZATION) / 100.0)}]

  # (ratio * H - 2m) (H - 2m) = core area
  set b [expr {2 * $margin * ($ratio + 1)}]
  set height [expr {($b + sqrt($b * $b - 4 * $ratio * (4 * $margin * $margin - $core_area))) / (2 * $ratio)}]
  set height [snap_up $height $::outline_grid]
  set width [expr {round($ratio * $height / $::outline_grid) * $::outline_grid}]

  set channel [snap_up $::env(PARTITION_CHANNEL_UM) $::site_width]
  set row_width [expr {4 * $partition_side + 3 * $channel}]
  set row_x [snap_down [expr {$margin + ($width - 2 * $margin - $row_width) / 2}] $::site_width]
  set row_y [snap_up [expr {$margin + $::env(PORT_BAND_UM)}] $::row_height]
  set origins {}
  for {set k 0} {$k < 4} {incr k} {
    lappend origins [list [expr {$row_x + $k * ($partition_side + $channel)}] $row_y]
  }

  set keepout_x [expr {$::env(KEEPOUT_X_FRACTION) * $width}]
  set keepout_y [expr {$::env(KEEPOUT_Y_FRACTION) * $height}]
  set half [expr {$::env(KEEPOUT_SIZE_UM) / 2.0}]
  return [dict create width $width height $height margin $margin channel $channel origins $origins \
    keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]]
}

# PINS
# The bits of each named port, least significant first, in the order the names are given.
proc ordered_ports {names} {
  set block [ord::get_db_block]
  set ordered {}
  foreach name $names {
    set scalar [$block findBTerm $name]
    if {$scalar ne "NULL"} {
      lappend ordered $scalar
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
        lappend bits [list $index $bterm]
      }
    }
    if {![llength $bits]} {
      error "ordered_ports: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Spreads the pins evenly between from and to along the edge (west to east, or south to north), on tracks,
# alternating between the given layers so that neighbours on one layer stand two steps apart.
proc place_edge_pins {edge bterms layers from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $bterms]
  set step [expr {($to - $from) / $count}]
  set pitch [expr {$edge in {south north} ? $::site_width : 0.42}]
  if {$step < $pitch} {
    error "place_edge_pins: $count pins do not fit between $from and $to"
  }
  switch $edge {
    south { set fixed [expr {[microns [$die yMin]] + 0.5}] }
    north { set fixed [expr {[microns [$die yMax]] - 0.5}] }
    west { set fixed [expr {[microns [$die xMin]] + 0.5}] }
    east { set fixed [expr {[microns [$die xMax]] - 0.5}] }
  }
  set size [expr {$edge in {south north} ? {0.2 1.0} : {1.0 0.2}}]
  set index 0
  foreach bterm $bterms {
    set along [snap_down [expr {$from + ($index + 0.5) * $step}] $pitch]
    set location [expr {$edge in {south north} ? [list $along $fixed] : [list $fixed $along]}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WINDOW
# A hard placement blockage with no rows and a routing blockage on the given layers.
proc make_window {box layers} {
  set block [ord::get_db_block]
  lassign [lmap value $box {dbu $value}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach name $layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2
  }

  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [$bounds yMin]
    set west_sites [expr {([$bounds xMin] < $x1) ? ($x1 - [$bounds xMin]) / $site_width : 0}]
    set east_start [expr {[$bounds xMin] + int(ceil(double($x2 - [$bounds xMin]) / $site_width)) * $site_width}]
    set east_sites [expr {([$bounds xMax] > $east_start) ? ([$bounds xMax] - $east_start) / $site_width : 0}]
    set west_x [$bounds xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $west_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# SCAN
# Swaps every flop whose master has a scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1) and joins its scan enable.
# The scan data pins stay open until the chains are stitched after global placement.
proc swap_scan_flops {enable_port skip_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> kind]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set scan_master [$db findMaster sg13g2_s$kind]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }
  utl::info FLW 900 "Swapped $swapped flops to scan flops."
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin that joins an output port to its tie cell, looking back through the buffers that the flow put in front
# of the port: the port itself or the input of the first buffer. Empty when no tie cell drives the port.
proc port_tie_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      return $load
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      return ""
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return ""
}

# Orders the scan flops for chains by location: horizontal bands from north to south, one a chain, each walked
# through three sub-bands in turn (east, back west, east again), so that it starts at the west and ends at the east.
# A flop that matches one of not_last never ends a chain, because a synchronizer's first stage must not.
proc order_scan_flops {flops chains not_last} {
  set placed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -decreasing -index 2 $placed]
  set total [llength $placed]
  if {$total < 2 * $chains} {
    error "order_scan_flops: $total scan flops for $chains chains"
  }
  set ordered_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set count [llength $band]
    set ordered {}
    for {set part 0} {$part < 3} {incr part} {
      set sorted [lsort -integer -index 1 [lrange $band [expr {$part * $count / 3}] [expr {($part + 1) * $count / 3 - 1}]]]
      if {$part == 1} {
        set sorted [lreverse $sorted]
      }
      lappend ordered {*}[lmap flop $sorted {lindex $flop 0}]
    }
    foreach pattern $not_last {
      if {[string match $pattern [[lindex $ordered end] getName]]} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
      }
    }
    lappend ordered_chains $ordered
  }
  return $ordered_chains
}

# Joins the flops' scan inputs one after the other, the first to source_net, and returns the last flop's Q net.
proc stitch_segment {source_net flops} {
  set net $source_net
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_net_count]"]
      $q connect $net
    }
  }
  return $net
}

proc scan_flops {block} {
  return [lmap inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {set inst} else continue
  }]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitches every scan flop into chains, chain i from port scan_in[i] to port scan_out[i], whose tie-low source
# it replaces.
proc stitch_scan_chains {chains in_port out_port not_last} {
  set block [ord::get_db_block]
  set lengths {}
  foreach ordered [order_scan_flops [scan_flops $block] $chains $not_last] {
    set chain [llength $lengths]
    set last_net [stitch_segment [port_net $block "${in_port}\[$chain\]"] $ordered]

    set load [port_tie_load [$block findBTerm "${out_port}\[$chain\]"]]
    if {$load eq ""} {
      error "stitch_scan_chains: ${out_port}\[$chain\] is not tied low"
    }
    set tie_net [$load getNet]
    $load disconnect
    $load connect $last_net
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $ordered]
  }
  utl::info FLW 901 "Stitched [tcl::mathop::+ {*}$lengths] scan flops into $chains chains of [lsort -integer -unique $lengths] flops."
  return $lengths
}

# PORT BUFFERS
# Puts a buffer after an input port that has none, at the pin. The flow's own port buffering skips inputs under case
# analysis and ports that gain loads later, such as scan inputs.
proc buffer_input_port {bterm master_name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {![llength $loads]} {
    return 0
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return 0
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] port_buffer_$name]
  set buffered [odb::dbNet_create $block port_buffer_net_$name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# Repair can string long chains of single-load rebuffer cells on a side path and then fail on it. Every rebuffer
# cell in a chain of at least min_length such cells is removed, and the caller repairs again.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set length 1
    set next $inst
    while {true} {
      set loads [lmap iterm [[[$next findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {set iterm} else continue
      }]
      if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} break
      set next [[lindex $loads 0] getInst]
      incr length
      if {$length >= $min_length} break
    }
    if {$length >= $min_length} {
      lappend chained [$inst getName]
    }
  }
  set names [lsort -unique $chained]
  utl::info FLW 940 "Removing [llength $names] rebuffer cells that head chains of $min_length or more."
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# Cells that repair or the clock tree add join no fence group, and an exclusive fence keeps them out, so a buffer
# inside a fence could not be legalized. Every ungrouped cell that stands inside a fence joins its group.
proc adopt_fence_members {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach group [$region getGroups] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $fences] == 0} return
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 941 "$adopted cells inside fences joined their groups."
}

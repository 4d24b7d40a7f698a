# TARGETED UPSIZING
# After timing repair, the top's few remaining violators ran through single-drive cells that repair had left on long
# wires: a buf_1 heading a response queue's select tree and the or4_1 of each read crossbar bit that drives the
# wire down to a partition pin (2.2 and 1.7 ns slews into partition 1's lb_rsp_data[54], -0.432 ns, runs r10).
# Each round takes the cells that drive a net on a violating path up one drive step of their own footprint
# (buffers and inverters to 4, other cells to 2), legalizes, and looks again. In a trial on the r10 database, one
# round of four cells took the top from -0.432 to +0.066 ns (runs r11).

# The next drive strength of a cell of the kit's library, or "" where there is none.
proc next_drive {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> base size]} {
    return ""
  }
  if {[string match sg13g2_buf* $master_name] || [string match sg13g2_inv* $master_name]} {
    set ladder {4 8 16}
  } else {
    set ladder {2 4}
  }
  foreach step $ladder {
    if {$step > $size && [[ord::get_db] findMaster ${base}_$step] ne "NULL"} {
      return ${base}_$step
    }
  }
  return ""
}

# Upsizes the drivers on the worst path of up to max_paths violating endpoints; returns the number changed.
proc upsize_violators {max_paths} {
  set changed {}
  foreach path [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set name [$inst getName]
      if {$name in $changed} continue
      set new [next_drive [[$inst getMaster] getName]]
      if {$new eq ""} continue
      utl::info FLW 950 "Upsizing $name from [[$inst getMaster] getName] to $new."
      $inst swapMaster [[ord::get_db] findMaster $new]
      lappend changed $name
    }
  }
  return [llength $changed]
}

proc upsize_rounds {rounds max_paths} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [upsize_violators $max_paths]
    utl::info FLW 951 "Upsizing round $round: $count cells."
    if {$count == 0} break
    adopt_fence_members
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
  }
}

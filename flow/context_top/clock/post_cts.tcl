source $::env(FLOW_LIB)/setup.tcl

# CLOCK TREE
# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists, ahead of repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
# scan_en is a constant in every sign-off mode; the flow leaves it free only so that repair sees the shift paths
# through the scan multiplexers. Its own paths into the scan enables of the APB and TAP registers cross into pclk
# and tck, where the clk-referenced input brings the tree's latency into bounds that ignore latency (-5.5 ns after
# the tree, r09), although sign-off never times them.
set_false_path -from [get_ports scan_en] -to [get_clocks {pclk tck}]
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)" *] \
  -filter "direction == input && name =~ *CLK"]
estimate_parasitics -placement
set block [ord::get_db_block]

proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# SRAM CLOCK OFFSET
# Each strip is clocked ahead of its bank's registers, so the SRAM's long clock-to-output leaves room for the capture
# flop. For each strip we walk up the tree from the strip's leaf net and hang the strip, through a buffer of its own
# placed at its clock pins, on the first net that arrives early enough. The walk reads the slow corner, where the
# offset must reach SRAM_CLOCK_OFFSET_NS; the fast corner is read in the clock report.
set offset $::env(SRAM_CLOCK_OFFSET_NS)
set branch_delay 0.35
set strip_buffers {}
foreach bank {0 1 2 3} {
  set register_clocks {}
  foreach inst [[$block findGroup bank$bank] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
        lappend register_clocks [arrival $iterm]
      }
    }
  }
  set bank_arrival [expr {([tcl::mathop::+ {*}$register_clocks]) / [llength $register_clocks]}]
  set wanted [expr {$bank_arrival - $offset - $branch_delay}]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME) ||
        ![regexp [format {g_bank\\?\[%d\\?\]} $bank] [$inst getName]]} {
      continue
    }
    set clock_pins [lmap name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {$inst findITerm $name}]
    set net [[lindex $clock_pins 0] getNet]
    while {true} {
      set driver [output_iterm $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} break
      if {[arrival $driver] <= $wanted} break
      set input [lindex [lmap iterm [[$driver getInst] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set iterm
        } else continue
      }] 0]
      if {$input eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
      set net [$input getNet]
    }

    set name "[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_clock"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set strip_net [odb::dbNet_create $block $name]
    $strip_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $strip_net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $strip_net
    }
    set box [[lindex $clock_pins 1] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 4 * [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    lappend strip_buffers [list $bank $inst $buffer]
  }
  set bank_arrivals($bank) $bank_arrival
}

# The branch to a strip can be longer than the allowance (0.79 ns of offset at bank 1's strip 0 in r08), so each
# strip whose offset falls short of the target less 0.1 ns moves its buffer one tree level up, until it reaches it.
estimate_parasitics -placement
foreach entry $strip_buffers {
  lassign $entry bank inst buffer
  while {$bank_arrivals($bank) - [arrival [$inst findITerm B_CLK]] < $offset - 0.1} {
    set driver [output_iterm [[$buffer findITerm A] getNet]]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 932 "[$inst getName]: no tree level left above its strip buffer"
      break
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {set iterm} else continue
    }] 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$input getNet]
    estimate_parasitics -placement
  }
}

# PARTITION CLOCK BALANCE
# Each partition clocks its registers through its own tree, whose insertion its view gives as the clock tree path
# of its clk pin. Each partition's clock net gets a chain of delay cells by its clk pin, added one at a time until
# the pin's arrival plus the view's mean insertion reaches the top registers' mean arrival less 0.06 ns, at the fast
# corner. The engine ports' budgets count from that mean with a minimum delay of 0, so hold leaves the partition a
# window of about 0.1 ns at fast: late, its engine inputs need hold cells, and early, its engine outputs. Balanced at
# slow, the partitions stood 0.36 ns late (partition 3) or about 0.1 ns early at fast, and hold repair put one or two
# delay cells on every such port in the band under the row, which overflowed (runs r15). In shift mode the same
# chains leave the stagger between groups to the delay line.
proc view_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at >= 0} {
      set at [string first "values(\"" $text $at]
    }
    if {$at < 0 || ![scan [string range $text [expr {$at + 8}] [expr {$at + 30}]] %f value]} {
      error "no $type in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The latest rise of clk at a pin in one corner, in ns, or nothing for a register of another clock.
proc corner_arrival {iterm corner} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> path_corner clock] || $path_corner ne $corner ||
          $clock ne "clk"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

proc partition_arrival {iterm corner} {
  set time [corner_arrival $iterm $corner]
  if {$time eq ""} {
    error "no $corner arrival of clk at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $time
}

set top_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getSigType] ne "CLOCK"} continue
  if {[string match u_clock_control* [$inst getName]] || [string match *lockup* [$inst getName]]} continue
  lappend top_clock_pins $clock
}
foreach corner {slow fast} {
  set insertion($corner) [view_insertion $::env(PARTITION_ABSTRACT)/context_partition_$corner.lib]
  set times {}
  foreach clock $top_clock_pins {
    set time [corner_arrival $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set top_arrival($corner) [expr {([tcl::mathop::+ {*}$times]) / [llength $times]}]
}
set partition_target [expr {$top_arrival(fast) - 0.06}]

# The cells go from the longest delay to a plain buffer: a cell that would carry the partition more than 0.05 ns
# past the target is taken out again and the next shorter one tried.
proc remove_delay_cell {cell pin} {
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm X] getNet]
  $pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
  $pin connect $in_net
}
set delay_masters [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
  [ord::get_db] findMaster $name
}]
foreach index {0 1 2 3} {
  set partition [$block findInst u_partition$index]
  set pin [$partition findITerm clk]
  set cells 0
  foreach master $delay_masters {
    while {[partition_arrival $pin fast] + $insertion(fast) < $partition_target && $cells < 40} {
      set net [$pin getNet]
      set name "u_partition${index}_clock_delay_$cells"
      set cell [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block $name]
      $out setSigType CLOCK
      $pin disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $out
      $pin connect $out
      set box [$pin getBBox]
      $cell setLocation [expr {[$box xMin] + ($cells % 8) * 3 * [$master getWidth]}] \
        [expr {[$box yMax] + (2 + $cells / 8) * [$master getHeight]}]
      $cell setPlacementStatus PLACED
      estimate_parasitics -placement
      if {[partition_arrival $pin fast] + $insertion(fast) > $partition_target + 0.05} {
        remove_delay_cell $cell $pin
        estimate_parasitics -placement
        break
      }
      incr cells
    }
  }
  foreach corner {fast slow} {
    utl::info FLW 931 [format "u_partition%d: %d delay cells, clk pin %.3f ns plus view insertion %.3f ns against top registers %.3f ns (%s)" \
      $index $cells [partition_arrival $pin $corner] $insertion($corner) $top_arrival($corner) $corner]
  }
}

# Tree buffers left without loads by the move are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[llength [[$out getNet] getITerms]] == 1 && [llength [[$out getNet] getBTerms]] == 0} {
      set net [$out getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
global_connect
adopt_fence_members
detailed_placement
estimate_parasitics -placement

# The offset of every strip against its bank's mean register arrival, at the slow corner.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  regexp {g_bank\\?\[([0-3])\\?\]} [$inst getName] -> bank
  set register_clocks {}
  foreach member [[$block findGroup bank$bank] getInsts] {
    set clock [$member findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend register_clocks [arrival $clock]
    }
  }
  set bank_arrival [expr {([tcl::mathop::+ {*}$register_clocks]) / [llength $register_clocks]}]
  set strip_arrival [arrival [$inst findITerm B_CLK]]
  utl::info FLW 930 [format "%s: strip clock %.3f ns, bank registers %.3f ns, offset %.3f ns (slow)" \
    [$inst getName] $strip_arrival $bank_arrival [expr {$bank_arrival - $strip_arrival}]]
}

# REPAIR
# Each repair is bounded: the first clock stage sat at -5.354 ns for 190 iterations without gain and was stopped
# (runs r12), so a stalled repair ends and leaves what is left to the routed ECO and to the miss list.
repair_timing_helper -max_iterations 300
remove_buffer_chains 4
estimate_parasitics -placement
repair_timing_helper -skip_buffering -max_iterations 200
adopt_fence_members
detailed_placement

source $::env(FLOW_LIB)/setup.tcl
set block [ord::get_db_block]

# SCAN SEGMENTS
# Chain i runs scan_in[i], a head of top flops, the lockup latch into partition 0, the partitions with their
# latches, a tail of top flops and scan_out[i]. Each chain takes one band of top flops: the head walks it west to
# east and back, so it ends by the head latch at the west, and the tail walks its last third east to west, from
# partition 3 towards the pins.
set not_last {*first_stage*}
set chain 0
foreach ordered [order_scan_flops [scan_flops $block] $::env(SCAN_CHAINS) {}] {
  set split [expr {2 * [llength $ordered] / 3}]
  set head [lrange $ordered 0 $split-1]
  set tail [lreverse [lrange $ordered $split end]]
  foreach segment {head tail} {
    if {[string match [lindex $not_last 0] [[lindex [set $segment] end] getName]]} {
      set $segment [lreplace [set $segment] end-1 end [lindex [set $segment] end] [lindex [set $segment] end-1]]
    }
  }

  # The flow's port buffer may stand between the pin and the latch.
  set scan_in [port_net $block "scan_in\[$chain\]"]
  set latch_data ""
  foreach net [list $scan_in {*}[lmap iterm [$scan_in getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        [[$iterm getInst] findITerm X] getNet
      } else continue}]] {
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_dllrq* [[[$iterm getInst] getMaster] getName]]} {
        set latch_data $iterm
        set scan_in $net
      }
    }
  }
  if {$latch_data eq ""} {
    error "no lockup latch on scan_in\[$chain\]"
  }
  $latch_data disconnect
  $latch_data connect [stitch_segment $scan_in $head]

  set partition_out [[[$block findInst u_partition3] findITerm "scan_out\[$chain\]"] getNet]
  set loads [lmap iterm [$partition_out getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set loads [concat $loads [$partition_out getBTerms]]
  set tail_out [stitch_segment $partition_out $tail]
  foreach load $loads {
    $load disconnect
    $load connect $tail_out
  }
  incr chain
}

# TEST PORT BUFFERS
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in\[[0-9]+\]|scan_en|test_mode)$} [$bterm getName]]} {
    buffer_input_port $bterm sg13g2_buf_4
  }
}

# ENGINE PORT BUFFERS
# Each engine port's buffer starts right under its pin, in the band of rows below the partitions.
set band_y [dbu [expr {([microns [[$block getCoreArea] yMin]] + [microns [lindex [[$block findInst u_partition0] getOrigin] 1]]) / 2 - 2}]]
foreach bterm [$block getBTerms] {
  if {![string match eng* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin_x [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {[$pin_x xMin] - [[$inst getMaster] getWidth] / 2}] $band_y
    }
  }
}
# OTHER PORT BUFFERS
# Every other port's buffer stands at its pin on the west edge, so the long wire across the die is the repairable
# net inside, not the port net (scan_out[5] drove 1.1 pF from bank 0 to its pin).
set core_x [[$block getCoreArea] xMin]
foreach bterm [$block getBTerms] {
  if {[string match eng* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {$core_x + [dbu 2.0]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
}
# CORE RESET SYNCHRONIZER
# The synchronized core reset reaches about 12,000 registers across the die and the four partitions' rst_n pins in
# one cycle. From the west edge its recovery path to the east banks missed by 0.37 ns (r07); from the middle of
# the band the tree spans half the width. The pin's input to the first stage is asynchronous, so the wire to the
# middle costs no timed path.
set band_bottom [lindex [[$block findInst u_partition0] getOrigin] 1]
set band_bottom [expr {$band_bottom + [[[$block findInst u_partition0] getMaster] getHeight]}]
set strip_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *g_strip* [$inst getName]]} {
    set strip_bottom [expr {min($strip_bottom, [[$inst getBBox] yMin])}]
  }
}
set reset_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set reset_y [expr {($band_bottom + $strip_bottom) / 2}]
# The synchronizer's flops go there with the test-mode selects that their outputs drive.
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]] || [string match u_core_reset/* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
if {[llength $reset_cells] == 0} {
  error "no cells of the core reset synchronizer found"
}
# Up to three levels of logic follow the flops (inverters and test-mode selects), ending at the cells that drive
# the wide reset nets; a port buffer that a chain's last flop drives stays at its pin.
set frontier $reset_cells
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getITerms]] > 20 || [llength [$net getBTerms]]} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isSequential] || $load in $reset_cells} continue
        set drives_port 0
        foreach load_output [$load getITerms] {
          if {[$load_output isOutputSignal] && [$load_output getNet] ne "NULL" &&
              [llength [[$load_output getNet] getBTerms]]} {
            set drives_port 1
          }
        }
        if {!$drives_port} {
          lappend reset_cells $load
          lappend next $load
        }
      }
    }
  }
  set frontier $next
}
foreach inst $reset_cells {
  $inst setLocation $reset_x $reset_y
}
utl::info FLW 942 [format "%d cells of the core reset synchronizer placed at (%.1f, %.1f) um: %s" \
  [llength $reset_cells] [microns $reset_x] [microns $reset_y] [lmap inst $reset_cells {$inst getName}]]

global_connect
estimate_parasitics -placement

source $::env(FLOW_LIB)/setup.tcl

# CLOCK TREE
# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists, ahead of repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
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
repair_timing_helper
remove_buffer_chains 4
estimate_parasitics -placement
repair_timing_helper -skip_buffering
adopt_fence_members
detailed_placement

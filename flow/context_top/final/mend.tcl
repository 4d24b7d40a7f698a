# ROUTING MEND AHEAD OF FINISHING
# Reads RESULTS_DIR/5_5_taps.odb (flow/context_top/final/taps.tcl) and writes RESULTS_DIR/5_6_mend.odb, which
# finishing reads as its routed database. A second routed ECO round for what the ECO stage left, and no timing repair:
#
# - Nets that the ECO's detailed routing left in violation (REPORTS_DIR/5_4_eco_drc.rpt). In runs r16 that was one
#   net, from a south-edge input buffer to a hold buffer 64 um east of it in the port band under partition 0, which
#   the router could not lay in the band and took over the partition on Metal5 (5 shorts). Each hold or delay buffer
#   that such a net drives moves to the legal site nearest its driver, so that the net becomes short; the net and the
#   nets of each moved cell are routed again.
# - Antenna misses of the routed wires (219 nets in runs r16, from the ECO's rerouted nets): repair_antennas and
#   detailed routing, again while check_antennas names nets, at most ANTENNA_ROUNDS rounds.
#
# Every round's violation report is written (REPORTS_DIR/5_6_mend_drc*.rpt), and the script reports the nets that it
# leaves in violation; it does not fail on them, since sign-off judges the routing and the antennas.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_taps.odb 5_4_eco.sdc
source $::env(FLOW_LIB)/setup.tcl
set block [ord::get_db_block]
set antenna_rounds 3

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drc_nets {report} {
  global block
  set nets [dict create]
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if {$net eq "NULL"} {
        error "$report names net $name, which the database does not hold"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $channel
  return $nets
}

proc route_args {report} {
  return [list -output_drc $report -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1 \
    {*}[expr {[env_var_exists_and_non_empty dbProcessNode] ? [list -db_process_node $::env(dbProcessNode)] : {}}]]
}

remove_fillers
global_route -start_incremental

# NETS LEFT IN VIOLATION BY THE ECO
set violating [drc_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set moved {}
set relay [dict create]
dict for {name net} $violating {
  dict set relay $name $net
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [[$driver getInst] getLocation] dx dy
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_dlygate* $master] && ![string match sg13g2_buf_* $master]} continue
    utl::info FLW 973 "[$inst getName] ($master) moves from [lmap v [$inst getLocation] {microns $v}] um beside\
      its driver [[$driver getInst] getName] at [microns $dx] [microns $dy] um."
    $inst setLocation $dx $dy
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
}
# Only the moved cells are legalized; every other cell is locked meanwhile.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved {
  utl::info FLW 974 "[$inst getName] now at [lmap v [$inst getLocation] {microns $v}] um."
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set relay [$net getName] $net
    }
  }
}
dict for {name net} $relay {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 975 "[dict size $violating] nets left in violation by the ECO, [llength $moved] cells moved,\
  [dict size $relay] nets laid again."
global_route -end_incremental -allow_congestion
detailed_route {*}[route_args $::env(REPORTS_DIR)/5_6_mend_drc.rpt]

# ANTENNAS
set round 0
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_6_mend_antennas_0.log]
utl::info FLW 976 "antenna check before repair: $antenna_nets nets."
while {$antenna_nets > 0 && $round < $antenna_rounds} {
  incr round
  repair_antennas
  detailed_route {*}[route_args $::env(REPORTS_DIR)/5_6_mend_drc_antenna_$round.rpt]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_6_mend_antennas_$round.log]
  utl::info FLW 976 "antenna check after repair round $round: $antenna_nets nets."
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
set left [expr {$round > 0 ? "$::env(REPORTS_DIR)/5_6_mend_drc_antenna_$round.rpt" : "$::env(REPORTS_DIR)/5_6_mend_drc.rpt"}]
utl::info FLW 977 "nets left in violation: [dict size [drc_nets $left]] ([file tail $left]); antenna nets: $antenna_nets."
orfs_write_db $::env(RESULTS_DIR)/5_6_mend.odb

# HOLD ECO ON THE FINISHED TOP
# Reads RESULTS_DIR/5_7_final_round.odb (the final stage's database, which the stage keeps) with the functional
# constraints, the partition's routed timing views and sign-off's extraction of that database (HOLD_PARASITICS, one
# SPEF a corner), and writes RESULTS_DIR/6_2_hold.odb. Its report is REPORTS_DIR/hold_eco.txt.
#
# The final round sets the functional hold of the line-buffer inputs from the ECO's extraction, before its own edits
# and routing. Sign-off of runs r26 then read 9 of those pins of partition 2 below zero at fast (down to -0.094 ns),
# each behind the delay cell that the round had given it. Here every functional endpoint below HOLD_ECO_MARGIN ns at
# slow or fast is read on the finished layout:
# - a delay cell on its worst path takes the smallest larger kind that covers the need at both corners;
# - a path without one gets a delay cell on its last gate's input, as the final round does;
# - no cell takes more delay than the setup slack at slow through it, less ECO_SETUP_MARGIN, allows.
# Only the new and resized cells move, and only their nets are laid again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_7_final_round.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIB)/setup.tcl
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/hold_eco.txt w]
set project [file normalize $::env(FLOW_LIB)/../..]
set margin $::env(HOLD_ECO_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc read_extraction {} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set spef $::env(HOLD_PARASITICS)/$file
    if {![file exists $spef]} {
      error "no extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "the timer has no pin $name"
  }
  return $pin
}

proc slack_line {when} {
  global report
  set line [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $report $line
  utl::info FLW 960 $line
}

# The worst hold path into each endpoint below the margin at one corner (dict: endpoint name to slack and the data
# path's pins, endpoint first). The search takes its slack bound in ns and gives slacks in seconds.
proc hold_misses {corner} {
  global margin
  set misses [dict create]
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $margin -corner $corner] {
    set pins {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_register_clock]} break
      lappend pins [get_full_name $pin]
    }
    dict set misses [lindex $pins 0] [list [expr {[$end slack] * 1e9}] $pins]
  }
  return $misses
}

proc pin_slack {kind corner name} {
  foreach end [sta::find_timing_paths -path_delay $kind -to [list [sta_pin $name]] -group_path_count 1 \
                 -endpoint_path_count 1 -slack_max 1e30 -corner $corner] {
    return [expr {[$end slack] * 1e9}]
  }
  return 1e30
}

# The worst setup slack of every path through a pin, at any corner.
proc through_setup {name} {
  set slack [get_property [sta_pin $name] slack_max]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# Antenna misses that the finished layout already has are left to sign-off's list; only new ones are repaired.
set antenna_before [check_antennas -report_file $::env(REPORTS_DIR)/6_2_hold_antennas_before.log]
puts $report "antenna nets on the finished layout: $antenna_before"

estimate_parasitics -placement
read_extraction
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $project/constraints/context_top/func.sdc
set_propagated_clock [all_clocks]
slack_line "finished layout (functional mode)"

# DELAY CELLS
# Gains at slow and fast into a small load, the least that a probe of runs r21 read on each kind (as in the final
# round). A setup cost is counted at 1.3 times the gain at slow.
set delay_cells {
  sg13g2_dlygate4sd1_1 0.197 0.082
  sg13g2_dlygate4sd2_1 0.271 0.118
  sg13g2_dlygate4sd3_1 0.541 0.236
}
proc gain {master corner} {
  global delay_cells
  foreach {name slow fast} $delay_cells {
    if {$name eq $master} {
      return [expr {$corner eq "slow" ? $slow : $fast}]
    }
  }
  return 0.0
}

# ENDPOINTS
set misses [dict create]
foreach corner {slow fast} {
  dict for {endpoint entry} [hold_misses $corner] {
    lassign $entry slack pins
    if {![dict exists $misses $endpoint]} {
      dict set misses $endpoint [dict create slow 1e30 fast 1e30 pins {}]
    }
    dict set misses $endpoint $corner $slack
    if {$corner eq "fast" || [dict get $misses $endpoint pins] eq {}} {
      dict set misses $endpoint pins $pins
    }
  }
}
puts $report "endpoints below $margin ns of functional hold at slow or fast: [dict size $misses]"

# PLANS
# A plan is either a resize of a delay cell on the path or a new cell on the last gate's input (dict: instance or pin
# to master). The need of each plan is the largest of its endpoints.
set resizes [dict create]
set inserts [dict create]
set capped 0
dict for {endpoint entry} $misses {
  set need_slow [expr {$margin - [dict get $entry slow]}]
  set need_fast [expr {$margin - [dict get $entry fast]}]
  set pins [dict get $entry pins]
  set line $endpoint:
  foreach corner {slow fast} {
    if {[dict get $entry $corner] < 1e29} {
      append line [format " hold %.3f ns at %s;" [dict get $entry $corner] $corner]
    }
  }
  set short [expr {min([dict get $entry slow], [dict get $entry fast]) < 0}]

  set cell ""
  foreach name [lrange $pins 1 end] {
    set pin [sta_pin $name]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {[string match sg13g2_dlygate4sd* [get_property $inst ref_name]]} {
      set cell [[sta::sta_to_db_inst $inst] getName]
      set output $name
      break
    }
  }

  if {$cell ne ""} {
    set master [[[$block findInst $cell] getMaster] getName]
    set room [expr {([through_setup $output] - $setup_margin) / 1.3}]
    set chosen ""
    foreach {name slow fast} $delay_cells {
      set more_slow [expr {$slow - [gain $master slow]}]
      set more_fast [expr {$fast - [gain $master fast]}]
      if {$more_fast <= 0 || $more_slow > $room} continue
      set chosen $name
      if {$more_slow >= $need_slow && $more_fast >= $need_fast} break
    }
    if {$chosen ne ""} {
      if {[dict exists $resizes $cell] && [gain [dict get $resizes $cell] fast] >= [gain $chosen fast]} {
        puts $report "$line $cell already takes [dict get $resizes $cell]"
        continue
      }
      dict set resizes $cell $chosen
      puts $report "$line resize $cell from $master to $chosen"
      continue
    }
    append line " $cell ($master) has no larger kind within its setup room of [format %.3f $room] ns;"
  }

  if {[llength $pins] < 3} {
    incr capped $short
    puts $report "$line no gate on the path"
    continue
  }
  set input [lindex $pins 2]
  set room [expr {([through_setup $input] - $setup_margin) / 1.3}]
  set chosen ""
  foreach {name slow fast} $delay_cells {
    if {$slow > $room} break
    set chosen $name
    if {$slow >= $need_slow && $fast >= $need_fast} break
  }
  if {$chosen eq ""} {
    incr capped $short
    puts $report "$line no delay cell fits the setup room of $input ([format %.3f $room] ns)"
    continue
  }
  if {[dict exists $inserts $input] && [gain [dict get $inserts $input] fast] >= [gain $chosen fast]} {
    puts $report "$line $input already takes [dict get $inserts $input]"
    continue
  }
  dict set inserts $input $chosen
  puts $report "$line $chosen on $input"
}
puts $report "plans: [dict size $resizes] resizes, [dict size $inserts] new cells; $capped endpoints below zero without one"
utl::info FLW 961 "Hold ECO: [dict size $misses] endpoints below $margin ns; [dict size $resizes] resizes,\
  [dict size $inserts] new cells; $capped below zero left."

# EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -placement

# New cells go in ahead of the resizes: an insert_buffer after a swapMaster stopped with EST-0104.
set index 0
dict for {input master} $inserts {
  set pin [sta_pin $input]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name hold_eco_delay_$index -net_name hold_eco_net_$index
  incr index
}

dict for {cell master} $resizes {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "the database has no cell $cell"
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "can't make $cell an $master"
  }
}

# LEGALIZATION
if {[llength [$block getGroups]]} {
  adopt_fence_members
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new and moved cells lose their wires; a cell resized in place keeps them, and the router mends its pins.
set relay [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [lrange $now 1 2]} continue
  if {[dict exists $before $name]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set relay [$net getName] $net
    }
  }
}
puts $report "$moved resized cells moved by legalization; [dict size $relay] nets laid again"

# ESTIMATE
# New nets have no wires yet, so their pins' capacitance alone is counted here.
estimate_parasitics -placement
read_extraction
slack_line "after the edits, new nets without their wires"
dict for {endpoint entry} $misses {
  puts $report [format "estimated: %s hold %.3f ns at slow, %.3f ns at fast" $endpoint \
    [pin_slack min slow $endpoint] [pin_slack min fast $endpoint]]
}

# PARTITION EDGES
# As in the final round: the routed partition has wires in strips inside its west and east edges that its clock-step
# abstract leaves open, so obstructions there steer the router while it lays this round's nets.
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "context_partition"} continue
  set box [$inst getBBox]
  foreach strip [list [list [expr {[$box xMin] + [dbu 1.295]}] [$box yMin] [expr {[$box xMin] + [dbu 10.08]}] [$box yMax]] \
                   [list [expr {[$box xMax] - [dbu 10.08]}] [$box yMin] [expr {[$box xMax] - [dbu 2.735]}] [$box yMax]]] {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip]
      $obstruction setExceptPGNetsObstruction
      lappend obstructions $obstruction
    }
  }
}

# ROUTING
proc route_args {file} {
  return [list -output_drc $file -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1 \
    {*}[expr {[env_var_exists_and_non_empty dbProcessNode] ? [list -db_process_node $::env(dbProcessNode)] : {}}]]
}
global_route -end_incremental -allow_congestion
set last_drc $::env(REPORTS_DIR)/6_2_hold_drc.rpt
detailed_route {*}[route_args $last_drc]

# ANTENNAS
set round 0
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_2_hold_antennas_0.log]
puts $report "antenna check after routing: $antenna_nets nets"
while {$antenna_nets > $antenna_before && $round < 2} {
  incr round
  repair_antennas -allow_congestion
  set last_drc $::env(REPORTS_DIR)/6_2_hold_drc_antenna_$round.rpt
  detailed_route {*}[route_args $last_drc]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_2_hold_antennas_$round.log]
  puts $report "antenna check after repair round $round: $antenna_nets nets"
}

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
puts $report "routing violations: see [file tail $last_drc]; antenna nets: $antenna_nets"
orfs_write_db $::env(RESULTS_DIR)/6_2_hold.odb
close $report

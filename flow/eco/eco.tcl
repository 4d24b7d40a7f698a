# ECO ON THE ROUTED DATABASE
# Repairs the setup and hold misses that the routed wires show, then routes only what changed. Reads the routed and
# filled database with its nets renamed apart from instances (RESULTS_DIR/5_3_names.odb, from flow/eco/names.tcl)
# with 5_route.sdc, writes RESULTS_DIR/5_4_eco.odb and .sdc, and reports the
# slack before and after from the routed parasitics (OpenRCX, one model for both corners) in REPORTS_DIR/eco.txt.
# Environment: the flow's, plus ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in ns, and ECO_PARASITICS (optional).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_names.odb 5_route.sdc
source $::env(FLOW_LIB)/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/eco.txt w]

# Routed parasitics of a database file in RESULTS_DIR, extracted in a session of its own (flow/eco/extract.tcl),
# since extraction changes the wires of the database that it reads.
proc routed_parasitics {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  file delete $spef
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
                $::env(FLOW_LIB)/../eco/extract.tcl > $::env(LOG_DIR)/$name.log 2>@1} message]} {
    error "extraction of $odb failed, see $::env(LOG_DIR)/$name.log: $message"
  }
  if {![file exists $spef]} {
    error "extraction of $odb wrote no $spef"
  }
  read_spef $spef
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc slack_line {when} {
  global report
  set line [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $report $line
  utl::info FLW 954 $line
}

# Repair reads sign-off's own extraction of the routed database when the stage gives it (ECO_PARASITICS, the
# parasitics folder of 'signoff run --only parasitics'), one SPEF a corner: the flow's single-model extraction read
# the partition's routed setup at -0.773 ns where sign-off read -1.262 ns on the same wires (runs r13).
# Nets that repair changes are estimated from placement, since the SPEF alone leaves a new net without parasitics
# (EST-0027). The SPEF, read after the estimate, stands for every net that repair leaves alone.
estimate_parasitics -placement
if {[env_var_exists_and_non_empty ECO_PARASITICS]} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set spef $::env(ECO_PARASITICS)/$file
    if {![file exists $spef]} {
      error "no $spef: sign-off's extraction of the routed database is missing"
    }
    read_spef -corner $corner $spef
  }
  puts $report "parasitics: sign-off's extraction, $::env(ECO_PARASITICS)"
} else {
  routed_parasitics 5_3_names.odb 5_4_eco_before
  puts $report "parasitics: the flow's extraction (OpenRCX, one model)"
}
slack_line "routed"

# STATE BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
global_route -start_incremental

# ROUTING VIOLATIONS OF THE ROUTE STAGE
# The nets that the route stage's detailed routing left in violation lose their wires and are routed again,
# globally and in detail, with the ECO's nets: the top's routing ended with 12 shorts of two input-buffer nets laid
# over partition 0 beside the congested south-west corner of the port band (runs r16). A disconnected and
# reconnected pin marks each net for the incremental global route.
set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
set violating_nets [dict create]
if {[file exists $route_drc]} {
  set channel [open $route_drc]
  foreach line [split [read $channel] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if {$net eq "NULL"} {
        error "the route stage's violation report names net $name, which the database does not hold"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        dict set violating_nets [$net getName] $net
      }
    }
  }
  close $channel
}
dict for {name net} $violating_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 959 "[dict size $violating_nets] nets with routing violations of the route stage laid again."
puts $report "[dict size $violating_nets] nets with routing violations of the route stage laid again"

# PORT BUFFERS, ELECTRICAL LIMITS AND ANTENNAS
# Sign-off wants a buffer between every output port and logic; scan insertion on the routed partition left each
# scan_out port on its chain's last flop (runs r14). Each such port gets a buffer of its own beside the pin.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core_box [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver [net_driver $net]
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set name [$bterm getName]
  # The net's wire ends on the port's pin, which now belongs to the buffer's output net: kept, it shorts that net
  # at the pin (the second ECO of runs r15 stalled at 35 shorts on Metal2 to Metal4), so the net is laid again.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "eco_port_buffer_$port_buffers"]
  set out [odb::dbNet_create $block "eco_port_net_$port_buffers"]
  $bterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $bterm connect $out
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 956 "$port_buffers output ports got a buffer."
puts $report "$port_buffers output ports got a buffer"

# Slew and capacitance misses: each driver of a net that breaks a limit at either corner takes the next drive
# strength of its family; a net still over a limit then gets a buffer midway between its driver and the centre of
# its loads (runs r14: 36 slew and 18 capacitance pins on the partition, from weak drivers and long port-register
# nets).
proc electrical_drivers {} {
  set text [electrical_report]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set drivers [[$driver getInst] getName] $driver
    }
  }
  return $drivers
}
proc electrical_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [sta::redirect_string_end]
}
set upsized 0
dict for {name driver} [electrical_drivers] {
  set inst [$driver getInst]
  if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set master [[ord::get_db] findMaster ${family}_$next]
    if {$master ne "NULL"} {
      replace_cell [get_cells $name] ${family}_$next
      incr upsized
      break
    }
  }
}
# The drivers still over a limit are read from the extracted wires; the new buffers then need the placement
# estimate as the only parasitics source (a buffer inserted over the read SPEF stopped the top's ECO with EST-0104,
# runs r16), and the SPEF is read again after the edits.
set split 0
set still_over [electrical_drivers]
if {[dict size $still_over]} {
  estimate_parasitics -placement
}
dict for {name driver} $still_over {
  set net [$driver getNet]
  lassign [$driver getAvgXY] ok dx dy
  if {!$ok} continue
  set sx 0.0
  set sy 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr loads
  }
  if {$loads == 0} continue
  set x [microns [expr {int(($dx + $sx / $loads) / 2)}]]
  set y [microns [expr {int(($dy + $sy / $loads) / 2)}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name eco_electrical_buffer_$split -net_name eco_electrical_net_$split
  incr split
}
utl::info FLW 957 "Electrical limits: $upsized drivers upsized, $split nets split by a buffer."
puts $report "electrical limits: $upsized drivers upsized, $split nets split by a buffer"

# Antenna misses of the routed wires: a diode beside each gate pin that check_antennas names (runs r14: 5 nets on
# the partition, ratios 200.7 to 231 against 200). Its net loses its wires below and is laid again whole.
set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas_before.log
check_antennas -report_file $antenna_report
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set text [read [set channel [open $antenna_report]]]
close $channel
foreach section [lrange [split [string map {"\nNet: " "\x01"} "\n$text"] "\x01"] 1 end] {
  set net_name [string trim [lindex [split $section "\n"] 0]]
  foreach pin_section [lrange [split [string map {"\n  Pin: " "\x01"} $section] "\x01"] 1 end] {
    if {[string first VIOLATED $pin_section] < 0} continue
    set pin_name [lindex [string trim [lindex [split $pin_section "\n"] 0]] 0]
    set net [$block findNet $net_name]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # The report prints pin names without the database's escapes before brackets.
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
    }
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna report names $net_name / $pin_name, which the database does not hold"
    }
    lassign [$inst getLocation] x y
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
utl::info FLW 958 "$diodes antenna diodes added beside the gates of the routed wires' misses."
puts $report "$diodes antenna diodes added at the routed wires' antenna misses"

# The edited nets lose their extracted parasitics: placement estimates stand for them, and the sign-off extraction
# is read again for every net, which gives a split net its whole former wire, a pessimistic load.
estimate_parasitics -placement
if {[env_var_exists_and_non_empty ECO_PARASITICS]} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$file
  }
}
slack_line "after port buffers, electrical and antenna edits"
# Setup is repaired as functional mode times it, with scan_en and test_mode at 0: the flow's constraints leave both
# free so that repair sees the shift paths and the test-mode clock gating, and their paths into every scan
# multiplexer and clock gate enable are timed in the test modes only, at the scan clock's 40 ns (the first routed ECO
# of the partition stalled at -0.468 ns on test_mode into a clock gate's SCE). Buffer removal is left out: its slew
# estimate crashed repair there (signal 11 in Resizer::stitchTrees under UnbufferMove). Hold is repaired with both
# free, so that the shift paths are held too.
set test_ports [get_ports -quiet {scan_en test_mode}]
foreach port $test_ports {
  set_case_analysis 0 $port
}
slack_line "routed, scan_en and test_mode at 0"
# Setup is repaired by sizing and pin swaps only. New buffers were legalized away from where repair had estimated
# them: a fanout buffer from repair_design drove 988 fF once routed and left -3.189 ns where repair had estimated
# -0.819 ns (runs r14), so the slew and capacitance misses go to the miss list in place of a buffering repair.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -match_cell_footprint -repair_tns 100 \
  -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 10000 -verbose
foreach port $test_ports {
  unset_case_analysis $port
}
repair_timing -hold -match_cell_footprint -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {[llength [$block getGroups]]} {
  adopt_fence_members
}
# Only new and resized cells move in legalization: every other cell is locked around it.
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

# CHANGED CELLS
# Nets on new and resized cells keep their wires, and the router mends them at the new pins. With the wires of
# every net on a new, resized or moved cell destroyed, the incremental global route laid a 9-pin net of the
# partition at six times its capacitance (0.123 to 0.739 pF) and the ECO ended at -2.502 ns; with all wires kept it
# had ended at -0.022 ns (runs r14 and r15, the flow's extraction), but detailed routing held at 43 violations.
# A cell that legalization moved leaves its nets' wires at its former pins, so those nets, and only those, are laid
# again.
set changed 0
set moved_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  incr changed
  if {![dict exists $before $name] || [lrange [dict get $before $name] 1 2] eq [lrange $now 1 2]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set moved_nets [$net getName] $net
    }
  }
}
dict for {name net} $moved_nets {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 955 "$changed cells new, resized or moved; [dict size $moved_nets] nets of moved cells laid again."
puts $report "$changed cells new, resized or moved; [dict size $moved_nets] nets of moved cells laid again"

# ROUTING
global_route -end_incremental -allow_congestion
# Every fifth iteration writes its violations, so that a route that stops converging shows where and on which nets.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1 \
  {*}[expr {[env_var_exists_and_non_empty dbProcessNode] ? [list -db_process_node $::env(dbProcessNode)] : {}}]
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect

# ANTENNAS
# Violations left by the routing stage or made by the ECO's wires are reported, not repaired here: on the
# partition, diodes from repair_antennas after the ECO's detailed route stopped the second detailed route on
# congested guides (DRT-0352), and the routed result of the first was lost with it.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
puts $report "antenna check after the ECO: see 5_4_eco_antennas.log"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# The slack after the ECO, from the written database's own extraction.
routed_parasitics 5_4_eco.odb 5_4_eco_after
slack_line "after the ECO"
foreach port $test_ports {
  set_case_analysis 0 $port
}
slack_line "after the ECO, scan_en and test_mode at 0"

close $report

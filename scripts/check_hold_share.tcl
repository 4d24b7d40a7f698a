# Share of hold-repair cells in the standard-cell area of one level, against HOLD_SHARE_LIMIT percent.
# Environment: CHECK_ODB, CHECK_LEVEL, HOLD_SHARE_LIMIT (default 8), CHECK_LOG_DIR (optional, the level's flow logs).
set limit [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 8.0}]
set level $::env(CHECK_LEVEL)

if {![file readable $::env(CHECK_ODB)]} {
  puts "FAIL: hold share $level: cannot read $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: hold share $level: $::env(CHECK_ODB) holds no block"
  exit 1
}

# CELL CLASSES
# repair_timing names every buffer it inserts for hold "hold" and a number, and it picks a delay cell where the
# kit's footprints allow. A delay cell outside the stagger line that carries another name is counted as hold
# repair as well, because nothing else in the flow inserts delay cells.
set hold_area 0.0
set hold_count 0
set stray_delay_area 0.0
set stray_delay_count 0
set line_delay_count 0
set cell_area 0.0
set cell_count 0
set excluded [dict create]
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH_FILL CORE_TIELOW_FILL}} {
    dict incr excluded $type
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  set master_name [$master getName]
  if {[regexp {(^|[/.])hold[0-9]+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $master_name
  } elseif {[string match sg13g2_dlygate* $master_name]} {
    if {[string match *u_clock_control*g_delay* $name]} {
      incr line_delay_count
    } else {
      set stray_delay_area [expr {$stray_delay_area + $area}]
      incr stray_delay_count
    }
  }
}

if {$cell_count == 0 || $cell_area <= 0.0} {
  puts "FAIL: hold share $level: no standard cells in $::env(CHECK_ODB)"
  exit 1
}

# FLOW LOGS
# The logs tell whether hold repair ran, so that a database without any hold cell is not taken for a clean one
# when the naming has changed.
set logged 0
set logged_runs 0
if {[info exists ::env(CHECK_LOG_DIR)] && $::env(CHECK_LOG_DIR) ne ""} {
  foreach log [lsort [glob -nocomplain -directory $::env(CHECK_LOG_DIR) *.log]] {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {RSZ-0032\]\s+Inserted ([0-9]+) hold buffers} $line -> count]} {
        incr logged $count
        incr logged_runs
      }
    }
    close $channel
  }
}

# REPORT
set share [expr {100.0 * ($hold_area + $stray_delay_area) / $cell_area}]
puts [format "hold share %s: standard cells %d, %.1f um2 (fill, tap and macros left out: %s)" \
  $level $cell_count $cell_area [join [lmap {type count} $excluded {format "%s %d" $type $count}] ", "]]
puts [format "hold share %s: hold buffers %d, %.1f um2 (%s)" $level $hold_count $hold_area \
  [join [lmap {master count} $hold_masters {format "%s %d" $master $count}] ", "]]
puts [format "hold share %s: other delay cells %d, %.1f um2; stagger line delay cells %d, not counted" \
  $level $stray_delay_count $stray_delay_area $line_delay_count]
if {[info exists ::env(CHECK_LOG_DIR)] && $::env(CHECK_LOG_DIR) ne ""} {
  puts "hold share $level: flow logs report $logged hold buffers inserted in $logged_runs repair runs"
}

set failed 0
if {$logged > 0 && $hold_count == 0 && $stray_delay_count == 0} {
  puts "FAIL: hold share $level: the logs report hold buffers but none is found by name or master"
  set failed 1
}
if {$share >= $limit} {
  puts [format "FAIL: hold share %s: %.2f%% of the standard-cell area, limit %.1f%%" $level $share $limit]
  set failed 1
} else {
  puts [format "PASS: hold share %s: %.2f%% of the standard-cell area, limit %.1f%%" $level $share $limit]
}
exit $failed

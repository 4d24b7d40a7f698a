# Stagger of the five shift groups in the flat design, at one corner in shift mode.
# Environment: those of scripts/layout_checks/read_flat.tcl with FLAT_SDC the top's shift constraints, and
# STAGGER_MIN_NS (default 3.0).
set minimum [expr {[info exists ::env(STAGGER_MIN_NS)] ? $::env(STAGGER_MIN_NS) : 3.0}]
source [file join [file dirname [info script]] layout_checks read_flat.tcl]
set corner $flat_corner

# GROUP CLOCKS
# Each group clock leaves its own mux in u_clock_control. The APB logic shifts on clk through the APB mux in test
# mode, so its registers belong to group 0 with those behind the top's mux.
set mux_pins [dict create]
foreach cell [get_cells -quiet u_clock_control*] {
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[regexp {u_mux_top[./]u_cell$} $name]} {
    dict set mux_pins 0 $output
  } elseif {[regexp {u_mux_apb[./]u_cell$} $name]} {
    dict set mux_pins apb $output
  } elseif {[regexp {g_partition\[([0-3])\][./]u_mux[./]u_cell$} $name -> k]} {
    dict set mux_pins [expr {$k + 1}] $output
  }
}
foreach key {0 apb 1 2 3 4} {
  if {![dict exists $mux_pins $key]} {
    flat_fail "stagger $corner: no clock mux for group $key in u_clock_control"
  }
}
set mux_group [dict create]
dict for {key pin} $mux_pins {
  dict set mux_group $pin [expr {$key eq "apb" ? 0 : $key}]
}

proc group_name {group} {
  return [expr {$group == 0 ? "top" : "u_partition[expr {$group - 1}]"}]
}

# REGISTERS
# A register's group is read from the mux on its clock path and must agree with the hierarchy it sits in. The
# lockup latches between partitions sit in the top on the launching partition's clock, so they join no group.
# The arrivals are those of the rising clock edge, once with the mode's derates and once without.
proc collect_arrivals {} {
  global mux_group
  set arrivals [dict create]
  set problems {}
  set tap 0
  set lockup 0
  # The path queries below read the arrivals as they stand, so the search is brought up to date first.
  sta::find_timing_cmd 1
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      lappend problems "$name has no clock arrival"
      continue
    }
    set path_pins [$late pins]
    set source [get_full_name [lindex $path_pins end]]
    if {$source eq "tck"} {
      incr tap
      continue
    }
    set group ""
    foreach path_pin $path_pins {
      if {[dict exists $mux_group $path_pin]} {
        set group [dict get $mux_group $path_pin]
        break
      }
    }
    if {$group eq ""} {
      lappend problems "$name is clocked from $source through no group mux"
      continue
    }
    set expected [expr {[regexp {^u_partition([0-3])/} $name -> k] ? $k + 1 : 0}]
    if {$expected == 0 && $group > 0 && [string match *u_lockup* $name]} {
      incr lockup
      continue
    }
    if {$group != $expected} {
      lappend problems "$name sits in group $expected ([group_name $expected]) but is clocked by group $group"
      continue
    }
    dict lappend arrivals $group [list [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]] $name]
  }
  return [list $arrivals $problems $tap $lockup]
}

proc stagger_table {label arrivals} {
  global corner minimum
  set failed 0
  for {set group 0} {$group < 5} {incr group} {
    set members [expr {[dict exists $arrivals $group] ? [dict get $arrivals $group] : {}}]
    if {![llength $members]} {
      puts "FAIL: stagger $corner $label: group $group ([group_name $group]) has no registers"
      return 1
    }
    set earliest($group) [lindex [lsort -real -index 0 $members] 0]
    set latest($group) [lindex [lsort -real -index 1 $members] end]
    puts [format "stagger %s %s: group %d (%s) %d registers, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
      $corner $label $group [group_name $group] [llength $members] [lindex $earliest($group) 0] \
      [lindex $latest($group) 1] [expr {[lindex $latest($group) 1] - [lindex $earliest($group) 0]}]]
  }
  for {set group 0} {$group < 4} {incr group} {
    set next [expr {$group + 1}]
    set difference [expr {[lindex $earliest($next) 0] - [lindex $latest($group) 1]}]
    set verdict [expr {$difference >= $minimum ? "PASS" : "FAIL"}]
    puts [format "%s: stagger %s %s: group %d max %.3f ns, group %d min %.3f ns, difference %.3f ns, limit %.1f ns" \
      $verdict $corner $label $group [lindex $latest($group) 1] $next [lindex $earliest($next) 0] $difference $minimum]
    if {$verdict eq "FAIL"} {
      puts "  latest of group $group: [lindex $latest($group) 2]"
      puts "  earliest of group $next: [lindex $earliest($next) 2]"
      set failed 1
    }
  }
  return $failed
}

# DERATED
# For reference only: the latest arrival of a group with the mode's late derate against the earliest of the next
# with the early derate, without removal of the common path.
lassign [collect_arrivals] derated_arrivals

# NOMINAL
# The 3.0 ns is held on the arrivals without the derate. The plan's budget (D of at least 3.5 ns at fast, 0.5 ns
# of it for the spread in a group) leaves no room for 5% on the whole latency of the delay line, which both groups
# share up to the earlier tap.
unset_timing_derate
lassign [collect_arrivals] arrivals problems tap lockup
puts "stagger $corner: [llength [all_registers -clock_pins]] register clock pins, $tap on tck and $lockup lockup latches left out"
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
set failed [stagger_table nominal $arrivals]
if {[llength $problems]} {
  puts "FAIL: stagger $corner: [llength $problems] registers without a group arrival or in the wrong group"
  set failed 1
}
for {set group 0} {$group < 4} {incr group} {
  set next [expr {$group + 1}]
  if {![dict exists $derated_arrivals $group] || ![dict exists $derated_arrivals $next]} continue
  set latest [tcl::mathfunc::max {*}[lmap member [dict get $derated_arrivals $group] {lindex $member 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap member [dict get $derated_arrivals $next] {lindex $member 0}]]
  puts [format "stagger %s with the mode's derates (not judged): group %d to %d difference %.3f ns" \
    $corner $group $next [expr {$earliest - $latest}]]
}

if {$failed} {
  puts "stagger $corner: FAIL"
  exit 1
}
puts "stagger $corner: PASS"

# Reads a placed database with one mode's SDC and fails on the faults that CI must stop: an SDC object that matches
# nothing, an unconstrained endpoint, an illegal placement or macro, and a supply pin on no supply net.
# Environment: CHECK_ODB, CHECK_SDC, CHECK_MODE, PLATFORM_DIR and the corner Liberty lists of the flow.
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# UNMATCHED OBJECTS
# Each query command that the SDC calls fails when it matches nothing, unless the SDC asked for -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing in $::env(CHECK_SDC)"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "reading $::env(CHECK_SDC): $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

# CONSTRAINED ENDPOINTS
estimate_parasitics -placement
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $problem 1 end]
  fail "$::env(CHECK_MODE): [lindex $problem 0] [lrange $objects 0 9][expr {[llength $objects] > 10 ? " ..." : ""}]"
}

# PLACEMENT
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are on no supply net of their kind"
}

if {[llength $failures]} {
  puts "check_placed $::env(CHECK_MODE): [llength $failures] failures"
  exit 1
}
puts "check_placed $::env(CHECK_MODE): clean"

# Reads the top and the partition as one flat design in OpenSTA, at one corner and in one mode.
# Environment: FLAT_CORNER, FLAT_LIB_FILES, TOP_NETLIST, PARTITION_NETLIST, FLAT_SDC, and TOP_SPEF, PARTITION_SPEF
# where parasitics are read (empty or unset for none).
proc flat_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "setting $name is missing"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_setting $name]
  if {![file readable $path]} {
    flat_fail "$name: cannot read $path"
  }
  return $path
}

# INPUTS
set flat_inputs {PARTITION_NETLIST TOP_NETLIST FLAT_SDC}
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  lappend flat_inputs TOP_SPEF PARTITION_SPEF
}
foreach name $flat_inputs {
  flat_file $name
}

# LIBRARIES
# One corner a session: the kit's cells and the SRAM at that corner. The partition's abstract is left out, since
# its netlist defines the module.
set flat_corner [flat_setting FLAT_CORNER]
set flat_libraries 0
foreach library [flat_setting FLAT_LIB_FILES] {
  if {[string match *context_partition* [file tail $library]]} continue
  if {![file readable $library]} {
    flat_fail "cannot read Liberty $library"
  }
  read_liberty $library
  incr flat_libraries
}
if {$flat_libraries == 0} {
  flat_fail "no Liberty file for corner $flat_corner"
}

# NETLISTS
read_verilog [flat_file PARTITION_NETLIST]
read_verilog [flat_file TOP_NETLIST]
link_design context_top
for {set k 0} {$k < 4} {incr k} {
  set instance [get_cells -quiet u_partition$k]
  if {![llength $instance]} {
    flat_fail "the top has no u_partition$k"
  }
  if {![llength [get_cells -quiet u_partition$k/*]]} {
    flat_fail "u_partition$k is a leaf cell, not the partition netlist"
  }
}

# PARASITICS
set flat_parasitics none
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef [flat_file TOP_SPEF]
  set partition_spef [flat_file PARTITION_SPEF]
  for {set k 0} {$k < 4} {incr k} {
    read_spef -path u_partition$k $partition_spef
  }
  set flat_parasitics "[file tail $::env(TOP_SPEF)] and [file tail $partition_spef] under u_partition0 to 3"
}

# CONSTRAINTS
# Every query of the SDC must match something in the flat design. The port budgets are measured from the tree.
# The wrappers call through eval, because OpenSTA reads the calling command of every frame as a list when it
# reports an SDC line, and a word like {*}$args is no list.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::flat_checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [eval [linsert $args 0 flat_checked_COMMAND]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::flat_unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::flat_unmatched {}

# In the flat design a partition's clk is a hierarchical pin, and OpenSTA crashes on a port delay that takes one
# as its reference pin. The delay is referred to the leaf pin that drives the net instead, which lies on the same
# clock path one top wire earlier.
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::flat_reference_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
      set pin [lindex $args $index+1]
      if {[get_property $pin is_hierarchical]} {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
          error "no single driver for the reference pin [get_full_name $pin]"
        }
        dict set ::flat_references [get_full_name $pin] [get_full_name $drivers]
        lset args $index+1 $drivers
      }
    }
    return [eval [linsert $args 0 flat_reference_COMMAND]]
  }]
}
set ::flat_references [dict create]

# An exception that starts or ends at a partition pin ends at a hierarchical pin in the flat design, which is
# no valid endpoint there, so it is given as a point the path passes through instead.
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::flat_through_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    foreach {option place} {-to end -from start} {
      set index [lsearch -exact $args $option]
      if {$index < 0} continue
      set objects [lindex $args $index+1]
      set leaves [lmap object $objects {
        if {![catch {get_property $object is_hierarchical} hierarchical] && $hierarchical} continue
        set object
      }]
      if {![llength $objects] || [llength $leaves]} continue
      set args [lreplace $args $index $index+1]
      set args [expr {$place eq "end" ? [concat $args [list -through $objects]]
                                      : [concat [list -through $objects] $args]}]
      incr ::flat_throughs
    }
    return [eval [linsert $args 0 flat_through_COMMAND]]
  }]
}
set ::flat_throughs 0
set ::clock_tree_built 1
set flat_sdc [flat_file FLAT_SDC]
set sdc_failed [catch {read_sdc $flat_sdc} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::flat_checked_$command ::$command
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::flat_reference_$command ::$command
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command {}
  rename ::flat_through_$command ::$command
}
if {$::flat_throughs} {
  puts "flat design: $::flat_throughs exception ends at partition pins given as -through"
}
dict for {pin driver} $::flat_references {
  puts "flat design: port delays referred to $pin are referred to its driver $driver"
}
if {$sdc_failed} {
  flat_fail "reading $flat_sdc: $message"
}
if {[llength $::flat_unmatched]} {
  foreach query [lrange $::flat_unmatched 0 9] {
    puts "  $query"
  }
  flat_fail "[llength $::flat_unmatched] queries of $flat_sdc match nothing in the flat design"
}
set_propagated_clock [all_clocks]
puts "flat design: [llength [get_cells -hierarchical *]] cells, corner $flat_corner, [file tail $flat_sdc], parasitics: $flat_parasitics"

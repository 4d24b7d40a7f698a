# THE APB CLOCK IN TEST MODE
# Reads RESULTS_DIR/5_5_taps.odb with capture mode's constraints (constraints/context_top/capture.sdc) and sign-off's
# extraction of the ECO's database (FINAL_PARASITICS), and writes RESULTS_DIR/5_5_clock.odb and
# REPORTS_DIR/5_5_clock.txt, whose lines 'net NAME' name the nets that the second ECO round routes again.
#
# In test mode the APB clock multiplexer passes clk (clock_control, APB CLOCK). The clock stage balanced the
# multiplexer's clk input as a sink of clk, and put 57 delay buffers ahead of it; sign-off of runs r16 read the APB
# registers' clock at 8.67 ns in test mode at slow, 3.5 ns after the top's own registers (5.11 to 5.21 ns). Every
# path from the core's registers and ports into the APB registers then missed hold in shift and capture mode (down to
# -3.3 ns), as did presetn's removal in capture mode (-2.087 ns). Functional mode does not use that input.
#
# The script measures the mean clock arrival at the APB registers and at the top's own registers (slow corner, the
# latest arrival of a rising edge), walks back from the multiplexer's clk input through the chain of single-load
# buffers ahead of it, joins the input to the chain's net whose arrival is earlier by the measured excess, and
# removes the buffers after it. It stops with an error if it finds no APB or core register, or no such chain.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_taps.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIB)/setup.tcl
set block [ord::get_db_block]
set project [file normalize $::env(FLOW_LIB)/../..]
estimate_parasitics -placement
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  set spef $::env(FINAL_PARASITICS)/$file
  if {![file exists $spef]} {
    error "no extraction $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) capture
read_sdc $project/constraints/context_top/capture.sdc
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/5_5_clock.txt w]

# The register clock pins below a clock pin's net: through buffers and clock gates, not into a multiplexer or a
# block. All walks use the timer's own objects, since the names hold brackets and slashes.
proc net_of {pin} {
  return [get_nets -of_objects $pin]
}
proc loads_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}
proc leaves {driver} {
  set found {}
  set frontier [list [net_of $driver]]
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach load [loads_of $net] {
      set inst [get_cells -quiet -of_objects $load]
      if {[llength $inst] != 1} continue
      set master [get_property $inst ref_name]
      if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        if {[get_property $load lib_pin_name] eq "CLK"} {
          lappend found $load
        }
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_*lgcp* $master]} {
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
          set next [net_of $out]
          # An output that drives nothing has the net NULL.
          if {$next ne "" && $next ne "NULL"} {
            lappend frontier $next
          }
        }
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set mux_input [get_pins -quiet u_clock_control.u_mux_apb.u_cell/A1]
set apb_out [get_pins -quiet u_clock_control.u_mux_apb.u_cell/X]
set top_out [get_pins -quiet u_clock_control.u_mux_top.u_cell/X]
if {[llength $mux_input] != 1 || [llength $apb_out] != 1 || [llength $top_out] != 1} {
  error "the APB or the top's clock multiplexer is missing"
}
set apb_leaves [leaves $apb_out]
set core_leaves [leaves $top_out]
if {[llength $apb_leaves] == 0 || [llength $core_leaves] == 0} {
  error "no register found below the APB clock ([llength $apb_leaves]) or the top's clock ([llength $core_leaves])"
}
set apb [mean_arrival $apb_leaves]
set core [mean_arrival $core_leaves]
set excess [expr {$apb - $core}]
puts $report [format "APB registers: %d, mean clock arrival %.3f ns; top registers: %d, mean %.3f ns; excess %.3f ns" \
  [llength $apb_leaves] $apb [llength $core_leaves] $core $excess]

# The chain ahead of the multiplexer's clk input (A1): at each step the net, the arrival at the load's pin, the
# driver's instance and the net's load count.
set chain {}
set pin $mux_input
while {true} {
  set net [net_of $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [llength [loads_of $net]]
  lappend chain [list $net [get_property $pin arrival_max_rise] $driver $loads]
  if {$loads != 1 || [llength $driver] != 1} break
  set inst [get_cells -of_objects $driver]
  if {![string match sg13g2_buf* [get_property $inst ref_name]]} break
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == A"]
}
if {[llength $chain] < 2} {
  error "no chain of buffers ahead of the APB clock multiplexer's clk input"
}

# The net whose arrival lies nearest to the multiplexer input's arrival less the excess.
set at_input [lindex $chain 0 1]
set best 0
for {set k 0} {$k < [llength $chain]} {incr k} {
  set removed [expr {$at_input - [lindex $chain $k 1]}]
  if {abs($removed - $excess) < abs($at_input - [lindex $chain $best 1] - $excess)} {
    set best $k
  }
}
if {$excess < 0.1 || $best == 0} {
  puts $report "nothing to do"
  utl::info FLW 983 "APB clock in test mode: excess [format %.3f $excess] ns, nothing to do."
} else {
  set keep [sta::sta_to_db_net [lindex $chain $best 0]]
  set input [sta::sta_to_db_pin $mux_input]
  set doomed {}
  for {set k 0} {$k < $best} {incr k} {
    lassign [lindex $chain $k] net - driver
    lappend doomed [sta::sta_to_db_net $net] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  $input disconnect
  set removed 0
  foreach {net inst} $doomed {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  $input connect $keep
  # The joined net keeps the extraction's name, and with it the extraction's old, short shape from the buffer to its
  # next buffer, while it now runs to the multiplexer: in runs r21 that was 1,580 um (0.209 pF routed), and the APB
  # registers' clock came 0.147 ns later at fast than the round's lists had read, so 87 scan data pins read 0.10 ns
  # or more of hold there missed by up to 0.040 ns at sign-off. Under a new name the extraction no longer finds it,
  # and the placement estimate stands for it in the readings that follow.
  $keep rename apb_test_clock_join
  puts $report [format "multiplexer input joined to %s, %.3f ns earlier; %d buffers removed" [$keep getName] \
    [expr {$at_input - [lindex $chain $best 1]}] $removed]
  puts $report "net [$keep getName]"
  utl::info FLW 983 "APB clock in test mode: excess [format %.3f $excess] ns; the multiplexer's clk input now hangs\
    on [$keep getName], $removed buffers removed."
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_5_clock.odb

# SCAN-PATH HOLD IN SHIFT MODE, LISTED
# Reads RESULTS_DIR/5_5_clock.odb (flow/context_top/final/apb_clock.tcl) with the shift mode's constraints
# (constraints/context_top/shift.sdc) and sign-off's extraction of the ECO's database (FINAL_PARASITICS, the parasitics folder of 'signoff run --only parasitics', one
# SPEF a corner), and writes REPORTS_DIR/5_5_shift_holds.txt: each scan data pin whose hold slack in shift mode is
# below SHIFT_HOLD_MARGIN ns at either corner, with its slack at both. flow/context_top/final/mend.tcl delays them.
#
# Scan data pins are the scan flops' SCD, the lockup latches' D and the partitions' scan_in pins: the paths that a
# shift captures. Functional paths into D pins are left out, since every scan flop selects SCD while scan_en is high.
#
# Why: the flow's hold repair times the flow's constraints, in which scan_en is free, so the stagger's clock taps
# are a mix; sign-off of runs r16 read 131 scan data pins below zero in shift at slow, down to -3.226 ns, most of them
# APB registers, whose clock came through the APB clock multiplexer about 3.5 ns after the core's registers', fed from
# core registers by the stitch (flow/context_top/final/apb_clock.tcl now brings that clock forward). The routed top's
# scan shift lost 115 flops to these races.
#
# The script stops with an error if the constraints or a SPEF can't be read, or if it finds no scan data pin.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_clock.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# Nets that the clock edit changed get the placement estimate; the extraction stands for every other net.
estimate_parasitics -placement
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  set spef $::env(FINAL_PARASITICS)/$file
  if {![file exists $spef]} {
    error "no extraction $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc [file normalize $::env(FLOW_LIB)/../../constraints/context_top/shift.sdc]
set_propagated_clock [all_clocks]
set margin $::env(SHIFT_HOLD_MARGIN)

set pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match sg13g2_sdf* $master]} {
    lappend pins {*}[get_pins -of_objects $inst -filter "lib_pin_name == SCD"]
  } elseif {[string match sg13g2_dll* $master] && [string match *u_lockup* [get_full_name $inst]]} {
    lappend pins {*}[get_pins -of_objects $inst -filter "lib_pin_name == D"]
  } elseif {$master eq "context_partition"} {
    lappend pins {*}[get_pins -of_objects $inst -filter "lib_pin_name =~ scan_in*"]
  }
}
if {[llength $pins] == 0} {
  error "no scan data pin found"
}

set slacks [dict create]
foreach corner {slow fast} {
  foreach end [sta::find_timing_paths -path_delay min -to $pins -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max $margin -corner $corner] {
    dict set slacks [get_full_name [$end pin]] $corner [expr {[$end slack] * 1e9}]
  }
}
# The setup slack at slow of each listed pin bounds the delay that it can take.
set setup [dict create]
foreach pin $pins {
  if {[dict exists $slacks [get_full_name $pin]]} {
    lappend listed_pins $pin
  }
}
if {[info exists listed_pins]} {
  foreach end [sta::find_timing_paths -path_delay max -to $listed_pins -group_path_count 10000000 \
                 -endpoint_path_count 1 -corner slow] {
    dict set setup [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]
  }
}
set out [open $::env(REPORTS_DIR)/5_5_shift_holds.txt w]
puts $out "# scan data pins below $margin ns of hold slack in shift mode: pin, hold slack at slow and fast, setup slack\
  at slow, in ns (- where the hold slack is above the margin or no setup path ends there)"
set worst {slow 0.0 fast 0.0}
dict for {pin by_corner} $slacks {
  set line $pin
  foreach corner {slow fast} {
    if {[dict exists $by_corner $corner]} {
      set slack [dict get $by_corner $corner]
      append line [format " %.3f" $slack]
      dict set worst $corner [expr {min([dict get $worst $corner], $slack)}]
    } else {
      append line " -"
    }
  }
  if {[dict exists $setup $pin]} {
    append line [format " %.3f" [dict get $setup $pin]]
  } else {
    append line " -"
  }
  puts $out $line
}
close $out
utl::info FLW 981 "[llength $pins] scan data pins timed in shift mode; [dict size $slacks] below $margin ns\
  (worst [format %.3f [dict get $worst slow]] ns at slow, [format %.3f [dict get $worst fast]] ns at fast)."

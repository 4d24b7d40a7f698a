# HOLD IN SHIFT AND CAPTURE MODES, LISTED
# Reads RESULTS_DIR/5_5_clock.odb (flow/context_top/final/apb_clock.tcl) with the constraints of the mode HOLD_MODE
# (shift or capture; constraints/context_top/HOLD_MODE.sdc) and sign-off's extraction of the ECO's database
# (FINAL_PARASITICS, the parasitics folder of 'signoff run --only parasitics', one SPEF a corner), and writes
# REPORTS_DIR/5_5_HOLD_MODE_holds.txt: each pin below SHIFT_HOLD_MARGIN ns of hold slack in that mode at either corner,
# with its slack at both corners, its setup slack at slow and its kind. flow/context_top/final/mend.tcl delays them.
#
# Two kinds of pin are listed:
# - scan: the scan flops' SCD, the lockup latches' D and the partitions' scan_in pins, the paths that a shift
#   captures;
# - data: the D pin of any other top cell (no macro or partition pin, no reset pin) whose hold misses
#   in this mode. In sign-off of runs r20 these were APB inputs into APB registers and the APB reset synchronizer
#   (presetn -0.280 ns at slow in capture mode) and a few APB-side register and synchronizer D pins (-0.040 ns),
#   under the APB registers' test-mode clock.
# The partitions' engine inputs are left out: in shift mode they are timed to their own group's clock and miss by the
# stagger, which no delay closes, and in capture mode their misses are those of functional mode, which mend.tcl
# reads itself.
#
# Why: the flow's hold repair times the flow's constraints, in which scan_en is free, so the stagger's clock taps
# are a mix; sign-off of runs r16 read 131 scan data pins below zero in shift at slow, down to -3.226 ns, most of them
# APB registers, whose clock came through the APB clock multiplexer about 3.5 ns after the core's registers', fed from
# core registers by the stitch (flow/context_top/final/apb_clock.tcl now brings that clock forward). The routed top's
# scan shift lost 115 flops to these races. Sign-off of runs r20 read 107 scan data pins of the APB registers short of
# hold in capture mode at fast (up to 0.043 ns), which the shift-mode list alone had not named.
#
# The script stops with an error if the mode is not shift or capture, if the constraints or a SPEF can't be read, or
# if it finds no scan data pin.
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
set mode $::env(HOLD_MODE)
if {$mode ni {shift capture}} {
  error "HOLD_MODE is '$mode', not shift or capture"
}
set ::env(SIGNOFF_MODE) $mode
read_sdc [file normalize $::env(FLOW_LIB)/../../constraints/context_top/$mode.sdc]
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

set kinds [dict create]
foreach pin $pins {
  dict set kinds [get_full_name $pin] scan
}
set slacks [dict create]
set listed_pins {}
foreach corner {slow fast} {
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max $margin -corner $corner] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {![dict exists $kinds $name]} {
      # Other endpoints: D pins of top cells only; no macro or partition pin, reset pin or output port.
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"
          || [[[$iterm getInst] getMaster] isBlock]} continue
      dict set kinds $name data
    }
    if {![dict exists $slacks $name]} {
      lappend listed_pins $pin
    }
    dict set slacks $name $corner [expr {[$end slack] * 1e9}]
  }
}
# The setup slack at slow of each listed pin bounds the delay that it can take.
set setup [dict create]
if {[llength $listed_pins] > 0} {
  foreach end [sta::find_timing_paths -path_delay max -to $listed_pins -group_path_count 10000000 \
                 -endpoint_path_count 1 -corner slow] {
    dict set setup [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]
  }
}
set out [open $::env(REPORTS_DIR)/5_5_${mode}_holds.txt w]
puts $out "# pins below $margin ns of hold slack in $mode mode: pin, hold slack at slow and fast, setup slack at slow,\
  in ns (- where the hold slack is above the margin or no setup path ends there), and kind (scan or data)"
set worst {slow 0.0 fast 0.0}
set counts {scan 0 data 0}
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
  append line " [dict get $kinds $pin]"
  dict incr counts [dict get $kinds $pin]
  puts $out $line
}
close $out
utl::info FLW 981 "[llength $pins] scan data pins timed in $mode mode; [dict size $slacks] pins below $margin ns\
  ([dict get $counts scan] scan data pins, [dict get $counts data] other inputs; worst [format %.3f [dict get $worst slow]] ns\
  at slow, [format %.3f [dict get $worst fast]] ns at fast)."

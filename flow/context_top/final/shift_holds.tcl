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
# The extraction stands for every net that it holds. Reading it drops the placement estimate of every other net, which
# is then left with its pins' capacitance alone: in runs r21 the APB multiplexer's clock input, which the clock step
# (flow/context_top/final/apb_clock.tcl) had joined to a buffer 1,580 um away, read 3 fF and a sharp edge here and
# 0.209 pF once routed, and the APB registers' clock came 0.147 ns later at fast in sign-off than in these lists (87
# scan data pins listed at 0.10 ns or more missed by up to 0.040 ns). So each net that the clock step names
# (REPORTS_DIR/5_5_clock.txt, 'net NAME' lines) keeps what the placement estimate gives it: its wire capacitance, set
# as a load, and the transition at each load pin of a cell, assigned at each corner; the wire's own delay is not
# counted.
estimate_parasitics -placement
set clock_report $::env(REPORTS_DIR)/5_5_clock.txt
if {![file exists $clock_report]} {
  error "no $clock_report from the clock step"
}
set channel [open $clock_report]
set clock_nets [dict create]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] ne "net"} continue
  set name [lindex $line 1]
  if {[llength [get_nets -quiet $name]] != 1} {
    error "$clock_report names net $name, which the design does not hold"
  }
  dict set clock_nets $name {}
}
close $channel

# On the estimate, before any constraints are read: each named net's wire capacitance, and the input transition of
# each load cell's arcs at each corner, as report_dcalc gives them (rise first, then fall).
set transitions {}
dict for {name -} $clock_nets {
  sta::redirect_string_begin
  report_net -digits 6 $name
  set text [sta::redirect_string_end]
  # report_net gives the wire capacitance as one value or as a range over the corners ('0.238466-0.238466').
  set number {[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  if {![regexp "Wire capacitance: ($number)(?:-($number))?\\s" $text -> cap high]} {
    error "can't read the estimated wire capacitance of net $name"
  }
  if {$high ne "" && $high != $cap} {
    error "net $name: the estimated wire capacitance differs between corners ($cap and $high pF)"
  }
  dict set clock_nets $name $cap
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} continue
    foreach corner {slow fast} {
      sta::redirect_string_begin
      report_dcalc -from $load -to $outputs -corner $corner -max -digits 6
      set text [sta::redirect_string_end]
      # Each arc's report starts with a line such as 'A1 ^ -> X ^', and its first input_net_transition is the one that
      # its delay reads.
      set rise ""
      set fall ""
      set edge ""
      foreach line [split $text "\n"] {
        if {[regexp {^\S+ ([\^v]) -> \S+ [\^v]\s*$} $line -> sense]} {
          set edge [expr {$sense eq "^" ? "rise" : "fall"}]
        } elseif {$edge ne "" && [regexp {input_net_transition = ([-0-9.eE+]+)} $line -> value]} {
          if {[set $edge] eq ""} {
            set $edge $value
          }
          set edge ""
        }
      }
      if {$rise eq "" || $fall eq ""} {
        error "can't read the estimated transition at [get_full_name $load] at $corner"
      }
      lappend transitions [list $load $corner $rise $fall]
    }
  }
}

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

dict for {name cap} $clock_nets {
  set_load $cap [get_nets $name]
  utl::info FLW 985 "net $name, changed by the clock step: estimated wire capacitance [format %.4f $cap] pF set as its\
    load."
}
foreach entry $transitions {
  lassign $entry load corner rise fall
  set_assigned_transition -rise -scene $corner $rise $load
  set_assigned_transition -fall -scene $corner $fall $load
  utl::info FLW 985 "[get_full_name $load] at $corner: estimated transition $rise ns rising, $fall ns falling, assigned."
}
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

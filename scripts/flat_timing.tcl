# Setup and hold of the flat design, the four partitions read from their own netlist and SPEF, at one corner in
# one mode.
# Environment: those of scripts/layout_checks/read_flat.tcl, with FLAT_MODE naming the mode of FLAT_SDC. Both SPEF
# files are required here.
foreach name {TOP_SPEF PARTITION_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: flat timing: setting $name is missing"
    exit 1
  }
}
source [file join [file dirname [info script]] layout_checks read_flat.tcl]
set mode [flat_setting FLAT_MODE]

# SLACK
foreach {check side} {setup -max hold -min} {
  set worst [worst_slack $side]
  set total [total_negative_slack $side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    flat_fail "flat timing $mode $flat_corner $check: no slack ($worst, $total)"
  }
  puts [format "flat %s %s %s WNS %.3f TNS %.3f%s" $mode $flat_corner $check $worst $total \
    [expr {$worst < 0 ? "  violated" : ""}]]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3

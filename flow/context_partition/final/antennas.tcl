# ANTENNA REPAIR IN A SESSION OF ITS OWN, AFTER THE ENGINE-INPUT ROUND
# Reads RESULTS_DIR/5_5_engine_holds.odb (flow/context_partition/final/engine_holds.tcl) with the ECO stage's
# constraints, repairs with diodes the antenna misses that the flow's check finds there, routes the whole database
# again in detail, fills, and writes RESULTS_DIR/5_5_antennas.odb, which finishing reads as its routed database. The
# counts are in REPORTS_DIR/5_5_antennas.txt; the check's reports before and after the repair are
# REPORTS_DIR/5_5_antennas_before.log and 5_5_antennas_after.log, the detailed route's violations
# REPORTS_DIR/5_5_antennas_drc.rpt.
#
# Why a session of its own: the same repair at the end of the engine-input round's own session (repair_antennas
# -allow_congestion after its detailed route) left the detailed route after it at 91 to 112 shorts in the corner of
# the port edge from its fifth to its thirteenth iteration, and that run was stopped (runs r22, first run). In a
# session of its own on the round's result, the same commands placed 51 diodes on the 46 nets that the check named,
# and the detailed route reached 0 violations, with 1 antenna net left in the flow's check, in 27 minutes at four
# threads (runs r22, a trial outside the flow). The Makefile runs this step at that thread count.
#
# The script stops with an error if the detailed route leaves a violation, so that finishing never reads a database
# that the router left in violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_engine_holds.odb 5_4_eco.sdc
set report [open $::env(REPORTS_DIR)/5_5_antennas.txt w]
proc say {line} {
  global report
  puts $report $line
  utl::info FLW 993 $line
}
set before [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas_before.log]
say "antenna nets before the repair: $before"
remove_fillers
repair_antennas -allow_congestion
set drc $::env(REPORTS_DIR)/5_5_antennas_drc.rpt
detailed_route -output_drc $drc -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1 \
  {*}[expr {[env_var_exists_and_non_empty dbProcessNode] ? [list -db_process_node $::env(dbProcessNode)] : {}}]
set after [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas_after.log]
say "antenna nets after the repair: $after"
# The route's last violation report, which it writes empty when it ends clean (runs r22, the trial); a missing report
# stops the script.
if {![file exists $drc]} {
  error "the detailed route wrote no violation report $drc"
}
set channel [open $drc]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
say "detailed route violations after the repair: $violations"
close $report
if {$violations > 0} {
  error "the detailed route after the antenna repair left $violations violations ($drc)"
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_antennas.odb

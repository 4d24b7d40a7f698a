# Slack of a placed database in one mode, at both corners, with the worst paths by start and end point.
# Environment: CHECK_ODB, CHECK_SDC, CHECK_MODE, PLATFORM_DIR and the corner Liberty lists of the flow.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "%s %s %s WNS %.3f TNS %.3f" $::env(CHECK_MODE) $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 12 -format summary
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary

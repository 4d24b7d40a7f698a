# GLOBAL ROUTING STEP OF THE TOP
# The flow's own step routes once with GLOBAL_ROUTE_ARGS, which allow the last overflow to go to the detailed
# router, and then opens and closes an incremental route around power recovery. That second route takes no
# -allow_congestion and stops with GRT-0116 on the same overflow (runs r14). The top sets no power recovery and no
# incremental repair, so this step is the flow's step without that round: pin access, one global route, antenna
# repair, guides and the database.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

if {$::env(RECOVER_POWER) != 0 || !$::env(SKIP_INCREMENTAL_REPAIR)} {
  error "the top's global routing step supports neither RECOVER_POWER nor incremental repair"
}

source_step_tcl PRE GLOBAL_ROUTE

set pin_access_args {}
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$pin_access_args

log_cmd global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  puts "Repair antennas..."
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

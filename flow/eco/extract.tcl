# Extraction of a routed database in a session of its own, for the ECO stage (flow/eco/eco.tcl): extract_parasitics
# changes the wires it reads (the router's patches), so the session that repairs and routes only reads the SPEF.
# Environment: the flow's, plus ECO_EXTRACT_ODB (a file in RESULTS_DIR) and ECO_EXTRACT_SPEF (the output).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)

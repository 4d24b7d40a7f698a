# Writes what the flat checks read from a database before routing: the netlist, parasitics estimated from the
# placement, and the DEF from which the stream is made.
# Environment: STAGE_ODB, EXPORT_DIR, EXPORT_LIB_FILES, PLATFORM_DIR.
foreach library $::env(EXPORT_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog $::env(EXPORT_DIR)/netlist.v
estimate_parasitics -placement -spef_file $::env(EXPORT_DIR)/estimated.spef
write_def $::env(EXPORT_DIR)/6_final.def

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, upright Metal4 straps and Metal5 straps, which are the block's supply pins. The top's TopMetal1
# straps cross the Metal5 straps. Metal4 stays out of the monitor window by its routing blockage.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -offset 25.2
add_pdn_stripe -grid core -layer Metal5 -width 3.0 -pitch 25.2 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

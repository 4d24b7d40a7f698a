# Environment: NETLIST_ODB, NETLIST_OUT, and NETLIST_LIBS (extra Liberty files, such as the partition abstract).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $::env(NETLIST_ODB)

# LIBRARIES
# The database carries the LEF masters, so only timing views are read, to give the writer pin directions and buses.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] ne "NULL"} {
  read_liberty $sram_views/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
}
if {[info exists ::env(NETLIST_LIBS)]} {
  foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
  }
}

# Physical-only cells have no function and no model worth simulating.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^sg13g2_(fill|decap|antenna|sighold)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Delays of a routed database at one corner, for the scan shift simulation.
# Environment: SDF_ODB, SDF_SPEF (extracted wires of the database), SDF_CORNER (slow or fast), SDF_OUT, and
# SDF_LIBS (extra Liberty files of that corner, such as the partition's view).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set cell_lib {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_lib {slow RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C fast RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
set corner $::env(SDF_CORNER)
if {![info exists cell_lib($corner)]} {
  error "write_sdf: unknown corner $corner"
}
foreach name {SDF_ODB SDF_SPEF} {
  if {![file exists $::env($name)]} {
    error "write_sdf: no file $::env($name)"
  }
}
read_db $::env(SDF_ODB)
read_liberty $platform/lib/$cell_lib($corner).lib
if {[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] ne "NULL"} {
  read_liberty $sram_views/lib/$sram_lib($corner).lib
}
if {[info exists ::env(SDF_LIBS)]} {
  foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
  }
}
read_spef $::env(SDF_SPEF)
write_sdf -divider / -digits 4 $::env(SDF_OUT)
if {![file exists $::env(SDF_OUT)] || [file size $::env(SDF_OUT)] == 0} {
  error "write_sdf: nothing written to $::env(SDF_OUT)"
}

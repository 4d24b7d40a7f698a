source $::env(FLOW_LIB)/setup.tcl

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out {}

# TEST PORT BUFFERS
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(scan_in\[[0-9]+\]|scan_en|test_mode)$} [$bterm getName]]} {
    buffer_input_port $bterm sg13g2_buf_4
  }
}
global_connect
estimate_parasitics -placement

# NET NAMES BEFORE THE ECO
# Reads RESULTS_DIR/5_3_fillcell.odb and writes RESULTS_DIR/5_3_names.odb, in which no net bears the name of an
# instance. A SPEF names a net's inner nodes NET:INDEX, which a reader takes for the pin INDEX of an instance of the
# same name: the top's clock stage named each new buffer's output net after the buffer, and sign-off's extraction of
# the routed top then left 25 such nets without parasitics (the SRAM clock buffers' and the partition delay cells'
# nets, runs r16). Each such net gets the suffix _net; its wires stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  set index 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new ${name}_net[incr index]
  }
  if {![$net rename $new]} {
    error "net $name could not be renamed to $new"
  }
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] still bears an instance's name"
  }
}
utl::info FLW 961 "$renamed nets that bore an instance's name renamed."
orfs_write_db $::env(RESULTS_DIR)/5_3_names.odb

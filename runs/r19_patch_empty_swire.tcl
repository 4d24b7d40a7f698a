# ONE-OFF PATCH OF THE r19 TOP'S FINAL DATABASE (runs r19)
# flow/context_top/final/taps.tcl at flow e6ea96d made a special wire for each supply net's new via stacks before it
# knew whether the net would get any; VSS got none, and the empty wire wrote a bare '+ ROUTED' into 6_final.def,
# which the GDS step's DEF reader refused ("Not a floating-point value: TopMetal1"). The script now makes the wire
# with the net's first stack. An empty special wire carries no shape, so this patch removes it from the finished
# database and writes the DEF again, and the GDS step runs on them, in place of a second 80-minute final stage.
# Run from the project's root, in the flow's environment:
#   openroad -no_splash -exit runs/r19_patch_empty_swire.tcl
set results build/context_top/results
read_db $results/6_final.odb
set block [ord::get_db_block]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
      incr removed
    }
  }
}
if {$removed != 1} {
  error "expected one empty special wire, found $removed"
}
puts "removed $removed empty special wire"
write_db $results/6_final.odb
write_def $results/6_final.def

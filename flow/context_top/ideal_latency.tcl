# SRAM CLOCK OFFSET
# Until the tree exists, every strip clock pin carries the planned offset as ideal latency, so placement and
# repair see the request path into the strips shorter and the read capture longer by the offset. The tree builds the
# offset itself, and the clock-tree stage reads the constraints afresh.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)" *] \
  -filter "direction == input && name =~ *CLK"]
if {[llength $sram_clocks] != 4 * $::env(SRAM_COUNT)} {
  error "found [llength $sram_clocks] SRAM clock pins, not [expr {4 * $::env(SRAM_COUNT)}]"
}
set_clock_latency -$::env(SRAM_CLOCK_OFFSET_NS) $sram_clocks

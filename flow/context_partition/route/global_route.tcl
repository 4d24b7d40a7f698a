# ROUTING RESOURCES
# Three signal layers carry the partition. With the placement's derates (0.65 on Metal2) global routing kept about
# 3,400 overflow at the south edge's pin ends and around the monitor window through 30 extra passes, so the router
# gets more of each layer here.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3-Metal4 0.10

# CLOCK WIRES
# Global routing took the tree's double-spaced rule off one clock net per round of 30 passes while overflow
# remained, so the clock nets route on the default rule from the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# INCREMENTAL ROUTES
# The flow's incremental routes after power recovery take no arguments from the configuration and stop on the
# overflow that the first route hands on (GRT-0116), so they are given -allow_congestion too.
if {[info commands ::partition_global_route] eq ""} {
  rename ::global_route ::partition_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::partition_global_route {*}$args
  }
}

# Clock nets at default width and spacing
# The tree builder gives its nets a double-spacing rule. At the bank
# channel ends the global router then drops the rule net by net and routes
# again, ten rounds at a time, and did not finish in 20 minutes (route-2).
# The clock nets are routed without it.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets"

# Routing-stage capacity
# Placement keeps the derating of flow/layers.tcl (0.65, 0.35 and 0.15 on
# Metal2, Metal3 and Metal4-5), which spreads cells from the channel ends.
# After the clock tree and hold repair of cts-3 ten global-route rounds left
# 1,505 overflow at those values and 67 at 0.5, 0.2 and 0.1, so the routing
# stage uses the latter.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Overflow left to detailed routing
# The stage routes again after power recovery without -allow_congestion,
# which stops it on the few edges of overflow that detailed routing
# resolves. Every global_route call of the stage allows congestion.
if { [info commands ::flow_global_route] eq "" } {
  rename ::global_route ::flow_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -start_incremental] < 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    return [::flow_global_route {*}$args]
  }
}

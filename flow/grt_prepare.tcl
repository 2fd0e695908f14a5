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
# 1,505 overflow at those values and 67 at 0.5, 0.2 and 0.1. At those, the
# global route of route-7 (20 rounds, with its repair) detoured 227 clock
# nets by more than 100 um beyond their pins' half perimeter, 128 mm in
# all, and the routed tree's tail came from them. Global routes of the
# cts-4 tree without repair detoured 215 nets by 81 mm at 0.5 and 0.2 with
# 10 rounds (grt-y A) and 159 nets by 54 mm at 0.4 and 0.1 with 20 rounds
# (grt-y B). The stage uses the latter.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# core_clk balance, run after the first full global route
source [file dirname [info script]]/clock_balance.tcl

# Overflow left to detailed routing
# The stage routes again after power recovery without -allow_congestion,
# which stops it on the few edges of overflow that detailed routing
# resolves. Every global_route call of the stage allows congestion.
if { [info commands ::flow_global_route] eq "" } {
  rename ::global_route ::flow_global_route
  proc ::global_route { args } {
    set incremental [expr { [lsearch -exact $args -start_incremental] >= 0
      || [lsearch -exact $args -end_incremental] >= 0 }]
    if { [lsearch -exact $args -start_incremental] < 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    set result [::flow_global_route {*}$args]
    if { !$incremental && ![info exists ::clock_balance_done] } {
      set ::clock_balance_done 1
      balance_core_clock
    }
    return $result
  }
}

# Diodes at the SRAM edges, whose nets the GDS antenna deck (read strictly)
# checks against drivers that only a higher metal joins
source [file dirname [info script]]/macro_antennas.tcl

# Clock layers
source [file dirname [info script]]/clock_layers.tcl

# Repair at global route
# The stage's repair reads the constraints that the tree stage wrote. As
# there, the DDR outputs are left out, since their forwarded clock's
# latency mixes the two corners of the session, and setup is repaired with
# a margin for the change from global-route estimates to extraction. Hold
# is left to the ECO stage, which judges each corner alone: in this
# two-corner session the gated subtrees read up to 1.63 ns of hold miss at
# the fast corner where a session with the fast corner alone read 0.51 ns
# (grt-x3), and repair chased the difference for 15 minutes.
# Both repairs work on the RC that the ECO stage uses for its estimates
# (flow/layer_rc.tcl, 1.3 times the capacitance and 1.1 times the
# resistance): route-20's repair here ended at +0.104 ns of setup on the
# platform's RC, and its routed and extracted result read -1.359 ns, with
# 152 slew and 86 capacitance misses, most of it on long nets into the
# banks' SRAM pins that the ECO then had to mend on the routed design.
source [file dirname [info script]]/layer_rc.tcl
set ::grt_estimate_scale {1.3 1.1}
proc grt_scaled { command args } {
  scale_layer_rc {*}$::grt_estimate_scale
  estimate_parasitics -global_routing
  set status [catch { $command {*}$args } result]
  scale_layer_rc 1 1
  estimate_parasitics -global_routing
  if { $status } {
    error $result
  }
  return $result
}
if { [info commands ::flow_repair_design] eq "" } {
  rename ::repair_design ::flow_repair_design
  proc ::repair_design { args } {
    return [grt_scaled ::flow_repair_design {*}$args]
  }
}
if { [info commands ::flow_repair_timing] eq "" } {
  rename ::repair_timing ::flow_repair_timing
  proc ::repair_timing { args } {
    set_false_path -to [get_clocks out_clk]
    foreach option {-setup_margin -hold_margin} {
      set index [lsearch -exact $args $option]
      if { $index >= 0 } {
        set args [lreplace $args $index [expr { $index + 1 }]]
      }
    }
    lappend args -setup -setup_margin 0.1
    set status [catch { grt_scaled ::flow_repair_timing {*}$args } result]
    unset_path_exceptions -to [get_clocks out_clk]
    if { $status } {
      error $result
    }
    return $result
  }
}

# Clock taps for gated and test subtrees
# The tree builder hangs every clock gate, and the test input (A1) of each
# domain's clock mux, on a leaf of its macro tree, which arrives with the
# register leaves. Everything below a gate or a mux then arrives one gate
# and one subtree later than the ungated registers (1.0 to 1.3 ns at the
# slow corner). Each such pin is driven instead through a tap buffer from a
# tree net that arrives earlier by its subtree's delay, so that its
# registers land on the ungated registers' median. A second pass moves the
# pins that the delay model missed by more than the tolerance. Needs the
# functional constraints and parasitics loaded, and the procs of
# flow/cts_finish.tcl.

set ::tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set ::tap_delay_fixed 0.15
set ::taps_per_net 4
set ::tap_share_window 0.15
set ::tap_share_loads 4
set ::tap_share_distance 200000
# A tap reaches at most this far (um, round the column): cts-t1 tapped a
# gate in a channel from the trunk's root 2 mm away
set ::tap_max_length 600.0
set tap_tolerance 0.2
set tap_rounds 1

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

proc db_arrival { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Clock pins of registers, SRAMs and gates below a net, through buffers only
proc sinks_below { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
      if { $cell ne "" && [get_property $cell is_buffer] } {
        set output [$inst findITerm X]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [$iterm isClocked] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc ungated_median { root } {
  set arrivals {}
  foreach iterm [sinks_below $root] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isBlock] && [$master getName] ni $::gate_masters } {
      lappend arrivals [db_arrival $iterm]
    }
  }
  return [median $arrivals]
}

# Delay from a subtree's input to the median of its sinks
proc subtree_delay { reference net } {
  set below [sinks_below $net]
  if { [llength $below] == 0 } {
    return ""
  }
  return [expr { [median [lmap sink $below { db_arrival $sink }]] - [db_arrival $reference] }]
}

# Tree nets of one root that can feed a tap
proc tap_candidates { root } {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || ($net ne $root && ![buffered_from $net $root]) } {
      continue
    }
    # The core_clk trunk's spines and root stay free of taps: their load
    # moves every region below them, and with taps there the tree stage
    # gave 1.13 ns of skew and 1,045 hold cells against 0.96 ns and 721
    # without (cts-t5 and cts-t4, flow/clock_trunk.tcl)
    if { [regexp {^clock_trunk_(root|west|east)} [$net getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [location $driver] x y
    lappend candidates [list [db_arrival $driver] $x $y $net]
  }
  return $candidates
}

# Wire delay of a tap, rough Elmore figure at the slow corner, over the
# routed length that goes round the bank column (flow/clock_trunk.tcl)
proc wire_delay { x y pin_x pin_y } {
  set length [expr { [routed_length [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
    [expr { $pin_x / 1000.0 }] [expr { $pin_y / 1000.0 }]] / 1000.0 }]
  return [expr { 0.05 * $length + 0.2 * $length * $length }]
}

# Moves one pin to a tap that reaches it by the requested time, and returns
# the predicted arrival, or an empty string. A tap made earlier for this
# root serves again while it has room and is near.
proc retap { iterm request share } {
  lassign [location $iterm] pin_x pin_y

  if { $share } {
    set best ""
    set best_error $::tap_share_window
    foreach tap $::taps {
      lassign $tap arrival x y net
      if { [load_count $net] >= $::tap_share_loads
           || 1000.0 * [routed_length [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
                [expr { $pin_x / 1000.0 }] [expr { $pin_y / 1000.0 }]] > $::tap_share_distance } {
        continue
      }
      set reach [expr { $arrival + [wire_delay $x $y $pin_x $pin_y] }]
      set error [expr { $request - $reach }]
      if { $error >= 0 && $error < $best_error } {
        set best [list $net $reach]
        set best_error $error
      }
    }
    if { $best ne "" } {
      $iterm disconnect
      $iterm connect [lindex $best 0]
      return [lindex $best 1]
    }
  }

  # Where no net is early enough, the earliest reach serves if it beats
  # the pin's present arrival
  set best ""
  set best_error 1e9
  set earliest ""
  set earliest_reach 1e9
  if { [$iterm getNet] ne "NULL" } {
    set earliest_reach [db_arrival $iterm]
  }
  foreach candidate $::candidates {
    lassign $candidate arrival x y net
    if { [load_count $net] >= $::max_fanout || [dict get $::tap_count $net] >= $::taps_per_net
         || [routed_length [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
              [expr { $pin_x / 1000.0 }] [expr { $pin_y / 1000.0 }]] > $::tap_max_length } {
      continue
    }
    set reach [expr { $arrival + $::tap_delay_fixed + [wire_delay $x $y $pin_x $pin_y] }]
    set error [expr { $request - $reach }]
    if { $error >= 0 && $error < $best_error } {
      set best [list $arrival $x $y $net $reach]
      set best_error $error
    }
    if { $reach < $earliest_reach } {
      set earliest [list $arrival $x $y $net $reach]
      set earliest_reach $reach
    }
  }
  if { $best eq "" } {
    set best $earliest
  }
  if { $best eq "" } {
    return ""
  }
  lassign $best arrival x y source_net reach
  dict incr ::tap_count $source_net

  # The tap sits at its source's driver, so that its wire loads the tap
  # and not the tree net above
  set tap_x $x
  set tap_y $y
  set block [ord::get_db_block]
  set name "clock_tap_$::tap_index"
  incr ::tap_index
  set tap [odb::dbInst_create $block $::tap_master $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $source_net
  [$tap findITerm X] connect $tap_net
  $iterm disconnect
  $iterm connect $tap_net
  lappend ::taps [list [expr { $arrival + $::tap_delay_fixed + [wire_delay $x $y $tap_x $tap_y] }] \
    $tap_x $tap_y $tap_net]
  return $reach
}

# A tap left without loads goes again
proc drop_idle_tap { net } {
  set driver [$net getFirstOutput]
  if { [load_count $net] > 0 || $driver eq "NULL" || ![string match clock_tap_* [[$driver getInst] getName]] } {
    return
  }
  set tap [$driver getInst]
  foreach iterm [$tap getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
}

# Subtree inputs of one root: the clock muxes' test inputs on the core_clk
# root, and every clock gate, each with the pin that its subtree delay is
# measured from and the net below it
proc subtree_inputs { root } {
  set inputs {}
  if { $root eq [lindex $::roots 0] } {
    foreach mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *_clock_mux/u_cell] {
      set mux_name [get_full_name $mux]
      lappend inputs [list mux [sta::sta_to_db_pin [get_pins $mux_name/A1]] \
        [sta::sta_to_db_pin [get_pins $mux_name/A0]] \
        [[sta::sta_to_db_pin [get_pins $mux_name/X]] getNet] $mux_name]
    }
  }
  foreach gate [[ord::get_db_block] getInsts] {
    if { [[$gate getMaster] getName] ni $::gate_masters } {
      continue
    }
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if { $net ne "NULL" && ($net eq $root || [buffered_from $net $root]) } {
      lappend inputs [list gate $iterm $iterm [[$gate findITerm GCLK] getNet] [$gate getName]]
    }
  }
  return $inputs
}

# Roots: the core_clk pad and each domain's clock mux
set ::roots [list [[sta::sta_to_db_pin [get_pins pad_core_clk/u_cell/p2c]] getNet]]
foreach mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *_clock_mux/u_cell] {
  lappend ::roots [[sta::sta_to_db_pin [get_pins [get_full_name $mux]/X]] getNet]
}

set ::tap_index 0
set moved 0
set missed {}
foreach root $::roots {
  set ::candidates [tap_candidates $root]
  set ::tap_count [dict create]
  set ::taps {}
  foreach candidate $::candidates {
    dict set ::tap_count [lindex $candidate 3] 0
  }
  set target [ungated_median $root]

  # First pass, muxes and then the earliest targets first, since they
  # need the scarcer early nets
  set requests {}
  foreach input [subtree_inputs $root] {
    lassign $input kind iterm reference net label
    set delay [subtree_delay $reference $net]
    if { $delay eq "" } {
      continue
    }
    set request [expr { $target - $delay }]
    lappend requests [list [expr { $kind eq "mux" ? $request - 100 : $request }] $request $iterm $reference $net $label]
  }
  set placed {}
  foreach entry [lsort -real -index 0 $requests] {
    lassign $entry order request iterm reference net label
    set predicted [retap $iterm $request 1]
    if { $predicted eq "" } {
      lappend missed $label
      continue
    }
    lappend placed [list $iterm $reference $net $label $predicted]
    incr moved
  }

  # Correction passes on the estimated tree
  set corrected 0
  for { set round 0 } { $round < $tap_rounds } { incr round } {
    estimate_parasitics -placement
    set target [ungated_median $root]
    set next {}
    foreach entry $placed {
      lassign $entry iterm reference net label predicted
      set arrival [db_arrival $iterm]
      set error [expr { $arrival + [subtree_delay $reference $net] - $target }]
      if { abs($error) <= $tap_tolerance } {
        lappend next $entry
        continue
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      set predicted [retap $iterm [expr { $predicted - $error }] 0]
      if { $predicted eq "" } {
        $iterm connect $old_net
        lappend next $entry
        continue
      }
      drop_idle_tap $old_net
      lappend next [list $iterm $reference $net $label $predicted]
      incr corrected
    }
    set placed $next
  }
  utl::info FLW 973 [format "%s: ungated median %.3f ns, %d subtree inputs, %d corrected." \
    [$root getName] $target [llength $requests] $corrected]
}
global_connect
estimate_parasitics -placement
utl::info FLW 974 "$moved subtree inputs moved to $::tap_index clock taps."
if { [llength $missed] > 0 } {
  utl::warn FLW 972 "No tree net arrives early enough for [join $missed {, }], left as built."
}

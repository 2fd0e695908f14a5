# Clock mends on the routed design
# Sourced by flow/eco.tcl ahead of each clock net repair.

# Weak clock drivers
# A trim cell or clock gate that a later step loads with a long wire or
# more loads slows the edge of its whole subtree, which then makes the late
# end of its clock. Such a driver, whose slowest load reads over
# weak_clock_slew at the slow corner, becomes an sg13g2_buf_16, or gets one
# at its output where it is a clock gate.
set weak_clock_slew 0.35
set strong_clock_buffer sg13g2_buf_16

proc clock_net_loads { db_net } {
  set loads {}
  foreach iterm [$db_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [timer_pin $iterm]
    if { $pin ne "" } {
      lappend loads $pin
    }
  }
  return $loads
}

# The timer's pin of a database pin, or nothing
proc timer_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [pin_named $name]
  }
  return $pin
}

proc worst_load_slew { loads } {
  set worst 0.0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc mend_weak_clock_drivers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set gate_buffers 0
  set found {}
  foreach db_net [$block getNets] {
    if { [$db_net isSpecial] } {
      continue
    }
    set driver [$db_net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf_[1248]|dlygate.*|slgcp_.*|lgcp_.*)$} $master] } {
      continue
    }
    set output [timer_pin $driver]
    if { $output eq "" || ![sta::is_clock $output] } {
      continue
    }
    set loads [clock_net_loads $db_net]
    if { [llength $loads] == 0 } {
      continue
    }
    set slew [worst_load_slew $loads]
    if { $slew <= $::weak_clock_slew } {
      continue
    }
    lappend found [list $inst $master $loads $slew]
  }
  foreach entry $found {
    lassign $entry inst master loads slew
    if { [string match *lgcp_* $master] } {
      lassign [[$inst findITerm GCLK] getAvgXY] - x y
      insert_buffer -buffer_cell $::strong_clock_buffer -load_pins $loads \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name eco_gate_drive
      [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
      incr gate_buffers
      puts "eco: clock gate [$inst getName] ([format %.3f $slew] ns at its loads) gets a buffer at its output"
      centre_gated_subtree $inst
    } else {
      replace_cell [$inst getName] $::strong_clock_buffer
      incr resized
      puts "eco: clock driver [$inst getName] ($master, [format %.3f $slew] ns at its loads) becomes $::strong_clock_buffer"
    }
  }
  puts "eco: weak clock drivers: $resized resized, $gate_buffers clock gates with a buffer at the output"
}

# Delay ahead of a buffered clock gate
# The buffer takes the slow edge off the gate's whole subtree at once, and
# the subtree then comes early by as much as the gate was slow, since the
# tree stage balanced it with the slow gate in it. Delay cells go ahead of
# the gate until the middle of its registers' arrivals is within
# gate_centre_tolerance of its clock's mean register arrival.
set gate_centre_tolerance 0.10
set gate_delay_cells {
  {0.60 sg13g2_dlygate4sd3_1}
  {0.40 sg13g2_dlygate4sd2_1}
  {0.22 sg13g2_dlygate4sd1_1}
}

# Register clock pins below a clock pin, through buffers, inverters and gates
proc clock_registers_below { iterm } {
  set registers {}
  set nets [list [$iterm getNet]]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        set pin [timer_pin $load]
        if { $pin ne "" } {
          lappend registers $pin
        }
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

proc late_rise { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

proc mean_register_arrival { clock } {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set arrival [late_rise $pin]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc subtree_middle { gate } {
  set arrivals {}
  foreach pin [clock_registers_below [$gate findITerm GCLK]] {
    set arrival [late_rise $pin]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 }]
}

proc centre_gated_subtree { gate } {
  set clocks [get_property [timer_pin [$gate findITerm CLK]] clocks]
  if { [llength $clocks] == 0 } {
    return
  }
  set target [mean_register_arrival [get_name [lindex $clocks 0]]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$gate findITerm CLK] getAvgXY] - x y
  set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  for { set added 0 } { $added < 4 } { incr added } {
    set middle [subtree_middle $gate]
    if { $middle eq "" } {
      return
    }
    set short [expr { $target - $middle }]
    puts "eco:   [$gate getName]: registers' middle [format %.3f $middle] ns, clock mean [format %.3f $target] ns"
    if { $short <= $::gate_centre_tolerance } {
      return
    }
    set cell [lindex $::gate_delay_cells end 1]
    foreach entry $::gate_delay_cells {
      if { $short >= [lindex $entry 0] } {
        set cell [lindex $entry 1]
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [list [timer_pin [$gate findITerm CLK]]] \
      -location $location -buffer_name eco_gate_delay
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    puts "eco:   [$gate getName]: $cell ahead of its clock input"
  }
}

# Clock leaves across an output buffer SRAM
# Registers in the channel between obuf_lo and obuf_hi whose leaf driver
# stands across the macro sit on a wire of over 1,000 um round it.
# repair_clock_nets moves no driver across an output buffer SRAM, since a
# wire whose box covers the macro can be routed over it on Metal5 into its
# straps. Such a group gets two repeaters round the macro's nearer side,
# one beside the corner on the driver's side and one in the channel's
# mouth, so that no wire's box covers the macro. Where the group is every
# load of a buffer leaf driver, the corner repeater takes the driver's
# place on its parent net, so that the group keeps its number of stages.
# The output link's DDR flops stay on their nets, as in repair_clock_nets.
set channel_margin_um 12.0
set channel_depth_um 120.0

proc mend_channel_clock_nets { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { $::channel_margin_um * $dbu }]
  set depth [expr { $::channel_depth_um * $dbu }]
  set boxes [macro_boxes RM_IHPSG13_2P_*]
  set repeaters 0
  dict for {name net} [clock_nets_over_slew_bound] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - dx dy
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $dx < $x0 || $dx > $x1 } {
        continue
      }
      # The driver's side of the macro, and the channel on the other side
      if { $dy > $y1 } {
        set near_y [expr { $y1 + $margin }]
        set channel_low [expr { $y0 - $depth }]
        set channel_high $y0
      } elseif { $dy < $y0 } {
        set near_y [expr { $y0 - $margin }]
        set channel_low $y1
        set channel_high [expr { $y1 + $depth }]
      } else {
        continue
      }
      set group {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        if { $x < $x0 || $x > $x1 || $y <= $channel_low || $y >= $channel_high } {
          continue
        }
        if { [string match u_core/u_link_tx/*_flop/* [get_full_name $pin]] } {
          continue
        }
        lappend group [list $x $y $pin]
      }
      if { [llength $group] == 0 } {
        continue
      }
      lassign [sink_centre $group] cx cy
      set east [expr { 2 * $x1 - $dx - $cx }]
      set west [expr { $dx + $cx - 2 * $x0 }]
      set side_x [expr { $east <= $west ? $x1 + $margin : $x0 - $margin }]
      set um [expr { 1.0 / $dbu }]
      insert_buffer -buffer_cell $::strong_clock_buffer -load_pins [lmap sink $group { lindex $sink 2 }] \
        -location [list [expr { $side_x * $um }] [expr { $cy * $um }]] -buffer_name eco_channel_clock
      set far_net [[sta::sta_to_db_pin [lindex $group 0 2]] getNet]
      $far_net setSigType CLOCK
      set far [[$far_net getFirstOutput] getInst]
      set far_input [timer_pin [$far findITerm A]]
      insert_buffer -buffer_cell $::strong_clock_buffer -load_pins [list $far_input] \
        -location [list [expr { $side_x * $um }] [expr { $near_y * $um }]] -buffer_name eco_channel_clock
      [[$far findITerm A] getNet] setSigType CLOCK
      incr repeaters 2
      take_leaf_driver_place [[[$far findITerm A] getNet] getFirstOutput] [sta::sta_to_db_pin $driver]
      puts "eco: $name: [llength $group] registers across [expr { $east <= $west ? "east" : "west" }]\
        of the macro at ([format %.0f [expr { $x0 * $um }]], [format %.0f [expr { $y0 * $um }]]) on two repeaters"
      break
    }
  }
  puts "eco: clock leaves across an output buffer SRAM: $repeaters repeaters"
}

# The corner repeater on the leaf driver's parent net, in the driver's place
proc take_leaf_driver_place { repeater_output driver_output } {
  set driver [$driver_output getInst]
  set repeater [$repeater_output getInst]
  if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    return
  }
  set leaf [$driver_output getNet]
  set loads {}
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[lindex $loads 0] getInst] ne $repeater } {
    return
  }
  set parent [[$driver findITerm A] getNet]
  if { $parent eq "NULL" || [llength [$parent getITerms]] > 8 } {
    return
  }
  set input [$repeater findITerm A]
  $input disconnect
  $input connect $parent
  [$driver findITerm A] disconnect
  [$driver findITerm X] disconnect
  odb::dbInst_destroy $driver
  lappend ::removed_clock_nets [$leaf getName]
  odb::dbNet_destroy $leaf
  puts "eco:   [$repeater getName] takes the place of the leaf driver on [$parent getName]"
}

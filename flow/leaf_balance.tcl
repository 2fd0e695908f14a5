# core_clk balance at the leaf nets, on the ECO's extracted parasitics
# Sourced by flow/eco.tcl.
#
# The route stage balances core_clk's tap groups on global-route
# parasitics (flow/clock_balance.tcl). Detailed routing then moves the
# arrivals again, and inside a tap group the gated subtrees spread by up
# to 0.25 ns: on eco-6 the registers of core_clk spread over 0.641 ns at
# the slow corner (3.227 to 3.868 ns) against the specification's 0.5 ns,
# where the global route had left 0.426 ns.
#
# Here every leaf net of core_clk (the net at a register's clock pin) is
# placed in one window of LEAF_SPREAD ns, read on the extracted routed
# design. A leaf whose registers come too late has its driver taken one
# buffer up the tree, where the net above has fewer than eight loads; a
# leaf that comes too early gets sg13g2_buf_4 stages between its driver
# and its registers. The window's end is the one that needs the fewest
# such changes, and no window that needs more than a limit of changes is
# taken, so that a spread far beyond the window adds no delay stages by the
# thousand (on the tree stage's placement estimates, 0.822 ns, a 0.40 ns
# window asked for 2,681). Only plain buffers are passed, so no register leaves its
# clock gate, and the tree builder's buffers, delay stages and taps alone
# are passed (not the trunk's spine and repeaters).

set ::leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::leaf_index 0

proc leaf_pin { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    utl::error FLW 962 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $pin
}

proc leaf_passable { inst } {
  return [expr { [string match sg13g2_buf_* [[$inst getMaster] getName]]
    && [regexp {^(clkbuf_|clock_balance_|clock_trunk_delay_|clock_tap_)} [$inst getName]] }]
}

proc leaf_load_count { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# The net above must be driven by a buffer within 150 um of the leaf's
# driver: on the tree stage's estimates, drivers hung on clock gates' nets
# across a module slowed those gates' whole subtrees by up to 0.6 ns.
proc leaf_near_buffer { net inst } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) <= 150 * $dbu }]
}

# Leaf nets with the earliest and latest arrival of their registers, and
# what moving the driver one buffer up would gain
proc leaf_nets { } {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_memory] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals [$net getName] $arrival
  }
  set leaves {}
  dict for {name values} $arrivals {
    set net [[ord::get_db_block] findNet $name]
    set values [lsort -real $values]
    # A net that also feeds further clock buffers or gates is no leaf: a
    # change there would move the subtrees below it too
    if { [leaf_load_count $net] != [llength $values] } {
      lappend leaves [list $name [lindex $values 0] [lindex $values end] [llength $values] 0.0 0]
      continue
    }
    set gain 0.0
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [leaf_passable [$driver getInst]] } {
      set input [[$driver getInst] findITerm A]
      set parent_net [$input getNet]
      set parent [$parent_net getFirstOutput]
      if { $parent ne "NULL" && [leaf_passable [$parent getInst]] } {
        set above [[[$parent getInst] findITerm A] getNet]
        if { $above ne "NULL" && [leaf_near_buffer $above [$driver getInst]]
          && [leaf_load_count $above] < 8 && [leaf_load_count $parent_net] >= 2 } {
          set gain [expr { [get_property [leaf_pin $input] arrival_max_rise]
            - [get_property [leaf_pin [[$parent getInst] findITerm A]] arrival_max_rise] }]
        }
      }
    }
    lappend leaves [list $name [lindex $values 0] [lindex $values end] [llength $values] $gain 1]
  }
  return $leaves
}

# Changes that put a leaf into the window [end - spread, end]: a negative
# count is one move up, a positive one that many delay stages; "" if none
proc leaf_change { leaf end spread step } {
  lassign $leaf - early late - gain pure
  set start [expr { $end - $spread }]
  if { $early >= $start - 1e-9 && $late <= $end + 1e-9 } {
    return 0
  }
  if { !$pure } {
    return ""
  }
  if { $late > $end } {
    # A move up is taken as giving 80% of the measured stage, since the
    # moved driver hangs on a longer wire
    set saved [expr { 0.8 * $gain }]
    if { $saved > 0 && $late - $saved <= $end && $early - $saved >= $start } {
      return -1
    }
    return ""
  }
  set stages [expr { int(ceil(($start - $early) / $step)) }]
  if { $stages <= 3 && $late + $stages * $step <= $end } {
    return $stages
  }
  return ""
}

# A move up is made only while the net above has fewer than eight loads
# and the buffer passed keeps another load, since other leaves may have
# moved there first
proc leaf_move_up { net } {
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  set parent [[[$input getNet] getFirstOutput] getInst]
  set above [[$parent findITerm A] getNet]
  if { [leaf_load_count $above] >= 8 || [leaf_load_count [$input getNet]] < 2 } {
    return 0
  }
  $input disconnect
  $input connect $above
  return 1
}

proc leaf_delay { net count } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    set name clock_leaf_delay_[incr ::leaf_index]
    set buffer [odb::dbInst_create $block $::leaf_master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # The stage goes between the driver and the leaf's registers
    $driver disconnect
    $driver connect $out
    [$buffer findITerm A] connect $out
    [$buffer findITerm X] connect $net
    set driver [$buffer findITerm X]
  }
}

proc balance_leaves { spread step limit } {
  set leaves [leaf_nets]
  set earliest [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 2 }]]
  puts [format "eco: leaf balance: %d leaf nets, registers %.3f to %.3f ns (%.3f ns)" \
    [llength $leaves] $earliest $latest [expr { $latest - $earliest }]]
  if { $latest - $earliest <= $spread } {
    puts "eco: leaf balance: within $spread ns, nothing to do"
    return 0
  }
  # The window's end: the fewest registers left outside, then the fewest
  # changes
  set best ""
  for { set end [expr { $earliest + $spread }] } { $end <= $latest + 1e-9 } { set end [expr { $end + 0.005 }] } {
    set outside 0
    set changes 0
    foreach leaf $leaves {
      set change [leaf_change $leaf $end $spread $step]
      if { $change eq "" } {
        incr outside [lindex $leaf 3]
      } else {
        incr changes [expr { abs($change) }]
      }
    }
    if { $changes > $limit } {
      continue
    }
    if { $best eq "" || $outside < [lindex $best 0] || ($outside == [lindex $best 0] && $changes < [lindex $best 1]) } {
      set best [list $outside $changes $end]
    }
  }
  if { $best eq "" } {
    puts "eco: leaf balance: every window needs more than $limit changes, nothing done"
    return 0
  }
  lassign $best outside changes end
  set moved 0
  set stages 0
  foreach leaf $leaves {
    set change [leaf_change $leaf $end $spread $step]
    if { $change eq "" || $change == 0 } {
      continue
    }
    set net [[ord::get_db_block] findNet [lindex $leaf 0]]
    if { $change < 0 } {
      if { [leaf_move_up $net] } {
        incr moved
      } else {
        incr outside [lindex $leaf 3]
      }
    } else {
      leaf_delay $net $change
      incr stages $change
    }
  }
  puts [format "eco: leaf balance: window %.3f to %.3f ns, %d drivers moved up, %d delay stages added, %d registers left outside" \
    [expr { $end - $spread }] $end $moved $stages $outside]
  return [expr { $moved + $stages }]
}

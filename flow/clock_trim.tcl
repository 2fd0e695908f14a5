# Early clock leaves
# After the taps, whole core_clk leaves still arrive up to 0.5 ns before the rest
# (place-21t's tree: 2.81 ns against a median of 3.3 ns and a latest of
# 3.74 ns at the slow corner), mostly trunk zones next to the spine heads and
# gated subtrees whose tap came out early. Each leaf whose registers all
# arrive before the floor gets delay cells ahead of its driver, so that its
# registers land just above the floor. The floor lies trim_window below the
# late end of the arrivals (the 99.8th percentile, so that a few stray pins
# do not set it). The link clocks, whose FIFOs have 15 slots each, are
# trimmed the same way against their 0.4 ns bound. Two rounds, each on fresh
# estimates. Needs the functional
# constraints and parasitics loaded and the procs of flow/cts_finish.tcl.
set trim_windows {core_clk 0.42 fe0_clk 0.33 fe1_clk 0.33 fe2_clk 0.33 fe3_clk 0.33}
set trim_aim 0.04
set trim_rounds 2
# Delay of each cell at the slow corner into about 8 fF
set ::trim_masters [list \
  [list 0.17 [[ord::get_db] findMaster sg13g2_buf_1]] \
  [list 0.31 [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]] \
  [list 0.40 [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]] \
  [list 0.68 [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]]

# Leaf nets of a clock's registers with their sinks' arrivals
proc trim_leaves { clock } {
  set leaves [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_memory] } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend leaves $net [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc register_leaf { net } {
  foreach iterm [$net getITerms] {
    # the tree builder's dummy loads (clkload*) carry no registers
    if { ![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    if { ![$iterm isClocked] || [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# Cells for a delay, the longest first, at most three
proc trim_chain { delay } {
  set chain {}
  foreach entry [lsort -real -decreasing -index 0 $::trim_masters] {
    lassign $entry step master
    while { $delay >= $step - 0.05 && [llength $chain] < 3 } {
      lappend chain $master
      set delay [expr { $delay - $step }]
    }
  }
  return $chain
}

set trim_index 0
for { set round 0 } { $round < $trim_rounds } { incr round } {
  estimate_parasitics -placement
  dict for {clock trim_window} $trim_windows {
    set leaves [trim_leaves $clock]
    set all [lsort -real [concat {*}[dict values $leaves]]]
    set late [lindex $all [expr { int(0.998 * ([llength $all] - 1)) }]]
    set floor [expr { $late - $trim_window }]
    set trimmed 0
    set cells 0
    dict for {net arrivals} $leaves {
      set sorted [lsort -real $arrivals]
      set latest [lindex $sorted end]
      set earliest [lindex $sorted 0]
      if { $latest >= $floor } {
        continue
      }
      # Only nets of registers alone: on a net that also feeds buffers or
      # gates, the cells would delay a whole subtree that is trimmed on its
      # own leaves as well (the first tree of 6deb227 took core_clk's late
      # end from 4.3 to 5.2 ns that way).
      if { ![register_leaf $net] } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set input NULL
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          set input $iterm
          break
        }
      }
      if { $input eq "NULL" } {
        continue
      }
      set chain [trim_chain [expr { $floor + $trim_aim - $earliest }]]
      if { [llength $chain] == 0 } {
        continue
      }
      lassign [location $input] x y
      set feed [$input getNet]
      $input disconnect
      foreach master $chain {
        set name clock_trim_$trim_index
        incr trim_index
        set cell [odb::dbInst_create [ord::get_db_block] $master $name]
        set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $out setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $out
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set feed $out
        incr cells
      }
      $input connect $feed
      incr trimmed
    }
    global_connect
    utl::info FLW 995 [format "Clock trim of %s, round %d: late end %.3f ns, floor %.3f ns, %d leaves moved with %d cells." \
      $clock [expr { $round + 1 }] $late $floor $trimmed $cells]
  }
}
detailed_placement
estimate_parasitics -placement

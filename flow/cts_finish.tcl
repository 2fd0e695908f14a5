# Clock tree completion and timing repair

set block [ord::get_db_block]
set max_fanout 8

unset_disable_timing -from A0 -to X [get_cells u_core/u_link_tx/clock_out/test_mux]

proc location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc load_count { net } {
  return [expr { [llength [$net getITerms]] - 1 }]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers that a macro port's outputs reach, or for a write-only port
# the registers that drive its address
proc port_registers { macro port } {
  set outputs {}
  foreach pin [get_pins $macro/${port}_DOUT*] {
    if { [get_nets -quiet -of_objects $pin] ne "" } {
      lappend outputs $pin
    }
  }
  if { [llength $outputs] > 0 } {
    set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    return [get_cells -of_objects [lmap path $paths { get_property $path endpoint }]]
  }
  set paths [find_timing_paths -to [get_pins $macro/${port}_ADDR*] \
    -path_delay max -group_path_count 1000 -endpoint_path_count 100]
  return [get_cells -of_objects [lmap path $paths { get_property $path startpoint }]]
}

# A net that the root net reaches through buffers alone, so that it is
# neither gated nor inverted
proc buffered_from { net root } {
  while { $net ne $root } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set cell [lindex [get_lib_cells -quiet [[[$driver getInst] getMaster] getName]] 0]
    if { $cell eq "" || ![get_property $cell is_buffer] } {
      return 0
    }
    set net [input_net [$driver getInst]]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 1
}

# Leaf nets of a tree that drive register clock pins
proc leaf_nets { root } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || $net eq $root } {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [$iterm isClocked] } {
        set clocked 1
        break
      }
    }
    if { $clocked && [buffered_from $net $root] } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock nets over the fanout limit
# The tree builder leaves the root of some gated subtrees driving more
# than eight buffers. Their loads are split here into groups of at most
# eight by location, each behind a new buffer at the group's centre.
proc split_groups { loads } {
  if { [llength $loads] <= $::max_fanout } {
    return [list $loads]
  }
  set xs [lmap entry $loads { lindex $entry 0 }]
  set ys [lmap entry $loads { lindex $entry 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_groups [lrange $sorted $half end]]]
}

set ::max_fanout $max_fanout
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [load_count $net] <= $max_fanout } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [concat [location $iterm] [list $iterm]]
    }
  }
  set groups [split_groups $loads]
  if { [llength $groups] > $max_fanout } {
    utl::error FLW 964 "[$net getName] drives [llength $loads] loads, more than one level of split buffers can take."
  }
  foreach group $groups {
    set name "[$net getName]_split_$split_count"
    set buffer [odb::dbInst_create $block $split_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set xs [lmap entry $group { lindex $entry 0 }]
    set ys [lmap entry $group { lindex $entry 1 }]
    $buffer setLocation [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) }] \
      [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) }]
    $buffer setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split_count
  }
  utl::info FLW 965 "[$net getName]: [llength $loads] loads split over [llength $groups] buffers."
}

# Leaf nets spread over long wires
# The tree builder's leaves below clock gates and dividers can gather
# registers hundreds of microns apart: on eco-8, 107 clock pins read over
# 150 ps of slew at the typical corner (up to 402 ps), nearly all on leaf
# nets of the correction units' field clocks and the depth dividers'
# clocks whose pins span 300 to 1,050 um. A leaf net whose driver and
# loads span more than leaf_span um is cut in halves along its longer
# side, again until each group spans at most leaf_group_span um, and each
# group gets its own copy of the leaf driver on the same input net, so the
# registers keep the number of buffers above them. A net whose parent would
# exceed the fanout limit is cut into fewer groups; a leaf whose loads lie
# within leaf_group_span um keeps one driver. Each driver stands halfway
# between the parent's driver and its group's centre, so that the long
# wire is shared between the two levels: with the drivers at the groups'
# centres (cts-12) the parent nets carried the whole length, whole gated
# subtrees came up to 0.55 ns later and the tree's 1st to 99th percentile
# spread at the slow corner rose from 0.76 to 0.92 ns; halfway (cts-t9) it
# fell to 0.57 ns.
set leaf_span 350.0
set leaf_group_span 200.0
proc span_of { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                 / double([[ord::get_db_block] getDefUnits]) }]
}
proc leaf_groups { loads limit count } {
  set groups [list $loads]
  while { [llength $groups] < $count } {
    set widest -1
    set widest_span $limit
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      set group [lindex $groups $i]
      if { [llength $group] > 1 && [span_of $group] > $widest_span } {
        set widest $i
        set widest_span [span_of $group]
      }
    }
    if { $widest < 0 } {
      break
    }
    set group [lindex $groups $widest]
    set xs [lmap entry $group { lindex $entry 0 }]
    set ys [lmap entry $group { lindex $entry 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $group]
    set half [expr { [llength $sorted] / 2 }]
    set groups [lreplace $groups $widest $widest \
      [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
  }
  return $groups
}
proc group_centre { group } {
  set xs [lmap entry $group { lindex $entry 0 }]
  set ys [lmap entry $group { lindex $entry 1 }]
  return [list [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) }] \
    [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) }]]
}
set leaf_nets_cut 0
set leaf_copies 0
set leaf_drivers_moved 0
set leaf_candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    if { ![$iterm isInputSignal] || ![$iterm isClocked] || [[$iterm getInst] isBlock]
         || [string match u_core/u_link_tx/* [[$iterm getInst] getName]] } {
      set leaf 0
      break
    }
    lappend loads [concat [location $iterm] [list $iterm]]
  }
  if { !$leaf || [llength $loads] < 2
       || [span_of [concat $loads [list [location $driver]]]] <= $leaf_span } {
    continue
  }
  lappend leaf_candidates [list $net $driver $loads]
}
foreach candidate $leaf_candidates {
  lassign $candidate net driver loads
  set inst [$driver getInst]
  set parent [input_net $inst]
  if { $parent eq "NULL" } {
    continue
  }
  set room [expr { $max_fanout - [load_count $parent] + 1 }]
  set groups [leaf_groups $loads $leaf_group_span $room]
  set parent_driver [$parent getFirstOutput]
  if { $parent_driver eq "NULL" } {
    continue
  }
  lassign [location $parent_driver] parent_x parent_y
  lassign [group_centre [lindex $groups 0]] x y
  set x [expr { round(($x + $parent_x) / 2.0) }]
  set y [expr { round(($y + $parent_y) / 2.0) }]
  $inst setLocation $x $y
  if { [llength $groups] < 2 } {
    if { [span_of $loads] > $leaf_group_span } {
      utl::info FLW 993 "[$net getName]: loads span [format %.0f [span_of $loads]] um, but the parent net has no room for a copy of the driver, which moves halfway to their centre."
    }
    incr leaf_drivers_moved
    continue
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_leaf_[incr index]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    lassign [group_centre $group] x y
    set x [expr { round(($x + $parent_x) / 2.0) }]
    set y [expr { round(($y + $parent_y) / 2.0) }]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $branch
    incr leaf_copies
  }
  incr leaf_nets_cut
}
utl::info FLW 994 "Leaf nets over $leaf_span um: [llength $leaf_candidates], $leaf_nets_cut cut with $leaf_copies driver copies added, $leaf_drivers_moved whose loads lie within $leaf_group_span um with the driver moved to their centre."
global_connect

# SRAM clock pins on the register tree
# Each SRAM clock pin joins the leaf net of the registers that its port
# talks to, so that it sees the same arrival as they do. Of those leaves,
# the nearest with room under the fanout limit takes the pin.
foreach entry $::sram_clock_pins {
  lassign $entry pin_name root_name
  set root [$block findNet $root_name]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set macro [file dirname $pin_name]
  set port [string index [file tail $pin_name] 0]

  set registers [port_registers $macro $port]

  set leaves {}
  foreach clock_pin [get_pins -quiet -of_objects $registers -filter "is_clock"] {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if { $net ne "NULL" && [buffered_from $net $root] } {
      lappend leaves $net
    }
  }

  # Registers on a falling edge or behind a gate leave no such leaf, as
  # with the write side of the output buffer. The nearest leaf of the
  # rising-edge tree then serves, since that port has half a period of
  # margin either way.
  if { [llength $leaves] == 0 } {
    set leaves [leaf_nets $root]
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 961 "No buffered leaf net of $root_name is found for $pin_name."
  }

  lassign [location $iterm] pin_x pin_y
  set candidates {}
  foreach net [lsort -unique $leaves] {
    lassign [location [$net getFirstOutput]] x y
    lappend candidates [list [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $net]
  }
  set candidates [lsort -integer -index 0 $candidates]

  set leaf ""
  foreach candidate $candidates {
    if { [load_count [lindex $candidate 1]] < $max_fanout } {
      set leaf [lindex $candidate 1]
      break
    }
  }
  if { $leaf eq "" } {
    utl::error FLW 963 "Every leaf net that can take $pin_name is full."
  }
  $iterm connect $leaf
  utl::info FLW 962 "$pin_name joins [$leaf getName]."
}

# Clock gates beside their subtrees
# A gate placed at its registers' median can stand hundreds of microns from
# the root buffers that the tree builder put below it, and its weak output
# then drives that wire alone. On the first tree of 6deb227 nine gates stood
# 73 to 676 um from their loads and took 0.56 to 1.16 ns from CLK to GCLK,
# against about 0.25 ns beside them, and their subtrees made core_clk's late
# end. Such a gate moves to the centre of its loads, and where the loads
# span more than gate_span um a buffer at its output drives the wire. The
# tap step below then feeds the gate from the trunk's strong buffers.
set gate_distance 40.0
set gate_span 100.0
set dbu_per_um [$block getDbUnitsPerMicron]
set gates_moved 0
set gate_buffers 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set centre_x [expr { round(($low_x + $high_x) / 2.0) }]
  set centre_y [expr { round(($low_y + $high_y) / 2.0) }]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr { double(abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / $dbu_per_um }]
  if { $distance <= $gate_distance } {
    continue
  }
  $inst setLocation $centre_x $centre_y
  incr gates_moved
  set span [expr { double($high_x - $low_x + $high_y - $low_y) / $dbu_per_um }]
  if { $span <= $gate_span } {
    continue
  }
  set name "clock_gate_drive_$gate_buffers"
  set buffer [odb::dbInst_create $block $split_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  incr gate_buffers
}
utl::info FLW 996 "Clock gates: $gates_moved moved beside their loads, $gate_buffers of them with a buffer at the output."

# Constraints with the tree
# SDC_FILE is no longer set in this stage, so the Makefile passes the
# functional constraints as FUNCTIONAL_SDC. The clocks read with the placed
# design are deleted first, because repair_timing stopped on an assertion
# when the constraints were read again over them.
set ::clock_tree_built 1

proc read_mode { sdc } {
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      delete_generated_clock $clock
    }
  }
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  source $sdc
  estimate_parasitics -placement
}

proc mode_summary { mode step } {
  utl::info FLW 966 [format "%s %s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns" $mode $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

read_mode $::env(FUNCTIONAL_SDC)

# scan_en and reset distribution as planned trees
source [file join [file dirname [info script]] signal_trees.tcl]
estimate_parasitics -placement

# Gated and test subtrees on taps of their own
# The regions of the core_clk trunk to one median (flow/clock_trunk.tcl),
# then the gated subtrees and the clock muxes' test inputs to that median
balance_clock_regions
source [file join [file dirname [info script]] clock_taps.tcl]
# The taps load the regions' nets, so the regions are balanced once more
balance_clock_regions
source [file join [file dirname [info script]] clock_trim.tcl]

# Capture delay of the front-end links
# In shift mode the receivers of each link run on core_clk, which reaches
# them 3 to 4 ns after its pad edge at the slow corner, while the tester
# may change fe<n>_frame and fe<n>_data from 2 ns on. Shift-mode hold repair
# therefore puts about 2.9 ns (slow corner) of delay cells on those inputs,
# and in closure run 4 that cost the functional window against fe<n>_clk,
# which reaches the same registers 1.5 ns after its pad edge: setup missed
# by 0.371 ns at the slow corner with 2.5 ns of functional hold slack left
# at fast. Two delay cells between each fe<n>_clk pad and its clock mux's
# functional input delay the functional capture clock alone (about 1.3 ns
# slow, 0.6 ns fast), which moves that slack from hold to setup. Shift mode
# does not pass through them, and the link window at the pins is unchanged.
# The crossings out of the link domains are bounded with clock latency
# ignored, so they do not move.
set link_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set link_delay_cells 2
foreach link {0 1 2 3} {
  set mux [$block findInst u_core/u_fe${link}_clock_mux/u_cell]
  if { $mux eq "NULL" } {
    utl::error FLW 980 "No clock mux for front-end link $link."
  }
  set input [$mux findITerm A0]
  set pad_net [$input getNet]
  if { $pad_net eq "NULL" || [$pad_net getName] ne "fe${link}_clk_in" } {
    utl::error FLW 981 "The functional input of link $link's clock mux is not on fe${link}_clk_in."
  }
  lassign [location $input] x y
  for { set index 0 } { $index < $link_delay_cells } { incr index } {
    set name link${link}_capture_delay_$index
    set cell [odb::dbInst_create $block $link_delay_master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$input getNet]
    [$cell findITerm X] connect $out
    $cell setDoNotTouch 1
    $input disconnect
    $input connect $out
  }
  utl::info FLW 982 "Link $link: $link_delay_cells delay cells ahead of [$mux getName]/A0."
}
# The new cells' supply pins join VDD and VSS (closure run 5 left them on
# no supply net, which the sign-off IR check found)
global_connect
estimate_parasitics -placement

# DDR outputs left out of repair
# The DDR outputs are timed against out_clk, whose latency mixes the slow
# and fast corners in a session with both, and read 3.4 ns short here.
# Hold repair then let other paths fall to that slack, so the out_clk
# paths are left out of repair and judged at each corner alone by
# flow/report_clocks.tcl.
set_false_path -to [get_clocks out_clk]
mode_summary func "after the tree"
repair_timing_helper -hold_margin 0.03
mode_summary func "after repair"
unset_path_exceptions -to [get_clocks out_clk]

# The shift mode is repaired next in a session of its own, and the
# functional mode checked again after it (flow/mode_repair.tcl).
detailed_placement
check_placement -verbose

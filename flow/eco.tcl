# Post-route repair on the extracted routed design
source $::env(SCRIPTS_DIR)/load.tcl

set flow_dir [file dirname [file normalize [info script]]]
set constraints(func) [expr { [env_var_exists_and_non_empty FUNCTIONAL_SDC] ?
  $::env(FUNCTIONAL_SDC) : "$flow_dir/constraints/evr_chip_func.sdc" }]
set constraints(shift) [expr { [env_var_exists_and_non_empty SHIFT_SDC] ?
  $::env(SHIFT_SDC) : "$flow_dir/constraints/evr_chip_shift.sdc" }]

# Buffer removal stays off: repair_timing's unbuffering merges nets that
# the incremental global router of this session does not hold, and stops
# with GRT-0013 (first seen on a reset-tree repeater in shift repair).
set ::env(SKIP_BUFFER_REMOVAL) 1

set step_times {}
proc step { name body } {
  puts "eco: $name"
  set start [clock seconds]
  uplevel 1 $body
  lappend ::step_times [list $name [expr { [clock seconds] - $start }]]
}

# Constraints of one mode
# Deleting the clocks takes their delays and exceptions with them. What the
# functional constraints set without naming a clock is undone here, and the
# run stops if anything else is left, since it would carry into the other mode.
# The out_clk paths are left out in functional mode, as in flow/cts_finish.tcl:
# with both corners loaded its latency mixes them, and flow/report_clocks.tcl
# judges those paths at each corner alone.
proc use_mode { mode } {
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      delete_generated_clock $clock
    }
  }
  delete_clock -all
  unset_case_analysis [get_ports {test_mode scan_en}]
  unset_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_cell]
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]

  set leftover $::env(OBJECTS_DIR)/eco_leftover.sdc
  write_sdc -no_timestamp $leftover
  set channel [open $leftover]
  set text [read $channel]
  close $channel
  if { [regexp -line {^(set_case_analysis|set_disable_timing|set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M.*} \
    $text line] } {
    utl::error FLW 970 "Constraints outlive their mode: $line"
  }

  set ::clock_tree_built 1
  read_sdc $::constraints($mode)
  if { $mode eq "func" } {
    set_false_path -to [get_clocks out_clk]
  }
  set ::mode $mode
}

# The pin of a name as reports print it, or nothing for the few cells whose
# names hold a plain slash (the tree builder's clones of clock gates)
# The brackets of a cell's name must be escaped, but a macro's bus pin is
# found only by its plain name: u_core/u_xbar/bank3/memory/macro/A_DIN\[31\]
# matched no pin, so bank 3's A_DIN[31] was over its slew limit at the end
# of eco-29 and eco-33 while the SRAM input step passed over it.
proc pin_named { name } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet $name]
  }
  if { [llength $pin] != 1 } {
    return ""
  }
  return $pin
}

# Pins over a Liberty limit, as the timer reports them
# The board side of the output pads drives the 10 pF board load, which
# sign-off holds to the pads' tables rather than to their limits, so those
# pins are left out.
proc limit_violators { check } {
  set report $::env(OBJECTS_DIR)/eco_$check.rpt
  report_check_types -$check -violators -max_count 100000 > $report
  set channel [open $report]
  set pins {}
  while { [gets $channel line] >= 0 } {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set name [lindex $line 0]
    set pin [pin_named $name]
    if { $pin ne "" } {
      set iterm [sta::sta_to_db_pin $pin]
      if { [[[$iterm getInst] getMaster] isPad] && [llength [[$iterm getNet] getBTerms]] > 0 } {
        continue
      }
    }
    lappend pins $name
  }
  close $channel
  return $pins
}

# Drivers over the fanout limit of 8, antenna diodes aside
proc fanout_violations { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set loads [llength [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        incr loads
      }
    }
    if { $loads > 8 } {
      incr count
    }
  }
  return $count
}

# Slack by corner and limit violations, kept for the table at the end
set table {}
proc record { label } {
  set row [list $label $::mode [llength [limit_violators max_slew]] [llength [limit_violators max_capacitance]] \
    [fanout_violations]]
  foreach corner {slow fast} {
    set figures {}
    foreach check {max min} {
      lappend figures [sta::worst_slack_scene $corner $check] [sta::total_negative_slack_scene_cmd $corner $check]
    }
    puts [format "eco: %-20s %-5s %-4s setup %8.3f %10.3f  hold %8.3f %10.3f" $label $::mode $corner \
      {*}[lmap value $figures { sta::time_sta_ui $value }]]
    dict set slack $corner $figures
  }
  lassign [dict get $slack slow] setup_wns setup_tns
  lassign [dict get $slack fast] - - hold_wns hold_tns
  lappend row {*}[lmap value [list $setup_wns $setup_tns $hold_wns $hold_tns] { sta::time_sta_ui $value }]
  puts [format "eco: %-20s %-5s slew %d, capacitance %d, fanout %d" {*}[lrange $row 0 4]]
  lappend ::table $row
}

proc summary { } {
  puts "eco: [format "%-20s %-5s %5s %5s %6s %8s %10s %8s %10s" step mode slew cap fanout \
    "setup" "slow TNS" "hold" "fast TNS"]"
  foreach entry $::table {
    puts [format "eco: %-20s %-5s %5d %5d %6d %8.3f %10.3f %8.3f %10.3f" {*}$entry]
  }
  foreach entry $::step_times {
    puts [format "eco: %-20s %6d s" {*}$entry]
  }
}

# Sinks of a net in groups at most 100 um across and of at most eight
proc sink_groups { sinks } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= 8 && $width + $height <= 100 } {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr { $width >= $height ? 0 : 1 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [sink_groups [lrange $sorted 0 [expr { $half - 1 }]]] \
    [sink_groups [lrange $sorted $half end]]]
}

# Clock nets over a Liberty limit or the clock slew bound
# repair_design leaves clock nets alone. The tree builder left some leaf
# nets whose sinks lie hundreds of microns apart (the divide clock of
# u_module3's depth unit reads 2.5 ns of slew at its flops), so every group
# of sinks more than 100 um from the driver gets a buffer of its own.
# Sign-off bounds the slew at every clock pin to 150 ps at the typical
# corner. In signoff-8, 46 pins on 21 leaf nets were over it, up to
# 367 ps, all on nets driven by sg13g2_buf_16 whose sinks span 350 to
# 1,520 um (correct2's return clock, correct0's field clocks, module 0's
# processing clock, module 2's descriptor clock). Their slow-corner slews
# in that run's extraction were 1.2 times the typical ones (445 against
# 367 ps, 315 against 258 ps), so a clock pin over clock_slew_bound at the
# session's slow corner, 0.16 ns or about 133 ps at typical, marks its net
# as well. The output link's DDR flops (u_link_tx's high_flop and low_flop)
# are left on their nets, since the DDR window is balanced on their clock
# arrival. Its other flops have over 0.6 ns of hold and 12 ns of setup
# slack (eco-11).
set clock_slew_bound 0.16
proc clock_nets_over_slew_bound { } {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $::clock_slew_bound } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}

# Sinks split in halves across their wider side, the widest group first,
# until every group spans at most span um or there are count groups
proc split_sinks { sinks span count } {
  set groups [list $sinks]
  while { [llength $groups] < $count } {
    set widest -1
    set widest_span $span
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      set group [lindex $groups $i]
      set xs [lmap sink $group { lindex $sink 0 }]
      set ys [lmap sink $group { lindex $sink 1 }]
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { [llength $group] > 1 && $width + $height > $widest_span } {
        set widest $i
        set widest_span [expr { $width + $height }]
        set axis [expr { $width >= $height ? 0 : 1 }]
      }
    }
    if { $widest < 0 } {
      break
    }
    set sorted [lsort -real -index $axis [lindex $groups $widest]]
    set half [expr { [llength $sorted] / 2 }]
    set groups [lreplace $groups $widest $widest \
      [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
  }
  return $groups
}

proc sink_centre { group } {
  set x [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group] }]
  set y [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
  return [list $x $y]
}

# Far sinks of a leaf net on copies of its driver
# A buffer below the driver adds a stage: on eco-11 the buffers of the step
# above drove the 11 latest core_clk sinks, and the skew at slow rose from
# 0.623 to 0.799 ns (make clock-targets on signoff-t11's parasitics). Where the driver is a buffer and the
# net above it has room under the fanout limit of 8, the far groups get
# copies of the driver on that net instead, each halfway between the
# parent's driver and its group, as the tree stage's long-leaf cuts do.
# The group nearest the driver stays on it. Returns the groups left over.
proc copy_clock_driver { net sinks } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  set inst [$driver getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    return [sink_groups $sinks]
  }
  set parent [[$inst findITerm A] getNet]
  if { $parent eq "NULL" || [$parent getFirstOutput] eq "NULL" } {
    return [sink_groups $sinks]
  }
  set room [expr { 8 - ([llength [$parent getITerms]] - 1) }]
  if { $room < 1 } {
    return [sink_groups $sinks]
  }
  lassign [[$parent getFirstOutput] getAvgXY] - parent_x parent_y
  set parent_x [expr { $parent_x / double($dbu) }]
  set parent_y [expr { $parent_y / double($dbu) }]
  lassign [$driver getAvgXY] - driver_x driver_y
  set driver_x [expr { $driver_x / double($dbu) }]
  set driver_y [expr { $driver_y / double($dbu) }]

  set groups [split_sinks $sinks 200 [expr { $room + 1 }]]
  set nearest 0
  set nearest_distance ""
  for { set i 0 } { $i < [llength $groups] } { incr i } {
    lassign [sink_centre [lindex $groups $i]] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $nearest_distance eq "" || $distance < $nearest_distance } {
      set nearest $i
      set nearest_distance $distance
    }
  }
  set boxes [macro_boxes]
  set buffer_boxes [macro_boxes RM_IHPSG13_2P_*]

  # Sinks close together far from the driver: the driver moves halfway
  # to them from the parent's driver
  if { [llength $groups] == 1 } {
    if { [lsearch -glob [lmap sink $sinks { get_full_name [lindex $sink 2] }] u_core/u_link_tx/*_flop/*] >= 0 } {
      puts "eco: [get_full_name $net] holds DDR flops, left"
      return {}
    }
    lassign [sink_centre $sinks] centre_x centre_y
    set x [expr { round(($centre_x + $parent_x) / 2 * $dbu) }]
    set y [expr { round(($centre_y + $parent_y) / 2 * $dbu) }]
    # Where the halfway point lies on a macro, the driver goes beside that
    # macro on its sinks' side, so that the long wire across the macro is
    # its input and the clock pins see a short one. In the touch-up of
    # eco-18, u_correct3/net13762 (a driver copy in the channel above
    # bank 7, two flops in the channel below it, 500 um across) had its
    # halfway point on bank 7 and kept its place, and signoff-11 read
    # 156.7 ps at typical on both flops.
    set point [beside_macro_towards $x $y [expr { $centre_x * $dbu }] [expr { $centre_y * $dbu }] \
      $boxes [expr { 15 * $dbu }]]
    set beside 0
    if { $point ne "" } {
      set beside [expr { [lindex $point 0] != $x || [lindex $point 1] != $y }]
      lassign $point x y
    }
    # A point beside the macro is taken only where the input wire can reach
    # it without running upright across that or another macro. In the
    # first run of this rule, clkbuf_1_0__f_u_core/u_correct0/descriptor_clk
    # went from below bank 0 to above it, 260 um north of its parent's
    # driver, with both ends over the bank; the router took the wire
    # upright across the bank on Metal5 and left 16 shorts to the bank's
    # Metal5 straps in each of the ECO's five detailed routes (80 at the
    # end, FLW-0978). The copy on u_correct3/net13762 went beside bank 7
    # from a parent's driver east of the bank and routed clean.
    if { $beside && [upright_across_macro [expr { $parent_x * $dbu }] [expr { $parent_y * $dbu }] \
                       $x $y $boxes] } {
      puts "eco: [$inst getName] left: its input wire would run upright across a macro"
      return {}
    }
    if { [off_macros $x $y $boxes [expr { 15 * $dbu }]]
         && ![box_on_macro [expr { $parent_x * $dbu }] [expr { $parent_y * $dbu }] $x $y $buffer_boxes]
         && ![box_on_macro $x $y [expr { $centre_x * $dbu }] [expr { $centre_y * $dbu }] $buffer_boxes] } {
      set place [row_place $x $y [[$inst getMaster] getWidth]]
      if { $place ne "" } {
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        puts "eco: [$inst getName] moved towards its sinks"
        return {}
      }
    }
    # A driver that stays where it is with one or two sinks far off gets
    # a buffer beside them from the caller, where no macro lies between
    # them. In eco-24 the divided clock leaf of u_module3/u_depth, a
    # sg13g2_buf_16 with one register 283 um away, routed 685 um, kept its
    # place in both touch-ups, and signoff-14 read 184 ps of clock slew at
    # typical there. In eco-27 such a buffer whose input wire crossed a
    # macro was routed over it, with 23 shorts to the supply straps.
    if { [llength $sinks] <= 2
         && ![box_on_macro [expr { $driver_x * $dbu }] [expr { $driver_y * $dbu }] \
               [expr { $centre_x * $dbu }] [expr { $centre_y * $dbu }] $boxes] } {
      return [list $sinks]
    }
    return {}
  }

  set left {}
  for { set i 0 } { $i < [llength $groups] } { incr i } {
    set group [lindex $groups $i]
    if { $i == $nearest } {
      continue
    }
    if { [lsearch -glob [lmap sink $group { get_full_name [lindex $sink 2] }] u_core/u_link_tx/*_flop/*] >= 0 } {
      puts "eco: a group of [get_full_name $net] holds DDR flops, left"
      continue
    }
    # The copy stands halfway between the parent's driver and its group,
    # or beside the macro that lies there. In eco-14 such copies went to
    # their sinks, 1,000 um from the parent's driver, and their sinks came
    # 0.2 ns after the rest of core_clk's (3.89 against 3.69 ns at slow).
    # Where its input or output wire would cross an output buffer SRAM, the
    # group gets a buffer below the driver instead: in eco-15 a copy's parent
    # net crossed obuf_lo on Metal5, and the router left 90 shorts to its
    # straps, as in eco-7b. Wires across the banks routed clean in eco-14
    # (40 copies), and with every macro barred only 6 copies were left.
    lassign [sink_centre $group] centre_x centre_y
    set parent_point [list [expr { $parent_x * $dbu }] [expr { $parent_y * $dbu }]]
    set centre_point [list [expr { $centre_x * $dbu }] [expr { $centre_y * $dbu }]]
    set point [halfway_off_macros {*}$parent_point {*}$centre_point $boxes [expr { 15 * $dbu }]]
    if { $point eq "" || [box_on_macro {*}$parent_point {*}$point $buffer_boxes]
         || [box_on_macro {*}$point {*}$centre_point $buffer_boxes] } {
      lappend left $group
      continue
    }
    # The copy's input wire may not run upright across a macro either: the
    # group gets a buffer below the driver instead. The copy joins the
    # parent net through the database, out of the resizer's sight, and in
    # round 2 of eco-28 the incremental global route then kept the parent's
    # old guides. There the copy for three registers of u_correct1's slot 3
    # field clock went beside bank 7's south edge, 230 um from the parent's
    # driver in the channel above the bank, and the router reached its pin
    # straight across the bank on Metal5 (16 Metal5 shorts after the round's
    # detailed route, and 28 to the straps after the first antenna round's).
    if { [upright_across_macro {*}$parent_point {*}$point $boxes] } {
      puts "eco: a group of [get_full_name $net] gets a buffer: a copy's input wire would run upright across a macro"
      lappend left $group
      continue
    }
    lassign $point x y
    # The copy is made as a buffer on the leaf net and then moved to the
    # parent net. Cells and nets that odb::dbInst_create makes before the
    # incremental global route begins are not all routed by it: in eco-12,
    # 6 of 40 such copies were left without wires (FLW-0971).
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap sink $group { lindex $sink 2 }] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -buffer_name eco_clock_copy
    set branch [[sta::sta_to_db_pin [lindex $group 0 2]] getNet]
    $branch setSigType CLOCK
    set input [[[$branch getFirstOutput] getInst] findITerm A]
    $input disconnect
    $input connect $parent
    incr ::clock_copies
    # The parent's driver now drives the copy's long input wire as well, so
    # a trim cell there becomes a strong buffer.
    set parent_driver [[$parent getFirstOutput] getInst]
    if { [regexp {^sg13g2_(buf_[1248]|dlygate.*)$} [[$parent_driver getMaster] getName]] } {
      replace_cell [$parent_driver getName] $::strong_clock_buffer
      puts "eco: [$parent_driver getName] drives a driver copy and becomes $::strong_clock_buffer"
    }
  }
  return $left
}

# Whether the box between two points overlaps a macro
proc box_on_macro { x0 y0 x1 y1 boxes } {
  set left [expr { min($x0, $x1) }]
  set right [expr { max($x0, $x1) }]
  set bottom [expr { min($y0, $y1) }]
  set top [expr { max($y0, $y1) }]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 < $right && $bx1 > $left && $by0 < $top && $by1 > $bottom } {
      return 1
    }
  }
  return 0
}
set clock_copies 0

proc repair_clock_nets { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [clock_nets_over_slew_bound]
  puts "eco: [dict size $nets] clock nets with a pin over the clock slew bound of $::clock_slew_bound ns"
  foreach name [concat [limit_violators max_slew] [limit_violators max_capacitance]] {
    set pin [pin_named $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      dict set nets [get_full_name $net] $net
    }
  }
  set buffers 0
  set copies_before $::clock_copies
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - driver_x driver_y
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      lappend sinks [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $pin]
    }
    foreach group [copy_clock_driver $net $sinks] {
      lassign [sink_centre $group] x y
      if { abs($x - $driver_x / double($dbu)) + abs($y - $driver_y / double($dbu)) <= 100 } {
        continue
      }
      if { [lsearch -glob [lmap sink $group { get_full_name [lindex $sink 2] }] u_core/u_link_tx/*_flop/*] >= 0 } {
        puts "eco: a group of [get_full_name $net] holds DDR flops, left"
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap sink $group { lindex $sink 2 }] \
        -location [list $x $y] -buffer_name eco_clock_buffer
      [[sta::sta_to_db_pin [lindex $group 0 2]] getNet] setSigType CLOCK
      incr buffers
    }
  }
  puts "eco: [dict size $nets] clock nets over a limit, [expr { $::clock_copies - $copies_before }] driver copies and $buffers buffers added"
}

# Long signal nets over the capacitance limit
# The kit's cells all take 0.3 pF at most (the Liberty's default), so a net
# of about 1,000 um is over it whatever drives it. repair_design sizes its
# repeaters on a Steiner estimate, which a net routed across the bank
# column exceeds: in eco-4, five such nets (window_length[2] and a
# configuration bit from the register file in the east band to the west
# band, a hold cell's net from the bank 5/6 channel, a placement buffer's
# net in u_module1, the gray timebase)
# kept 0.30 to 0.32 pF of wire through both rounds of repair_design, and
# one of them slowed the edges into bank 5's A_REN and A_MEN past the
# SRAM's slew limit. Each such net gets one sg13g2_buf_4 for the loads more
# than 200 um from the driver, half way to their centre, moved off any
# macro to the nearest point beside it, so that driver and repeater each
# see about half the wire.
proc macro_boxes { { pattern * } } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc off_macros { x y boxes margin } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin } {
      return 0
    }
  }
  return 1
}

# The point halfway between two others, or where that lies on a macro, of
# the points beside the macro the one that splits the two distances most
# evenly; nothing if none is free
proc halfway_off_macros { from_x from_y to_x to_y boxes margin } {
  set x [expr { ($from_x + $to_x) / 2 }]
  set y [expr { ($from_y + $to_y) / 2 }]
  if { [off_macros $x $y $boxes $margin] } {
    return [list $x $y]
  }
  set best ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { !($x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin) } {
      continue
    }
    foreach point [list [list [expr { $x0 - $margin }] $y] [list [expr { $x1 + $margin }] $y] \
                     [list $x [expr { $y0 - $margin }]] [list $x [expr { $y1 + $margin }]]] {
      lassign $point px py
      if { ![off_macros $px $py $boxes $margin] } {
        continue
      }
      set first [expr { abs($px - $from_x) + abs($py - $from_y) }]
      set second [expr { abs($px - $to_x) + abs($py - $to_y) }]
      set cost [expr { max($first, $second) }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $px $py]
      }
    }
  }
  if { $best eq "" } {
    return ""
  }
  return [lrange $best 1 2]
}

# Lower-left corner and orientation of a cell on the row nearest to a
# point, on that row's site grid
# A driver set down off the rows stopped the next global-route estimate of
# trial eco-19 with DRT-0073 (no access point): beside bank 7 the rows end
# 11 um short of the macro, and the cell stood 0.08 um above the last one.
# Legalization later moves the cell off any neighbour.
proc row_place { x y width } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x + $width > [$box xMax] } {
      continue
    }
    set distance [expr { abs([$box yMin] - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set site [[$row getSite] getWidth]
      set row_x [expr { [$box xMin] + int(($x - [$box xMin]) / $site) * $site }]
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  if { $best eq "" } {
    return ""
  }
  return [lrange $best 1 3]
}

# A point, or where it lies on a macro, of the points beside that macro
# the one nearest to another point; nothing if none is free
# Whether a wire between two points must run upright across a macro: both
# points lie within the macro's width, and the macro lies between them or
# under one of them. Such a wire has only the macro's Metal5, which its
# straps cross, on the way.
proc upright_across_macro { x0 y0 x1 y1 boxes } {
  set bottom [expr { min($y0, $y1) }]
  set top [expr { max($y0, $y1) }]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 >= $bx0 && $x0 <= $bx1 && $x1 >= $bx0 && $x1 <= $bx1 && $by0 < $top && $by1 > $bottom } {
      return 1
    }
  }
  return 0
}

proc beside_macro_towards { x y to_x to_y boxes margin } {
  if { [off_macros $x $y $boxes $margin] } {
    return [list $x $y]
  }
  set best ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { !($x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin) } {
      continue
    }
    foreach point [list [list [expr { $x0 - $margin }] $y] [list [expr { $x1 + $margin }] $y] \
                     [list $x [expr { $y0 - $margin }]] [list $x [expr { $y1 + $margin }]]] {
      lassign $point px py
      if { ![off_macros $px $py $boxes $margin] } {
        continue
      }
      set distance [expr { abs($px - $to_x) + abs($py - $to_y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $px $py]
      }
    }
  }
  if { $best eq "" } {
    return ""
  }
  return [lrange $best 1 2]
}

# One sg13g2_buf_4 halfway to the loads of a driver's net that lie more than
# 200 um from it, moved off any macro; 1 if it was added
proc long_net_repeater { pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr { 15 * $dbu }]
  set boxes [macro_boxes]
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    return 0
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - driver_x driver_y
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu } {
      lappend far $load
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  if { [llength $far] == 0 } {
    puts "eco: [get_full_name $net] is over a limit with no load beyond 200 um, left"
    return 0
  }
  set centre_x [expr { $sum_x / [llength $far] }]
  set centre_y [expr { $sum_y / [llength $far] }]
  set point [halfway_off_macros $driver_x $driver_y $centre_x $centre_y $boxes $margin]
  if { $point eq "" } {
    puts "eco: [get_full_name $net] has no point beside the macros for a repeater, left"
    return 0
  }
  lassign $point x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -buffer_name eco_repeater
  return 1
}

proc repair_long_nets { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr { 15 * $dbu }]
  set boxes [macro_boxes]
  set repeaters 0
  # Drivers over the capacitance limit, and the drivers of pins over the
  # slew limit. In signoff-14 u_xbar/bank4/_271_, a sg13g2_a22oi_1 with
  # one load 290 um away, gave 3.6 ns of slew against 2.5 ns and was over
  # no capacitance limit.
  set drivers {}
  foreach name [concat [limit_violators max_capacitance] [limit_violators max_slew]] {
    set pin [pin_named $name]
    if { $pin eq "" } {
      continue
    }
    if { [get_property $pin direction] ne "output" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $pin] != 1 } {
        continue
      }
    }
    dict set drivers [get_full_name $pin] $pin
  }
  dict for {name pin} $drivers {
    incr repeaters [long_net_repeater $pin]
  }
  puts "eco: $repeaters long nets over the capacitance or slew limit, a repeater each"
}

# SRAM inputs over their slew limit
# The SRAMs' input pins take 0.6 ns of slew at most, where the standard
# cells allow 2.5 ns, so repair_design sees an edge that is slow upstream
# only once it reaches the SRAM, and sizing the last gate alone does not
# mend it. On eco-8 bank 5's A_REN and A_MEN read 0.65 ns on the ECO's
# parasitics in both rounds (0.662 ns at sign-off): their sg13g2_nand2_1
# drives 0.02 pF but takes 1.06 ns of slew at its B input from an
# sg13g2_inv_2 that drives 0.33 pF of wire. Each driver of such a pin is
# raised to the largest size of its family up to 8, and so is the driver of
# each of its inputs whose slew is over 0.4 ns.
proc upsize_cell { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master - family size] } {
    return 0
  }
  set best ""
  foreach candidate {2 4 8} {
    if { $candidate > $size && [get_lib_cells -quiet ${family}_$candidate] ne ""
         && [lsearch -exact $::env(DONT_USE_CELLS) ${family}_$candidate] < 0 } {
      set best ${family}_$candidate
    }
  }
  if { $best eq "" } {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $best] 0]
  puts "eco: [$inst getName] from $master to $best"
  return 1
}

#
# The SRAMs' limit is 0.5952 ns. In eco-11 neither round found bank 2's
# A_REN and A_MEN over it on the stage's own extraction, and sign-off read
# 0.621 ns on them (signoff-t11), so every SRAM input over
# macro_input_slew_bound is taken as well.
set macro_input_slew_bound 0.50
proc macro_inputs_near_slew_limit { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] == 1 && [get_property $pin slew_max] > $::macro_input_slew_bound } {
        lappend names [get_full_name $pin]
      }
    }
  }
  return $names
}

proc repair_macro_input_slew { } {
  set sized 0
  set names [lsort -unique [concat [limit_violators max_slew] [macro_inputs_near_slew_limit]]]
  foreach name $names {
    set pin [pin_named $name]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isPad] } {
      continue
    }
    set gate [$driver getInst]
    foreach input [$gate getITerms] {
      if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
        continue
      }
      set input_pin [get_pins -quiet [$gate getName]/[[$input getMTerm] getName]]
      if { $input_pin eq "" || [get_property $input_pin slew_max] <= 0.4 } {
        continue
      }
      set upstream [[$input getNet] getFirstOutput]
      if { $upstream ne "NULL" && ![[[$upstream getInst] getMaster] isBlock]
           && ![[[$upstream getInst] getMaster] isPad] && [[$input getNet] getSigType] ne "CLOCK" } {
        # A driver at its family's largest size gets a repeater on its
        # net instead: at the end of eco-33 bank 1's A_ADDR[7] read
        # 0.625 ns at sign-off behind a sg13g2_nand2_1 whose input took
        # 1.70 ns of slew from a sg13g2_a21oi_2 driving 0.263 pF.
        if { [upsize_cell [$upstream getInst]] } {
          incr sized
        } else {
          set upstream_pin [pin_named "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"]
          if { $upstream_pin ne "" } {
            incr sized [long_net_repeater $upstream_pin]
          }
        }
      }
    }
    incr sized [upsize_cell $gate]
  }
  puts "eco: $sized cells raised for SRAM inputs over their slew limit"
}

# Drivers near the capacitance limit
# The standard cells take 0.3 pF at most. Sign-off reads the routed nets'
# capacitance above the ECO's extraction at the slow corner, so a net that
# the ECO leaves just under the limit can end over it: on eco-8 the
# register u_core/u_regs/g_config[3].word[1] drove 303.7 fF at sign-off
# (signoff-t8) and was over no limit in the ECO's last report. Each
# register whose output drives more than near_cap_limit pF is raised to
# the larger size of its family, whose limit is higher. The pins are
# listed under a design-wide limit of that figure, which is raised again
# after. Only registers are taken: under that limit the list also holds
# buffers of 0.4 to 0.8 pF (eco-8 with signoff-t8's parasitics) whose own
# limits are well above their loads.
set near_cap_limit 0.26
proc repair_near_cap_limit { } {
  set_max_capacitance $::near_cap_limit [current_design]
  set names [limit_violators max_capacitance]
  set_max_capacitance 1000 [current_design]
  set sized 0
  foreach name $names {
    set pin [pin_named $name]
    if { $pin eq "" || [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
      continue
    }
    incr sized [upsize_cell $inst]
  }
  puts "eco: [llength $names] pins over $::near_cap_limit pF, $sized registers raised"
}

# Extracted parasitics at both corners, from a database on disk
# flow/eco_extract.tcl writes the SPEF in a session of its own. The clock
# tree escapes the slashes in its net names and its clones of clock gates
# keep them plain, so the SPEF reader finds only one kind whatever divider
# it takes. Escaped names are made plain while the files are written and
# read, and the files name | as their divider.
proc read_extracted_parasitics { database } {
  set ::env(ECO_EXTRACT_DATABASE) $database
  set ::env(ECO_EXTRACT_PREFIX) $::env(OBJECTS_DIR)/eco
  log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
  read_round_parasitics
  set ::extracted_nets [net_signatures]
}

# Each signal net's pins and the places of their cells, to tell which nets
# an edit has changed since the extraction. A resized cell keeps its place
# and its pins' names, and its nets keep their extracted wires.
proc net_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The timer's net of a database net: by its name, or, for the few names
# that hold a plain slash (the tree builder's clones of clock gates), by
# that name with | as the divider
proc timer_net { db_net } {
  set name [$db_net getName]
  set net [sta::find_net $name]
  if { $net eq "NULL" || [sta::sta_to_db_net $net] ne $db_net } {
    sta::set_path_divider |
    set net [sta::find_net [string map {\\ {}} $name]]
    sta::set_path_divider /
  }
  if { $net ne "NULL" && [sta::sta_to_db_net $net] ne $db_net } {
    set net NULL
  }
  return $net
}

# The round's SPEF files, read into the session
# With a list of nets, a copy of each file without them is read
# (flow/spef_keep.py). read_spef drops every parasitic of its corner, so
# those nets are estimated again one by one afterwards (placement
# estimates, on the RC in force).
proc read_round_parasitics { { excluded {} } } {
  set files {}
  foreach corner {slow fast} {
    set spef $::env(ECO_EXTRACT_PREFIX)_$corner.spef
    if { [llength $excluded] > 0 } {
      set listing $::env(ECO_EXTRACT_PREFIX)_changed.txt
      set channel [open $listing w]
      puts $channel [join $excluded \n]
      close $channel
      set copy $::env(ECO_EXTRACT_PREFIX)_${corner}_kept.spef
      log_cmd exec python3 $::flow_dir/spef_keep.py $spef $copy $listing >@ stdout 2>@ stderr
      set spef $copy
    }
    dict set files $corner $spef
  }
  set renamed {}
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if { [regsub -all {\\/} $name / plain] } {
      lappend renamed [list $object $name]
      $object rename $plain
    }
  }
  sta::set_path_divider |
  dict for {corner spef} $files {
    log_cmd read_spef -corner $corner -reduce $spef
  }
  sta::set_path_divider /
  foreach entry $renamed {
    lassign $entry object name
    $object rename $name
  }
  set estimated 0
  set unknown {}
  foreach name $excluded {
    set db_net [[ord::get_db_block] findNet $name]
    if { $db_net eq "NULL" } {
      continue
    }
    set net [timer_net $db_net]
    if { $net eq "NULL" } {
      lappend unknown $name
      continue
    }
    est::estimate_parasitic_net $net
    incr estimated
  }
  if { [llength $excluded] > 0 } {
    puts "eco: $estimated nets estimated after the extraction was read again without them"
  }
  if { [llength $unknown] > 0 } {
    utl::warn FLW 998 "[llength $unknown] nets left out of the extraction were not found by the timer\
      and have no wire parasitics, first [lindex $unknown 0]."
  }
  report_parasitic_annotation
}

# Design
set eco_input [expr { [env_var_exists_and_non_empty ECO_INPUT] ?
  $::env(ECO_INPUT) : "$::env(RESULTS_DIR)/5_3_fillcell.odb" }]
set eco_rounds [expr { [env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 1 }]
set antenna_rounds [expr { [env_var_exists_and_non_empty ECO_ANTENNA_ROUNDS] ? $::env(ECO_ANTENNA_ROUNDS) : 3 }]
step load {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $eco_input
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

step "remove fillers" {
  remove_fillers
}

# Parasitics after a change made on the database itself
# The port skew step and the hold cell swap below change the database
# itself, whose changed nets the estimator then holds in no consistent
# state, and the next repair_design or insert_buffer stops with EST-0104.
# As in the route stage's balance (flow/clock_balance.tcl), a placement
# estimate goes ahead of the global-route estimate, which clears that
# state. The round's extraction is then read again for the nets that are
# as they were when it was made; the nets that the round has changed get
# estimates, since the extraction holds wires that no longer match their
# pins.
proc refresh_parasitics { } {
  log_cmd estimate_parasitics -placement
  log_cmd estimate_parasitics -global_routing
  set now [net_signatures]
  set changed {}
  dict for {name signature} $::extracted_nets {
    if { ![dict exists $now $name] || [dict get $now $name] ne $signature } {
      lappend changed $name
    }
  }
  puts "eco: [llength $changed] nets changed since the extraction get estimates"
  if { [llength $changed] == 0 } {
    read_round_parasitics
  } else {
    read_round_parasitics $changed
  }
}

# Falling-edge registers against the shift-mode port skew: the sign-off
# bound is 3% of the 40 ns shift period, and the margin covers the change
# between the round's extraction and the routed result.
source $flow_dir/fall_clock.tcl
source $flow_dir/clock_mends.tcl
set port_skew_limit 1.2
set port_skew_margin 0.15
set fall_delay_margin 0.10

# Clock layers as in the route stage (flow/grt_prepare.tcl), for the clock
# nets that a round routes again
source $flow_dir/clock_layers.tcl

# Estimates of the nets that a round touches
# Every net that the repair touches is judged on estimates until it is
# routed again. On this design extraction reads long nets above the
# platform's nominal layer RC: net14354, estimated at 0.22 pF of wire in
# the first repair of eco-2, was routed over 1,963 um and extracted at
# 0.44 pF at slow, and a buf_1 sized on the estimate drove it, with 1.9 ns
# of delay on the worst setup path. For repair of design rules and setup
# the RC is therefore scaled (flow/layer_rc.tcl, ECO_ESTIMATE_SCALE); nets
# that keep their wires keep their extracted parasitics.
source $flow_dir/layer_rc.tcl
set estimate_scale [expr { [env_var_exists_and_non_empty ECO_ESTIMATE_SCALE] ?
  $::env(ECO_ESTIMATE_SCALE) : {1.3 1.1} }]

# Hold repair runs on the platform's layer RC, since wires estimated long
# would hide hold misses.
proc estimates_for { purpose } {
  if { $purpose eq "hold" } {
    scale_layer_rc 1 1
  } else {
    scale_layer_rc {*}$::estimate_scale
  }
}

# Shift-mode hold of scan_en and ring_din
# In eco-2 the shift-mode hold slack at the slow corner read +0.043 ns on
# estimates and -0.201 ns once routed, on scan_en to the scan enables of
# bank 7's return lanes (functional hold moved by 0.027 ns). scan_en's hold
# is therefore repaired 0.25 ns beyond its budget: its earliest tester
# change is taken 0.25 ns earlier during shift-mode hold repair only. The
# margin is not given to every shift hold path, since it would put delay
# cells on thousands of scan connections. ring_din gets it too: its one
# path into u_ring/shift[0] read +0.070 ns on the round's estimates in
# eco-11 and -0.047 ns at sign-off's slow corner (signoff-t11), since the
# reroute shortened the long net of its input buffer (259 against 294 fF
# in signoff-8), and signoff-3 missed on the same input.
set scan_enable_hold_margin 0.25
set hold_margin_ports {scan_en ring_din}
proc repair_shift_hold { } {
  set channel [open $::constraints(shift)]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^set_input_delay -clock core_clk -min (\S+) \$tester_inputs$} $text - earliest] } {
    utl::error FLW 975 "The shift constraints give the tester inputs no earliest change in the form expected."
  }
  estimates_for hold
  set_input_delay -clock core_clk -min [expr { $earliest - $::scan_enable_hold_margin }] [get_ports $::hold_margin_ports]
  repair_timing_helper -hold -hold_margin $::shift_hold_margin
  set_input_delay -clock core_clk -min $earliest [get_ports $::hold_margin_ports]
}

# Hold delay cells on missed shift setup paths
# The shift-mode hold repair of the tree stage can put a delay cell on a
# trunk that every register of a reset shares: in eco-21 hold13422
# (sg13g2_dlygate4sd3_1, 0.82 ns at slow) sat on rst_n ahead of the bypass
# of u_core_reset_sync, and the recovery of the output buffer's
# falling-edge registers, a half-period path from the tester, missed by
# 0.37 ns, while the removal checks behind the cell had 1.5 ns to spare at
# fast. Setup repair cannot take out a hold cell, and spent its 50 rounds
# on those endpoints. Each delay cell on a missed shift setup path becomes
# a plain buffer, and goes back wherever hold in either mode then falls
# under its margin.
proc relieve_hold_cells { } {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if { $pin eq "NULL" } {
        continue
      }
      set inst [$pin getInst]
      if { [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
        dict set cells [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  if { [dict size $cells] == 0 } {
    puts "eco: no hold delay cell on a missed shift setup path"
    return 0
  }
  estimates_for hold
  dict for {name master} $cells {
    log_cmd replace_cell $name sg13g2_buf_1
  }
  foreach mode {shift func} margin [list $::shift_hold_margin $::hold_margin] {
    use_mode $mode
    dict for {name master} $cells {
      set slack [get_property [get_pins $name/X] slack_min]
      if { $slack < $margin } {
        puts "eco: $name keeps $master: $mode hold [format %.3f $slack] ns as a buffer"
        log_cmd replace_cell $name $master
        dict unset cells $name
      }
    }
  }
  use_mode shift
  estimates_for setup
  # replace_cell outside the resizer leaves its nets' parasitics marked
  # invalid, and the next insert_buffer or repair then stops with EST-0104
  # (eco-35t, two hold cells swapped ahead of the fall delays).
  refresh_parasitics
  dict for {name master} $cells {
    puts "eco: $name ($master) is now sg13g2_buf_1"
  }
  return [dict size $cells]
}

# scan_en's buffers, from its pad up to the first cell of another kind
# This is the whole tree of the falling-edge registers, and the pad net of
# the rising-edge tree, which begins with a hold delay cell. Setup repair
# in shift mode leaves them alone (see delay_fall_registers in
# flow/fall_clock.tcl); hold repair may still add cells at their loads.
proc scan_enable_tree { } {
  set pad [[ord::get_db_block] findInst pad_scan_en/u_cell]
  if { $pad eq "NULL" } {
    utl::error FLW 963 "No scan_en pad cell pad_scan_en/u_cell."
  }
  set nets [list [[$pad findITerm p2c] getNet]]
  set cells {}
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      lappend cells $inst
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } {
        lappend nets $output
      }
    }
  }
  return [concat $nets $cells]
}

proc set_do_not_touch { objects flag } {
  foreach object $objects {
    $object setDoNotTouch $flag
  }
}

# Slew and capacitance keep a margin as well.
set design_args {-slew_margin 20 -cap_margin 20 -verbose}
append_env_var design_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0

# Hold margins
# In eco-2, functional hold at the fast corner read +0.030 ns on the
# round's estimates, +0.003 ns on the stage's own extraction after the
# reroute and -0.020 ns at sign-off, so the functional margin covers that
# 0.05 ns. In eco-4 the reroutes took more at the slow corner: functional
# hold there fell from +0.112 ns (repaired, round 1) to -0.013 ns (routed,
# round 2) and from +0.084 ns to -0.022 ns after the last reroute and its
# antenna diodes (3 endpoints at sign-off, in u_module0), while the fast
# corner fell by 0.05 ns. The functional margin is therefore 0.12 ns. Shift
# mode keeps 0.03 ns, since a wider margin there reaches the scan
# connections of every register.
set hold_margin 0.12
set shift_hold_margin 0.03

# Functional setup margin
# The last reroute moves the worst setup paths by up to 0.1 ns: from the
# round's estimates to the routed result, u_merge's event_limit paths went
# from +0.060 to +0.007 ns in eco-10 and from +0.027 to -0.074 ns in eco-14.
# In eco-29 the last reroute cost 0.29 ns against the round's estimates, on
# paths into the banks' SRAM pins. Functional setup repair therefore works
# to 0.30 ns, or to ECO_SETUP_MARGIN. Hold repair keeps the flow's setup
# margin, so that the margin does not bar hold buffers.
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0.30 }]
proc repair_functional_setup { } {
  set saved $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::setup_margin
  repair_timing_helper -setup
  set ::env(SETUP_SLACK_MARGIN) $saved
}

# One round of repair in both modes
proc repair_modes { round } {
  use_mode func
  record "routed $round"

  step "repair design $round" {
    estimates_for setup
    log_cmd repair_design {*}$::design_args
    mend_weak_clock_drivers
    mend_channel_clock_nets
    repair_clock_nets
    repair_long_nets
    repair_macro_input_slew
    repair_near_cap_limit
  }
  record "design rules $round"

  step "repair setup $round" {
    repair_functional_setup
  }
  record "setup $round"

  step "repair hold $round" {
    estimates_for hold
    repair_timing_helper -hold -hold_margin $::hold_margin
  }
  record "hold $round"
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -format end -group_path_count 5

  # Scan shift
  # scan_en is free in this mode, so its tree is repaired here. Setup
  # repair is bounded: 50 rounds are enough for the few shift paths that
  # miss, and more only add buffers on paths that the functional repair
  # then undoes.
  use_mode shift
  record "shift $round"

  # Shift-mode port skew at the falling-edge registers (flow/fall_clock.tcl),
  # in the first round, so that both modes are repaired and routed after it
  if { $round == 1 } {
    step "port skew" {
      if { [advance_fall_registers [expr { [get_property [get_clocks core_clk] period] / 2 }] \
              $::port_skew_limit $::port_skew_margin] > 0 } {
        refresh_parasitics
      }
    }
    record "port skew $round"
  }

  # insert_buffer estimates the nets that it makes. Reading the round's
  # SPEF again here would put the old parasitics on nets that the round's
  # repair has changed: in eco-23 that left 2,842 drivers unannotated and
  # 20 phantom capacitance misses that the round then repaired.
  # The hold delay cells go first, since their delay is not a shortfall
  # that a later clock should cover: in eco-25 the step ran before them,
  # read recovery misses of up to 0.7 ns at slow, and gave 82 registers
  # an sg13g2_dlygate4sd3_1 (0.59 ns at slow) where eco-24 had needed at
  # most an sg13g2_dlygate4sd2_1.
  step "fall delay $round" {
    relieve_hold_cells
    delay_fall_registers $::fall_delay_margin
  }
  record "fall delay $round"

  # repair_design passes over nets that case analysis holds constant, as
  # test_mode's is in both modes, so its case analysis is lifted for the
  # design rules.
  step "repair shift $round" {
    unset_case_analysis [get_ports test_mode]
    estimates_for setup
    log_cmd repair_design {*}$::design_args
    use_mode shift
    relieve_hold_cells
    set scan_enable_tree [scan_enable_tree]
    set_do_not_touch $scan_enable_tree 1
    repair_timing_helper -setup -max_iterations 50
    set_do_not_touch $scan_enable_tree 0
    repair_shift_hold
  }
  record "shift repaired $round"
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -format end -group_path_count 5

  # Both modes again
  # Shift-mode hold repair can cost functional setup, and functional setup
  # repair can undo shift-mode hold buffers, so each gets one more pass.
  use_mode func
  record "func after shift $round"

  step "repair func again $round" {
    estimates_for setup
    repair_functional_setup
    log_cmd repair_design {*}$::design_args
  }
  record "func again $round"

  use_mode shift
  step "repair shift again $round" {
    repair_shift_hold
  }
  record "shift final $round"
  report_checks -path_delay min -format end -group_path_count 5

  use_mode func
  record "func final $round"
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -format end -group_path_count 5
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}

# Cells and connections, to find what a round changed
proc snapshot { } {
  set placed {}
  set connected {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set connected [$net getName] [lsort [concat \
      [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
      [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return [list $placed $connected]
}

# Clock nets that detoured
# flow/clock_detours.py lists, from the database on disk, the routed clock
# nets whose wire is more than 100 um and half again longer than the half
# perimeter of their pins. The tree of route-7 had 92 clock nets over 300 um
# longer than that, up to 3.7 mm, around the gap between the output buffers
# and bank 7.
# The listing is read from the database before the round's edits, so the
# leaf nets that the clock mends removed are left out of it.
set removed_clock_nets {}
proc detoured_clock_nets { database } {
  set listing $::env(OBJECTS_DIR)/eco_clock_detours.txt
  file delete $listing
  log_cmd exec $::env(OPENROAD_EXE) -python -exit -no_splash \
    $::flow_dir/clock_detours.py $database $listing >@ stdout 2>@ stderr
  set channel [open $listing]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set nets {}
  foreach name $names {
    if { $name eq "" || $name in $::removed_clock_nets } {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 972 "Detoured clock net $name is not in the design."
    }
    lappend nets $net
  }
  return $nets
}

# Unrouted nets with a pin more than guide_distance_limit um from their
# guides, with that pin
# Cells that legalization moved leave their pins up to 3.4 um outside the
# guides of their nets (round 2 of eco-28), which the router bridges.
set guide_distance_limit 20
proc nets_off_their_guides { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr { $::guide_distance_limit * $dbu }]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getTermCount] < 2 || [$net getWire] ne "NULL" } {
      continue
    }
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if { !$placed } {
        continue
      }
      set nearest ""
      foreach box $boxes {
        set distance [expr { max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax]) }]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest eq "" || $nearest > $limit } {
        set where [expr { $nearest eq "" ? "no guides" : [format "%.1f um from its guides" [expr { $nearest / $dbu }]] }]
        lappend found [list $net "[$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName], $where" [$iterm getInst]]
        break
      }
    }
  }
  return $found
}

# Legalization and routing of what a round changed
# Cells that repair left alone are locked, so that only new, moved and
# resized cells move. Every net whose pins changed, or whose cells moved or changed
# master, loses its detailed wires before the incremental global route.
proc reroute { before last database { started 0 } } {
  lassign $before placed connected
  set ::round_diodes {}
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq [dict get $placed $name] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  step legalize {
    if { !$started } {
      log_cmd global_route -start_incremental
    }
    log_cmd detailed_placement
    check_placement -verbose
  }

  # Detoured clock nets are listed, not routed again: in eco-t1 the 105
  # detoured nets of route-7 that the first round took up came back as long
  # (83,444 um over their pins' half perimeter before, 83,473 um after),
  # and taking their wires off here stopped eco-2 (dbWire::destroy).
  set detoured [detoured_clock_nets $database]
  puts "eco: [llength $detoured] detoured clock nets, left as routed"
  foreach net [$block getNets] {
    set name [$net getName]
    set touched [expr { ![dict exists $connected $name] }]
    if { !$touched } {
      set pins [lsort [concat \
        [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
        [lmap bterm [$net getBTerms] { $bterm getName }]]]
      set touched [expr { $pins ne [dict get $connected $name] }]
    }
    if { !$touched } {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if { ![dict exists $placed $name] || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
          ne [dict get $placed $name] } {
          set touched 1
          break
        }
      }
    }
    if { $touched && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL" } {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"

  step "global route" {
    log_cmd global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A pin far from its net's guides is reached off them, across whatever
  # lies between, as the parent net of a driver copy was across bank 7 in
  # eco-28 (252 um). Such a net joined a new pin, or its cell moved,
  # through the database outside the incremental global route, which kept
  # its old guides. The cell of the far pin moves one site and back while
  # an incremental route is open, so that its nets are routed again. In the
  # trials of eco-34 neither that nor taking a pin off and putting it back
  # gave the two nets of a moved leaf driver new guides (still 284 and
  # 22 um from them), so the cause is not found. The stage stops if a pin
  # is still far from its guides, rather than after the detailed route.
  set off_guides [nets_off_their_guides]
  if { [llength $off_guides] > 0 } {
    puts "eco: [llength $off_guides] nets to route have a pin far from their global route, routed globally again"
    foreach entry $off_guides {
      puts "eco:   [lindex $entry 1]"
    }
    log_cmd global_route -start_incremental
    foreach entry $off_guides {
      set inst [lindex $entry 2]
      set site [[lindex [$block getRows] 0] getSite]
      lassign [$inst getLocation] x y
      $inst setLocation [expr { $x + [$site getWidth] }] $y
      $inst setLocation $x $y
    }
    log_cmd global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_guides.rpt
    set off_guides [nets_off_their_guides]
    if { [llength $off_guides] > 0 } {
      utl::error FLW 981 "[llength $off_guides] nets to route have a pin far from their global route,\
        first [lindex $off_guides 0 1]."
    }
  }

  step "detailed route" {
    detailed_route_checked
  }

  # Rerouted long nets can break the antenna rules again. Diodes and
  # another detailed route follow, three times at most, judged with the
  # antenna margin below.
  # ECO_ANTENNA_ROUNDS = 0 leaves them out, for trials judged on timing.
  if { $last } {
    step antennas {
      set rounds 0
      set_antenna_margin
      while { $rounds < $::antenna_rounds && [check_antennas] } {
        set diodes_before [diode_names]
        repair_antennas
        new_diodes $diodes_before
        if { [llength $::round_diodes] == 0 } {
          puts "eco: repair_antennas added no diode, rounds end"
          break
        }
        detailed_route_checked
        incr rounds
      }
      clear_antenna_margin
    }
  }
}

# Antenna margin
# The kit's antenna deck read strictly (make antenna-strict) flagged four
# gate areas in strict-9 on the release layout, at 200.4 and 200.5 against
# the cumulative area ratio of 200: two inputs of u_regs/_2357_ on
# u_regs/net11601 and two of u_correct3/return_gain[5] on ret_data[117].
# check_antennas read net11601's worst gate at 199.67 on the same layout,
# so the router's model of the wires and the deck's polygons differ by a
# few tenths at the limit. The antenna rounds of the ECO therefore judge
# every cumulative area ratio of 200 in the technology against 190; on
# the release layout that flags 24 nets (44 at 180), both nets above among
# them. repair_antennas -ratio_margin changed nothing on the routed
# database (no violation found at margins of 5, 10 and 60), so the margin
# is set on the rules of the session and taken off after the rounds; the
# database is written with the rules of the technology LEF, and the final
# check_antennas of the stage judges against those.
set antenna_car_limit 200.0
set antenna_car_margin [expr { [env_var_exists_and_non_empty ECO_ANTENNA_CAR] ?
  $::env(ECO_ANTENNA_CAR) : 190.0 }]
proc antenna_rules { } {
  set rules {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer hasDefaultAntennaRule] } {
      set rule [$layer getDefaultAntennaRule]
      if { [$rule getCAR] == $::antenna_car_limit || [$rule getCAR] == $::antenna_car_margin } {
        lappend rules [list [$layer getName] $rule]
      }
    }
  }
  return $rules
}
proc set_antenna_margin { } {
  set layers {}
  foreach entry [antenna_rules] {
    lassign $entry name rule
    $rule setCAR $::antenna_car_margin
    lappend layers $name
  }
  if { [llength $layers] == 0 } {
    utl::error FLW 995 "No layer has a cumulative antenna ratio of $::antenna_car_limit."
  }
  puts "eco: antenna rounds judge a cumulative area ratio of $::antenna_car_margin on [join $layers {, }]"
}
proc clear_antenna_margin { } {
  foreach entry [antenna_rules] {
    lassign $entry name rule
    $rule setCAR $::antenna_car_limit
  }
}

proc diode_names { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Diodes that the last repair_antennas added
proc new_diodes { before } {
  set ::round_diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![dict exists $before [$inst getName]] } {
      lappend ::round_diodes $inst
    }
  }
  puts "eco: [llength $::round_diodes] diodes added"
}

# Detailed route, with pins left without access
# In an antenna round on the routed design, a new diode can take the
# access of a neighbour's pin, and the router then stops at once with
# DRT-1231 (first seen on a scan input of u_correct3 in the ECO trial on
# route-7). The router's messages go to a file that is copied into the log;
# on DRT-1231 the round's diodes within 3 um of that pin's cell go again,
# the wires of every net that they and the cell touch are taken off, and the
# route runs again, three times at most. Diodes added at global route, ahead
# of the round's detailed route, and a move of the cell to another site both
# left pins without access in eco-2 (four attempts, runs/route.rst), so
# diodes come only after the detailed route, as in eco-1.
set ::round_diodes {}
proc detailed_route_checked { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for { set attempt 0 } { $attempt < 4 } { incr attempt } {
    file delete $::route_report
    set capture $::env(OBJECTS_DIR)/eco_detailed_route.log
    utl::redirectFileBegin $capture
    set status [catch { detailed_route {*}$::route_args } message]
    utl::redirectFileEnd
    set channel [open $capture]
    set text [read $channel]
    close $channel
    puts -nonewline $text
    if { !$status } {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if { $attempt == 3 || [llength $pins] == 0 } {
      error $message
    }
    foreach {- pin} $pins {
      set inst_name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if { $inst eq "NULL" } {
        utl::error FLW 973 "DRT-1231 names $pin, whose cell is not in the design."
      }
      set box [$inst getBBox]
      set margin [expr { 3 * $dbu }]
      set nets {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
          lappend nets [$iterm getNet]
        }
      }
      set kept {}
      foreach diode $::round_diodes {
        set diode_box [$diode getBBox]
        if { [$diode_box xMax] < [$box xMin] - $margin || [$diode_box xMin] > [$box xMax] + $margin
          || [$diode_box yMax] < [$box yMin] - $margin || [$diode_box yMin] > [$box yMax] + $margin } {
          lappend kept $diode
          continue
        }
        foreach iterm [$diode getITerms] {
          if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
            lappend nets [$iterm getNet]
          }
          $iterm disconnect
        }
        puts "eco: diode [$diode getName] removed beside $pin"
        odb::dbInst_destroy $diode
      }
      set ::round_diodes $kept
      foreach net [lsort -unique $nets] {
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: no access to $pin, [llength [lsort -unique $nets]] nets to route again"
    }
  }
}

# Detailed routing with the flow's own settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
set route_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [concat [list -output_drc $route_report \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# Rounds
# Each round reads the extraction of the database as it stands, repairs,
# and routes what it changed. Global-route estimates stand in for the nets
# that a round touches until they are routed; the next round reads them
# extracted. In eco-1 a single round had read -0.37 ns of setup on its
# estimates and -1.87 ns once routed and extracted.
# The global route of the input is loaded first, so that the estimates of
# touched nets come from their new global routes.
# From the second round on, and on an ECO_INPUT, the whole design is routed
# globally again before the round's estimates. A later repair_design that
# reached a net whose global route had lost one of its pins stopped with
# RSZ-0074 (no tree from the global routes: u_xbar/net8714 in round 2 of
# eco-31, u_xbar/bank1/net8764 at the start of eco-30 on the routed
# result). A fresh route of every net, which the detailed wires outlast,
# was meant to give the estimates routes that reach every pin, but round 2
# of eco-32 stopped the same way after it (u_xbar/bank7/net8670, a route to
# 3 of 4 pins). Its round 1 had already routed at +0.281 ns of functional
# setup at slow and +0.068 ns of hold at fast, so the stage runs one round
# by default (ECO_ROUNDS), followed by its antenna rounds and touch-up.
step "global-route estimates" {
  log_cmd estimate_parasitics -global_routing
}
set round_input $eco_input
for { set round 1 } { $round <= $eco_rounds } { incr round } {
  set last [expr { $round == $eco_rounds }]
  if { $round > 1 || [env_var_exists_and_non_empty ECO_INPUT] } {
    step "global route again $round" {
      log_cmd global_route -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round$round.rpt
      log_cmd estimate_parasitics -global_routing
    }
  }
  step "extraction $round" {
    read_extracted_parasitics $round_input
  }
  set before [snapshot]
  repair_modes $round

  # ECO_REPAIR_ONLY stops after the first round's repair, to judge it
  # without routing
  if { [env_var_equals ECO_REPAIR_ONLY 1] } {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
    summary
    exit
  }

  reroute $before $last $round_input
  if { !$last } {
    set round_input $::env(RESULTS_DIR)/5_4_eco_round$round.odb
    orfs_write_db $round_input
  }
}

# Touch-up of the last reroute
# No repair follows the last round's reroute and antenna rounds, and
# signoff-10 read one pin over the capacitance limit on the release layout:
# u_module1/place8259/X, a sg13g2_buf_1 from placement with one load across
# the bank column on 1,217 um of wire, 318.9 fF against 300 fF. The routed
# result is therefore extracted once more, and each pin still over a
# Liberty limit gets the long-net repeater, and each clock net with a pin
# over 0.18 ns at slow (about 150 ps at typical) its driver copies, and
# each falling-edge register under 0.03 ns of shift setup or recovery
# slack a larger delay cell (flow/fall_clock.tcl), and the endpoints that
# miss setup or hold get the timing repair below. repair_design does not
# run here: in eco-t17, repair_design with its margins at this point
# buffered 49 nets on placement estimates and setup fell to -0.952 ns.
# What changed is routed again with its antenna rounds, twice at
# most. ECO_TOUCH_UP_ROUNDS = 0 leaves the step out.
set touch_up_clock_slew_bound 0.18
set touch_up_fall_margin 0.03

# Timing of the touch-up
# The touch-up's clock driver copies move the arrival of their subtrees
# after the round's last hold repair, and the round's reroute moves the
# worst paths. The touch-up therefore counts the endpoints that miss setup
# or hold in either mode on the routed extraction, and repairs them with
# margins of its own, which cover its small reroute.
set touch_up_setup_margin 0.10
set touch_up_hold_margin 0.05
proc timing_misses { } {
  set count 0
  foreach delay {max min} {
    incr count [llength [find_timing_paths -path_delay $delay -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $count
}
proc misses { delay } {
  return [expr { [llength [find_timing_paths -path_delay $delay -slack_max 0]] > 0 }]
}
proc touch_up_timing { } {
  use_mode func
  if { [misses max] } {
    set saved $::setup_margin
    set ::setup_margin $::touch_up_setup_margin
    estimates_for setup
    repair_functional_setup
    set ::setup_margin $saved
  }
  if { [misses min] } {
    estimates_for hold
    repair_timing_helper -hold -hold_margin $::touch_up_hold_margin
  }
  use_mode shift
  if { [misses max] } {
    estimates_for setup
    set scan_enable_tree [scan_enable_tree]
    set_do_not_touch $scan_enable_tree 1
    repair_timing_helper -setup -max_iterations 50
    set_do_not_touch $scan_enable_tree 0
  }
  if { [misses min] } {
    repair_shift_hold
  }
  use_mode func
}
proc touch_up_count { } {
  use_mode func
  set bound $::clock_slew_bound
  set ::clock_slew_bound $::touch_up_clock_slew_bound
  set count [expr { [llength [limit_violators max_slew]] + [llength [limit_violators max_capacitance]]
    + [fanout_violations] + [dict size [clock_nets_over_slew_bound]] }]
  set ::clock_slew_bound $bound
  set misses [timing_misses]
  use_mode shift
  incr count [expr { [llength [limit_violators max_slew]] + [llength [limit_violators max_capacitance]]
    + [llength [fall_registers_under $::touch_up_fall_margin]] }]
  incr misses [timing_misses]
  use_mode func
  puts "eco: $misses endpoints miss setup or hold in the two modes"
  return [expr { $count + $misses }]
}
set touch_up_rounds [expr { [env_var_exists_and_non_empty ECO_TOUCH_UP_ROUNDS] ?
  $::env(ECO_TOUCH_UP_ROUNDS) : 2 }]
for { set touch 1 } { $touch <= $touch_up_rounds } { incr touch } {
  set round_input $::env(RESULTS_DIR)/5_4_eco_touch$touch.odb
  orfs_write_db $round_input
  step "extraction touch-up $touch" {
    read_extracted_parasitics $round_input
  }
  use_mode func
  record "touch-up $touch"
  set count [touch_up_count]
  puts "eco: touch-up $touch: $count pins, drivers and clock nets over a limit or bound"
  if { $count == 0 } {
    break
  }
  # The antenna rounds added diodes to nets after their last global route,
  # whose routes then miss a pin (RSZ-0074 on the first trial), so the nets
  # that this repair changes are estimated on placement.
  # The incremental global route begins ahead of the repair. Nets that
  # insert_buffer makes before it begins, on placement estimates, are
  # unknown to it: in eco-21 and eco-21r the output net of a touch-up
  # repeater (net15912) got no route and no wire, and the stage stopped
  # with FLW-0971.
  set before [snapshot]
  log_cmd global_route -start_incremental
  step "touch-up design rules $touch" {
    log_cmd estimate_parasitics -placement
    read_round_parasitics
    estimates_for setup
    set bound $::clock_slew_bound
    set ::clock_slew_bound $::touch_up_clock_slew_bound
    mend_weak_clock_drivers
    mend_channel_clock_nets
    repair_clock_nets
    set ::clock_slew_bound $bound
    repair_long_nets
    repair_macro_input_slew
    use_mode shift
    delay_fall_registers $::touch_up_fall_margin
    touch_up_timing
  }
  record "touch-up repaired $touch"
  if { [snapshot] eq $before } {
    puts "eco: touch-up $touch changed nothing"
    log_cmd global_route -end_incremental -allow_congestion
    break
  }
  reroute $before 1 $round_input 1
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL" } {
      puts "eco: unrouted [$net getName]"
    }
  }
  utl::error FLW 971 "Nets are left unrouted after the ECO."
}

# Violations that the last detailed route left
# The router stops after its iterations whether or not it is clean, and
# eco-7b went on to the GDS with 131 shorts between two clock nets and the
# supply straps on Metal5, which only the sign-off run found. The last
# detailed route's report must exist and list no violation.
proc router_violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 979 "The detailed router wrote no report at $report."
  }
  set channel [open $report]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
  return $count
}
set violations [router_violations $route_report]
if { $violations > 0 } {
  utl::error FLW 978 "The ECO's detailed route left $violations violations ($route_report)."
}
utl::info FLW 980 "The ECO's detailed route left no violation."

step fill {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  # global_connect leaves dont_touch cells alone: the link capture delay
  # cells of the tree stage (flow/cts_finish.tcl) stood on no supply net in
  # closure run 5, which the sign-off IR check found. Their supply pins are
  # joined here, and the stage stops if any supply pin is left on no net.
  set vdd_net [[ord::get_db_block] findNet VDD]
  set vss_net [[ord::get_db_block] findNet VSS]
  set joined 0
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} || [$iterm getNet] ne "NULL" } {
        continue
      }
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [expr { $type eq "POWER" ? $vdd_net : $vss_net }]
      $inst setDoNotTouch $touch
      incr joined
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        lappend left "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $left] > 0 } {
    utl::error FLW 976 "[llength $left] supply pins on no net, first [lindex $left 0]."
  }
  utl::info FLW 977 "Supply pins joined after global_connect: $joined; none left on no net."
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
use_mode func
unset_path_exceptions -to [get_clocks out_clk]
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Routed result
step "extraction final" {
  read_extracted_parasitics $::env(RESULTS_DIR)/5_route.odb
}
use_mode func
record "routed again"
use_mode shift
record "routed again"
summary

# Falling-edge registers against the shift-mode port skew
# Sourced by flow/eco.tcl.
#
# In shift mode every register shifts on core_clk, and the sign-off command
# holds each register on a port path within 3% of the 40 ns period (1.2 ns)
# of their mean clock arrival at every corner. The output buffer's
# falling-edge registers take core_clk's falling edge, which the clock input
# pad passes about 1.05 ns later than the rising one at the slow corner
# (sg13g2_IOPadIn at the constraints' 1.0 ns input transition: 1.19 ns
# falling against 0.14 ns rising, on the tree stage's database of closure
# run 7 with placement parasitics). The read side of them, the read address
# and read enable, hangs at the bottom of the output clock's tree, behind
# its clock mux, six buffers below the tap. In signoff-t6 ten of them were
# over the bound, read_address_fall[7] at 4.678 ns against a mean of
# 3.395 ns.
#
# Each falling-edge register whose arrival is above (mean + limit - margin)
# has its clock inverter taken up its tree, one buffer at a time and two at
# most, to the first net whose arrival brings the register within that
# bound, which has fewer than eight loads and whose driver is not across a
# macro from the inverter. Only the tree builder's own
# buffers (clkbuf_*) are passed, so that no inverter hangs on a tap or the
# trunk, whose balance flow/clock_taps.tcl and flow/clock_balance.tcl set.
# The output link's DDR flops (u_link_tx) are left out: their clocks are
# balanced against the forwarded out_clk, which the DDR window depends on.
# Arrivals are the late ones of the session's corners (the slow corner's on
# this design), with the falling-edge registers' half period taken off. On
# the tree stage's placement estimates the step picked far more registers
# than sign-off had found over (136 against 10), so it runs on the ECO's
# extracted parasitics only.
#
# An earlier clock takes the same time from every path into the register.
# In eco-10 the step took write_data_fall[34]'s inverter up by about
# 0.30 ns; the shift-mode setup of scan_en into its scan enable then missed
# by 0.058 ns at the fast corner in signoff-8, since scan_en may change up
# to 20 ns after the rising edge and reaches the register through its pad
# and tree, which the ECO's setup repair could not shorten. A register is
# therefore moved only where the worst setup and recovery slack at its
# inputs, over the session's corners in shift mode, covers the advance
# with fall_setup_margin to spare.
set fall_setup_margin 0.10

proc fall_register_slack { register_pin } {
  set inst [[sta::sta_to_db_pin $register_pin] getInst]
  set worst ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if { $name eq "CLK" } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if { [llength $pin] != 1 } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    utl::error FLW 962 "No timed input on [$inst getName] for the port skew step."
  }
  return $worst
}

proc db_pin_arrival { iterm property } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    utl::error FLW 961 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return [get_property $pin $property]
}

proc fall_register_arrival { pin half_period } {
  return [expr { [get_property $pin arrival_max_rise] - $half_period }]
}

# Whether the box between two cells overlaps an SRAM
# The clock layers are Metal4 and Metal5, and over an SRAM only Metal5 is
# free, between the macro grid's straps. In eco-7b the read-side inverters
# below the output buffer SRAMs were moved to two nets whose drivers stand
# above obuf_lo, 280 um away across it; the ECO's router left 131 shorts
# between those nets and the supply straps on Metal5 there (LVS and the
# routing check of signoff-7 failed on them). A net above is taken only if
# the box between its driver and the inverter touches no macro.
proc fall_crosses_macro { first second } {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  set left [expr { min($x0, $x1) }]
  set right [expr { max($x0, $x1) }]
  set bottom [expr { min($y0, $y1) }]
  set top [expr { max($y0, $y1) }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom } {
      return 1
    }
  }
  return 0
}

# Mean clock arrival of the port registers in shift mode, and the bound
# that keeps a register within limit - margin of it
proc port_skew_bound { rising falling half_period limit margin } {
  set arrivals [concat [lmap pin $rising { get_property $pin arrival_max_rise }] \
    [lmap pin $falling { fall_register_arrival $pin $half_period }]]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [list $mean [expr { $mean + $limit - $margin }]]
}

proc core_clock_pins { edge } {
  set pins {}
  foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_memory] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc advance_fall_registers { half_period limit margin } {
  set rising [core_clock_pins rise]
  set falling [core_clock_pins fall]
  if { [llength $rising] == 0 || [llength $falling] == 0 } {
    utl::error FLW 960 "No rising or no falling core_clk registers for the port skew step."
  }
  lassign [port_skew_bound $rising $falling $half_period $limit $margin] mean bound
  puts [format "eco: port skew: %d rising and %d falling registers, mean arrival %.3f ns, bound %.3f ns" \
    [llength $rising] [llength $falling] $mean $bound]

  set moved 0
  set left 0
  foreach pin $falling {
    set arrival [fall_register_arrival $pin $half_period]
    if { $arrival <= $bound } {
      continue
    }
    set register [get_full_name $pin]
    if { [string match u_core/u_link_tx/* $register] } {
      continue
    }
    # The inverter that clocks the register, and the net at its input
    set clock_net [[sta::sta_to_db_pin $pin] getNet]
    set inverter_pin [$clock_net getFirstOutput]
    if { $inverter_pin eq "NULL" || ![string match sg13g2_inv_* [[[$inverter_pin getInst] getMaster] getName]] } {
      puts [format "eco: port skew: %s at %.3f ns has no clock inverter of its own, left" $register $arrival]
      incr left
      continue
    }
    set inverter [$inverter_pin getInst]
    set input [$inverter findITerm A]
    set leaf [$input getNet]
    set leaf_arrival [db_pin_arrival $input arrival_max_fall]
    # Up the tree, buffer by buffer
    set net $leaf
    set chosen ""
    for { set level 0 } { $level < 2 } { incr level } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set buffer [$driver getInst]
      if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]]
        || ![string match clkbuf_* [$buffer getName]] } {
        break
      }
      set net [[$buffer findITerm A] getNet]
      if { $net eq "NULL" } {
        break
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
        break
      }
      set estimate [expr { $arrival - ($leaf_arrival - [db_pin_arrival $driver arrival_max_fall]) }]
      set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
      if { $loads >= 8 || [fall_crosses_macro [$driver getInst] $inverter] } {
        continue
      }
      set chosen [list $net $estimate]
      if { $estimate <= $bound } {
        break
      }
    }
    if { $chosen eq "" } {
      puts [format "eco: port skew: %s at %.3f ns has no net above it with room, left" $register $arrival]
      incr left
      continue
    }
    lassign $chosen net estimate
    set slack [fall_register_slack $pin]
    if { $slack < $arrival - $estimate + $::fall_setup_margin } {
      puts [format "eco: port skew: %s at %.3f ns has %.3f ns of setup slack against an advance of %.3f ns, left" \
        $register $arrival $slack [expr { $arrival - $estimate }]]
      incr left
      continue
    }
    $input disconnect
    $input connect $net
    puts [format "eco: port skew: %s at %.3f ns, inverter %s from %s to %s, about %.3f ns" \
      $register $arrival [$inverter getName] [$leaf getName] [$net getName] $estimate]
    incr moved
  }
  puts "eco: port skew: $moved clock inverters moved up their tree, $left registers over the bound left as they are"
  return $moved
}

# Falling-edge registers against the tester's window
# The tester may change scan_en and rst_n up to 20 ns after the rising edge,
# which is exactly when core_clk falls at the pad, so in shift mode their
# scan enable and reset reach the falling-edge registers in time only
# because those registers' clocks come later than the pad and tree of the
# two inputs. scan_en's path is its pad (0.97 ns falling at fast) and a
# repeated tree 2.6 mm long down to the output buffer, which setup repair
# only made worse: in the first round of eco-22 it went from -0.105 to
# -0.27 ns on the round's estimates, and in the second it stopped the
# stage with RSZ-0074 on that tree. Each falling-edge register whose worst
# shift setup or recovery slack is under the margin therefore gets a cell
# between its own clock inverter and its clock pin, the smallest that
# covers the shortfall at the fast corner, where the scan enable binds.
# A register is left where its functional setup slack through Q would not
# cover the cell's delay at the slow corner with fall_delay_margin, since
# its output then has that much less time to the next rising edge.
# A register that already has such a cell and is still under the margin
# gets a larger one: in eco-24, write_data_fall[60] behind its
# sg13g2_dlygate4sd2_1 read -0.007 ns at fast after the last reroute, on a
# branch of the scan enable tree 0.17 ns slower than the one it had been
# judged on. The delays are Liberty's at one register's load.
# No cell may take a register's clock past the port skew bound of the
# step above: in eco-29 the step gave 104 of 108 falling-edge registers a
# cell, and the shift-mode port skew at slow rose from 1.351 ns
# (signoff-13) to 1.776 ns (signoff-15). The cell's slow delay counts
# against the bound, with the same margin, or against the latest port
# register's arrival where that is later: in eco-32 the output buffer's
# read side came at 5.13 ns against a mean of 3.25 ns before any cell, with
# no net above it to take its inverters, and the write side's registers at
# 4.26 to 4.39 ns missed shift setup at fast by up to 0.11 ns. A cell that
# keeps a register within the latest arrival leaves the skew as it is.
set fall_delay_cells {
  sg13g2_buf_1          0.040 0.090
  sg13g2_dlygate4sd1_1  0.085 0.195
  sg13g2_dlygate4sd2_1  0.125 0.270
  sg13g2_dlygate4sd3_1  0.250 0.590
}

# Falling-edge registers under the margin in shift mode, each with the
# cell that drives its clock pin
proc fall_registers_under { margin } {
  set registers {}
  foreach pin [all_registers -fall_clock core_clk -clock_pins] {
    set register [get_cells -of_objects $pin]
    if { [get_property $register is_memory] || [string match u_core/u_link_tx/* [get_full_name $register]] } {
      continue
    }
    set slack [fall_register_slack $pin]
    if { $slack < $margin } {
      lappend registers [list [get_full_name $register] $slack [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]]
    }
  }
  return $registers
}
proc delay_fall_registers { margin } {
  set candidates {}
  foreach entry [fall_registers_under $margin] {
    lassign $entry register slack driver
    set master ""
    if { $driver ne "NULL" } {
      set master [[[$driver getInst] getMaster] getName]
    }
    if { $driver ne "NULL" && [string match *eco_fall_delay* [[$driver getInst] getName]] } {
      lappend candidates [list $register $slack [$driver getInst] $master]
    } elseif { [string match sg13g2_inv_* $master] } {
      lappend candidates [list $register $slack "" ""]
    } else {
      puts [format "eco: fall delay: %s at %.3f ns has no clock inverter or delay cell of its own, left" $register $slack]
    }
  }
  if { [llength $candidates] == 0 } {
    puts "eco: fall delay: no falling-edge register under [format %.2f $margin] ns in shift mode"
    return 0
  }

  # Clock arrivals against the port skew bound, read in shift mode
  set half_period [expr { [get_property [get_clocks core_clk] period] / 2 }]
  set rising [core_clock_pins rise]
  set falling [core_clock_pins fall]
  lassign [port_skew_bound $rising $falling $half_period $::port_skew_limit $::port_skew_margin] mean bound
  set latest [tcl::mathfunc::max {*}[lmap pin $rising { get_property $pin arrival_max_rise }] \
    {*}[lmap pin $falling { fall_register_arrival $pin $half_period }]]
  set bound [expr { max($bound, $latest) }]
  set arrivals {}
  foreach candidate $candidates {
    set register [lindex $candidate 0]
    dict set arrivals $register [fall_register_arrival [get_pins $register/CLK] $half_period]
  }
  puts [format "eco: fall delay: mean shift-mode arrival %.3f ns, latest %.3f ns, bound %.3f ns" $mean $latest $bound]

  # The smallest cell that covers the shortfall, or else the largest that
  # the functional slack through Q allows
  use_mode func
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate register slack delay_cell master
    set output [get_pins -quiet $register/Q]
    set output_slack [expr { [llength $output] == 1 ? [get_property $output slack_max] : 0 }]
    set fast_now 0.0
    set slow_now 0.0
    set larger [expr { $master eq "" }]
    set pick ""
    foreach { cell fast slow } $::fall_delay_cells {
      if { !$larger } {
        if { $cell eq $master } {
          set fast_now $fast
          set slow_now $slow
          set larger 1
        }
        continue
      }
      if { $output_slack < $slow - $slow_now + $::fall_delay_margin
           || [dict get $arrivals $register] + $slow - $slow_now > $bound } {
        break
      }
      set pick [list $cell $fast $slow]
      if { $fast - $fast_now >= $margin - $slack } {
        break
      }
    }
    if { $pick eq "" } {
      puts [format "eco: fall delay: %s at %.3f ns, functional slack through Q %.3f ns, clock at %.3f ns, left" \
        $register $slack $output_slack [dict get $arrivals $register]]
      continue
    }
    lappend chosen [list $register $slack $delay_cell {*}$pick]
  }

  foreach candidate $chosen {
    lassign $candidate register slack delay_cell cell fast slow
    if { $delay_cell ne "" } {
      log_cmd replace_cell [$delay_cell getName] $cell
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $register/CLK] -buffer_name eco_fall_delay
      set net [[sta::sta_to_db_pin [get_pins $register/CLK]] getNet]
      $net setSigType CLOCK
    }
    puts [format "eco: fall delay: %s at %.3f ns, %s (about %.3f ns at fast)" $register $slack $cell $fast]
  }
  use_mode shift
  puts "eco: fall delay: [llength $chosen] of [llength $candidates] falling-edge registers under the margin delayed"
  return [llength $chosen]
}

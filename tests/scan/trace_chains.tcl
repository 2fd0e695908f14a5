# Netlist and scan chain trace of the placed database
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)

# Netlist without the cells that have no function
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if { [regexp {^(bondpad|sg13g2_Corner|sg13g2_Filler|sg13g2_IOPad(IO)?V(dd|ss)|sg13g2_fill|sg13g2_decap|sg13g2_antenna)} $name] } {
      lappend physical $name
    }
  }
}

# A cell named like a net is legal in the database but not in Verilog
set renamed 0
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "Cells renamed apart from their nets: $renamed"
write_verilog -remove_cells $physical $out_dir/evr_chip.v

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate|dlyb|clkbuf)} [master_of $inst]]
}

proc is_inverter { inst } {
  return [regexp {^sg13g2_(inv|clkinv)} [master_of $inst]]
}

proc pad_net { port pin } {
  set net [[ord::get_db_block] findBTerm $port]
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [[$net getNet] getITerms] {
    if { [string match sg13g2_IOPad* [master_of [$iterm getInst]]] } {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Source of a net through buffers and inverters, with the inversion count
proc source_of { net } {
  set inversions 0
  set steps 0
  while { $net != "NULL" && $steps < 100 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list $net $inversions]
    }
    set inst [$driver getInst]
    if { [is_buffer $inst] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [is_inverter $inst] } {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $net $inversions]
    }
    incr steps
  }
  return [list $net $inversions]
}

set ::clock_roots {}

# Functional clock root of a clock pin: through buffers, inverters, clock
# gates and the test_mode clock muxes (A0 is the functional clock) to a pad
proc clock_root { net } {
  set key [$net getName]
  if { ![dict exists $::clock_roots $key] } {
    dict set ::clock_roots $key [trace_clock $net]
  }
  return [dict get $::clock_roots $key]
}

proc trace_clock { net } {
  set inversions 0
  for { set steps 0 } { $steps < 100 } { incr steps } {
    lassign [source_of $net] net count
    incr inversions $count
    set driver [expr { $net == "NULL" ? "NULL" : [driver_of $net] }]
    if { $driver == "NULL" } {
      return [list unknown $inversions]
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if { [string match sg13g2_IOPadIn $master] } {
      return [list [[[$inst findITerm pad] getNet] getName] $inversions]
    } elseif { [string match sg13g2_*lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_mux2* $master] && [lindex [source_of [[$inst findITerm S] getNet]] 0] == $::test_mode } {
      set net [[$inst findITerm A0] getNet]
    } else {
      return [list "$master [plain_name $inst]" $inversions]
    }
  }
  return [list unknown $inversions]
}

# Scan inputs on a net, through buffers
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_of $inst]
    if { [string match sg13g2_sdf* $master] && $pin == "SCD" } {
      lappend found [list flop $inst]
    } elseif { [string match sg13g2_dllrq* $master] && $pin == "D" && [string match scan_lockup_* [plain_name $inst]] } {
      lappend found [list latch $inst]
    } elseif { [string match sg13g2_mux2* $master] && $pin == "A1" && [lindex [source_of [[$inst findITerm S] getNet]] 0] == $::test_mode } {
      lappend found [list scan_out $inst]
    } elseif { [is_buffer $inst] } {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Output port reached from a net through buffers and inverters
proc output_port { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_IOPadOut* [master_of $inst]] } {
      return [[[$inst findITerm pad] getNet] getName]
    }
    if { [is_buffer $inst] || [is_inverter $inst] } {
      set port [output_port [[$inst findITerm [expr { [is_buffer $inst] ? "X" : "Y" }]] getNet]]
      if { $port != "" } {
        return $port
      }
    }
    # the DDR cell's OR pad driver, whose other input is tied low
    if { [string match sg13g2_or2* [master_of $inst]] && [string match */pad_driver [plain_name $inst]] } {
      set port [output_port [[$inst findITerm X] getNet]]
      if { $port != "" } {
        return $port
      }
    }
  }
  return ""
}

set ::scan_enable [pad_net scan_en p2c]
set ::test_mode [pad_net test_mode p2c]
set report [open $out_dir/chains.txt w]
set faults 0

proc fault { text } {
  puts $::report "fault\t$text"
  incr ::faults
}

# Chains from the fe data pads
set visited {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set port "fe[expr { $chain / 4 }]_data\[[expr { $chain % 4 }]\]"
  set net [pad_net $port p2c]
  puts $report [join [list chain $chain $port "out_data\[$chain\]"] \t]
  if { $net == "NULL" } {
    fault "chain $chain: no input pad on $port"
    continue
  }
  while 1 {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set names [lmap load $loads { plain_name [lindex $load 1] }]
      fault "chain $chain: net [$net getName] reaches [llength $loads] scan inputs ($names)"
      break
    }
    lassign [lindex $loads 0] kind inst
    set name [plain_name $inst]
    if { $kind == "scan_out" } {
      set port [output_port [[$inst findITerm X] getNet]]
      puts $report [join [list end $name $port] \t]
      if { $port != "out_data\[$chain\]" } {
        fault "chain $chain: ends on $name, which drives '$port'"
      }
      break
    }
    if { [dict exists $visited $name] } {
      fault "chain $chain: $name is reached twice"
      break
    }
    dict set visited $name $chain
    if { $kind == "flop" } {
      lassign [source_of [[$inst findITerm SCE] getNet]] enable_net enable_inversions
      if { $enable_net != $::scan_enable || $enable_inversions % 2 != 0 } {
        fault "chain $chain: $name SCE is not driven by scan_en"
      }
      set clock_pin CLK
    } else {
      set clock_pin GATE_N
    }
    lassign [clock_root [[$inst findITerm $clock_pin] getNet]] root inversions
    puts $report [join [list cell $kind $name [master_of $inst] $root [expr { $inversions % 2 ? "fall" : "rise" }]] \t]
    set net [[$inst findITerm Q] getNet]
    if { $net == "NULL" } {
      fault "chain $chain: $name Q is unconnected"
      break
    }
  }
}

# Scan flops left out of every chain
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [master_of $inst]] && ![dict exists $visited [plain_name $inst]] } {
    fault "[plain_name $inst] is on no chain"
  }
}
close $report
puts "Scan trace: [dict size $visited] cells, $faults faults"

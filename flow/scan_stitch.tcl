# Scan chains by location
# Chain i runs from scan_in[i] (the fe<i/4>_data[i%4] pad) to scan_out[i]
# (the out_data[i] pad). It takes part of its link's receiver flops first,
# then a horizontal stripe of core_clk flops, north to south by chain, and
# ends on output-link flops. The domains get separate clock trees and shift
# together on core_clk, so a lockup latch follows every change of domain.
set chain_count 16
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_column_width [expr { round(40 * $dbu) }]

proc x_of { inst } {
  return [lindex [$inst getLocation] 0]
}

proc y_of { inst } {
  return [lindex [$inst getLocation] 1]
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Part sizes that differ by one at most
proc even_sizes { total count } {
  set sizes {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend sizes [expr { $total * ($index + 1) / $count - $total * $index / $count }]
  }
  return $sizes
}

proc split_by { items sizes } {
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $items $start [expr { $start + $size - 1 }]]
    incr start $size
  }
  return $parts
}

proc by_height { flops order } {
  set keyed [lmap inst $flops { list [y_of $inst] $inst }]
  return [lmap entry [lsort -integer -index 0 $order $keyed] { lindex $entry 1 }]
}

# West to east in columns, up and down alternately
proc snake { flops } {
  set keyed [lmap inst $flops { list [expr { [x_of $inst] / $::scan_column_width }] [y_of $inst] $inst }]
  set result {}
  set up 1
  foreach column [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]] {
    set cells [lsearch -all -inline -index 0 -integer $keyed $column]
    set cells [lsort -integer -index 1 [expr { $up ? "-increasing" : "-decreasing" }] $cells]
    lappend result {*}[lmap entry $cells { lindex $entry 2 }]
    set up [expr { !$up }]
  }
  return $result
}

# A falling-edge flop cannot launch into or capture from a lockup latch, and
# a synchronizer's first stage must not end a segment, since a lockup latch
# or the chain's end follows every segment. Such a flop trades places with
# the nearest one inside its segment. In route-20, with only the chain's
# last segment so guarded, three first stages fed lockup latches and the
# sign-off's crossing check failed on them.
proc movable { inst at_end } {
  if { [dict exists $::scan_falling $inst] } {
    return 1
  }
  return [expr { $at_end && [regexp {/(stage(\[[0-9]+\])?|hold\[0\])\$} [plain_name $inst]] }]
}

proc settle_ends { segment } {
  set count [llength $segment]
  foreach {end step at_end} [list 0 1 0 [expr { $count - 1 }] -1 1] {
    if { $count < 2 || ![movable [lindex $segment $end] $at_end] } {
      continue
    }
    for { set index [expr { $end + $step }] } { $index >= 0 && $index < $count } { incr index $step } {
      if { ![movable [lindex $segment $index] $at_end] } {
        set swap [lindex $segment $index]
        lset segment $index [lindex $segment $end]
        lset segment $end $swap
        break
      }
    }
  }
  return $segment
}

# Scan controls and clock domains
set scan_enable [[[pad_cell scan_en] findITerm p2c] getNet]
set test_mode [[[pad_cell test_mode] findITerm p2c] getNet]

set ::scan_domains {}
set ::scan_falling {}
set stitched {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $stitched $inst] } {
      dict lappend ::scan_domains $clock $inst
      dict set stitched $inst 1
    }
  }
  foreach cell [all_registers -cells -fall_clock $clock] {
    dict set ::scan_falling [sta::sta_to_db_inst $cell] 1
  }
}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $stitched $inst] } {
    utl::warn FLW 922 "[plain_name $inst] has no clock in the SDC and joins the core_clk flops."
    dict lappend ::scan_domains core_clk $inst
  }
}
set flop_count 0
dict for {clock flops} $::scan_domains {
  puts "Scan flops on $clock: [llength $flops]"
  incr flop_count [llength $flops]
}

proc domain { clock } {
  return [expr { [dict exists $::scan_domains $clock] ? [dict get $::scan_domains $clock] : {} }]
}

# Heads: each link's receiver flops on its own four chains, north to south
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set segments($chain) {}
}
for { set link 0 } { $link < 4 } { incr link } {
  set flops [domain fe${link}_clk]
  set parts [split_by [by_height $flops -decreasing] [even_sizes [llength $flops] 4]]
  for { set part 0 } { $part < 4 } { incr part } {
    lappend segments([expr { 4 * $link + $part }]) [snake [lindex $parts $part]]
  }
}

# The ring sits in the north strip, on the first four chains
set flops [domain ring_clk]
set parts [split_by [by_height $flops -decreasing] [even_sizes [llength $flops] 4]]
for { set part 0 } { $part < 4 } { incr part } {
  lappend segments($part) [snake [lindex $parts $part]]
}

# Tails: output-link flops, south to north like the out_data pads
set flops [domain out_refclk]
set tails [split_by [by_height $flops -increasing] [even_sizes [llength $flops] $chain_count]]

# Middles: core_clk stripes north to south, filled to equal chain lengths
set lengths [even_sizes $flop_count $chain_count]
set middle_sizes {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set used [llength [lindex $tails $chain]]
  foreach segment $segments($chain) {
    incr used [llength $segment]
  }
  lappend middle_sizes [expr { [lindex $lengths $chain] - $used }]
}
set middles [split_by [by_height [domain core_clk] -decreasing] $middle_sizes]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend segments($chain) [snake [lindex $middles $chain]] [lindex $tails $chain]
  set segments($chain) [lsearch -all -inline -not -exact $segments($chain) {}]
}

# Stitch
set core_east [[$block getCoreArea] xMax]
set latch_count 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set pad [pad_cell fe[expr { $chain / 4 }]_data\[[expr { $chain % 4 }]\]]
  set scan_net [[$pad findITerm p2c] getNet]
  set previous {}
  set length 0
  set last [expr { [llength $segments($chain)] - 1 }]
  for { set index 0 } { $index <= $last } { incr index } {
    set segment [settle_ends [lindex $segments($chain) $index]]
    if { $previous != {} } {
      set name scan_lockup_${chain}_$latch_count
      lassign [$previous getLocation] x y
      set latch [new_cell sg13g2_dllrq_1 $name $x $y]
      set tie [new_cell sg13g2_tiehi ${name}_tie $x $y]
      set tie_net [odb::dbNet_create $block ${name}_tie_net]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $scan_net
      set scan_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $scan_net
      incr latch_count
    }
    foreach flop $segment {
      [$flop findITerm SCE] connect $scan_enable
      [$flop findITerm SCD] connect $scan_net
      set scan_net [[$flop findITerm Q] getNet]
      if { $scan_net == "NULL" } {
        set scan_net [odb::dbNet_create $block scan_chain_${chain}_$length]
        [$flop findITerm Q] connect $scan_net
      }
      set previous $flop
      incr length
    }
  }

  # Scan-out through the DDR cell's own test mux
  # Every link output already passes a test_mode mux behind its DDR mux, so
  # the chain's last flop takes that mux's scan input, which the RTL ties
  # low. Adding another mux here would put one more cell on the data beats
  # than on out_clk and spend the DDR skew budget.
  set test_mux [$block findInst "u_core/u_link_tx/gen_data_out\\\[$chain\\\].data_out/test_mux"]
  if { $test_mux == "NULL" } {
    error "no DDR test mux for out_data\[$chain\]"
  }
  set scan_input [$test_mux findITerm A1]
  $scan_input disconnect
  $scan_input connect $scan_net
  puts "Scan chain $chain: $length flops in [llength $segments($chain)] clock segments"
}
puts "Scan lockup latches: $latch_count"

# Scan enable and test mode trees
# The SDC holds scan_en and test_mode constant in functional mode, so the
# resizer leaves their nets alone. They get buffer trees here instead, eight
# loads a buffer by location.
proc buffer_tree { net master fanout } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set level 0
  set buffers 0
  while { [llength $loads] > $fanout } {
    set next {}
    foreach group [location_groups $loads $fanout] {
      set name "[$net getName]_tree_$buffers"
      set buffer [new_cell $master $name {*}[group_centre $group]]
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $branch
      foreach entry $group {
        set iterm [lindex $entry 2]
        if { $level == 0 } {
          $iterm disconnect
        }
        $iterm connect $branch
      }
      lappend next [$buffer findITerm A]
      incr buffers
    }
    set loads $next
    incr level
  }
  if { $level > 0 } {
    foreach iterm $loads {
      $iterm connect $net
    }
  }
  puts "[$net getName]: $buffers buffers in $level levels"
}

buffer_tree $scan_enable sg13g2_buf_4 8
buffer_tree $test_mode sg13g2_buf_4 8

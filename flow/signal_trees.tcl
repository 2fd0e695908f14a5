# Scan enable and reset trees

set block [ord::get_db_block]
set ::tree_fanout 8

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Buffers below a net, the nets they drive and the loads where the tree ends
proc buffer_tree { root } {
  set buffers {}
  set nets {}
  set loads {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net ne $root && [llength [$net getBTerms]] > 0 } {
      utl::error FLW 981 "[$net getName] below [$root getName] reaches a port."
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
           && ![$inst isDoNotTouch] && $output ne "NULL" } {
        lappend buffers $inst
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $nets $loads]
}

# Groups of at most size entries {x y iterm}, halved along the longer side
# Each half takes entries in proportion to the groups it needs, so the
# groups come out nearly full.
proc location_bisect { entries size } {
  set count [llength $entries]
  if { $count <= $size } {
    return [list $entries]
  }
  set groups [expr { ($count + $size - 1) / $size }]
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $entries]
  set first [expr { $count * ($groups / 2) / $groups }]
  return [concat [location_bisect [lrange $sorted 0 [expr { $first - 1 }]] $size] \
    [location_bisect [lrange $sorted $first end] $size]]
}

proc new_buffer { master name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    utl::error FLW 982 "Instance $name already exists."
  }
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$inst findITerm X] connect $net
  dict set ::signal_tree_buffers $name 1
  return $inst
}

# A load reached from a driver at x y
# A branch longer than repeater_distance is cut into equal steps with a
# repeater at each, because a few millimetres of unbuffered wire take over
# a nanosecond and leave a slow edge at the far end.
proc connect_branch { net x y entry prefix } {
  lassign $entry load_x load_y iterm
  set length [expr { abs($load_x - $x) + abs($load_y - $y) }]
  set steps [expr { int(ceil(double($length) / $::repeater_distance)) }]
  for { set step 1 } { $step < $steps } { incr step } {
    set repeater [new_buffer $::repeater_master ${prefix}_$step \
      [expr { $x + ($load_x - $x) * $step / $steps }] [expr { $y + ($load_y - $y) * $step / $steps }]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $iterm connect $net
}

# Buffers of one level and those below it, on a net driven from x y
# A group's buffer sits at the point of the group's bounding box nearest
# its driver, not at the centre. Every load is then reached along a
# shortest path from the root, where centred buffers sent the signal to the
# middle of each large group and back out, twice the direct distance.
proc subtree { base entries net x y level driver } {
  if { $level == 0 } {
    set index 0
    foreach entry $entries {
      connect_branch $net $x $y $entry ${driver}_repeater_[incr index]
    }
    return
  }
  set master [expr { $level == 1 ? $::leaf_master : $::upper_master }]
  foreach group [location_bisect $entries [expr { $::tree_fanout ** $level }]] {
    set xs [lmap entry $group { lindex $entry 0 }]
    set ys [lmap entry $group { lindex $entry 1 }]
    set name ${base}_tree_${level}_[dict get $::level_counts $level]
    dict incr ::level_counts $level
    set buffer [new_buffer $master $name \
      [expr { min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs]) }] \
      [expr { min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys]) }]]
    lassign [$buffer getLocation] buffer_x buffer_y
    connect_branch $net $x $y [list $buffer_x $buffer_y [$buffer findITerm A]] ${name}_repeater
    subtree $base $group [[$buffer findITerm X] getNet] $buffer_x $buffer_y [expr { $level - 1 }] $name
  }
}

# Worst rise and fall delay from a driver pin to the ends of its tree
# The max delay of an edge is the worst over the loaded corners, which is
# the slow corner's, and carries no derating.
proc tree_delay { pin } {
  lassign {0.0 0.0} worst_rise worst_fall
  foreach wire [get_timing_edges -from $pin] {
    set rise [get_property $wire delay_max_rise]
    set fall [get_property $wire delay_max_fall]
    set load [get_property $wire to_pin]
    set cell [get_full_name [get_cells -of_objects $load]]
    if { [dict exists $::signal_tree_buffers $cell] } {
      set output [get_pins $cell/X]
      set arc [get_timing_edges -from $load -to $output]
      lassign [tree_delay $output] below_rise below_fall
      set rise [expr { $rise + [get_property $arc delay_max_rise] + $below_rise }]
      set fall [expr { $fall + [get_property $arc delay_max_fall] + $below_fall }]
    }
    set worst_rise [expr { max($worst_rise, $rise) }]
    set worst_fall [expr { max($worst_fall, $fall) }]
  }
  return [list $worst_rise $worst_fall]
}

# Roots
# scan_en and rst_n start at the core side of their pad cells. rst_n passes
# the synchronizers in test mode, so it opens every shift-mode recovery
# path. A synchronized reset starts at the net that leaves an
# evr_reset_sync instance for the reset pins of registers outside it, since
# its other outputs are scan connections.
set roots {}
set scan_enable_roots {}
foreach port_name {scan_en rst_n} {
  set port [$block findBTerm $port_name]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$pad getMaster] getName]] && [$pad findITerm p2c] ne "NULL" } {
      set net [[$pad findITerm p2c] getNet]
      if { $net ne "NULL" } {
        dict set roots [$net getName] $net
        if { $port_name eq "scan_en" } {
          dict set scan_enable_roots [$net getName] 1
        }
      }
    }
  }
}
foreach modinst [$block getModInsts] {
  set module [$modinst getMaster]
  if { ![regexp {^evr_reset_sync(\$|$)} [$module getName]] } {
    continue
  }
  foreach inst [$module getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      foreach load [lindex [buffer_tree $net] 2] {
        if { [[$load getMTerm] getName] eq "RESET_B" && [[$load getInst] getModule] ne $module } {
          dict set roots [$net getName] $net
          break
        }
      }
    }
  }
}
# A reset made by logic outside the synchronizers is a root as well. The
# output link's reset (output_rst_n: rst_n in test mode, else the
# synchronized chip and soft resets) leaves a nand2_1 in evr_core for 112
# reset pins, which placement reached through 17 buffers: in signoff-15 a
# sg13g2_buf_1 on it drove 0.23 pF with a 1.45 ns edge, and the recovery of
# the output buffer's falling-edge read registers in shift mode, a
# half-period path from the tester, was left to delay cells on their clocks
# (eco-29), which broke the shift-mode port skew. A net is taken when its
# driver is neither a buffer nor a tie cell and its buffers reach at least
# tree_fanout reset pins; tie cells hold the reset pins of registers
# without a reset.
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $roots [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if { [string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]
       || [string match sg13g2_IOPad* $master] } {
    continue
  }
  set resets 0
  foreach load [lindex [buffer_tree $net] 2] {
    if { [[$load getMTerm] getName] eq "RESET_B" } {
      incr resets
    }
  }
  if { $resets >= $::tree_fanout } {
    dict set roots [$net getName] $net
  }
}
if { [dict size $roots] == 0 } {
  utl::error FLW 980 "No scan enable or reset net is found."
}
dict for {name net} $roots {
  set driver [$net getFirstOutput]
  utl::info FLW 983 "Signal tree root $name, driven by [[$driver getInst] getName]/[[$driver getMTerm] getName]."
}

# Rebuild
# The placed design reaches these loads through chains of buf_1 and, for
# scan_en, the buf_4 tree of scan stitching, which miss recovery and the
# shift-mode setup of scan_en. Each tree is taken down to its loads and
# built again by location, at most eight loads a net, like a clock tree
# without balancing. The old buffers are destroyed one by one, because
# remove_buffers strips every buffer in the design when its list is empty.

# Buffer sizes
# Leaf buffers drive eight register pins of about 5 fF and a short wire,
# which a buf_8 takes with a fast edge. The levels above drive buffer inputs
# of 8 to 16 fF over hundreds of micrometres, so they are buf_16. Every
# root drives a single buf_16 beside it, because a reset root is a nand2_1
# and the pad's core output slows by about 1 ns per pF. Repeaters 800 um
# apart gave less delay than at 400 to 550 um.
set ::leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::upper_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::repeater_master $::upper_master
set ::repeater_distance [expr { round(800 * [$block getDbUnitsPerMicron]) }]

# Registers on a falling clock edge
# In shift mode their scan enable has half the period, and its tree would
# share the delay cells that shift-mode hold repair puts ahead of the
# rising-edge registers (a 0.75 ns delay cell at the root cost the output
# buffer's falling-edge registers their shift setup in eco-2). Their scan
# enables therefore get a tree of their own from the root.
set ::falling_registers {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -fall_clock $clock] {
    dict set ::falling_registers [sta::sta_to_db_inst $cell] 1
  }
}

# One tree from the root to loads, with its own head buffer at the driver
proc build_tree { root driver base loads } {
  set entries [lmap iterm $loads { concat [pin_location $iterm] [list $iterm] }]
  set levels 0
  while { $::tree_fanout ** ($levels + 1) < [llength $entries] } {
    incr levels
  }
  set previous_count [dict size $::signal_tree_buffers]
  set ::level_counts {}
  for { set level 1 } { $level <= $levels } { incr level } {
    dict set ::level_counts $level 0
  }
  set top_name ${base}_tree_[incr levels]_0
  set head [new_buffer $::upper_master $top_name {*}[pin_location $driver]]
  [$head findITerm A] connect $root
  lassign [$head getLocation] x y
  subtree $base $entries [[$head findITerm X] getNet] $x $y [expr { $levels - 1 }] $top_name
  return [list $levels [expr { [dict size $::signal_tree_buffers] - $previous_count }] $top_name]
}

set ::signal_tree_buffers {}
set summaries {}
dict for {name root} $roots {
  lassign [buffer_tree $root] buffers nets loads
  if { [llength $loads] == 0 } {
    continue
  }
  set driver [$root getFirstOutput]
  set base [string map {/ _ \\[ _ \\] {}} $name]

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Scan enables of falling-edge registers, on the scan_en root only
  set groups [dict create $base $loads]
  if { [dict exists $scan_enable_roots $name] } {
    set falling {}
    set rising {}
    foreach iterm $loads {
      if { [dict exists $::falling_registers [$iterm getInst]] } {
        lappend falling $iterm
      } else {
        lappend rising $iterm
      }
    }
    if { [llength $falling] > 0 } {
      set groups [dict create $base $rising ${base}_fall $falling]
    }
  }
  $root setSigType SIGNAL
  dict for {tree_base tree_loads} $groups {
    if { [llength $tree_loads] == 0 } {
      continue
    }
    lassign [build_tree $root $driver $tree_base $tree_loads] levels count head
    lappend summaries [list $tree_base $head [llength $tree_loads] [llength $buffers] $levels $count]
    set buffers {}
  }
}
global_connect

# Summary
estimate_parasitics -placement
foreach summary $summaries {
  lassign $summary name head loads removed levels count
  lassign [tree_delay [get_pins $head/X]] rise fall
  utl::info FLW 984 [format "%s: %d loads, %d buffers removed, %d levels of %d buffers,\
    worst delay below %s %.3f ns rising and %.3f ns falling at the slow corner." $name $loads $removed $levels $count \
    $head $rise $fall]
}

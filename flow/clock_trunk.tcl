# core_clk trunk
# Sourced by flow/cts_prepare.tcl before the tree builder runs.
#
# The bank column (eight SRAMs, x from the column's west to its east edge)
# blocks Metal1 to Metal4, and Metal5 runs horizontally, so no clock wire
# can cross a bank upright. Left to itself, the tree builder clusters sinks
# in two channels of the column under one buffer, and global routing then
# takes that net around the column (route-9: 78 clock nets, 40 mm of
# detour). This script gives core_clk a trunk of its own that keeps to the
# bands beside the column:
#
# - every sink of the pad's net is put in a region: each channel of the
#   column in a west and an east half, the west and east bands in slices,
#   the north strip, and the south (west part, middle with the output
#   buffers' channel, and the strip above the output buffers);
# - each region gets a tap buffer at its edge on the band side, whose net
#   the tree builder then builds (clock_tree_synthesis -clk_nets);
# - the taps hang on two binary trees of equal depth, one on an upright
#   spine in the west band and one in the east band, each node halfway
#   between its two children, so that every tap is the same number of
#   buffers and about the same wire from the pad;
# - one root buffer below the pad feeds both spine heads over paths of
#   equal buffer count.
#
# Every other clock net (gated nets, the domains' clock muxes, the falling
# edge inverters) is listed for the tree builder too, since with a list it
# builds only the nets it is given.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_repeat 450.0
# The spines run 110 um into the bands: 40 um from the column left the
# upright Metal4 there to the channels' signals, and the east spine's net
# went round by 670 um in a global route (cts-t4)
set trunk_spine_offset 110.0
set trunk_tap_inset 12.0
set trunk_west_slices 4
set trunk_east_slices 5

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDefUnits]) }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDefUnits]) }]
}

# Geometry of the bank column and the output buffers
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if { [string match *u_xbar/bank* [$inst getName]] } {
    lappend banks $entry
  } elseif { [string match *u_outbuf/obuf* [$inst getName]] } {
    lappend buffers $entry
  }
}
if { [llength $banks] != 8 || [llength $buffers] != 2 } {
  utl::error FLW 940 "Clock trunk: expected 8 banks and 2 output buffers, found [llength $banks] and [llength $buffers]."
}
set core [$block getCoreArea]
set ::core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set ::column_x0 [tcl::mathfunc::min {*}[lmap b $banks { lindex $b 0 }]]
set ::column_x1 [tcl::mathfunc::max {*}[lmap b $banks { lindex $b 2 }]]
set ::column_y0 [tcl::mathfunc::min {*}[lmap b $banks { lindex $b 1 }]]
set ::column_y1 [tcl::mathfunc::max {*}[lmap b $banks { lindex $b 3 }]]
set obuf_x0 [tcl::mathfunc::min {*}[lmap b $buffers { lindex $b 0 }]]
set obuf_x1 [tcl::mathfunc::max {*}[lmap b $buffers { lindex $b 2 }]]
set obuf_top [tcl::mathfunc::max {*}[lmap b $buffers { lindex $b 3 }]]
set column_mid [expr { ($::column_x0 + $::column_x1) / 2.0 }]

# Zones of the column: the free y intervals between banks (channels and
# back gaps), lowest first
set ::zones {}
set sorted [lsort -real -index 1 $banks]
for { set i 0 } { $i < [llength $sorted] - 1 } { incr i } {
  set low [lindex $sorted $i 3]
  set high [lindex $sorted [expr { $i + 1 }] 1]
  lappend ::zones [list $low $high]
}

# Zone of a point: "free" outside the column's x range, else north, south,
# or the index of the channel or gap it lies in
proc column_zone { x y } {
  if { $x < $::column_x0 || $x > $::column_x1 } {
    return free
  }
  if { $y >= $::column_y1 } {
    return north
  }
  if { $y <= $::column_y0 } {
    return south
  }
  set index 0
  foreach zone $::zones {
    lassign $zone low high
    if { $y >= $low - 1.0 && $y <= $high + 1.0 } {
      return $index
    }
    incr index
  }
  return bank
}

# Routed length between two points in um: Manhattan, unless both lie in
# the column's x range in different zones, when the wire goes round the
# nearer edge of the column
proc routed_length { x1 y1 x2 y2 } {
  set direct [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
  set zone1 [column_zone $x1 $y1]
  set zone2 [column_zone $x2 $y2]
  if { $zone1 eq "free" || $zone2 eq "free" || $zone1 eq $zone2 } {
    return $direct
  }
  set west [expr { ($x1 - $::column_x0) + ($x2 - $::column_x0) + abs($y1 - $y2) }]
  set east [expr { ($::column_x1 - $x1) + ($::column_x1 - $x2) + abs($y1 - $y2) }]
  return [expr { min($west, $east) }]
}

# The tree builder clones the inverters of falling-edge clocks next to
# their registers right after this script; done here first, the clones'
# nets are the ones listed below and their inputs join a region.
# A second call clones the clones again under new net names, which the
# tree builder would then not find in its list, so the stage's own call
# is made a no-op.
repair_clock_inverters
proc ::repair_clock_inverters { args } {
  utl::info FLW 945 "Clock inverters were cloned before the core_clk trunk was built (flow/clock_trunk.tcl)."
}

# Clock gates beside their registers
# The placer pulls a clock gate toward its enable logic as much as toward
# its registers, and left some in a channel of the column with their
# registers on the far side of a bank (a gate of u_correct0 in the channel
# under bank 6 with its registers below bank 7, cts-t1), so that the gated
# net went round the column. A gate whose registers' median lies in
# another zone of the column, or more than 150 um away, moves to that
# median; detailed placement after the tree legalizes it.
set moved_gates 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if { $gclk eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gclk getITerms] {
    if { [$iterm isInputSignal] && [$iterm isClocked] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs [um $x]
      lappend ys [um $y]
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set mx [lindex [lsort -real $xs] [expr { [llength $xs] / 2 }]]
  set my [lindex [lsort -real $ys] [expr { [llength $ys] / 2 }]]
  lassign [$inst getLocation] gx gy
  set gx [um $gx]
  set gy [um $gy]
  if { [column_zone $gx $gy] ne [column_zone $mx $my] || [routed_length $gx $gy $mx $my] > 150.0 } {
    $inst setLocation [dbu $mx] [dbu $my]
    incr moved_gates
  }
}
utl::info FLW 948 "Clock trunk: $moved_gates clock gates moved to their registers."

# Sinks of the pad's net with their places
set pad_pin [sta::sta_to_db_pin [get_pins pad_core_clk/u_cell/p2c]]
set root_net [$pad_pin getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm [um $x] [um $y]]
}

# Regions: name, spine (west or east), tap point
set spine_x(west) [expr { $::column_x0 - $trunk_spine_offset }]
set spine_x(east) [expr { $::column_x1 + $trunk_spine_offset }]
set regions [dict create]
proc add_region { name spine x y } {
  upvar regions regions
  dict set regions $name [list $spine $x $y]
}
set index 0
foreach zone $::zones {
  lassign $zone low high
  if { $high - $low > 40.0 } {
    set y [expr { ($low + $high) / 2.0 }]
    add_region channel${index}_west west [expr { $::column_x0 + $trunk_tap_inset }] $y
    add_region channel${index}_east east [expr { $::column_x1 - $trunk_tap_inset }] $y
  }
  incr index
}

# The bands beside the column are cut into slices of equal sink count, so
# that the tree builder gives each about the same depth (equal heights gave
# one slice 24 sinks and another 306, and medians 0.5 ns apart, cts-t1).
foreach side {west east} {
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    if { $y > $::column_y0 && $y < $::column_y1
         && (($side eq "west" && $x < $::column_x0) || ($side eq "east" && $x > $::column_x1)) } {
      lappend ys $y
    }
  }
  set ys [lsort -real $ys]
  set count [set trunk_${side}_slices]
  set ::slice_bounds($side) [list $::column_y0]
  for { set i 1 } { $i < $count } { incr i } {
    lappend ::slice_bounds($side) [lindex $ys [expr { $i * [llength $ys] / $count }]]
  }
  lappend ::slice_bounds($side) $::column_y1
  for { set i 0 } { $i < $count } { incr i } {
    set low [lindex $::slice_bounds($side) $i]
    set high [lindex $::slice_bounds($side) [expr { $i + 1 }]]
    add_region ${side}_band$i $side $spine_x($side) [expr { ($low + $high) / 2.0 }]
  }
}

# The north strip, and the south: its west part, its middle west of the
# output buffers, the output buffers' channel (entered from the west), and
# the strip above the output buffers with the core's east edge
set obuf_channel_y [expr { ([lindex [lsort -real -index 3 $buffers] 0 3] + [lindex [lsort -real -index 1 $buffers] end 1]) / 2.0 }]
set south_y [expr { ($obuf_top + $::column_y0) / 2.0 }]
add_region north west $column_mid [expr { $::column_y1 + 30.0 }]
add_region south_west west $spine_x(west) $south_y
add_region south_middle west [expr { $::column_x0 + $trunk_tap_inset }] $south_y
add_region south_buffers west [expr { $obuf_x0 + $trunk_tap_inset }] $obuf_channel_y
add_region south_east east $spine_x(east) $south_y

proc sink_region { x y } {
  upvar regions regions
  set zone [column_zone $x $y]
  if { $y >= $::column_y1 } {
    return north
  }
  if { $y <= $::column_y0 } {
    upvar obuf_x0 obuf_x0 obuf_x1 obuf_x1 obuf_top obuf_top
    if { $x < $::column_x0 } {
      return south_west
    }
    if { $x > $obuf_x1 || ($x >= $obuf_x0 && $y >= $obuf_top) } {
      return south_east
    }
    if { $x >= $obuf_x0 } {
      return south_buffers
    }
    return south_middle
  }
  set side [expr { $x < ($::column_x0 + $::column_x1) / 2.0 ? "west" : "east" }]
  if { $zone ne "free" && [dict exists $regions channel${zone}_$side] } {
    return channel${zone}_$side
  }
  # Bands, and the back gaps of the column, by slice
  set bounds $::slice_bounds($side)
  for { set i 1 } { $i < [llength $bounds] - 1 } { incr i } {
    if { $y < [lindex $bounds $i] } {
      return ${side}_band[expr { $i - 1 }]
    }
  }
  return ${side}_band[expr { [llength $bounds] - 2 }]
}

# Sinks by region
set members [dict create]
foreach name [dict keys $regions] {
  dict set members $name {}
}
foreach sink $sinks {
  lassign $sink iterm x y
  dict lappend members [sink_region $x $y] $iterm
}

proc new_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master_global $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}
set ::trunk_master_global $trunk_master

# Tap buffers; a region without sinks gets none
set tap_nets {}
set leaves(west) {}
set leaves(east) {}
dict for {name region} $regions {
  set sinks [dict get $members $name]
  if { [llength $sinks] == 0 } {
    continue
  }
  lassign $region spine x y
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $trunk_master clock_tap_$name]
  set net [odb::dbNet_create $block clock_tap_${name}_net]
  $net setSigType CLOCK
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  # A tap off the spine is reached from the spine at its own height
  lappend leaves($spine) [list $y [$inst findITerm A] $x]
  utl::info FLW 941 [format "Clock region %s: %d sinks, tap at (%.1f, %.1f) on the %s spine." \
    $name [llength $sinks] $x $y $spine]
}

# Binary tree of a given depth over leaves sorted by height. Returns the
# node's height; drives the leaves' pins from the node's net.
proc build_spine { side x leaves depth input_net prefix } {
  if { $depth == 0 } {
    if { [llength $leaves] != 1 } {
      utl::error FLW 942 "Clock trunk: [llength $leaves] leaves left at depth 0 under $prefix."
    }
    lassign [lindex $leaves 0] y pin
    $pin connect $input_net
    return $y
  }
  set half [expr { ([llength $leaves] + 1) / 2 }]
  set groups [list [lrange $leaves 0 [expr { $half - 1 }]]]
  if { [llength $leaves] > 1 } {
    lappend groups [lrange $leaves $half end]
  }
  # The node sits halfway between the centres of its groups
  set centres {}
  foreach group $groups {
    set ys [lmap leaf $group { lindex $leaf 0 }]
    lappend centres [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
  }
  set y [expr { ([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0 }]
  set node_net [new_buffer ${prefix} $x $y $input_net]
  set child 0
  foreach group $groups {
    build_spine $side $x $group [expr { $depth - 1 }] $node_net ${prefix}_$child
    incr child
  }
  return $y
}

# Root below the pad, then a chain of repeaters to each spine's head
set pad_inst [$pad_pin getInst]
lassign [$pad_inst getLocation] pad_x pad_y
set pad_box [$pad_inst getBBox]
set root_x [um [expr { ([$pad_box xMin] + [$pad_box xMax]) / 2 }]]
set root_y [expr { [lindex $::core_box 3] - 10.0 }]
set root_net_out [new_buffer clock_trunk_root $root_x $root_y $root_net]

set depth 0
foreach side {west east} {
  set leaves($side) [lsort -real -index 0 $leaves($side)]
  set need [expr { int(ceil(log([llength $leaves($side)]) / log(2))) }]
  set depth [expr { max($depth, $need) }]
}

# Spine heads halfway up their leaves, with equal repeater counts
foreach side {west east} {
  set ys [lmap leaf $leaves($side) { lindex $leaf 0 }]
  set head_y($side) [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
  set path($side) [expr { abs($root_x - $spine_x($side)) + ($root_y - $head_y($side)) }]
}
set repeaters [expr { int(ceil(max($path(west), $path(east)) / $trunk_repeat)) - 1 }]
foreach side {west east} {
  set net $root_net_out
  set total $path($side)
  set horizontal [expr { abs($root_x - $spine_x($side)) }]
  for { set i 1 } { $i <= $repeaters } { incr i } {
    set along [expr { $total * $i / ($repeaters + 1) }]
    if { $along <= $horizontal } {
      set x [expr { $root_x + ($spine_x($side) - $root_x) * $along / $horizontal }]
      set y $root_y
    } else {
      set x $spine_x($side)
      set y [expr { $root_y - ($along - $horizontal) }]
    }
    set net [new_buffer clock_trunk_${side}_repeater$i $x $y $net]
  }
  build_spine $side $spine_x($side) $leaves($side) $depth $net clock_trunk_$side
  utl::info FLW 943 [format "Clock trunk %s: %d taps, depth %d, %d repeaters over %.0f um to the spine head at y %.1f." \
    $side [llength $leaves($side)] $depth $repeaters $path($side) $head_y($side)]
}

# Nets for the tree builder: the taps' nets and every other net with a
# clock sink, but for the tie cells that hold the SRAMs' unused clock pins
set clock_nets $tap_nets
foreach net [$block getNets] {
  if { [$net getName] in $clock_nets || $net eq $root_net } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm isClocked] } {
      lappend clock_nets [$net getName]
      break
    }
  }
}
# Zone split of the other clock nets
# A gated net or a domain's clock net whose sinks lie in two zones of the
# column or more (channels, the north strip, the south) still gets trees
# from the builder that cross a bank (cts-t2: 67 clock nets, 31 mm of
# detour in a global route, most of them gated nets). The sinks of each
# such zone move to a buffer of their own, at the channel's mouth on the
# side of their centroid, or at their centroid in the north or south
# strip, and the builder builds that zone's net on its own.
proc zone_split { net } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x [um $x]
    set y [um $y]
    dict lappend groups [column_zone $x $y] [list $iterm $x $y]
  }
  set zoned [lsearch -all -inline -not -exact [dict keys $groups] free]
  if { [llength $zoned] < 2 } {
    return {}
  }
  set new {}
  foreach zone $zoned {
    set members [dict get $groups $zone]
    set xs [lmap m $members { lindex $m 1 }]
    set ys [lmap m $members { lindex $m 2 }]
    set cx [expr { [tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0 }]
    set cy [expr { [tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0 }]
    if { $zone ne "north" && $zone ne "south" } {
      lassign [lindex $::zones $zone] low high
      set cy [expr { ($low + $high) / 2.0 }]
      if { $cx < ($::column_x0 + $::column_x1) / 2.0 } {
        set cx [expr { $::column_x0 - 6.0 }]
      } else {
        set cx [expr { $::column_x1 + 6.0 }]
      }
    }
    set name "clock_zone_[incr ::zone_split_index]"
    set buffer [odb::dbInst_create $block $::trunk_master_global $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $buffer setLocation [dbu $cx] [dbu $cy]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend new [$branch getName]
  }
  return $new
}
set ::zone_split_index 0
set split_nets {}
foreach name $clock_nets {
  if { $name in $tap_nets } {
    continue
  }
  set split_nets [concat $split_nets [zone_split [$block findNet $name]]]
}
utl::info FLW 949 "Clock trunk: [llength $split_nets] zone nets split off the other clock nets."
set clock_nets [concat $clock_nets $split_nets]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $clock_nets " "]]
utl::info FLW 944 "Clock trunk: [llength $tap_nets] tap nets and [expr { [llength $clock_nets] - [llength $tap_nets] }] other clock nets listed for the tree builder."

# Balancing of the regions, called by flow/cts_finish.tcl once the tree is
# built and the functional constraints and placement parasitics are loaded.
# The tree builder gives each region a subtree whose depth follows its size
# and extent, so the regions' ungated registers land at different times.
# Each region whose median is earlier than the latest region's gets a chain
# of buffers ahead of its tap, sized from a first guess of the stage delay
# and then corrected once from the delay that the first chain gave.
set ::trunk_delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::trunk_delay_guess 0.07

proc trunk_region_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
      if { $cell ne "" && [get_property $cell is_buffer] } {
        set output [$inst findITerm X]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [$iterm isClocked] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc trunk_region_median { tap } {
  set arrivals {}
  foreach iterm [trunk_region_sinks [[$tap findITerm X] getNet]] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if { [llength $arrivals] == 0 } {
    return ""
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# Chain of delay buffers ahead of a tap: adds (count > 0) or takes away
# (count < 0) buffers next to the tap
proc trunk_delay_chain { tap count } {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  lassign [$tap getLocation] x y
  while { $count > 0 } {
    set net [$input getNet]
    set index [incr ::trunk_delay_index]
    set buffer [odb::dbInst_create $block $::trunk_delay_master clock_trunk_delay_$index]
    set out [odb::dbNet_create $block clock_trunk_delay_${index}_net]
    $out setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $input disconnect
    $input connect $out
    incr count -1
  }
  while { $count < 0 } {
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    if { ![string match clock_trunk_delay_* [$driver getName]] } {
      break
    }
    # Every load of the chain net (taps of gated subtrees too) moves up,
    # unless the net above would then drive more than the Liberty's fanout
    # limit of 8 (closure run 4 left two chain nets at 14 and 12 loads)
    set above [[$driver findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $driver } {
        lappend loads $iterm
      }
    }
    if { [llength [$above getITerms]] - 2 + [llength $loads] > 8 } {
      break
    }
    foreach iterm [concat $loads [$driver getITerms]] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach iterm $loads {
      $iterm connect $above
    }
    incr count
  }
}

proc balance_clock_regions { } {
  if { ![info exists ::trunk_delay_index] } {
    set ::trunk_delay_index 0
  }
  set ::trunk_first [dict create]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^clock_tap_(.*[a-z].*)$} [$inst getName] -> name] } {
      lappend taps $inst
    }
  }
  if { ![info exists ::trunk_delay_step] } {
    set ::trunk_delay_step $::trunk_delay_guess
  }
  set step $::trunk_delay_step
  foreach round {1 2} {
    set medians [dict create]
    foreach tap $taps {
      set median [trunk_region_median $tap]
      if { $median ne "" } {
        dict set medians $tap $median
      }
    }
    # The target is the latest median among the regions without a delay
    # chain, which no chain can make earlier, and stays that of the first
    # round
    if { $round == 1 } {
      set free {}
      dict for {tap median} $medians {
        set driver [[[$tap findITerm A] getNet] getFirstOutput]
        if { ![string match clock_trunk_delay_* [[$driver getInst] getName]] } {
          lappend free $median
        }
      }
      set target [tcl::mathfunc::max {*}$free]
    }
    set first [tcl::mathfunc::min {*}[dict values $medians]]
    set last [tcl::mathfunc::max {*}[dict values $medians]]
    set added 0
    dict for {tap median} $medians {
      set count [expr { round(($target - $median) / $step) }]
      if { $round == 1 } {
        dict set ::trunk_first $tap [list $median $count]
      }
      if { $count != 0 } {
        trunk_delay_chain $tap $count
        incr added $count
      }
    }
    utl::info FLW 946 [format "Clock regions, round %d: medians %.3f to %.3f ns against %.3f ns, %d delay buffers added at %.3f ns a stage." \
      $round $first $last $target $added $step]
    estimate_parasitics -placement
    if { $round == 1 } {
      # Stage delay measured over the regions whose chain changed by two
      # buffers or more, kept for the next call
      set gained 0.0
      set stages 0
      dict for {tap entry} $::trunk_first {
        lassign $entry median count
        if { abs($count) >= 2 } {
          set gained [expr { $gained + [trunk_region_median $tap] - $median }]
          incr stages $count
        }
      }
      if { $stages != 0 && $gained / $stages > 0.02 } {
        set step [expr { $gained / $stages }]
        set ::trunk_delay_step $step
      }
    }
  }
  foreach tap $taps {
    utl::info FLW 947 [format "Clock region %s: median %.3f ns." [$tap getName] [trunk_region_median $tap]]
  }
}

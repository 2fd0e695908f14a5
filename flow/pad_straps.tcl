# Straps from the core supply pads to the core ring
# The pads' core supply buses stop 2 um short of their inner edge, so
# pdngen's -connect_to_pads joins only the few pads whose pin reaches it.
# Every VDD and VSS pad gets three 10 um straps here. VDD leaves its pad on
# TopMetal2 and VSS on TopMetal1 on the north and south sides, which keeps
# each strap off the other net's ring segment on that side. On the east and
# west sides both leave on TopMetal2 and drop to the TopMetal1 ring.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set ::via [$tech findVia TopVia2EWNS]
set ::clearance [expr { 3 * $::dbu }]
set ::via_pitch [expr { 2 * $::dbu }]
set ::via_half [expr { round(0.95 * $::dbu) }]

proc um { value } {
  return [expr { round($value * $::dbu) }]
}

# Rectangle in die coordinates from the pad's depth range (0 at its outer
# edge) and its offset along the row (the straps are symmetric about the
# pad's centre, so mirroring does not matter)
proc pad_rect { pad side depth0 depth1 along0 along1 } {
  set box [$pad getBBox]
  switch $side {
    south { return [list [expr { [$box xMin] + [um $along0] }] [expr { [$box yMin] + [um $depth0] }] \
                         [expr { [$box xMin] + [um $along1] }] [expr { [$box yMin] + [um $depth1] }]] }
    north { return [list [expr { [$box xMin] + [um $along0] }] [expr { [$box yMax] - [um $depth1] }] \
                         [expr { [$box xMin] + [um $along1] }] [expr { [$box yMax] - [um $depth0] }]] }
    west  { return [list [expr { [$box xMin] + [um $depth0] }] [expr { [$box yMin] + [um $along0] }] \
                         [expr { [$box xMin] + [um $depth1] }] [expr { [$box yMin] + [um $along1] }]] }
    east  { return [list [expr { [$box xMax] - [um $depth1] }] [expr { [$box yMin] + [um $along0] }] \
                         [expr { [$box xMax] - [um $depth0] }] [expr { [$box yMin] + [um $along1] }]] }
  }
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr { max($ax0, $bx0) }]
  set y0 [expr { max($ay0, $by0) }]
  set x1 [expr { min($ax1, $bx1) }]
  set y1 [expr { min($ay1, $by1) }]
  if { $x0 >= $x1 || $y0 >= $y1 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc grow { rect margin } {
  lassign $rect x0 y0 x1 y1
  return [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
}

# Supply wires by net and layer
proc supply_shapes { net layer } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] eq $layer } {
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]]
      }
    }
  }
  return $shapes
}

# The ring segment of a net that faces a side
proc ring_segment { net layer side } {
  set best {}
  foreach shape [supply_shapes $net $layer] {
    if { [lindex $shape 4] ne "RING" } {
      continue
    }
    lassign $shape x0 y0 x1 y1
    switch $side {
      south { set key [expr { -$y0 }] }
      north { set key $y1 }
      west  { set key [expr { -$x0 }] }
      east  { set key $x1 }
    }
    if { $best eq {} || $key > [lindex $best 0] } {
      set best [list $key $x0 $y0 $x1 $y1]
    }
  }
  return [lrange $best 1 end]
}

# TopVia2 cuts on a 2 um pitch over a rectangle
proc via_array { swire rect } {
  lassign $rect x0 y0 x1 y1
  set count 0
  for { set x [expr { $x0 + $::via_half }] } { $x + $::via_half <= $x1 } { incr x $::via_pitch } {
    for { set y [expr { $y0 + $::via_half }] } { $y + $::via_half <= $y1 } { incr y $::via_pitch } {
      odb::dbSBox_create $swire $::via $x $y STRIPE
      incr count
    }
  }
  return $count
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set strap_count 0
set via_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sg13g2_IOPadVdd" } {
    set net $vdd
    set other $vss
  } elseif { $master eq "sg13g2_IOPadVss" } {
    set net $vss
    set other $vdd
  } else {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] <= [$core yMin] } {
    set side south
  } elseif { [$box yMin] >= [$core yMax] } {
    set side north
  } elseif { [$box xMax] <= [$core xMin] } {
    set side west
  } else {
    set side east
  }
  set upright [expr { $side eq "south" || $side eq "north" }]
  set ring_layer [expr { $upright ? $top2 : $top1 }]
  set ring [ring_segment $net $ring_layer $side]
  if { $ring eq {} } {
    utl::error FLW 940 "No [$net getName] ring segment on the $side side."
  }

  # strap layer and the depth of the pad's own pin on it
  if { $net eq $vdd } {
    set layer $top2
    set pin_depth {141.5 156.5}
  } elseif { $upright } {
    set layer $top1
    set pin_depth {160.0 178.0}
  } else {
    set layer $top2
    set pin_depth {160.0 178.0}
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set blockers [supply_shapes $other $layer]
  set pad_straps 0
  foreach centre {20 40 60} {
    set along0 [expr { $centre - 5 }]
    set along1 [expr { $centre + 5 }]
    set start [pad_rect $inst $side [lindex $pin_depth 0] 180.0 $along0 $along1]
    # extend from the pad to the far edge of the ring segment
    lassign $start x0 y0 x1 y1
    lassign $ring rx0 ry0 rx1 ry1
    switch $side {
      south { set y1 $ry1 }
      north { set y0 $ry0 }
      west  { set x1 $rx1 }
      east  { set x0 $rx0 }
    }
    set strap [list $x0 $y0 $x1 $y1]
    set clear 1
    foreach shape $blockers {
      if { [overlap [grow $strap $::clearance] [lrange $shape 0 3]] ne {} } {
        set clear 0
        break
      }
    }
    if { !$clear } {
      continue
    }
    odb::dbSBox_create $swire $layer {*}$strap STRIPE
    incr strap_count
    incr pad_straps
    if { $layer ne $ring_layer } {
      incr via_count [via_array $swire [overlap $strap $ring]]
    }
    if { $layer eq $top2 && $net eq $vss } {
      set bus [pad_rect $inst $side {*}$pin_depth $along0 $along1]
      incr via_count [via_array $swire [overlap $strap $bus]]
    }
  }
  puts "[$inst getName] ($side): $pad_straps straps"
  if { $pad_straps == 0 } {
    utl::error FLW 941 "No strap fits between [$inst getName] and the core ring."
  }
}
puts "Pad straps: $strap_count, TopVia2 cuts: $via_count"

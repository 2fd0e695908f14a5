# DDR output registers at their pads
# The placer pulls each output's register pair and mux towards the link logic
# in the output-buffer channel. They are moved here to the core edge level
# with their own pad, so that the eighteen launch points and their pad wires
# match. Detailed placement then puts them on legal sites nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_east [[$block getCoreArea] xMax]
set edge_offset [expr { round(15 * $dbu) }]

# Cells between a pad input and the DDR cell, and the DDR cell's own group
proc register_cells { pad } {
  set cells {}
  set net [[$pad findITerm c2p] getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      break
    }
    set name [$driver getName]
    if { [regexp {^(.*/)(pad_driver|output_mux)$} $name -> prefix] } {
      foreach inst [[ord::get_db_block] getInsts] {
        if { [string first $prefix [$inst getName]] == 0 } {
          lappend cells $inst
        }
      }
      return $cells
    }
    lappend cells $driver
    # follow the one input that no other cell shares
    set inputs {}
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if { [$iterm isInputSignal] && $input_net != "NULL" && [llength [$input_net getITerms]] == 2 } {
        lappend inputs $input_net
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [lindex $inputs 0]
  }
  utl::error FLW 932 "No DDR output register found behind [$pad getName]."
}

set ports [list out_clk out_valid]
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend ports out_data\[$bit\]
}
foreach port $ports {
  set pad [pad_cell $port]
  set box [$pad getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach inst [register_cells $pad] {
    $inst setLocation [expr { $core_east - $edge_offset }] $y
  }
}
puts "DDR output registers moved to [llength $ports] pads"

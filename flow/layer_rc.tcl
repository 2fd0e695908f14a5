# Wire RC of the estimates, scaled towards extraction
# Sourced by flow/grt_prepare.tcl and flow/eco.tcl.
#
# The platform's layer RC (setRC.tcl) is nominal at every corner and was
# fitted on small blocks. The extraction that sign-off reads scales
# capacitance by 1.12 at the slow corner, and on this design it reads long
# nets above their estimates besides: for the 80 longest nets that the
# first repair of eco-2 made, nominal extracted wire capacitance summed to
# 1.14 times the estimates (1.27 at slow). Repair of design rules and setup
# therefore works on scaled RC (capacitance and resistance of Metal2 to
# Metal5, and the wire RC that placement estimates use); hold repair on the
# platform's values, since wires estimated long would hide hold misses.
proc scale_layer_rc { cap_scale res_scale } {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set scaled 0
  set wires 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)$} $line - layer res cap] } {
      set_layer_rc -layer $layer -resistance [expr { $res * $res_scale }] -capacitance [expr { $cap * $cap_scale }]
      incr scaled
    } elseif { [regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $line - res cap] } {
      set_wire_rc -signal -resistance [expr { $res * $res_scale }] -capacitance [expr { $cap * $cap_scale }]
      incr wires
    }
  }
  close $channel
  if { $scaled != 4 || $wires != 1 } {
    utl::error FLW 974 "Expected the layer RC of Metal2 to Metal5 and the signal wire RC in setRC.tcl,\
      found $scaled layers and $wires wire settings."
  }
  puts "layer RC of Metal2 to Metal5 and signal wire RC at $cap_scale times (capacitance) and $res_scale times (resistance)"
}

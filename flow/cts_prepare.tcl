# Clock tree preparation

# SRAM clock pins
# The tree builder puts macro clock pins on a tree of their own, whose
# arrival is not balanced against the registers around them. The bank read
# path has only about 1 ns from A_DOUT to the read register, so the SRAM
# clock pins are taken off their nets here and hung on the register tree
# after it is built (flow/cts_finish.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name == A_CLK || name == B_CLK"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  lappend ::sram_clock_pins [list [get_full_name $pin] [$net getName]]
  $iterm disconnect
}
utl::info FLW 960 "[llength $::sram_clock_pins] SRAM clock pins taken off their clock nets."

# Forwarded clock pad path
# out_clk reaches its pad through the DDR cell's test mux, the stretch mux
# and the pad driver. The tree builder would buffer those nets as a clock
# tree of their own and delay out_clk against the data pads, so the arc
# into them is disabled while the tree is built (flow/cts_finish.tcl
# enables it again).
set_disable_timing -from A0 -to X [get_cells u_core/u_link_tx/clock_out/test_mux]

# Trunk of core_clk in the bands beside the bank column, and the list of
# nets for the tree builder
source [file join [file dirname [info script]] clock_trunk.tcl]

# Endeavour-EVR scan shift mode

# Tree state
# The flow reads this file before the clock tree exists and sources it again
# after the tree with clock_tree_built set to 1. Sign-off sets it to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# test_mode is high for scan. Every domain's clock mux then selects
# core_clk and every reset synchronizer passes rst_n straight through, so
# all registers shift on core_clk. scan_en stays free, since it toggles
# between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Board drive and load
set_input_transition 1.0 [all_inputs]
set_load 10 [all_outputs]

# Tester inputs
# The specification's limits fix the tester's window at the pads: inputs
# change from 2 ns to 20 ns after the rising core_clk edge. A start at 5 ns
# (tried at the tree stage, closure run 4) would have saved the hold delay
# cells on the fe<n>_frame and fe<n>_data inputs, which cost those inputs
# their functional window against fe<n>_clk, but the sign-off command's
# constraint check holds the minimum input delay to 2 ns.
set tester_inputs [get_ports {rst_n scan_en fe*_clk fe*_frame fe*_data* ring_clk ring_din ring_load out_refclk out_hold tsync}]
set_input_delay -clock core_clk -min 2.0 $tester_inputs
set_input_delay -clock core_clk -max 20.0 $tester_inputs

# Tester outputs
set tester_outputs [get_ports {out_data* out_valid out_clk ring_dout busy error}]
set_output_delay -clock core_clk -min 0.0 $tester_outputs
set_output_delay -clock core_clk -max 20.0 $tester_outputs

# Propagated once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

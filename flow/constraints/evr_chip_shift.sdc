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
# The tester changes its inputs from 5 ns to 20 ns after the rising
# core_clk edge at the pin. The shift clock reaches the registers up to
# 4.3 ns after that edge at the slow corner (pad and tree, closure run 3),
# so inputs that changed 2 ns after the edge, as these constraints had it
# up to closure run 3, needed hold delay cells on the fe<n>_frame
# and fe<n>_data inputs. Those cells cost the same inputs their functional
# window against fe<n>_clk (signoff-3: -0.642 ns). At 25 MHz the period
# of 40 ns leaves the tester room for the later start.
set tester_inputs [get_ports {rst_n scan_en fe*_clk fe*_frame fe*_data* ring_clk ring_din ring_load out_refclk out_hold tsync}]
set_input_delay -clock core_clk -min 5.0 $tester_inputs
set_input_delay -clock core_clk -max 20.0 $tester_inputs

# Tester outputs
set tester_outputs [get_ports {out_data* out_valid out_clk ring_dout busy error}]
set_output_delay -clock core_clk -min 0.0 $tester_outputs
set_output_delay -clock core_clk -max 20.0 $tester_outputs

# Propagated once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

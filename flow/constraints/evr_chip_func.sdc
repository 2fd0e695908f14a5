# Endeavour-EVR functional mode

# Tree state
# The flow reads this file before the clock tree exists and sources it again
# after the tree with clock_tree_built set to 1. Sign-off sets it to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name core_clk -period 8.51 [get_ports core_clk]

# Front-end link clocks
foreach link {0 1 2 3} {
  create_clock -name fe${link}_clk -period 10.0 [get_ports fe${link}_clk]
}

# Output link clocks
create_clock -name out_refclk -period 20.0 [get_ports out_refclk]

# out_clk is out_refclk passed by the select pin of its own DDR mux. It is
# combinational so that its latency follows the select and not the tied
# flops behind the mux's data pins.
create_generated_clock -name out_clk -source [get_ports out_refclk] -combinational [get_ports out_clk]

# Ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# test_mode is tied low in functional use. Each domain then takes its own
# clock at its clock mux, and every reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low outside scan shift, so the scan muxes and the clock gates'
# test enables are idle.
set_case_analysis 0 [get_ports scan_en]

# The timer's search for register clocks ignores case analysis and would
# still find core_clk on every domain behind a clock mux, so the mux arcs
# that test_mode already blocks are disabled as well.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_cell]

# Board drive and load
set_input_transition 1.0 [all_inputs]
set_load 10 [all_outputs]

# Front-end links
foreach link {0 1 2 3} {
  set link_inputs [get_ports "fe${link}_frame fe${link}_data*"]
  set_input_delay -clock fe${link}_clk -min 2.0 $link_inputs
  set_input_delay -clock fe${link}_clk -max 7.0 $link_inputs
}

# Ring
set_input_delay -clock ring_clk -min 2.0 [get_ports {ring_din ring_load}]
set_input_delay -clock ring_clk -max 12.0 [get_ports {ring_din ring_load}]
set_output_delay -clock ring_clk -min -2.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -max 88.0 [get_ports ring_dout]

# Output link, both edges of out_clk
set link_outputs [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -min 1.2 $link_outputs
set_output_delay -clock out_clk -max -1.2 $link_outputs
set_output_delay -clock out_clk -clock_fall -min 1.2 -add_delay $link_outputs
set_output_delay -clock out_clk -clock_fall -max -1.2 -add_delay $link_outputs

# Every DDR mux changes its output when its select follows an out_refclk
# edge, exactly as out_clk does, so that path is checked against the same
# edge of out_clk for setup and hold. This bounds each beat to 1.2 ns either
# side of the forwarded edge. The flops behind the mux's data pins settle
# half a period before their phase is selected and keep the default checks.
# The specification's section DDR output gives the full argument.
set ddr_selects [get_pins -hierarchical *output_mux/S]
set_multicycle_path 0 -setup -rise_from [get_clocks out_refclk] -through $ddr_selects -rise_to [get_clocks out_clk]
set_multicycle_path 0 -setup -fall_from [get_clocks out_refclk] -through $ddr_selects -fall_to [get_clocks out_clk]
set_multicycle_path -1 -hold -rise_from [get_clocks out_refclk] -through $ddr_selects -rise_to [get_clocks out_clk]
set_multicycle_path -1 -hold -fall_from [get_clocks out_refclk] -through $ddr_selects -fall_to [get_clocks out_clk]

# Asynchronous inputs
# rst_n, tsync and out_hold follow no clock and each enters through a
# synchronizer. One period of the fastest clock that receives each of them
# bounds the path from the pad to its synchronizer, and hold is not checked.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n tsync}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports out_hold]
set_false_path -hold -from [get_ports {rst_n tsync out_hold}]

# Status outputs
# The board reads busy and error without a clock. One core period bounds
# the path from their flops to the pads, and hold is not checked.
set_max_delay 8.51 -ignore_clock_latency -to [get_ports {busy error}]
set_false_path -hold -to [get_ports {busy error}]

# Link clocks and core_clk
# Gray FIFO pointers, FIFO words and lost-word and framing toggles cross
# into core_clk, and the FIFO read pointer, the timebase Gray bits and the
# link soft reset cross back. One core period, the faster clock, bounds
# every such path, so the bits of a Gray pointer arrive within one sample of
# each other and a FIFO word has settled before its pointer is seen. Hold is
# not checked across the crossing.
foreach link {0 1 2 3} {
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks fe${link}_clk] -to [get_clocks core_clk]
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe${link}_clk]
  set_false_path -hold -from [get_clocks fe${link}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe${link}_clk]
}

# Output buffer pointers
# The output buffer's Gray write pointer and the output-link soft reset
# cross into out_refclk, and its Gray read pointer and reset state cross
# back. One core period bounds each path for the same reason as above, and
# hold is not checked across the crossing.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_refclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks out_refclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_refclk]
set_false_path -hold -from [get_clocks out_refclk] -to [get_clocks core_clk]

# Ring handshake
# The ring's command toggle and the core's response toggle pass two-flop
# synchronizers, and the command and response fields they announce are held
# until acknowledged. One core period bounds toggles and fields alike, so a
# field has settled before its toggle is seen, and hold is not checked
# across the crossing.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan connections from fe0_clk to ring_clk
# No functional path joins these two clocks. The only paths between them
# are scan connections: lockup latches on fe0_clk that drive the scan
# inputs of four ring registers, which carry nothing in this mode with
# scan_en held at 0. Unbounded, the timer held them to the clocks' nearest
# edges (fe0_clk's fall at 95 ns against ring_clk's edge at 100 ns), and
# the latch's path missed setup by 0.137 ns in signoff-7. They are bounded
# like the other crossings, by one period of the faster clock, and hold is
# not checked across them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fe0_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks fe0_clk] -to [get_clocks ring_clk]

# Propagated clocks
# Before the tree, out_refclk and out_clk are propagated all the same. The
# beats leave through the clock's own cells, so an ideal out_clk would count
# the whole out_refclk insertion delay against every beat.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [get_clocks {out_refclk out_clk}]
}

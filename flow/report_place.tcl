# Placed design: slow-corner timing, global-route estimate, picture
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Slack by path group at the slow corner
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report [format "%-12s %10s %10s %10s %9s" group "setup WNS" "setup TNS" "hold WNS" endpoints]
puts $report [format "%-12s %10s %10s %10s" "" slow slow fast]
foreach clock $clocks {
  set paths [find_timing_paths -path_group $clock -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1]
  set slacks [lmap path $paths { get_property $path slack }]
  set wns [tcl::mathfunc::min {*}$slacks]
  set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr { min($slack, 0.0) } }]]
  set hold_paths [find_timing_paths -path_group $clock -path_delay min -corner fast]
  set hold_wns [get_property [lindex $hold_paths 0] slack]
  puts $report [format "%-12s %10.3f %10.3f %10.3f %9d" $clock $wns $tns $hold_wns [llength $paths]]
}
puts $report ""
close $report

report_tns -digits 3 >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_wns -digits 3 >> $::env(REPORTS_DIR)/3_place_timing.rpt
foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $::env(REPORTS_DIR)/3_place_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt

# Supply connections
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    utl::error FLW 941 "$net is not fully connected."
  }
}

# Congestion estimate, with fewer rounds than the routing stage spends on overflow
# The clock nets are still single nets here, core_clk_in with over 3,000
# pins, and the tree stage replaces them. Left in, core_clk_in stopped the
# estimate of place-22 with GRT-0228 on a gcell of obuf_hi's pin row.
global_route -congestion_iterations 10 -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

# Picture of cells and macros, supply wires and rows left out
set options {}
foreach control {Nets/Power Nets/Ground Rows/CoreSite Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -width 700 {*}$options $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_placed.png

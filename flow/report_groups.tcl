# Worst slack by functional group and by bank at one corner: setup at the
# slow corner (the default), or hold at the fast corner with CORNER=fast
# Usage: openroad -exit report_groups.tcl with DATABASE, SDC, REPORT and
# optionally SPEF and CORNER in the environment. A bank path that is
# missing or negative fails the script.
# The platform's standard-cell Liberty, which the flow and sign-off read
set corner [expr { [info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow" }]
if { $corner eq "slow" } {
  set views {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  set check max
} elseif { $corner eq "fast" } {
  # The kit's SRAMs have no -40 C view, so their fast view is the -55 C one.
  set views {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  set check min
} else {
  utl::error FLW 951 "CORNER is $corner, not slow or fast."
}
lassign $views stdcell_view pad_view memory_view
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_view.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_view.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_view.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_view.lib
read_db $::env(DATABASE)
# The functional constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set parasitics [file rootname $::env(DATABASE)].spef
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  set parasitics $::env(SPEF)
}
if { [file exists $parasitics] } {
  source [file dirname [info script]]/spef_read.tcl
  read_spef_with_divider $parasitics
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
puts $report "[expr { $check eq {max} ? {setup} : {hold} }] slack, $corner corner"
puts $report [format "%-34s %10s  %s" group "slack ns" "worst endpoint"]

set ::bank_faults 0
proc worst { report label args } {
  set paths [find_timing_paths -path_delay $::check {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $report [format "%-34s %10s  %s" $label "no path" ""]
    if { [string match bank* $label] } {
      incr ::bank_faults
    }
    return
  }
  set path [lindex $paths 0]
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $report [format "%-34s %10.3f  %s" $label $slack $pin]
  if { [string match bank* $label] && $slack < 0 } {
    incr ::bank_faults
  }
}

# Lookup paths of each bank
# C0 to C1: lane request registers through the arbiter to the macro's pins;
# C1 to C2: macro read into the bank read register; C2 to C3: read register
# through the return select to the correction units' return registers.
for { set bank 0 } { $bank < 8 } { incr bank } {
  set channel u_core/u_xbar/bank$bank
  set macro [get_cells $channel/memory/macro]
  worst $report "bank$bank request (C0-C1)" \
    -to [get_pins -of_objects $macro -filter "name =~ A_ADDR* || name == A_MEN || name == A_REN"]
  worst $report "bank$bank read (C1-C2)" -from $macro
  worst $report "bank$bank return (C2-C3)" -from [get_cells $channel/read_*] \
    -to [get_cells u_core/u_correct*/return_*]
}

# Other groups by where their paths end
worst $report "module units" -to [get_cells u_core/u_module*/*]
worst $report "correction units" -to [get_cells u_core/u_correct*/*]
worst $report "merge" -to [get_cells u_core/u_merge/*]
worst $report "output buffer and link" -to [get_cells {u_core/u_outbuf/* u_core/u_link_tx/*}]
worst $report "register file and ring" -to [get_cells {u_core/u_regs/* u_core/u_ring/*}]
worst $report "receivers" -to [get_cells u_core/u_rx*/*]
worst $report "input ports" -from [all_inputs]
worst $report "output ports" -to [all_outputs]
puts $report "parasitics: [expr { [file exists $parasitics] ? [file tail $parasitics] : {placement estimate} }]"
close $report
if { $::bank_faults > 0 } {
  utl::error FLW 950 "$::bank_faults bank lookup paths are missing or miss [expr { $check eq {max} ? {setup} : {hold} }]."
}

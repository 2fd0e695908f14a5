# Core utilization, outline and clock arrival targets at one corner

foreach name {DATABASE CORNER REPORT UTILIZATION_MAX ASPECT_MIN ASPECT_MAX
              CORE_INSERTION_MAX CORE_SKEW_MAX OTHER_INSERTION_MAX OTHER_SKEW_MAX
              LINK_INSERTION_MAX} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 980 "$name is not set in the environment."
  }
}

# Liberty of one corner
set corner $::env(CORNER)
if { $corner eq "slow" } {
  set stdcell_view slow_1p08V_125C
  set pad_view slow_1p08V_3p0V_125C
  set memory_view slow_1p08V_125C
} elseif { $corner eq "fast" } {
  # The kit's SRAMs have no -40 C view, so their fast view is the -55 C one.
  set stdcell_view fast_1p32V_m40C
  set pad_view fast_1p32V_3p6V_m40C
  set memory_view fast_1p32V_m55C
} else {
  utl::error FLW 981 "CORNER is $corner, not slow or fast."
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_view.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_view.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_view.lib
}

# Design, constraints and parasitics
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../flow/constraints/evr_chip_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  source [file dirname [info script]]/../../flow/spef_read.tcl
  read_spef_with_divider $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set failures {}
set report [open $::env(REPORT) w]
puts $report "corner $corner, [file tail $::env(DATABASE)], parasitics from $parasitics"
puts $report ""

proc judge { name value sense limit } {
  global failures report
  if { $sense eq "max" } {
    set passed [expr { $value <= $limit }]
  } else {
    set passed [expr { $value >= $limit }]
  }
  set verdict [expr { $passed ? "pass" : "FAIL" }]
  puts $report [format "%-28s %10.3f %6s %10.3f  %s" $name $value $sense $limit $verdict]
  if { !$passed } {
    lappend failures "$name [format %.3f $value] against $sense [format %.3f $limit]"
  }
}

# Core utilization
# Standard cells without fill and decap, plus the macros, over the core.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [string match BLOCK* $type] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
             && ![string match *decap* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_width [expr { double([$core dx]) / $units }]
set core_height [expr { double([$core dy]) / $units }]
if { $core_width <= 0 || $core_height <= 0 } {
  utl::error FLW 983 "[file tail $::env(DATABASE)] has no core area."
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
set aspect [expr { $core_height / $core_width }]
puts $report [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2" \
  $core_width $core_height $cell_area $macro_area]
puts $report ""
puts $report [format "%-28s %10s %6s %10s  %s" target value "" limit verdict]
judge "utilization %" $utilization max $::env(UTILIZATION_MAX)
judge "aspect height/width" $aspect min $::env(ASPECT_MIN)
judge "aspect height/width" $aspect max $::env(ASPECT_MAX)
puts $report ""

# Clock sinks
# Rising-edge registers of each clock and the SRAM clock pins that the clock
# reaches. Every SRAM clock pin must belong to one of the clocks below.
set memories [get_cells -quiet -hierarchical -filter "is_memory"]
set memory_pins [get_pins -quiet -of_objects $memories -filter "name == A_CLK || name == B_CLK"]
if { [llength $memories] == 0 || [llength $memory_pins] == 0 } {
  lappend failures "no SRAM clock pins found"
}
set claimed {}

proc pin_clocks { pin } {
  if { [catch { get_property $pin clocks } clocks] } {
    return {}
  }
  return [lmap clock $clocks { get_name $clock }]
}

proc late_arrival { pin } {
  if { [catch { get_property $pin arrival_max_rise } arrival] } {
    return ""
  }
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

puts $report [format "%-12s %9s %6s %9s %9s %9s" clock registers SRAMs "min ns" "max ns" "skew ns"]
set measured {}
foreach clock_name {core_clk fe0_clk fe1_clk fe2_clk fe3_clk out_refclk ring_clk} {
  if { [llength [get_clocks -quiet $clock_name]] == 0 } {
    lappend failures "$clock_name is not defined"
    continue
  }
  set register_pins {}
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_memory] } {
      lappend register_pins $pin
    }
  }
  set clock_memory_pins {}
  foreach pin $memory_pins {
    if { $clock_name in [pin_clocks $pin] } {
      lappend clock_memory_pins $pin
      lappend claimed [get_full_name $pin]
    }
  }
  if { [llength $register_pins] == 0 } {
    lappend failures "$clock_name reaches no rising-edge register"
    continue
  }

  # Late arrival of the rising edge at every sink
  set arrivals {}
  set unclocked 0
  foreach pin [concat $register_pins $clock_memory_pins] {
    set arrival [late_arrival $pin]
    if { $arrival eq "" } {
      incr unclocked
    } else {
      lappend arrivals $arrival
    }
  }
  if { $unclocked > 0 || [llength $arrivals] == 0 } {
    lappend failures "$clock_name has $unclocked sinks without an arrival"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr { $latest - $earliest }]
  puts $report [format "%-12s %9d %6d %9.3f %9.3f %9.3f" $clock_name \
    [llength $register_pins] [llength $clock_memory_pins] $earliest $latest $skew]
  lappend measured [list $clock_name $latest $skew]
}
foreach pin $memory_pins {
  if { [get_full_name $pin] ni $claimed } {
    lappend failures "[get_full_name $pin] is reached by no measured clock"
  }
}
puts $report ""

# Clock limits
puts $report [format "%-28s %10s %6s %10s  %s" target value "" limit verdict]
foreach entry $measured {
  lassign $entry clock_name latest skew
  if { $clock_name eq "core_clk" } {
    judge "$clock_name insertion ns" $latest max $::env(CORE_INSERTION_MAX)
    judge "$clock_name skew ns" $skew max $::env(CORE_SKEW_MAX)
  } elseif { [string match fe*_clk $clock_name] } {
    # The front-end links' capture clocks carry the capture delay ahead of
    # their clock muxes (flow/cts_finish.tcl), so their bound is their own.
    judge "$clock_name insertion ns" $latest max $::env(LINK_INSERTION_MAX)
    judge "$clock_name skew ns" $skew max $::env(OTHER_SKEW_MAX)
  } else {
    judge "$clock_name insertion ns" $latest max $::env(OTHER_INSERTION_MAX)
    judge "$clock_name skew ns" $skew max $::env(OTHER_SKEW_MAX)
  }
}
puts $report ""

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr { [llength $failures] ? "FAIL [llength $failures] targets" : "PASS all targets" }]
close $report

if { [llength $failures] > 0 } {
  utl::error FLW 982 "[llength $failures] clock and floorplan targets missed: [join $failures {; }]."
}

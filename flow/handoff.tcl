# Hand-off views at one corner
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

proc timed { step script } {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "handoff %s: %-12s %8.1f s" $::corner $step [expr { ([clock milliseconds] - $start) / 1000.0 }]]
}

# Corner views
# The platform's extraction rules are nominal only. At slow and fast every
# capacitance is scaled 12% up or down, as sign-off does, which is about the
# spread of the kit's maximum and minimum rule sets.
set corners [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}]
lassign [dict get $corners $corner] cells pads memories capacitance_scale
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# This corner's Liberty alone
# With several corners loaded, write_timing_model gives every corner's model
# the slow delays.
timed libraries {
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memories.lib
  }
}

timed database {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]

# Instance names
# Scan stitching names some buffers and ties after the net they drive. The
# database allows that and Verilog does not, so those cells get a suffix here,
# before any view is written, and the netlists, SPEF and model agree.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] != "NULL" } {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "handoff $corner: $renamed cells renamed apart from nets"

# Cells without function
# Fill, decaps, antenna diodes, bond pads, pad fillers, corners and the supply
# pads, which have no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp \
      [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
    set spacer [regexp {^(COVER|RING|PAD_SPACER|CORE_SPACER|CORE_FEEDTHRU|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} \
      [$master getType]]
    if { $spacer || [llength $signal_pins] == 0 } {
      lappend physical [$master getName]
    }
  }
}

timed netlists {
  write_verilog -remove_cells $physical $handoff/evr_chip.v
  write_verilog -include_pwr_gnd $handoff/evr_chip_pg.v
}

# Abstract
# The chip is a top level with its pads, so each layer it uses is blocked whole.
timed lef {
  write_abstract_lef -bloat_occupied_layers $handoff/evr_chip.lef
}

# Functional constraints with the tree built
set ::clock_tree_built 1
timed constraints {
  read_sdc [file dirname [info script]]/constraints/evr_chip_func.sdc
}

# Parasitics
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  timed extraction {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
  }
  timed spef {
    write_spef $handoff/evr_chip_$corner.spef
    read_spef $handoff/evr_chip_$corner.spef
  }
  report_parasitic_annotation
} else {
  puts "handoff $corner: [file tail $::env(DATABASE)] has no routed net, so no SPEF is\
    extracted and the timing model uses placement estimates"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Timing model
# out_clk is removed as a clock first. As a generated clock on an output
# port it would get arcs from itself, which a Liberty reader rejects. As a
# plain output it gets its arcs from out_refclk, as the data beats do.
delete_generated_clock [get_clocks out_clk]
timed model {
  write_timing_model -library_name evr_chip_$cells -cell_name evr_chip $handoff/evr_chip_$corner.lib
}

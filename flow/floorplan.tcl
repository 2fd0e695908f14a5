# Scan flops
# On this kit scan_replace stops once the power grid exists, so the flops are
# swapped before the core is sized. The chains are stitched after global
# placement, when the flops have locations.
scan_replace

# Core outline
# initialize_floorplan would count the 75 pad cells as core area, so the
# outline from CORE_WIDTH and CORE_HEIGHT is placed here and passed on as
# DIE_AREA and CORE_AREA. The buffers from synthesis are left out of the
# utilization, since this stage removes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match CORE* [$master getType]]
    && !($::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* [$master getName]]) } {
    set cell_area [expr { $cell_area + $area }]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set sites [expr { $core_width / $site_width }]
set rows [expr { $core_height / $row_height }]
if { abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 } {
  utl::error FLW 903 [format "Core %.2f x %.2f um is not whole sites of %.2f um by rows of %.2f um." \
    $core_width $core_height $site_width $row_height]
}

# Core origin on the site grid and the 0.42 um horizontal tracks, die on whole microns
set core_x [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
set core_y [expr { ceil($::env(CORE_MARGIN) / 0.42) * 0.42 }]
set die_width [expr { ceil($core_x + $core_width + $::env(CORE_MARGIN)) }]
set die_height [expr { ceil($core_y + $core_height + $::env(CORE_MARGIN)) }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]
puts [format "Core %.2f x %.2f um (%d sites by %d rows) for %.0f um2 of cells and %.0f um2 of macros at %.1f%%" \
  $core_width $core_height [expr { round($sites) }] [expr { round($rows) }] $cell_area $macro_area \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
puts [format "Die %.0f x %.0f um, %.4f mm2" $die_width $die_height \
  [expr { $die_width * $die_height / 1e6 }]]

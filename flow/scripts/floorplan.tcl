# Partition outline from the synthesised area with scan flops
source $::env(FLOW_DIR)/scripts/open.tcl

# Area of cells and macros
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  # Count every plain flop at the size of its scan twin, which replaces it before placement.
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
    incr scan_flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core of the shared height, wide enough for the cells at the starting utilisation
set row_height 0.27
set site_width 0.054
set die_height $partition_height
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {($macro_area + $cell_area / $utilisation) / $core_height}]
# The die width is an odd multiple of half the M5 pitch (0.024 um), so that a
# mirrored copy's M5 pins fall on the top's M5 tracks as an upright copy's do.
set core_width [expr {ceil(($core_width - 4 * $site_width) / (8 * $site_width)) * 8 * $site_width + 4 * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]

puts [format "floorplan: %d instances, %d flops with scan" [llength [$block getInsts]] $scan_flops]
puts [format "floorplan: cell area %.0f um2 with scan, macro area %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

write_db $::env(ODB_OUT)

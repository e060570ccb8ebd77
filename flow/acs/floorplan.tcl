# Top outline from the partitions' abstracts: one row of columns, strips north and south, 4:3
source $::env(FLOW_DIR)/scripts/open.tcl

# Partition sizes
set bank [[ord::get_db] findMaster acs_bank]
set order [[ord::get_db] findMaster acs_order]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set order_width [expr {[$order getWidth] / double($dbu)}]
set row_height [expr {[$bank getHeight] / double($dbu)}]
if {[$order getHeight] != [$bank getHeight]} {
  error "floorplan: the bank and the order partition differ in height"
}

# Own cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} scan_name]} {
      set master [[ord::get_db] findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Die from the outline, the west strip from what the row leaves of its width,
# strips from what the row leaves of its height
set grid 2.16
if {abs($die_height - ceil($aspect * $die_width / $grid) * $grid) > 1e-6} {
  error "floorplan: a die of $die_width x $die_height um is not the 4:3 outline on the $grid um grid"
}
set west_strip [expr {$die_width - 2 * $core_margin - 4 * $bank_width - $order_width - 5 * $channel_width}]
if {$west_strip < $west_strip_min} {
  error [format "floorplan: the partitions leave a west strip of %.3f um inside the outline, under %.2f um" \
    $west_strip $west_strip_min]
}
set strips [expr {$die_height - 2 * $core_margin - $row_height - 2 * $channel_width}]
set north_strip [expr {floor($north_share * $strips / $grid) * $grid}]
set south_strip [expr {$strips - $north_strip}]
set strip_area [expr {($die_width - 2 * $core_margin) * ($north_strip + $south_strip) + $west_strip * $row_height}]

puts [format "floorplan: cell area %.0f um2 with scan, partitions %.3f and %.3f wide, %.3f high" \
  $cell_area $bank_width $order_width $row_height]
puts [format "floorplan: die %.3f x %.3f um, west strip %.3f, north strip %.2f, south strip %.2f, strips %.1f%% full" \
  $die_width $die_height $west_strip $north_strip $south_strip [expr {100.0 * $cell_area / $strip_area}]]
if {$north_strip < $north_strip_min || $south_strip < $south_strip_min} {
  error "floorplan: strips below their minimum, so the partitions must grow taller"
}
if {$cell_area / $strip_area > $strip_utilisation_max} {
  error "floorplan: the strips are too small for the top's own cells"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# The macro stage puts the row of partitions here.
set row_y [expr {round(($die_height - $core_margin - $north_strip - $channel_width - $row_height) * $dbu)}]
odb::dbIntProperty_create $block partition_row_y $row_y
odb::dbIntProperty_create $block partition_row_x [expr {round(($core_margin + $west_strip) * $dbu)}]

# Keep-out: no cells, and no wires on M1 to M4
set x0 [expr {round(($die_width - $keep_out) * $dbu)}]
set y0 [expr {round(($die_height - $keep_out) * $dbu)}]
set x1 [expr {round($die_width * $dbu)}]
set y1 [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer $keep_out_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows that reach into the keep-out end at its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box xMax] <= $x0} {
    continue
  }
  set name [$row getName]
  set site_db [$row getSite]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x0 - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_db $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

write_db $::env(ODB_OUT)

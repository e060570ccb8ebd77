# Partitions in one row of columns: west strip, bank 0, bank 1, order, bank 2, bank 3
source $::env(FLOW_DIR)/scripts/open.tcl

set core [$block getCoreArea]
set grid 0.432
set y [expr {[[odb::dbIntProperty_find $block partition_row_y] getValue] / double($dbu)}]
set x [expr {ceil(([$core xMin] / double($dbu) + $west_strip) / $grid) * $grid}]

foreach name $row_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "macros: no hardened block $name"
  }
  # place_macro refuses the mirrored banks (MPL-0005) although their M5 pins
  # land on the top's tracks, so every partition is placed through odb and the
  # pins are checked below.
  set orient [expr {$name in $mirrored ? "MY" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-8s %-3s %8.3f %8.3f %8.3f %8.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set x [expr {ceil(([$box xMax] / double($dbu) + $channel_width) / $grid) * $grid}]
}

# Every M5 pin of every partition on an M5 track
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set off_track 0
foreach name $row_order {
  foreach iterm [[$block findInst $name] getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {$mpin eq "" || [[[lindex [$mpin getGeometry] 0] getTechLayer] getName] ne "M5"} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box xMin] + [$box xMax]) / 2 - $origin) % $pitch} {
      incr off_track
    }
  }
}
puts "macros: $off_track partition M5 pins off the M5 tracks"
if {$off_track} {
  error "macros: partition pins off track"
}

if {$x - $channel_width > [$core xMax] / double($dbu)} {
  error "macros: the row runs past the core"
}

# No top cell in the channels or east of the row, beside the partitions.
# The partitions take M1 to M6, and M7 runs north to south only, so a net
# between two channels there has no way across but through a strip. In
# run 33 the clock tree's buffers stood in the channels, and the global
# route's detours through the strips took 170 to 240 ps a net. Rows beside
# the partitions are therefore kept only in the west strip, which holds the
# flops beside the west pins. (Placement blockages there left the end caps
# that tapcell puts in the channels out of any row, DPL-0004.)
set first [[$block findInst [lindex $row_order 0]] getBBox]
set band_bottom [expr {[$first yMin] - round($macro_row_halo * $dbu)}]
set band_top [expr {[$first yMax] + round($macro_row_halo * $dbu)}]
set west_end [expr {[$first xMin] - round($macro_row_halo * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($west_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  incr trimmed
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
puts "macros: $trimmed rows beside the partitions kept west of [expr {$west_end / double($dbu)}] um only"
write_db $::env(ODB_OUT)

# Partitions in one row of columns: west strip, bank 0, bank 1, order, bank 2, bank 3
source $::env(FLOW_DIR)/scripts/open.tcl

set core [$block getCoreArea]
set grid 0.432
set y [expr {[[odb::dbIntProperty_find $block partition_row_y] getValue] / double($dbu)}]
set x [expr {ceil([[odb::dbIntProperty_find $block partition_row_x] getValue] / double($dbu) / $grid) * $grid}]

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

# No top cell east of the row, beside the partitions, and none in the
# channels until the global route. The partitions take M1 to M6, and M7 runs
# north to south only, so a net between two channels there has no way across
# but through a strip. In run 33 the clock tree's buffers stood in the
# channels, and the global route's detours through the strips took 170 to
# 240 ps a net. Without rows in the channels, though, the nets that cross the
# row from strip to strip had no place for a repeater (run 45: 345 pins over
# the slew limit, up to 531 ps). So the channels keep their rows, and a
# placement blockage keeps the placer, the spares and the clock tree out of
# them. (An exclusive region with no members stops the placer, GPL-0304.)
# The global route stage removes the blockages before its repair, so that
# only repeaters go there.
set first [[$block findInst [lindex $row_order 0]] getBBox]
set halo [expr {round($macro_row_halo * $dbu)}]
set band_bottom [expr {[$first yMin] - $halo}]
set band_top [expr {[$first yMax] + $halo}]
set spans [list [list [$core xMin] [expr {[$first xMin] - $halo}]]]
for {set index 1} {$index < [llength $row_order]} {incr index} {
  set west [[$block findInst [lindex $row_order [expr {$index - 1}]]] getBBox]
  set east [[$block findInst [lindex $row_order $index]] getBBox]
  lappend spans [list [expr {[$west xMax] + $halo}] [expr {[$east xMin] - $halo}]]
}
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
  odb::dbRow_destroy $row
  incr trimmed
  set part 0
  foreach span $spans {
    lassign $span from to
    set first_site [expr {($from - [lindex $origin 0] + $spacing - 1) / $spacing}]
    set sites [expr {($to - [lindex $origin 0]) / $spacing - $first_site}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site [expr {[lindex $origin 0] + $first_site * $spacing}] \
        [lindex $origin 1] $orient HORIZONTAL $sites $spacing
    }
    incr part
  }
}
puts "macros: $trimmed rows beside the partitions kept in the west strip and the channels only"

# The blockages leave out the end caps that tapcell puts at each end of the
# channels' rows, which would otherwise fail the placement check (DPL-0004).
set end_cap [[[ord::get_db] findMaster $tap_master] getWidth]
foreach span [lrange $spans 1 end] {
  lassign $span from to
  odb::dbBlockage_create $block [expr {$from + 2 * $end_cap}] $band_bottom [expr {$to - 2 * $end_cap}] $band_top
}
write_db $::env(ODB_OUT)

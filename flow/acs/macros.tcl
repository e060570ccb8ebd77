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
  set orient [expr {$name in $mirrored ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-8s %-3s %8.3f %8.3f %8.3f %8.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set x [expr {ceil(([$box xMax] / double($dbu) + $channel_width) / $grid) * $grid}]
}

if {$x - $channel_width > [$core xMax] / double($dbu)} {
  error "macros: the row runs past the core"
}
write_db $::env(ODB_OUT)

# Partition macros in two columns that face the logic channel between them
source $::env(FLOW_DIR)/scripts/open.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros go on a 2.16 um grid, which holds rows (0.27), sites (0.054) and the
# M4 tracks (0.048) that reach the macro pins.
set grid 2.16

set columns {}
set north_end {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $column_master} {
    lappend columns [$inst getName]
  } elseif {$master eq $north_end_master} {
    lappend north_end [$inst getName]
  }
}
set columns [lsort -dictionary $columns]
if {[llength $columns] != 2 * $column_stack} {
  error "macros: expected [expr {2 * $column_stack}] $column_master, found [llength $columns]"
}

# Column size
set column_master_db [[ord::get_db] findMaster $column_master]
set macro_width [expr {[$column_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$column_master_db getHeight] / double($dbu)}]
set row_pitch [expr {ceil(($macro_height + $macro_halo) / $grid) * $grid}]
set stack_height [expr {($column_stack - 1) * $row_pitch + $macro_height}]
set west_x [expr {ceil($core_left / $grid) * $grid}]
set east_x [expr {floor(($core_right - $macro_width) / $grid) * $grid}]

# Facing columns share the channel between them. Where that channel would be
# too narrow for the macros' pins, the east column stands above the west one,
# so each faces the full width of the partition.
set channel [expr {$east_x - $west_x - $macro_width}]
set staggered [expr {$channel < $min_channel}]
set columns_height [expr {$staggered ? 2 * $stack_height + $row_pitch - $macro_height : $stack_height}]
set west_bottom [expr {floor(($core_bottom + ($core_top - $core_bottom - $columns_height) * $south_band_share) / $grid) * $grid}]
set east_bottom [expr {$staggered ? $west_bottom + $column_stack * $row_pitch : $west_bottom}]
puts [format "macros: channel %.2f um between the columns%s" $channel [expr {$staggered ? ", columns staggered" : ""}]]

# The kit's macros have their pins on the west edge, so the west column is mirrored.
set index 0
foreach name $columns {
  set column [expr {$index / $column_stack}]
  set row [expr {$index % $column_stack}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $west_x [expr {$west_bottom + $row * $row_pitch}]] -orientation MY
  } else {
    set y [expr {$east_bottom + $row * $row_pitch}]
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
  incr index
}
set stack_top [expr {$y + $macro_height}]

# North end of the channel, against the east column, pins facing west
foreach name $north_end {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {floor(($east_x - $macro_halo - $width) / $grid) * $grid}]
  set y [expr {floor(($stack_top - $height) / $grid) * $grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# Report and check
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "macros: %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
}

write_db $::env(ODB_OUT)

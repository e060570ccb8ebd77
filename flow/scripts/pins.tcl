# Pins by side, each group in bit order over its span of the edge
source $::env(FLOW_DIR)/scripts/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set tech [ord::get_db_tech]
set pin_length 0.27

set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
set port_names [lsort -dictionary $port_names]

# A span is two fractions of the edge, or "over" and a block master, which
# centres the span on that block and widens it to the pin pitch if needed.
foreach {side from to patterns} $pin_plan {
  set names {}
  foreach pattern $patterns {
    # A bus range, bus[low:high], takes those bits in order
    if {[regexp {^([A-Za-z0-9_]+)\[([0-9]+):([0-9]+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set name "$bus\[$bit\]"
        if {[$block findBTerm $name] eq "NULL" || [info exists side_of($name)]} {
          error "pins: $name of $pattern is no port or is placed twice"
        }
        lappend names $name
        set side_of($name) $side
      }
      continue
    }
    foreach name $port_names {
      if {[info exists side_of($name)]} {
        continue
      }
      if {$name eq $pattern || [string match $pattern $name]} {
        lappend names $name
        set side_of($name) $side
      }
    }
  }
  if {![llength $names]} {
    error "pins: nothing matches $patterns"
  }

  set along_x [expr {$side in {north south}}]
  set edge_length [expr {$along_x ? $die_width : $die_height}]
  set layers [expr {$along_x ? $pin_layers_vertical : $pin_layers_horizontal}]
  if {$from eq "over"} {
    set inst [sta::sta_to_db_inst [lindex [get_cells -filter "ref_name == $to"] 0]]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set span [expr {max([$box dx] / double($dbu), [llength $names] * 0.054)}]
    set start [expr {$centre - $span / 2}]
    set end [expr {$centre + $span / 2}]
  } else {
    set start [expr {$from * $edge_length}]
    set end [expr {$to * $edge_length}]
  }

  # Neighbouring pins alternate between the layers, so pins on one layer stand
  # at least two tracks apart and each can be reached from inside.
  set step [expr {($end - $start) / [llength $names]}]
  if {$step < 0.054} {
    error [format "pins: %d pins (%s) need %.1f um of the %s edge, the span has %.1f" \
      [llength $names] [lindex $patterns 0] [expr {[llength $names] * 0.054}] $side [expr {$end - $start}]]
  }
  puts [format "pins: %-5s %8.2f %8.2f um, %4d pins, %.3f um apart (%s)" \
    $side $start $end [llength $names] $step [lindex $patterns 0]]

  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set layer_db [$tech findLayer $layer]
    set tracks [expr {$along_x ? [[$block findTrackGrid $layer_db] getGridX] : [[$block findTrackGrid $layer_db] getGridY]}]
    set offset [expr {[lindex $tracks 0] / double($dbu)}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    set width [expr {[$layer_db getWidth] / double($dbu)}]
    set position [expr {$start + ($index + 0.5) * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $position [expr {$die_height - $pin_length / 2}]] }
      south { set location [list $position [expr {$pin_length / 2}]] }
      east { set location [list [expr {$die_width - $pin_length / 2}] $position] }
      west { set location [list [expr {$pin_length / 2}] $position] }
    }
    set size [expr {$along_x ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

foreach name $port_names {
  if {![info exists side_of($name)]} {
    error "pins: $name has no side"
  }
}
write_db $::env(ODB_OUT)

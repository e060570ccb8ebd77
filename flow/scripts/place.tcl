# Timing-driven global placement, then the port flops moved next to their pins
source $::env(FLOW_DIR)/scripts/open.tcl

set place_modes [list -timing_driven]
if {$place_routability} {
  lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $place_density -pad_left 1 -pad_right 1

# Every partition port is a flop next to its pin, and its share of the cycle
# holds only clock-to-output and a buffer. The placer pulls such flops toward
# the memories and logic that feed them, so each port's flop, with an inverter
# or buffer between it and the pin, goes to the pin's edge of the core, and
# detailed placement finds it a legal site nearby.
set core [$block getCoreArea]
set die [$block getDieArea]
set row [expr {round(0.27 * $dbu)}]
set moved 0
array unset chains
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] > 8} {
      continue
    }
  } else {
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend cells $driver
        break
      }
      if {![regexp {^(INV|BUF)} $master]} {
        set cells {}
        break
      }
      lappend cells $driver
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $cells] || ![string match SDFH* [[[lindex $cells end] getMaster] getName]]} {
      continue
    }
  }

  # The pin's own edge decides where the cells go.
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  lappend chains($edge) [list [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}] $cells]
}

# Each edge's cells go into the rows nearest it in pin order, each chain of
# cells at the free place in some row closest to its pin. Rows deeper
# in cost two rows' height of distance each, so the band stays shallow.
set site [expr {round(0.054 * $dbu)}]
foreach edge [array names chains] {
  if {$edge ni {north south}} {
    continue
  }
  array unset cursor
  foreach chain [lsort -integer -index 0 $chains($edge)] {
    lassign $chain pin cells
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set want [expr {$pin - $width / 2}]
    set best ""
    for {set depth 0} {$depth < 60} {incr depth} {
      set start [expr {max($want, [info exists cursor($depth)] ? $cursor($depth) : [$core xMin])}]
      set start [expr {min($start, [$core xMax] - $width)}]
      set cost [expr {abs($start - $want) + 2 * $depth * $row}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $depth $start]
      }
    }
    lassign $best cost depth x
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
    set y [expr {$edge eq "south" ? [$core yMin] + $depth * $row : [$core yMax] - ($depth + 1) * $row}]
    foreach inst $cells {
      $inst setLocation $x $y
      incr x [[$inst getMaster] getWidth]
      incr moved
    }
    set cursor($depth) $x
  }
}
puts "place: $moved port cells moved next to their pins"

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(ODB_OUT)

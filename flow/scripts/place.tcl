# Timing-driven global placement, then the port flops moved next to their pins
source $::env(FLOW_DIR)/scripts/open.tcl

set place_modes [list -timing_driven]
if {$place_routability} {
  lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $place_density -pad_left 1 -pad_right 1

# Cell that drives a net, through at most two inverters or buffers
proc source_cell {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every partition port is a flop next to its pin, and its share of the cycle
# holds only clock-to-output and a buffer. The placer pulls such flops toward
# the memories and logic that feed them, so each port's flop, with the
# inverters, buffers and port gate between it and the pin, goes to the pin's
# edge of the core, and detailed placement finds it a legal site nearby.
set core [$block getCoreArea]
set die [$block getDieArea]
set row [expr {round(0.27 * $dbu)}]
set moved 0
set output_flops {}
array unset chains
array unset gate_placed

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      lappend cells $buffer
      set loads [[[$buffer findITerm Y] getNet] getITerms]
    }
    set flops {}
    foreach iterm $loads {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops [$iterm getInst]
      }
    }
    if {![llength $flops] || [llength $flops] > 8} {
      continue
    }
    lappend cells {*}$flops
  } else {
    set gate_flops {}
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
        lappend output_flops [list $driver $cells]
        break
      }
      lappend cells $driver
      if {[regexp {^(INV|BUF)} $master]} {
        set net [[$driver findITerm A] getNet]
        continue
      }

      # A port gate (acs_port_gate) is a two-input gate between the port flop
      # and its buffers, with its gate flop on the other input. The trace goes
      # on through the data input, and the gate flop joins the chain.
      set gate_flop ""
      set data_net ""
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      foreach iterm $inputs {
        set source [source_cell [$iterm getNet]]
        if {$source ne "" && [string match DFFASRHQN* [[$source getMaster] getName]] && [string match *u_gate [$source getName]]} {
          set gate_flop $source
        } else {
          set data_net [$iterm getNet]
        }
      }
      if {[llength $inputs] != 2 || $gate_flop eq "" || $data_net eq ""} {
        set cells {}
        break
      }
      if {![info exists gate_placed([$gate_flop getName])]} {
        set gate_placed([$gate_flop getName]) 1
        lappend gate_flops $gate_flop
      }
      set net $data_net
    }
    if {![llength $cells] || ![string match SDFH* [[[lindex $cells end] getMaster] getName]]} {
      continue
    }
    lappend cells {*}$gate_flops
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
# Each chain leaves a gap behind it, so that the band fills to port_band_fill
# and its cells keep room for their M2 pin access.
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
    set cursor($depth) [expr {$x + round($width * (1.0 / $port_band_fill - 1.0))}]
  }
}
puts "place: $moved port cells moved next to their pins"

# An output's flop, or a cell between it and the pin, that also feeds the
# partition's own logic would drag a long wire from the pin's edge. A buffer
# beside that cell takes the other loads.
proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

set isolated 0
foreach entry $output_flops {
  lassign $entry flop cells
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set other_pins {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $cells [$iterm getInst]] < 0} {
          lappend other_pins [sta_pin $iterm]
        }
      }
      if {![llength $other_pins]} {
        continue
      }
      set location [$inst getLocation]
      insert_buffer -buffer_cell $port_isolation_buffer -net [get_nets -of_objects [sta_pin $output]] \
        -load_pins $other_pins -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name port_isolation_$isolated -net_name port_isolation_net_$isolated
      incr isolated
    }
  }
}
puts "place: $isolated cells of output chains with a buffer for their other loads"

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(ODB_OUT)

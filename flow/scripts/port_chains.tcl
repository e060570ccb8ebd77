# The bank's port bands: every port chain at its pin's edge, spread over the
# band at its own fill, held there while global placement spreads the rest
# of the design again, then free for legalisation.
source $::env(FLOW_DIR)/scripts/open.tcl

# Why this stage exists (runs 67 and 79, "Bank pins by line RAM column and
# the north band" in the run records):
# - Timing-driven placement buffers some long input nets twice before their
#   port flop, and the move in place.tcl follows only one buffer, so those
#   flops stayed beside the logic they feed (53 evt_desc flops 190 um from
#   their south pins in run 67).
# - place.tcl packs each edge's chains into the rows nearest it with a gap
#   behind each chain, but the global placement's other cells already stand
#   there, and detailed placement and hold repair then filled the gaps. In
#   run 69 the top 8 um of the north band and the bottom 7 um of the south
#   band stood at 94 to 97% of their area, and the detailed route of run 79
#   left its shorts and end-of-line misses just there (y = 200 to 206 um).
#   Here the chains are placed again at the bank's port_band_fill, held
#   FIRM, and a second global placement at the flow's density moves
#   the cells that do not fit (the context queue's second entry, the head
#   entry's multiplexers) out of the band instead.

set core [$block getCoreArea]
set die [$block getDieArea]
set row [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]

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

# An input port's chain: up to three buffers in a row, then at most eight
# port flops on the last buffer's net, and nothing else on it.
proc input_chain {net} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    lappend cells $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  set flops {}
  foreach iterm $loads {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  if {![llength $flops] || [llength $flops] > 8} {
    return {}
  }
  return [concat $cells $flops]
}

# An output port's chain: the inverters, buffers and port gate between the
# pin and its flop, the flop, and the port gate's own flop. The same trace
# as place.tcl's.
proc output_chain {net gate_flops_name} {
  upvar $gate_flops_name gate_seen
  set cells {}
  set gate_flops {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return {}
    }
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[string match SDFH* $master]} {
      return [concat $cells $gate_flops]
    }
    if {[regexp {^(INV|BUF)} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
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
      return {}
    }
    if {![info exists gate_seen([$gate_flop getName])]} {
      set gate_seen([$gate_flop getName]) 1
      lappend gate_flops $gate_flop
    }
    set net $data_net
  }
  return {}
}

array unset chains
array unset gate_seen
array unset taken
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [input_chain $net]
  } else {
    set cells [output_chain $net gate_seen]
  }
  # A cell that two chains share (a fan-out buffer) goes with the first.
  set own {}
  foreach inst $cells {
    if {![info exists taken([$inst getName])]} {
      set taken([$inst getName]) 1
      lappend own $inst
    }
  }
  if {[llength $own]} {
    lappend chains($edge) [list [$box xMin] $own]
  }
}

# Each edge's chains go into the rows nearest it in pin order, each at the
# free place in some row closest to its pin; a row deeper costs two rows'
# height of distance. Each chain leaves a gap behind it, so that the rows
# fill to port_band_fill.
set moved 0
set held {}
foreach edge {north south} {
  if {![info exists chains($edge)]} {
    continue
  }
  array unset cursor
  set deepest 0
  set area 0
  foreach chain [lsort -integer -index 0 $chains($edge)] {
    lassign $chain pin cells
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set want [expr {$pin - $width / 2}]
    set best ""
    for {set depth 0} {$depth < 120} {incr depth} {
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
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr x [[$inst getMaster] getWidth]
      incr moved
    }
    set cursor($depth) [expr {$x + round($width * (1.0 / $port_band_fill - 1.0))}]
    set deepest [expr {max($deepest, $depth + 1)}]
    set area [expr {$area + $width * $row}]
  }
  puts [format "port_chains: %s edge %d chains, %.1f um2 in %d rows (%.2f um)" $edge \
    [llength $chains($edge)] [expr {$area / double($dbu) / $dbu}] $deepest [expr {$deepest * $row / double($dbu)}]]
}
puts "port_chains: $moved port cells placed and held"

# The rest of the design spreads again around the held chains, from where
# the first global placement left it (no initial placement). An incremental
# placement does nothing here: it only places cells that have no location.
set place_modes [list -skip_initial_place -timing_driven]
if {$place_routability} {
  lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $place_density -pad_left 1 -pad_right 1

foreach inst $held {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(ODB_OUT)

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

# The port buffers that repair.tcl inserts later (buffer_ports) get a slot
# at the head of their chain, on the pin's side; port_buffers.tcl moves them
# there. Placed at their pins instead, 1,031 of them packed the north band's
# top eight rows to 96% (trial run 98).
set port_buffer_width [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]

# Each edge's chains share the fewest rows along it that hold them at
# port_band_fill, dealt out in pin order, one to each row in turn, so that
# every row fills alike and each chain stands within that many rows of its
# pin. In a row, each chain goes to its pin or after the row's last chain
# and the gap behind it; a second pass from the row's far end pulls back
# what ran past the core's edge. (place.tcl's nearest-row search, used here
# first, let the rows along the edge fill first and, at the core's east
# end, laid the last chains over each other; legalisation then packed those
# rows to 96%.)
set moved 0
set held {}
set band_blockages {}
set core_width [expr {[$core xMax] - [$core xMin]}]
foreach edge {north south} {
  if {![info exists chains($edge)]} {
    continue
  }
  set total 0
  set sized {}
  foreach chain [lsort -integer -index 0 $chains($edge)] {
    lassign $chain pin cells
    set width $port_buffer_width
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    lappend sized [list $pin $width $cells]
    incr total $width
  }
  # One row more than the area asks, for the site grid and the ends.
  set worst_shift 0
  set rows [expr {int(ceil($total / ($port_band_fill * $core_width))) + 1}]
  array unset row_chains
  array unset row_total
  for {set depth 0} {$depth < $rows} {incr depth} {
    set row_total($depth) 0
  }
  set index 0
  foreach chain $sized {
    # The next row in turn, unless another row holds less width by more
    # than this chain's own (chains differ in width up to threefold).
    set depth [expr {$index % $rows}]
    for {set other 0} {$other < $rows} {incr other} {
      if {$row_total($other) + [lindex $chain 1] < $row_total($depth)} {
        set depth $other
      }
    }
    lappend row_chains($depth) $chain
    incr row_total($depth) [lindex $chain 1]
    incr index
  }
  for {set depth 0} {$depth < $rows} {incr depth} {
    if {![info exists row_chains($depth)]} {
      continue
    }
    # A row that holds more than its share closes its gaps a little.
    set gap_factor [expr {min(1.0 / $port_band_fill - 1.0, 0.98 * ($core_width - $row_total($depth)) / double($row_total($depth)))}]
    set starts {}
    set x [$core xMin]
    foreach chain $row_chains($depth) {
      lassign $chain pin width cells
      set start [expr {max($x, $pin - $width / 2)}]
      set start [expr {[$core xMin] + (($start - [$core xMin] + $site - 1) / $site) * $site}]
      lappend starts $start
      set x [expr {$start + $width + round($width * $gap_factor)}]
    }
    set last [expr {[llength $starts] - 1}]
    set limit [$core xMax]
    for {set i $last} {$i >= 0} {incr i -1} {
      lassign [lindex $row_chains($depth) $i] pin width cells
      set gap [expr {$i < $last ? round($width * $gap_factor) : 0}]
      set start [expr {min([lindex $starts $i], $limit - $gap - $width)}]
      set start [expr {[$core xMin] + (($start - [$core xMin]) / $site) * $site}]
      lset starts $i $start
      set limit $start
    }
    if {[lindex $starts 0] < [$core xMin]} {
      error "port_chains: row $depth along the $edge edge does not hold its chains"
    }
    set y [expr {$edge eq "south" ? [$core yMin] + $depth * $row : [$core yMax] - ($depth + 1) * $row}]
    foreach chain $row_chains($depth) start $starts {
      lassign $chain pin width cells
      set shift [expr {abs($start + $width / 2 - $pin)}]
      set worst_shift [expr {max($worst_shift, $shift)}]
      set x [expr {$start + $port_buffer_width}]
      foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr x [[$inst getMaster] getWidth]
        incr moved
      }
    }
  }
  # Those rows are held free of other cells during the second global
  # placement.
  set depth_dbu [expr {$rows * $row}]
  if {$edge eq "north"} {
    lappend band_blockages [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $depth_dbu}] [$core xMax] [$core yMax]]
  } else {
    lappend band_blockages [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth_dbu}]]
  }
  puts [format "port_chains: %s edge %d chains, %.1f um2 with their port buffers in %d rows (%.2f um), at most %.2f um from their pins along the edge" $edge \
    [llength $sized] [expr {$total * $row / double($dbu) / $dbu}] $rows [expr {$depth_dbu / double($dbu)}] [expr {$worst_shift / double($dbu)}]]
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
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(ODB_OUT)

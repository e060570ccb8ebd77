# Input port flops that global placement left behind a chain of buffers
source $::env(FLOW_DIR)/scripts/open.tcl

# Timing-driven placement buffers some long input nets twice before their
# port flop, and the move in place.tcl follows only one buffer, so those
# flops stay beside the logic they feed. In run 67 that left 53 evt_desc
# flops in the north band, 190 um from their south pins, and evt_desc missed
# setup by 98.5 ps at global route. Here each such chain, buffers and flops,
# goes to the row at its pin's edge, and detailed placement legalises it.
set core [$block getCoreArea]
set die [$block getDieArea]
set row [expr {round(0.27 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set chain {}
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
    lappend chain $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  if {[llength $chain] < 2} {
    continue
  }
  set flops {}
  foreach iterm $loads {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  if {![llength $flops] || [llength $flops] != [llength $loads] || [llength $flops] > 8} {
    continue
  }

  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set y [$core yMin]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [expr {[$core yMax] - $row}]
  } else {
    continue
  }
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - 4000))}]
  foreach inst [concat $chain $flops] {
    $inst setLocation $x $y
    incr moved
  }
}
puts "port_chains: $moved cells of buffered input chains moved to their pins"
write_db $::env(ODB_OUT)

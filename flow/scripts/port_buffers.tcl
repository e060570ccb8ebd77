# The bank's port buffers, which buffer_ports in repair.tcl put at their
# pins, go into the slot that port_chains.tcl left at the head of each chain.
source $::env(FLOW_DIR)/scripts/open.tcl

# Left at their pins, 1,031 port buffers packed the north band's top eight
# rows to 96% in trial run 98, where the chains themselves filled 55%.
set die [$block getDieArea]
set reach [expr {round(25.0 * $dbu)}]
set moved 0
set skipped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set edge_y [$die yMin]
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge_y [$die yMax]
  } else {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUFx2_ASAP7_75t_R [[$buffer getMaster] getName]]} {
    continue
  }
  # The chain's head: the cell on the buffer's other side nearest the pin's
  # side of the row, within the band.
  if {[$bterm getIoType] eq "INPUT"} {
    set other [[$buffer findITerm Y] getNet]
  } else {
    set other [[$buffer findITerm A] getNet]
  }
  set head ""
  foreach iterm [$other getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($y - $edge_y) > $reach} {
      continue
    }
    if {$head eq "" || $x < [lindex $head 1]} {
      set head [list $inst $x $y]
    }
  }
  if {$head eq ""} {
    incr skipped
    continue
  }
  lassign $head inst x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], $x - [[$buffer getMaster] getWidth])}] $y
  incr moved
}
puts "port_buffers: $moved port buffers moved to their chains, $skipped without a chain head in the band"
write_db $::env(ODB_OUT)

# Registers that the tree left on a branch net
# Sink clustering can leave a register on a net that otherwise drives leaf
# buffers. That net's wire is the whole branch, so the register's clock pin
# sees the branch's slew (84.5 ps at TT against the limit of 60 in run 298).
# Each such pin moves to the output net of the nearest leaf buffer on the
# same branch, before the global route.
source $::env(FLOW_DIR)/scripts/open.tcl

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} {
    continue
  }
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set nearest ""
    set distance 0
    foreach buffer $buffers {
      set leaf [[$buffer findITerm Y] getNet]
      if {$leaf eq "NULL"} {
        continue
      }
      lassign [$buffer getLocation] x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $leaf
        set distance $d
      }
    }
    if {$nearest eq ""} {
      continue
    }
    $pin disconnect
    $pin connect $nearest
    incr moved
    puts "clock_sinks: [[$pin getInst] getName] from [$net getName] to [$nearest getName],\
      [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um"
  }
}
puts "clock_sinks: $moved register clock pins moved to leaf nets"
write_db $::env(ODB_OUT)

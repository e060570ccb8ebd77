# Functional ECO on a copy of a routed partition, from the patch of cones.py
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source $::env(PATCH)
set prefix $::env(ECO_PREFIX)

# How far a spare may stand from where a new cell would go
set spare_reach_um 20.0
set eco_hold_margin 5
set eco_setup_margin 20
set eco_slew_margin 20

# Database names escape the brackets that the netlist writes bare.
proc db_inst {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no master $name"
  }
  return $found
}

# Fillers go, and come back in the final stage. The incremental global route
# follows every edit from here, with the base flow's layer adjustment.
remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
global_route -start_incremental -allow_congestion

# What stands before the change
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  return [lsort $members]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_members $net]
  }
}

# Signal and clock nets whose pins differ from the base's
proc changed_nets {} {
  global block pins_before
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_members $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Nets of the patch: a new net, a pin or port of the database, a new flop's
# output or a constant
set eco_net_of [dict create]
proc eco_net {reference} {
  global block eco_net_of prefix
  set reference [list {*}$reference]
  if {[dict exists $eco_net_of $reference]} {
    return [dict get $eco_net_of $reference]
  }
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [odb::dbNet_create $block $name]
    }
    flop {
      set net [odb::dbNet_create $block "${prefix}_q[dict size $eco_net_of]"]
    }
    pin {
      set iterm [[db_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}_o[dict size $eco_net_of]"]
        $iterm connect $net
      }
    }
    port {
      # an input reaches the logic through its port buffer
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
          set net [[$inst findITerm Y] getNet]
          break
        }
      }
    }
    const {
      set tie_master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [master $tie_master] "${prefix}_tie[dict size $eco_net_of]"]
      set net [odb::dbNet_create $block "${prefix}_c[dict size $eco_net_of]"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
    }
  }
  dict set eco_net_of $reference $net
  return $net
}

# New gates
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_cells $inst
}

# New flops, as scan flops where a twin exists; the clock comes later.
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name clock pins
  set clock [list {*}$clock]
  if {[lindex $clock 0] eq "pin"} {
    set clock [list pin [[db_inst [lindex $clock 1]] getName] [lindex $clock 2]]
  }
  regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} master_name
  set inst [odb::dbInst_create $block [master $master_name] [string map {[ \\[ ] \\]} $name]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_flops [list $inst $clock]
}

# Changed inputs of standing cells and ports
set released {}
foreach sink $eco_sinks {
  lassign $sink target reference
  set net [eco_net $reference]
  lassign $target kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    lappend released [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[db_inst $name] findITerm $pin]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# Sweep the logic that nothing reads any more
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept {}
set pending {}
foreach net $released {
  if {$net ne "NULL" && ![has_loads $net]} {
    lappend pending [$net getName]
  }
}
set pending [lsort -unique $pending]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(SDF|DFF|ICG|fake|TAP|FILLER)} [[$driver getMaster] getName]]
      || [string match spare_* [$driver getName]] || [$driver isDoNotTouch]} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {!$dead} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}
puts "eco: [llength $new_cells] gates and [llength $new_flops] flops copied in, [llength $swept] dead cells swept"

# Where each new cell would go: the mean of the pins it joins, the new
# cells' own places taken from the round before
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc spread {movable} {
  global block
  set movable_names [dict create]
  foreach inst $movable {
    dict set movable_names [$inst getName] 1
  }
  set core [$block getCoreArea]
  set place [dict create]
  foreach inst $movable {
    dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $movable {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $movable_names [$other_inst getName]]} {
            lassign [dict get $place [$other_inst getName]] x y
          } elseif {[$other_inst isPlaced]} {
            lassign [pin_place $other] x y
          } else {
            continue
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  return $place
}

# Spares where they stand close: a gate of the same function and pins, or a
# spare flop for a new flop on the ungated clk, whose clock leaf and chain
# place it already holds
proc family {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[LRS]+$} $master_name {} family
  return $family
}
proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
set place [spread [concat $new_cells [lmap flop $new_flops {lindex $flop 0}]]]
set used_spares {}
set kept_cells {}
set reach [expr {$spare_reach_um * $dbu}]
proc take_spare {inst spare} {
  global block
  # the spare's tied inputs come free, and its output net takes the new cell's loads
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set spare_iterm [$spare findITerm $pin]
    $iterm disconnect
    if {[$iterm isOutputSignal] && [$spare_iterm getNet] ne "NULL"} {
      set spare_net [$spare_iterm getNet]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $spare_net
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $spare_net
      }
      odb::dbNet_destroy $net
    } else {
      $spare_iterm connect $net
    }
  }
  odb::dbInst_destroy $inst
}
# The port at the root of a clock net, through clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return [list pin [$driver getName] GCLK]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set best ""
  foreach spare $spares {
    if {[$spare getName] in $used_spares || [family [[$spare getMaster] getName]] ne [family [[$inst getMaster] getName]]
        || [signal_pins [$spare getMaster]] ne [signal_pins [$inst getMaster]]} {
      continue
    }
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    lappend kept_cells $inst
    continue
  }
  lappend used_spares [[lindex $best 1] getName]
  take_spare $inst [lindex $best 1]
}
set new_cells $kept_cells
set kept_flops {}
foreach flop $new_flops {
  lassign $flop inst clock
  lassign [dict get $place [$inst getName]] x y
  set best ""
  if {$clock eq {port clk} && [string match SDFH* [[$inst getMaster] getName]]} {
    foreach spare $spares {
      if {[$spare getName] in $used_spares || ![string match SDFH* [[$spare getMaster] getName]]
          || [ungated_root [[$spare findITerm CLK] getNet]] ne {port clk}} {
        continue
      }
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $spare]
      }
    }
  }
  if {$best eq ""} {
    lappend kept_flops $flop
    continue
  }
  lappend used_spares [[lindex $best 1] getName]
  puts "eco: [$inst getName] is spare [[lindex $best 1] getName]"
  take_spare $inst [lindex $best 1]
}
set new_flops $kept_flops
puts "eco: [llength $used_spares] spares taken ([join $used_spares {, }])"

# Clock leaf and scan chain of each flop that no spare serves: the leaf of the
# nearest flop under the same clock gate or port, and a place in the chain
# behind the nearest scan flop on that clock
set place [spread [concat $new_cells [lmap flop $new_flops {lindex $flop 0}]]]
set root_of [dict create]
set port_of [dict create]
set sinks {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $place [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $root_of [$net getName]]} {
      dict set root_of [$net getName] [ungated_root $net]
      dict set port_of [$net getName] [clock_port $net]
    }
    lappend sinks [list $inst [dict get $root_of [$net getName]] [dict get $port_of [$net getName]]]
  }
}
set new_sinks {}
foreach flop $new_flops {
  lassign $flop inst clock
  lassign [dict get $place [$inst getName]] x y
  # the port behind the clock, through its gate, decides the chain
  if {[lindex $clock 0] eq "port"} {
    set port [lindex $clock 1]
  } else {
    set port [clock_port [[[db_inst [lindex $clock 1]] findITerm CLK] getNet]]
  }
  set best ""
  set best_chain ""
  foreach sink $sinks {
    lassign $sink other root other_port
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$root eq $clock && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $other]
    }
    if {[string match SDFH* [[$other getMaster] getName]] && [[$other findITerm SI] getNet] ne "NULL"} {
      set link [[$other findITerm QN] getNet]
      set next_si 0
      foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next_si 1
        }
      }
      if {$next_si && $other_port eq $port && ($best_chain eq "" || $distance < [lindex $best_chain 0])} {
        set best_chain [list $distance $other $root]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf on $clock for [$inst getName]"
  }
  set leaf [[[lindex $best 1] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend new_sinks [$inst getName]
  puts "eco: [$inst getName] on clock leaf [$leaf getName]"
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set previous [lindex $best_chain 1]
    set link [[$previous findITerm QN] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    puts "eco: [$inst getName] joins the chain behind [$previous getName]"
  }
}

# Place and legalise the new cells around the standing ones, which are
# locked meanwhile
set movable [concat $new_cells [lmap flop $new_flops {lindex $flop 0}]]
foreach inst $movable {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# A standing cell that the repair resized may move, or it overlaps its neighbours.
proc lock_standing {status} {
  global block standing
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [$inst getPlacementStatus] in {PLACED LOCKED}
        && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus $status
    }
  }
}
lock_standing LOCKED
detailed_placement
lock_standing PLACED
global_connect

# Repair on the changed paths only: every other cell and net is dont_touch
# for the while, since the base's own misses are not this change's to mend.
# The resizer sees wires only from placement estimates. Run 62 repaired on
# the base's SPEF, where the new nets had no wires at all (EST-0027), and
# left slews up to 388 ps on the reset net that the copied gates load.
estimate_parasitics -placement
set touched_nets [dict create]
foreach net [changed_nets] {
  dict set touched_nets [$net getName] 1
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]] || [$inst isDoNotTouch] || [$inst getName] in $used_spares} {
    continue
  }
  set on_touched 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched_nets [[$iterm getNet] getName]]} {
      set on_touched 1
    }
  }
  if {!$on_touched} {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}
set eco_pins [get_pins -quiet ${prefix}_*/*]
if {[llength $eco_pins]} {
  report_checks -corner fast -path_delay min -through $eco_pins -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $report_dir/eco_hold_before.rpt
  report_checks -corner slow -path_delay max -through $eco_pins -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $report_dir/eco_setup_before.rpt
}
repair_design -slew_margin $eco_slew_margin -cap_margin 10
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_passes 20
# No pin swaps: the resizer swaps the inputs of a changed gate even where one
# of them is on a net held dont_touch, and stops on ODB-0372 (run 106).
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap -max_passes 20
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
lock_standing LOCKED
detailed_placement
lock_standing PLACED
check_placement -verbose
global_connect

# Nets whose pins changed lose their wires and are routed again.
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name]} {
    lappend added $name
  } elseif {[lrange [dict get $standing $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  } elseif {[lindex [dict get $standing $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
dict for {name value} $standing {
  if {[$block findInst $name] eq "NULL"} {
    lappend swept $name
  }
}
set swept [lsort -unique $swept]
set touched [changed_nets]
foreach name [concat $added $moved $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]

# Nets with M1 or M2 shapes over a new, moved or resized cell are routed
# again too. Held in place, such wires shorted to the new cells' pins (83
# shorts on M2 in run 62).
set bin_um 5.0
set bin [expr {round($bin_um * $dbu)}]
set changed_boxes [dict create]
foreach name [concat $added $moved $resized] {
  set box [[$block findInst $name] getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
    for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
      dict lappend changed_boxes "$column $row" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc over_changed_cell {shape} {
  global bin changed_boxes
  set x1 [$shape xMin]
  set y1 [$shape yMin]
  set x2 [$shape xMax]
  set y2 [$shape yMax]
  for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
    for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
      if {![dict exists $changed_boxes "$column $row"]} {
        continue
      }
      foreach box [dict get $changed_boxes "$column $row"] {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1} {
          return 1
        }
      }
    }
  }
  return 0
}
# a via counts by its lower metal
set low_layers {M1 M2}
set crossing {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$path_shape cget -layer]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      }
      if {[$layer getName] in $low_layers && [over_changed_cell $shape]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    lappend crossing $net
  }
}
set touched [lsort -unique [concat $touched $crossing]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# New guides for the nets whose pins changed; the others keep their own.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
set summary [open $report_dir/eco_cells.txt w]
puts $summary "added [llength $added]: [join $added { }]"
puts $summary "moved [llength $moved]: [join $moved { }]"
puts $summary "resized [llength $resized]: [join $resized { }]"
puts $summary "removed [llength $swept]: [join $swept { }]"
puts $summary "spares taken [llength $used_spares]: [join $used_spares { }]"
puts $summary "new clock sinks [llength $new_sinks]: [join $new_sinks { }]"
puts $summary "nets routed again [llength $touched], [llength $crossing] of them over changed cells"
close $summary
puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, [llength $swept] removed, [llength $touched] nets to route again"

write_db $::env(ODB_OUT)

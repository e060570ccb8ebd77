# Spare cells for later ECOs, about 1% of the cells, in small groups spread over the core
source $::env(FLOW_DIR)/scripts/open.tcl

# One group: gates of the kinds that the ECOs need, and a scan flop
set group_masters {
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic_cells
  }
}
set groups [expr {int(ceil($logic_cells * $spare_fraction / [llength $group_masters]))}]

# Free spots on a regular grid, away from macros and blockages
set core [$block getCoreArea]
set keep_clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_clear [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_clear [$blockage getBBox]
}
set step [expr {int(sqrt(double([$core dx]) * [$core dy] / $groups))}]
set spots {}
while {[llength $spots] < $groups && $step > 2000} {
  set spots {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax] - 6000} {incr x $step} {
      set clear 1
      foreach box $keep_clear {
        if {$x > [$box xMin] - 6000 && $x < [$box xMax] + 1000 && $y > [$box yMin] - 1000 && $y < [$box yMax] + 1000} {
          set clear 0
        }
      }
      if {$clear} {
        lappend spots [list $x $y]
      }
    }
  }
  set step [expr {$step * 9 / 10}]
}
if {[llength $spots] < $groups} {
  error "spares: [llength $spots] spots for $groups groups"
}

# Spare flops are clocked by clk and join chain 0 behind its nearest flop, so
# an ECO that takes one rewires only its D and the frozen clock tree and chains
# stay as they are.
set clock_net [[$block findBTerm clk] getNet]
set chain_flops {}
foreach cell [all_registers -clock clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend chain_flops $inst
      break
    }
  }
}

# Splice a spare flop into chain 0 behind the nearest flop that is not the
# chain's last, taking that flop's scan enable leaf.
proc join_chain {spare} {
  global block chain_flops
  lassign [$spare getLocation] x y
  set best ""
  foreach inst $chain_flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set previous [lindex $best 1]
  set link [[$previous findITerm QN] getNet]
  set next [odb::dbNet_create $block "scan_0_[$spare getName]"]
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $next
    }
  }
  [$spare findITerm SI] connect $link
  [$spare findITerm QN] connect $next
  [$spare findITerm SE] connect [[$previous findITerm SE] getNet]
}

# Spread the groups evenly over the spots
set cells 0
set spare_gates {}
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $spots [expr {$group * [llength $spots] / $groups}]] x y
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] spare_${group}_tie]
  lappend spare_gates spare_${group}_tie
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set index 0
  foreach master_name $group_masters {
    set name spare_${group}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {![string match SDFH* $master_name]} {
      lappend spare_gates $name
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal] && $pin ni {SE SI}} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$x + ($index % 5) * 1200}] [expr {$y + ($index / 5) * 270}]
    $inst setPlacementStatus PLACED
    if {[string match SDFH* $master_name]} {
      join_chain $inst
    }
    incr index
    incr cells
  }
}
puts "spares: $cells spare cells in $groups groups for $logic_cells cells"

# Supplies first, because global_connect skips a dont_touch cell. Spare flops
# stay free, since the clock tree builder stops on a dont_touch flop.
global_connect
foreach name $spare_gates {
  set_dont_touch [get_cells $name]
}
write_db $::env(ODB_OUT)

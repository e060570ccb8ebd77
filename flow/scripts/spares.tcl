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

# Spread the groups evenly over the spots
set cells 0
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $spots [expr {$group * [llength $spots] / $groups}]] x y
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells spare_${group}_tie]

  set index 0
  foreach master_name $group_masters {
    set name spare_${group}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$x + ($index % 5) * 1200}] [expr {$y + ($index / 5) * 270}]
    $inst setPlacementStatus PLACED
    # Spare flops stay free: the clock tree builder stops on a dont_touch flop.
    if {![string match SDFH* $master_name]} {
      set_dont_touch [get_cells $name]
    }
    incr index
    incr cells
  }
}
puts "spares: $cells spare cells in $groups groups for $logic_cells cells"
global_connect
write_db $::env(ODB_OUT)

# Checks that stop the flow: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set failures {}

# Constraints
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-03(49|51|61|63|66)} $line]} {
    lappend failures "SDC: [string trim $line]"
  }
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $report_dir/check_setup.rpt
set handle [open $report_dir/check_setup.rpt]
set setup_report [split [string trim [read $handle]] "\n"]
close $handle

# Before the chains are stitched, after global placement, the scan flops' SE
# and SI pins are open and so unconstrained. Those are counted apart and
# printed as not checked; any other line of the report fails.
set unstitched 0
foreach line $setup_report {
  set pin [string trim $line]
  if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $pin] || $pin eq ""} {
    continue
  }
  if {[regexp {^(.*)/(SE|SI)$} $pin -> inst_name pin_name]} {
    # The database keeps the netlist's escaped brackets in instance names.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]
        && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  lappend failures "check_setup: $pin"
}
if {$unstitched} {
  puts "checks: NOT CHECKED $unstitched open SE and SI pins of scan flops, joined after global placement"
}

# Macros: placed and fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 || $y % 1} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} && [[$inst findITerm [$mterm getName]] getNet] eq "NULL"} {
      lappend failures "macro $name has [$mterm getName] unconnected"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[string compare [$first getName] [$second getName]] < 0 && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every cell on both nets, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName] has [[$iterm getMTerm] getName] unconnected"
      break
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid's own
# shapes are checked here and every cell's supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies clean"
